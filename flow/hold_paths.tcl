source flow/common.tcl
set layout $::env(HOLD_PATHS_LAYOUT)
set parasitics $::env(HOLD_PATHS_PARASITICS)
set corners $::env(HOLD_PATHS_CORNERS)
set endpoints $::env(HOLD_PATHS_ENDS)
set table $::env(HOLD_PATHS_TABLE)

# LIBRARIES
# One corner reads the fast views alone, as sign-off's own session does; two
# read both, as the flow's stages do.
if {$corners eq "fast"} {
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty $lib
  }
} else {
  read_libraries
}

# LAYOUT, CONSTRAINTS AND WIRES
# A SPEF is read ahead of the constraints and again behind them, since the
# port budgets count from the clock arrivals. placement and global_routing
# take the flow's own estimates, with the repair hook that the stages read.
# SIGNOFF_MODE picks a sign-off mode in place of the flow's own.
read_db $layout
set ::clock_tree_built 1
proc read_repair_hook {} {
  if {[info exists ::env(REPAIR_HOOK)]} {
    uplevel #0 [list source $::env(REPAIR_HOOK)]
  }
}
proc read_wires {parasitics} {
  switch -- $parasitics {
    placement {
      set_wire_rc -clock -layer $::clock_wire_layer
      read_repair_hook
      estimate_parasitics -placement
    }
    global_routing {
      set_routing_layers -signal $::signal_layers -clock $::clock_layers
      set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
      global_route -congestion_iterations 100
      read_repair_hook
      estimate_parasitics -global_routing
    }
    default {
      read_spef $parasitics
    }
  }
}
if {$parasitics ni {placement global_routing}} {
  read_wires $parasitics
}
read_constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
read_wires $parasitics
report_worst_slack -min -digits 1

# EARLY PATHS
# For each end: slack, the delay cells' share of the path, the launch and
# capture clock latencies, the common path credit, the hold time and the
# data path from the launch clock edge, in ps.
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_min_$edge]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  tcl::mathfunc::min {*}$times
}

set in [open $endpoints]
set names [split [string trim [read $in]] \n]
close $in
set out [open $table w]
puts $out [join {endpoint startpoint slack padding launch_latency capture_latency crpr hold_time data} \t]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts $out [join [list $name missing] \t]
    continue
  }
  set ends [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $out [join [list $name unconstrained] \t]
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set slack [$end slack]
  set launch 0.0
  set start_pin [get_property $end startpoint]
  if {![$start_pin is_top_level_port]} {
    set clock_pin [get_pins -quiet [get_full_name [$start_pin instance]]/CLK]
    if {[llength $clock_pin]} {
      set launch [expr {[get_property $clock_pin arrival_min_rise] * 1e-12}]
    }
  }
  set capture [$end target_clk_delay]
  set crpr [$end check_crpr]
  set margin [$end margin]
  set data [expr {[$end data_arrival_time] - $launch}]
  set pins [[$end path] pins]
  set padding 0.0
  foreach point $pins {
    if {[$point is_top_level_port] || [get_property $point direction] ne "output"} continue
    set inst [$point instance]
    if {[string match HB* [get_property $inst ref_name]]} {
      set padding [expr {$padding + [arrival $point] - [arrival [get_pins [get_full_name $inst]/A]]}]
    }
  }
  puts $out [join [list $name $start [ps $slack] [format %.1f $padding] [ps $launch] [ps $capture] [ps $crpr] [ps $margin] [ps $data]] \t]
}
close $out
