source flow/settings.tcl

# Each session times one mode at one corner and writes its figures to
# CHECK_OUT, in ps. It runs in the flow tool and in sta alike.
set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set results {}

proc result {args} {
  lappend ::results [join $args \t]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc worst_slack {delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [ps $worst]}
}

# INTERFACES
set interfaces {
  "header in" {hdr_in_*}
  "header out" {hdr_out_*}
  "miss and fill" {miss_req_* fill_*}
  "AXI4-Lite" {s_axil_*}
  "TAP" {tms tdi tdo}
  "resets" {rst_n lite_rst_n trst_n}
  "scan" {scan_en scan_in* scan_out*}
}

proc report_interfaces {context} {
  foreach {interface patterns} $::interfaces {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach delay {max min} {
        result port $context $interface $direction $delay [worst_slack $delay $side $ports]
      }
    }
  }
}

# LIBRARIES
# With both corners loaded, the project's constraints choose their reference
# registers as the hand-off SDC did.
if {$corner eq "both"} {
  set corners {slow fast}
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
} else {
  set corners [list $corner]
  foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] {
    read_liberty $lib
  }
}

if {$step eq "model"} {
  # A wrapper with the block's ports holds the model as its only instance,
  # so that drivers and loads meet the model's pins as they meet the block's.
  read_liberty $handoff_dir/talc_fcap_$corner.lib
  set channel [open $handoff_dir/talc_fcap.v]
  set header ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      append header $line \n
    } elseif {$header ne ""} {
      break
    }
  }
  close $channel
  set names [lmap {match name} [regexp -all -inline {(\S+);} $header] { set name }]
  set wrapper $handoff_dir/check/wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module talc_fcap_context ([join $names {, }]);"
  puts -nonewline $channel $header
  puts $channel "  talc_fcap u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design talc_fcap_context
} else {
  read_verilog $handoff_dir/talc_fcap.v
  link_design talc_fcap
  if {$corner eq "both"} {
    read_spef -corner slow $handoff_dir/talc_fcap.spef
    read_spef -corner fast $handoff_dir/talc_fcap.spef
  } else {
    read_spef $handoff_dir/talc_fcap.spef
  }
}

# TIMER
# The sessions that sta is held against, directly or through the project's
# constraints, take the timer settings that sta has.
if {$step in {project handoff} && ![info exists ::env(CHECK_STA)]} {
  source $::env(TIMER_HOOK)
}

# CONSTRAINTS
# Warnings between the two marks fail the check.
switch $step {
  project {set constraints $sdc_file}
  handoff {set constraints $handoff_dir/talc_fcap_$::env(CHECK_MODE).sdc}
  default {set constraints $handoff_dir/check/${step}_$corner.sdc}
}
puts "CONSTRAINTS READ BEGIN"
if {$step eq "project"} {
  set ::sdc_mode $::env(CHECK_MODE)
  set ::clock_tree_built 1
}
read_sdc $constraints
puts "CONSTRAINTS READ END"

foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} {gated clock} asynchronous}] {
  if {![sta::is_path_group_name $group]} continue
  foreach scene $corners {
    set options [list -path_group [list $group]]
    if {$corner eq "both"} {
      lappend options -scenes [list $scene]
    }
    result group $scene $group max [worst_slack max {*}$options]
    result group $scene $group min [worst_slack min {*}$options]
  }
}

# PORT CONTEXT
# The block's port budgets count from the clock arrival at a reference
# register. For the model, which has no such register, each budget becomes
# a number: the reference's late arrival is added to a late input delay and
# its early arrival to an early one, and an output delay takes off the
# arrival of the capturing edge (early for setup, late for hold). The block
# is timed again with the same numbers, so that both sides see one context.
if {$step eq "handoff" && $::env(CHECK_MODE) eq "func" && ![info exists ::env(CHECK_STA)]} {
  report_interfaces reference

  set channel [open $constraints]
  set text [regsub -all {\\?\n[ \t]+} [read $channel] " "]
  close $channel
  set block_context {}
  set model_context {}
  foreach command [split $text \n] {
    if {$command eq "" || [string index $command 0] eq "#"} continue
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $command -> verb value options pattern ports]} {
      set pin [get_pins $pattern]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      regexp {get_clocks \{(\S+)\}} $options -> clock
      set reference [list reference $clock [get_full_name $pin] [format %.2f $early] [format %.2f $late]]
      if {[join $reference \t] ni $::results} {
        result {*}$reference
      }
      set side [expr {[string match *-max* $options] ? "max" : "min"}]
      if {$verb eq "set_input_delay"} {
        set value [expr {$value + ($side eq "max" ? $late : $early)}]
      } else {
        set value [expr {$value - ($side eq "max" ? $early : $late)}]
      }
      set command [format "%s %.4f %s %s" $verb $value $options $ports]
      lappend block_context $command
      lappend model_context $command
      continue
    }
    lappend block_context $command
    set verb [lindex [split $command] 0]
    if {$verb in {create_clock set_clock_uncertainty set_propagated_clock set_load set_driving_cell}
        || ($verb in {set_case_analysis set_max_delay set_false_path} && ![string match *get_pins* $command])
        || ($verb eq "set_timing_derate" && ![string match {*\[*} $command])} {
      lappend model_context $command
    }
  }
  # The model leaves out exceptions that end on inner pins (the crossings
  # between tck and clk). They change no arc of the model as long as no
  # port that launches on the exception's clock reaches those pins.
  set data_inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_name $port] ni {clk clk_lite tck}} {
      lappend data_inputs [get_name $port]
    }
  }
  set examined 0
  set affected 0
  foreach command $block_context {
    if {![regexp {^(set_max_delay|set_false_path) .*-from \[get_clocks \{(\S+)\}\] -to (.*)$} $command -> verb clock targets]} continue
    set ends {}
    foreach pattern [regexp -all -inline {get_pins \{[^\}]*\}} $targets] {
      lappend ends {*}[get_pins [lindex $pattern 1]]
    }
    set path_delay [expr {[string match *-hold* $command] ? "min" : "max"}]
    foreach path_end [find_timing_paths -path_delay $path_delay -from [get_clocks $clock] -to $ends -group_path_count 10000 -endpoint_path_count 100] {
      incr examined
      foreach pin [[$path_end path] pins] {
        if {[get_full_name $pin] in $data_inputs} {
          result crossing $clock [get_full_name $pin] [get_full_name [$path_end pin]]
          incr affected
        }
      }
    }
  }
  result crossing paths $examined
  result crossing ports $affected

  foreach {name lines} [list numbers $block_context model $model_context] {
    set channel [open $handoff_dir/check/${name}_$corner.sdc w]
    puts $channel [join $lines \n]
    close $channel
  }
}

if {$step in {numbers model}} {
  report_interfaces $step
}

set channel [open $::env(CHECK_OUT) w]
puts $channel [join $results \n]
close $channel
