source flow/common.tcl

# The port budgets count from the mean clock arrival of this layout. Both
# corners are loaded, so that the reference pin chosen for each clock is
# near the mean at both.
set mode $::env(HANDOFF_MODE)
set handoff_dir build/handoff
read_libraries
read_db $::env(HANDOFF_LAYOUT)
read_spef -corner slow $handoff_dir/talc_fcap.spef
read_spef -corner fast $handoff_dir/talc_fcap.spef

set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc $sdc_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set written $handoff_dir/talc_fcap_${mode}.written
write_sdc -digits 4 $written

# COMMANDS AS WRITTEN
# Each command is kept as written, with its line breaks, beside a copy on
# one line for sorting.
set commands {}
set pending {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  lappend pending $line
  if {[string index $line end] eq "\\"} continue
  set text [join $pending \n]
  set pending {}
  set command [string trim [regsub -all {\\?\n\s*|\s+} $text " "]]
  if {$command ne "" && [string index $command 0] ne "#"} {
    lappend commands [list $command $text]
  }
}
close $channel
file delete $written

# The instance names that synthesis gives to registers hold a dollar sign,
# which the chip's scripts would take for a variable. Each is written with a
# question mark in its place, and must still match exactly one pin or cell.
set patterns {}
foreach pair $commands {
  foreach {match query name} [regexp -all -inline {\[(get_pins|get_cells) \{([^\}]*\$[^\}]*)\}\]} [lindex $pair 0]] {
    dict set patterns [string map {$ ?} $name] $query
  }
}
dict for {pattern query} $patterns {
  set found [llength [$query -quiet $pattern]]
  if {$found != 1} {
    error "$query $pattern matches $found objects"
  }
}
set commands [lmap pair $commands { lmap part $pair { string map {$ ?} $part } }]

# PORTS BY CONSTRAINT
# Ports that share one constraint are written in one command, and a bus
# whose bits all share it by its name and [*].
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}
set sections {clocks {} case {} environment {} derates {} delays {} exceptions {} other {}}
set port_lists {}
foreach pair $commands {
  lassign $pair command text
  set verb [lindex [split $command] 0]
  if {$verb in {set_input_delay set_output_delay set_load set_driving_cell set_case_analysis}
      && [regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $command -> head port]} {
    set head [regsub { -library \S+} $head ""]
    dict lappend port_lists $head $port
    continue
  }
  switch -glob -- $verb {
    create_clock - create_generated_clock - set_propagated_clock - set_clock_* {set section clocks}
    set_case_analysis {set section case}
    set_timing_derate {set section derates}
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing {set section exceptions}
    current_design {continue}
    default {set section other}
  }
  if {$text ni [dict get $sections $section]} {
    dict lappend sections $section $text
  }
}

dict for {head ports} $port_lists {
  set per_bus {}
  foreach port $ports {
    if {[regexp {^(.*)\[[0-9]+\]$} $port -> bus]} {
      dict incr per_bus $bus
    }
  }
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[[0-9]+\]$} $port -> bus] && [dict get $per_bus $bus] == [dict get $bus_width $bus]} {
      set port "$bus\[*\]"
    }
    if {$port ni $names} {
      lappend names $port
    }
  }
  if {[llength [get_ports $names]] != [llength $ports]} {
    error "ports of '$head' do not match back"
  }
  switch -glob -- $head {
    set_*_delay* {set section delays}
    set_case_analysis* {set section case}
    default {set section environment}
  }
  set lines {}
  set line ""
  foreach name $names {
    if {[string length $line] > 70} {
      lappend lines $line
      set line ""
    }
    append line " $name"
  }
  lappend lines $line
  dict lappend sections $section "$head \[get_ports \{[join $lines "\n    "] \}\]"
}

# HAND-OFF FILE
set titles {
  clocks CLOCKS case "TEST CONTROL" environment "DRIVERS AND LOADS" derates DERATES
  delays "PORT BUDGETS" exceptions "RESETS AND CROSSINGS" other OTHER
}
set channel [open $handoff_dir/talc_fcap_$mode.sdc w]
puts $channel "# Mode $mode, written by make handoff from the project's constraints on the routed layout."
puts $channel "current_design talc_fcap"
dict for {section lines} $sections {
  if {![llength $lines]} continue
  puts $channel "\n# [dict get $titles $section]"
  puts $channel [join $lines \n]
}
close $channel
