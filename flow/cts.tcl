source flow/common.tcl
open_checkpoint 6_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The platform's clock wire value is that of the lowest layers, while the
# trunks of the tree run on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built, so that it balances
# the registers alone. Each is hung on an early tap below.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  lappend macros $inst [[$pin getNet] getName]
  $pin disconnect
}

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Mean latency at the registers of a clock, at the slow corner.
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A new buffer between a net and all of its loads.
proc insert_root_buffer {net name master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set below [odb::dbNet_create $block ${name}_net]
  $below setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      $iterm disconnect
      $iterm connect $below
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  return $buffer
}

# CLOCK BALANCE
# clk and clk_lite are timed together, but their trees are built apart, and
# the small clk_lite tree comes out about 200 ps earlier than the clk tree.
# Buffers at the clk_lite root delay it to within a buffer of clk, so that
# paths between the two need no hold padding.
set clk_latency [mean_latency clk]
set lite_net [[$block findBTerm clk_lite] getNet]
set port_box [[lindex [[$block findBTerm clk_lite] getBPins] 0] getBBox]
set core [$block getCoreArea]
for {set index 0} {$index < 40} {incr index} {
  set lite_latency [mean_latency clk_lite]
  puts [format "clk %.1f ps, clk_lite %.1f ps" $clk_latency $lite_latency]
  if {$clk_latency - $lite_latency < $clock_balance_step} break
  set buffer [insert_root_buffer $lite_net clock_balance_$index $clock_balance_buffer]
  $buffer setLocation [expr {[$core xMin] + 2000}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
}

# EARLY TAPS
# Each macro gets a clock buffer beside its clock pin, fed from the nearest
# net of its own ungated tree whose arrival puts the macro about
# $macro_clock_lead ahead of the registers. Flops then launch into the macro
# inputs after the macro clock, which covers the macros' 50 ps hold without
# delay chains, and read data leaves earlier.
proc tree_nets_of {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        lappend nets $output
      }
    }
  }
  return $found
}

proc arrival_of {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

set candidates {}
foreach net [tree_nets_of clk] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  lappend candidates [list $net [arrival_of $net] $x $y]
}

# The wire to a far tap adds its own delay, so each macro's tap is picked
# again against the arrival that the last pick gave.
proc nearest_tap {candidates target pin_x pin_y} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {abs($arrival - $target) > $::macro_tap_window} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set clk_latency [mean_latency clk]
set goal [expr {$clk_latency - $macro_clock_lead}]
set index 0
foreach {macro port} $macros {
  set pin [$macro findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_$index]
  set net [odb::dbNet_create $block macro_clock_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2000)}] $pin_y
  $buffer setPlacementStatus PLACED
  set offset($macro) $macro_buffer_delay
  incr index
}
global_connect
detailed_placement

for {set pass 0} {$pass < 4} {incr pass} {
  foreach {macro port} $macros {
    set pin [$macro findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set tap [nearest_tap $candidates [expr {$goal - $offset($macro)}] $pin_x $pin_y]
    if {$tap eq ""} {
      error "no net of $port near [format %.0f [expr {$goal - $offset($macro)}]] ps for [$macro getName]"
    }
    if {[$input getNet] ne $tap} {
      $input disconnect
      $input connect $tap
    }
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach {macro port} $macros {
    set pin [$macro findITerm $macro_clock_pin]
    set tap [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    set arrival [get_property [get_pins [$macro getName]/$macro_clock_pin] arrival_max_rise]
    set offset($macro) [expr {$arrival - [arrival_of [$tap getNet]]}]
    set worst [expr {max($worst, abs($arrival - $goal))}]
    puts [format "pass %d: %s clock at %.1f ps from %s, registers at %.1f ps" $pass [$macro getName] $arrival [[$tap getNet] getName] $clk_latency]
  }
  if {$worst < $macro_tap_window} break
}

# PORT REGISTERS
# Sign-off holds the clock arrival at each register of a clk port to within
# 5% of the period of the mean over all of them, since the port budgets are
# set against that mean. The tree builder left four header-in registers on a
# late leaf, 50 ps after the mean (run r27). A port register more than
# $port_register_lag after the mean moves to the nearest net of the ungated
# tree that arrives near the mean.
set port_inputs {}
set port_outputs {}
foreach pattern $clk_port_patterns {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend port_inputs $port
    } else {
      lappend port_outputs $port
    }
  }
}
set port_cells [concat \
  [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]]

set clk_register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clk_register_pins [get_full_name $pin] 1
}
set port_clock_pins {}
set seen {}
foreach cell $port_cells {
  if {[get_full_name $cell] eq "" || [dict exists $seen [get_full_name $cell]]} continue
  dict set seen [get_full_name $cell] 1
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$iterm eq "NULL"} continue
  set pin [sta::db_to_sta_pin $iterm]
  if {[dict exists $clk_register_pins [get_full_name $pin]]} {
    lappend port_clock_pins $pin
  }
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set port_mean [mean_arrival $port_clock_pins]

set ungated {}
set candidates {}
foreach net [tree_nets_of clk] {
  dict set ungated [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq "" || [string match macro_clock_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend candidates [list $net [arrival_of $net] $x $y]
}

set moved 0
foreach pin $port_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival - $port_mean <= $port_register_lag} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $ungated [[$iterm getNet] getName]]} continue
  lassign [[$iterm getInst] getLocation] x y
  set tap [nearest_tap $candidates $port_mean $x $y]
  if {$tap eq ""} {
    error "no net of clk near [format %.0f $port_mean] ps for [get_full_name $pin]"
  }
  puts [format "port register %s at %.1f ps, mean %.1f ps, moves to %s" \
    [get_full_name $pin] $arrival $port_mean [$tap getName]]
  $iterm disconnect
  $iterm connect $tap
  incr moved
}
estimate_parasitics -placement
set latest 0.0
foreach pin $port_clock_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
puts [format "%d port registers moved; %d port registers, mean %.1f ps, latest %.1f ps" \
  $moved [llength $port_clock_pins] [mean_arrival $port_clock_pins] $latest]

# REPAIR
# Port budgets now follow the mean clock arrival, so the constraints are read
# again with the tree and the taps in place.
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
# The repair hook of tools/ sets the hold repair's options and what the
# estimates go by.
set hold_repair_options {}
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin

# Repair also pads ends that meet the margin narrowly, with a reserve of
# its own: on the global routes of run r15 it lifted 3,600 ends that stood
# between 0 and 24 ps, whatever the margin from 5 to 15 ps. The options of
# the repair hook leave these ends alone.
# The kit's delay cells are barred with the other weak cells, but they mend
# hold with fewer cells than buffers do. Hold repair keeps the setup margin,
# or it pays for hold with setup slack down to zero (a port buffer sized to
# a delay cell took setup from +28.8 to +3.1 ps on the global routes).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $setup_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_unconstrained
check_supplies
check_macros

# TIMING
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

save_checkpoint 7_cts
