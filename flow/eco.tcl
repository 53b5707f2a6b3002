source flow/common.tcl

set eco_modes {func shift mbist}
set eco_corners {slow fast}

# SIGN-OFF'S TIMER
# The router's own extraction read 8% more capacitance than sign-off's
# (run r18), and its copy of the port budget helper picks another reference
# register, which moved port slacks by 2 ps. The stage therefore extracts
# and times the layout with the open tools that sign-off runs, from the DEF,
# which is all that they can read of the database.
set timer openroad

# SIGN-OFF EXTRACTION
# The technology LEF holds no cut resistance, so the cuts take those of the
# kit's RC file, in ohms, as sign-off's do.
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) def spef database
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def
  set rc_file [open $platform/setRC.tcl]
  foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
  close $rc_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  write_db $database
  exit
}

# ONE-CORNER TIMING
# Sign-off times each mode and corner in a session of its own. With both
# corners loaded, the port budgets take their reference register from both,
# so the stage judges the layout the same way.
if {[info exists ::env(ECO_JUDGE)]} {
  lassign $::env(ECO_JUDGE) database spef mode corner result
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef

  set figures [list $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set out [open $result w]
  puts $out [join $figures \t]
  close $out

  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
  report_check_types -max_slew -max_capacitance -digits 1
  exit
}

proc run_session {name variable value threads} {
  set ::env($variable) $value
  set command "NUM_CORES=$threads $::timer -exit -no_splash -log $name.log [info script] > /dev/null 2>&1"
  set session [open |[list sh -c $command] r]
  unset ::env($variable)
  return $session
}

proc end_session {session name} {
  if {[catch {close $session} message]} {
    error "session $name.log failed: $message"
  }
}

# Extraction from the DEF, then each mode and corner in a session of its
# own, the three modes of a corner at a time. Returns the SPEF and
# {mode corner setup setup_tns hold hold_tns slews loads} for each, in ps.
proc judge {def label} {
  set name $::stage_dir/9_eco_${label}_extract
  set spef $::stage_dir/9_eco_$label.spef
  set database $::stage_dir/9_eco_${label}_timer.odb
  end_session [run_session $name ECO_EXTRACT [list $def $spef $database] 4] $name

  set figures {}
  foreach corner $::eco_corners {
    set sessions {}
    foreach mode $::eco_modes {
      set name $::stage_dir/9_eco_${label}_${mode}_$corner
      file delete $name.tsv
      lappend sessions [run_session $name ECO_JUDGE [list $database $spef $mode $corner $name.tsv] 1] $name
    }
    foreach {session name} $sessions {
      end_session $session $name
      set in [open $name.tsv]
      lappend figures [split [string trim [read $in]] \t]
      close $in
    }
  }
  return [list $spef $figures]
}

proc print_judgement {title figures} {
  puts "$title"
  puts [format "%-6s %-5s %9s %10s %9s %10s %6s %6s" mode corner setup setup_tns hold hold_tns slews loads]
  foreach row $figures {
    lassign $row mode corner setup setup_tns hold hold_tns slews loads
    puts [format "%-6s %-5s %9.1f %10.1f %9.1f %10.1f %6d %6d" $mode $corner $setup $setup_tns $hold $hold_tns $slews $loads]
  }
}

# A mode and corner fails below the margins or over a limit.
proc failing {figures} {
  set failed {}
  foreach row $figures {
    lassign $row mode corner setup setup_tns hold hold_tns slews loads
    if {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $slews > 0 || $loads > 0} {
      lappend failed "$mode $corner"
    }
  }
  return $failed
}

open_checkpoint 8_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]

# TIMING BEFORE
# The margins are those of sign-off, zero, unless a run asks for more.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
lassign [judge $stage_dir/8_route.def before] before_spef before
print_judgement "timing before the ECO (ps), margins setup $eco_setup_margin hold $eco_hold_margin" $before
set failed [failing $before]

set resized 0
set inserted 0
set rerouted 0
if {[llength $failed]} {
  puts "failing: [join $failed {, }]"

  # EVERY MODE AT BOTH CORNERS
  # The first mode takes the session's own scenes. The others get scenes of
  # their own before their constraints are read, so that the port budgets
  # find clock arrivals in them.
  read_spef -name extracted $before_spef
  foreach corner $eco_corners {
    read_spef -corner $corner $before_spef
  }
  set corner_libs {}
  foreach lib [get_libs *] {
    set name [get_name $lib]
    foreach {corner pattern} {slow *_SS_* fast *_FF_*} {
      if {[string match $pattern $name]} {
        dict lappend corner_libs $corner $name
      }
    }
  }
  foreach mode $eco_modes {
    set_mode $mode
    if {$mode ne [lindex $eco_modes 0]} {
      foreach corner $eco_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_masters] -spef extracted
      }
    }
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    set_propagated_clock [all_clocks]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Masters and places of the cells as routed
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -sequence size,vt_swap,buffer
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin

  # Hold repair can leave a few endpoints. Each gets a delay cell of its own
  # ahead of its pin.
  set hold_cell HB2xp67_ASAP7_75t_R
  for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin - 0.001}] -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      dict set ends [get_full_name $pin] $pin
    }
    if {![dict size $ends]} break
    puts "hold round $round: [dict size $ends] endpoints left"
    dict for {name pin} $ends {
      insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name eco_hold -net_name eco_hold_net
    }
  }
  set_dont_use $hold_cells

  # LEGAL PLACEMENT
  # Only new and resized cells may move: the others are locked while the
  # placement is legalized and get their old status back after it.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
      incr inserted
      lappend changed $inst
    } elseif {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # REROUTE
  # Every net of a new, resized or moved cell loses its wires and is routed
  # again. The others keep theirs.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $touched]
  global_route -end_incremental -congestion_report_file $stage_dir/9_eco_congestion.rpt

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  detailed_route -output_drc $stage_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# CHECKS
check_supplies
check_macros
check_antennas

save_checkpoint 9_eco
write_verilog $stage_dir/9_eco.v
puts "ECO: $resized cells resized, $inserted cells inserted, $rerouted nets rerouted"

# TIMING AFTER
if {[llength $failed]} {
  lassign [judge $stage_dir/9_eco.def after] after_spef after
  print_judgement "timing before the ECO (ps)" $before
  print_judgement "timing after the ECO (ps)" $after
  set still [failing $after]
  if {[llength $still]} {
    puts "still failing: [join $still {, }]"
  }
} else {
  puts "nothing fails, so the ECO changed nothing: 9_eco is the routed layout as it was"
}
