source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design talc_fcap
read_constraints

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set core_width [expr {$core_sites * [ord::dbu_to_microns [$row_site getWidth]]}]
set core_height [expr {$core_rows * [ord::dbu_to_microns [$row_site getHeight]]}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each macro sits flush with the core edge of its band, pins toward the
# centre, and on the M4 track grid so that its pins meet the tracks. Macros
# in a column stand a gap apart, because a pin at the edge of one is too close
# to the obstruction of the next for the router.
set band_top(key) $core_top
set band_top(buffer) [expr {$core_top - $key_band_height}]
set band_top(action) [expr {$band_top(buffer) - $buffer_band_height}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} continue
  set at -1
  if {[regexp {([^.]+)\.u_ram$} [$inst getName] -> wrapper]} {
    set at [lsearch -exact $macro_plan $wrapper]
  }
  if {$at < 0} {
    error "macro [$inst getName] has no place in the plan"
  }
  lassign [lrange $macro_plan $at+1 $at+3] band side index
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {floor(($band_top($band) - ($index + 1) * ($height + $macro_gap)) / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
  switch $side {
    west - west_outer { set x $core_left; set orient MY }
    east - east_outer { set x [expr {$core_right - $width}]; set orient R0 }
    west_inner { set x [expr {$core_left + $width + $pin_channel}]; set orient R0 }
    east_inner { set x [expr {$core_right - 2 * $width - $pin_channel}]; set orient MY }
  }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # Keep-out: the halo takes no cells, and the pin channel of a pair stays clear.
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
check_macros

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names hdr_in_*] -region top:*
set_io_pin_constraint -pin_names [port_names hdr_out_*] -region bottom:*
set_io_pin_constraint -pin_names [port_names {miss_req_* fill_*}] -region right:[expr {$band_top(buffer) + $macro_halo}]-[expr {$core_top - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {s_axil_* clk clk_lite rst_n lite_rst_n tck trst_n tms tdi tdo scan_en}] -region left:[join $west_pin_band -]

# Chain k runs through the k-th of equal bands from the south, and its ports
# sit at that height.
set chain_band [expr {$core_height / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set low [expr {$core_bottom + $chain * $chain_band}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] -region left:$low-[expr {$low + $chain_band}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical

save_checkpoint 1_floorplan
