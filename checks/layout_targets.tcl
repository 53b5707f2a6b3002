source flow/settings.tcl

set layout $stage_dir/6_detail_place.odb
if {[info exists ::env(CHECK_LAYOUT)]} {
  set layout $::env(CHECK_LAYOUT)
}
read_db $layout
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {dbu} { ord::dbu_to_microns $dbu }

# RESULTS
# A miss listed in signoff/pending under this script's name stays open
# without failing the run.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^layout_targets\.(\S+)} $line -> item]} {
      lappend pending $item
    }
  }
  close $file
}
set passed 0
set failed 0
proc result {item faults figure} {
  if {![llength $faults]} {
    puts "PASS $item: $figure"
    incr ::passed
  } elseif {$item in $::pending} {
    puts "OPEN $item: $figure, listed in signoff/pending"
    incr ::passed
  } else {
    puts "FAIL $item: $figure"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    incr ::failed
  }
}

# Fill and decap cells, the LEF's spacers, go into the rows after routing to
# close the gaps. They count in no figure, but they must keep out of the
# macro halos like any other cell.
set macros {}
set cells {}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    lappend fill $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells and macros over the core. Taps and the clock-tree and hold
# buffers count, fill and decap cells do not.
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set faults {}
if {abs($utilization - 53.0) > 3.0} {
  lappend faults "target 53% within 3 points"
}
result utilization $faults [format "%.1f%% of %.0f um2" $utilization $core_area]

# SLVT SHARE
# Every standard-cell instance counts, taps and ties included. Fill and decap
# cells do not: their number follows the free space left in the rows, not the
# logic, and after routing they would dilute the share. Macros have no
# threshold flavour and are left out.
set flavours {R 0 L 0 SL 0}
foreach inst $cells {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set share [expr {100.0 * [dict get $flavours SL] / [llength $cells]}]
set faults {}
if {$share > 35.0} {
  lappend faults "target at most 35% of instances"
}
result slvt_share $faults [format "%.1f%% of %d cells on SLVT (LVT %d, RVT %d), %d fill and decap cells aside" \
  $share [llength $cells] [dict get $flavours L] [dict get $flavours R] [llength $fill]]

# MACROS
# Each macro's band, edge and orientation follow the plan: the outer column
# flush with the core edge, pins toward the centre, the action store in
# facing pairs across the pin channel.
set faults {}
foreach inst $macros {
  if {![regexp {([^.]+)\.u_ram$} [$inst getName] -> wrapper] || [set at [lsearch -exact $macro_plan $wrapper]] < 0} {
    lappend faults "[$inst getName] is not in the plan"
    continue
  }
  set side [lindex $macro_plan $at+2]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  switch $side {
    west - west_outer { set want MY; set x [$core xMin] }
    east - east_outer { set want R0; set x [expr {[$core xMax] - $width}] }
    west_inner { set want R0; set x [expr {[$core xMin] + $width + [ord::microns_to_dbu $pin_channel]}] }
    east_inner { set want MY; set x [expr {[$core xMax] - 2 * $width - [ord::microns_to_dbu $pin_channel]}] }
  }
  if {$orient ne $want} {
    lappend faults "$wrapper is $orient, not $want"
  }
  if {[$box xMin] != $x} {
    lappend faults "$wrapper stands at x = [um [$box xMin]], not [um $x]"
  }
}
result macros $faults "[llength $macros] macros"

# KEEP-OUTS
set faults {}
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [concat $cells $fill] {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend faults "[$inst getName] lies within $macro_halo um of [$macro getName]"
    }
  }
}
result keep_outs $faults "[llength $faults] cells in the macro halos"

# PINS
# Edge and layer of each port group.
set key_bottom [expr {[$core yMax] - [ord::microns_to_dbu $key_band_height]}]
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  if {[string match hdr_in_* $name]} {
    set want north
  } elseif {[string match hdr_out_* $name]} {
    set want south
  } elseif {[regexp {^(miss_req_|fill_)} $name]} {
    set want east
    if {[$box yMin] < $key_bottom} {
      lappend faults "$name lies below the key-store band"
    }
  } else {
    set want west
  }
  if {$edge ne $want} {
    lappend faults "$name is on the $edge edge, not the $want"
  }
  set layers [expr {$want in {north south} ? $pin_layers_vertical : $pin_layer_horizontal}]
  if {$layer ni $layers} {
    lappend faults "$name is on $layer, not [join $layers { or }]"
  }
}
result pins $faults "[llength [$block getBTerms]] ports, supply pins aside"

# ROUTING LAYERS
# Signals stop at M7, and M8 and M9 carry only the supply mesh.
set faults {}
set top_signal [lindex [split $signal_layers -] end]
if {$top_signal ne "M7"} {
  lappend faults "the flow routes signals up to $top_signal"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# The decoder gives the layer of each wire segment, and after a via the
# layer that the path goes on in.
set decoder [odb::dbWireDecoder]
set routed 0
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    set level [$layer getRoutingLevel]
    if {$level > $highest} {
      set highest $level
    }
    if {$level > $top_level} {
      lappend faults "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
if {$routed} {
  set wires "$routed nets routed up to [[$tech findRoutingLayer $highest] getName]"
} else {
  set wires "no signal wires yet"
}
set mesh {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $mesh} {
        lappend mesh $layer
      }
    }
  }
}
foreach layer {M8 M9} {
  if {$layer ni $mesh} {
    lappend faults "no supply mesh on $layer"
  }
}
result routing_layers $faults "signals M1 to $top_signal, $wires, supply on [join [lsort $mesh] {, }]"

# SCAN CHAINS
# Each chain is traced from scan_in[k] through the SI pins to scan_out[k],
# looking through the buffers, hold buffers and inverters (clock inverters
# among them) that repair put on the way. The shift simulation checks the
# polarity.
proc reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        dict set found next $inst
      } elseif {[string match DLL* $master]} {
        dict set found latch $inst
      } elseif {[string match AND* $master]} {
        dict lappend found gate $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} break
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return [$net getName]
}

set faults {}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set found [reach [[$block findBTerm scan_in\[$chain\]] getNet]]
  set length 0
  set previous ""
  set latched 0
  while {1} {
    if {[dict exists $found latch] && ![dict exists $found next]} {
      set latched 1
      set found [reach [[[dict get $found latch] findITerm Q] getNet]]
      continue
    }
    if {![dict exists $found next]} break
    set inst [dict get $found next]
    if {$previous ne "" && [clock_of $previous] ne [clock_of $inst] && !$latched} {
      lappend faults "chain $chain crosses from [clock_of $previous] to [clock_of $inst] with no lockup latch"
    }
    set previous $inst
    set latched 0
    incr length
    set found [reach [[$inst findITerm QN] getNet]]
  }
  set reached 0
  set nets {}
  if {[dict exists $found gate]} {
    foreach gate [dict get $found gate] {
      lappend nets [[$gate findITerm Y] getNet]
    }
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
        set reached 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
  }
  if {!$reached} {
    lappend faults "chain $chain does not reach scan_out\[$chain\] through its gate"
  }
  if {$previous ne "" && [string match $sync_first_stages [$previous getName]]} {
    lappend faults "chain $chain ends on the synchronizer stage [$previous getName]"
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend faults "the chains hold $chained of $scan_flops scan flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[llength $lengths] != $scan_chain_count || $shortest == 0 || $longest > 1.02 * $shortest} {
  lappend faults "[llength $lengths] chains, lengths $shortest to $longest"
}
result scan_chains $faults "[llength $lengths] chains of $shortest to $longest flops"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
