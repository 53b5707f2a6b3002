source flow/settings.tcl
set signoff_dir $::env(HOLD_SIGNOFF)
set mode $::env(HOLD_MODE)
set table $::env(HOLD_TABLE)
set cell_table $::env(HOLD_CELLS)

# LIBRARIES
# Sign-off times the clock gates with views that drop their when conditions,
# so its own copies of the sequential views are read where it wrote them.
foreach lib $fast_libs {
  set copy $signoff_dir/liberty[string map {.gz {}} $lib]
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
foreach master $macro_masters {
  read_liberty build/views/$master.lib
}

# LAYOUT AND CONSTRAINTS
# The port budgets count from the clock arrivals, so the parasitics are read
# ahead of the constraints, and once more behind them for the nets whose
# models the budgets fixed.
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/FF.spef
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
read_spef $signoff_dir/parasitics/FF.spef
report_worst_slack -min -digits 1

# CLOCK GATE OF A REGISTER
# The first integrated clock gate up its clock net, or the clock port.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return none
}

proc source_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return [clock_gate_of $inst]
}

# DELAY CELLS AND THE PINS THEY FEED
# Each delay cell is followed through further delay cells and buffers.
set block [ord::get_db_block]
set feeds {}
set loads {}
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set found {}
  set waiting [list $inst]
  set passed {}
  while {[llength $waiting]} {
    set cell [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set net [[$cell findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(HB|BUF)} [[$load getMaster] getName]]} {
        if {[lsearch -exact $passed $load] < 0} {
          lappend passed $load
          lappend waiting $load
        }
      } else {
        lappend found [list pin [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
  }
  dict set feeds [$inst getName] $found
  foreach load $found {
    dict set loads $load 1
  }
}
puts "delay cells: [dict size $feeds], pins fed: [dict size $loads]"

# WORST EARLY PATH THROUGH EACH PIN
# Pins of logic gates are passed through; registers, macros and ports end
# the path. The path's values are read before any arrival is asked for,
# since a new query frees the path.
proc ps {seconds} {
  expr {$seconds * 1e12}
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

set paths {}
dict for {load _} $loads {
  lassign $load kind name
  if {$kind eq "port"} {
    set object [get_ports $name]
    set side -to
  } else {
    set object [get_pins $name]
    set master [[sta::sta_to_db_inst [$object instance]] getMaster]
    set side [expr {[$master isSequential] || [$master isBlock] ? "-to" : "-through"}]
  }
  set ends [sta::find_timing_paths -path_delay min $side $object -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    dict set paths $load {}
    continue
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  set slack [ps [$end slack]]
  set end_pin [$end pin]
  set pins [[$end path] pins]

  set padding 0.0
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {[string match HB* [get_property $inst ref_name]]} {
      set padding [expr {$padding + [arrival $pin] - [arrival [get_pins [get_full_name $inst]/A]]}]
    }
  }
  dict set paths $load [list [get_full_name $end_pin] [get_full_name $start] \
    [expr {$launch eq "" || $launch eq "NULL" ? "" : [get_name $launch]}] [get_name $capture] \
    $slack $padding [source_of $start] [source_of $end_pin]]
}

# CLASSES
proc class_of {path} {
  if {![llength $path]} {
    return "no path"
  }
  lassign $path end start launch capture slack padding start_gate end_gate
  if {$end_gate eq "macro"} {
    return "macro input"
  }
  if {![string match */* $end]} {
    return "output port"
  }
  set pin [lindex [split $end /] end]
  if {$pin ni {D SI}} {
    return "$pin pin"
  }
  set kind [expr {$pin eq "SI" ? "scan hop" : "D pin"}]
  if {$start_gate eq "port"} {
    return "$kind, from an input port"
  }
  if {$start_gate eq "macro"} {
    return "$kind, from a macro output"
  }
  if {$launch ne $capture} {
    return "$kind, $launch to $capture"
  }
  set launch_gated [string match *u_icg $start_gate]
  set capture_gated [string match *u_icg $end_gate]
  if {$launch_gated && $capture_gated} {
    return [expr {$start_gate eq $end_gate ? "$kind, one clock gate" : "$kind, two clock gates"}]
  }
  if {$launch_gated || $capture_gated} {
    return "$kind, gated and ungated"
  }
  return "$kind, ungated"
}

# A cell counts for the pin whose path has the least slack.
set cells {}
set pins_of {}
set out [open $cell_table w]
puts $out [join {cell master endpoint slack class} \t]
dict for {name found} $feeds {
  set worst {}
  foreach load $found {
    set path [dict get $paths $load]
    if {[llength $path] && (![llength $worst] || [lindex $path 4] < [lindex $worst 4])} {
      set worst $path
    }
  }
  dict incr cells [class_of $worst]
  set master [[[$block findInst $name] getMaster] getName]
  set slack [expr {[llength $worst] ? [format %.1f [lindex $worst 4]] : ""}]
  puts $out [join [list $name $master [lindex $worst 0] $slack [class_of $worst]] \t]
}
close $out

set out [open $table w]
puts $out [join {pin endpoint startpoint launch capture slack padding launch_gate capture_gate class} \t]
dict for {load path} $paths {
  set class [class_of $path]
  dict lappend pins_of $class $path
  puts $out [join [list [lindex $load 1] {*}[lmap value $path { expr {[string is double -strict $value] ? [format %.1f $value] : $value} }] $class] \t]
}
close $out

# TABLE
# Slack without the cells takes their own delay off the path.
proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

puts [format "%-42s %6s %6s %8s %8s %8s %8s" class cells pins slack padding without missed]
foreach class [lsort [dict keys $cells]] {
  set slacks {}
  set paddings {}
  set bare {}
  set missed 0
  foreach path [expr {[dict exists $pins_of $class] ? [dict get $pins_of $class] : {}}] {
    if {![llength $path]} continue
    lappend slacks [lindex $path 4]
    lappend paddings [lindex $path 5]
    set without [expr {[lindex $path 4] - [lindex $path 5]}]
    lappend bare $without
    if {$without < 0} {
      incr missed
    }
  }
  puts [format "%-42s %6d %6d %8.1f %8.1f %8.1f %8d" $class [dict get $cells $class] [llength $slacks] \
    [median $slacks] [median $paddings] [median $bare] $missed]
}
puts [format "%-42s %6d" total [dict size $feeds]]
