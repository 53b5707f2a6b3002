lassign $argv check_dir modes tools
set sdc_files [lrange $argv 3 end]
set faults {}

# Hand-off SDC against the project's constraints at one corner and at both,
# and sta against the flow tool (ps)
set reference_bound 2.0
set exact_bound 0.1
set tool_bound 1.0
# Model against the block in the same port context (ps)
set model_bound 5.0

# Differences that are understood, by interface, direction and check, each
# with its own bound (ps) and reason.
set explained {
  {resets input max} {500 "the model folds the clock latency into the resets' checks, which the max delay that ignores clock latency cannot take back"}
}

proc fault {text} {
  lappend ::faults $text
}

proc load {name} {
  set file $::check_dir/$name.tsv
  if {![file exists $file]} {
    fault "$name: no results"
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lmap line $lines { split $line \t }]
}

proc delta {a b} {
  if {$a eq "none" || $b eq "none"} {
    return [expr {$a eq $b ? "0.0" : "missing"}]
  }
  format %.1f [expr {$a - $b}]
}

proc worse {a b} {
  if {$a eq "none"} {
    return $b
  }
  if {$b eq "none"} {
    return $a
  }
  expr {min($a, $b)}
}

# SDC CONTENT
foreach file $sdc_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {pattern what} {{\msource\M} source {\$} {a dollar sign} {\[info} {[info} {\menv\M} env} {
    if {[regexp $pattern $text]} {
      fault "[file tail $file] holds $what"
    }
  }
}

# WARNINGS ON READING
foreach log [lsort [glob -nocomplain $check_dir/*.log]] {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {CONSTRAINTS READ BEGIN\n(.*)CONSTRAINTS READ END} $text -> window]} {
    fault "[file tail $log]: the constraints were not read to the end"
    continue
  }
  foreach line [split $window \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fault "[file tail $log]: $line"
    }
  }
}

# CONSTRAINTS
# The project's constraints choose a reference register for each clock at
# the corner of the session, and the hand-off SDC one for both corners at
# once, so the two differ by the gap between those registers. With both
# corners loaded the project's constraints must give the hand-off figures.
puts "Worst slack per path group (ps): project constraints at one and at both corners, hand-off SDC in the flow tool and in sta"
set columns "%-6s %-5s %-13s %-4s %9s %9s %9s %9s %7s %7s %7s"
puts [format $columns mode corner group check project both handoff sta "-project" "-both" "sta-"]
foreach mode $modes {
  foreach corner {slow fast} {
    set runs {}
    set sources [list project project_${mode}_$corner both project_${mode}_both handoff handoff_${mode}_$corner]
    if {"sta" in $tools} {
      lappend sources sta sta_${mode}_$corner
    }
    foreach {source file} $sources {
      foreach record [load $file] {
        if {[lindex $record 0] ne "group" || [lindex $record 1] ne $corner} continue
        lassign [lrange $record 2 4] group check slack
        # The two tools file the resets' recovery paths under different
        # groups, so the groups that are no clock's are taken as one.
        if {$group in {{path delay} {gated clock} asynchronous}} {
          set group exceptions
        }
        set key [list $group $check]
        if {[dict exists $runs $key $source]} {
          set slack [worse $slack [dict get $runs $key $source]]
        }
        dict set runs $key $source $slack
      }
    }
    dict for {key values} $runs {
      foreach source {project both handoff sta} {
        set $source [expr {[dict exists $values $source] ? [dict get $values $source] : "none"}]
      }
      set against_project [delta $handoff $project]
      set against_both [delta $handoff $both]
      set between_tools [expr {"sta" in $tools ? [delta $sta $handoff] : "not run"}]
      puts [format $columns $mode $corner {*}$key $project $both $handoff $sta $against_project $against_both $between_tools]
      set compared [list $against_project $reference_bound $against_both $exact_bound]
      if {"sta" in $tools} {
        lappend compared $between_tools $tool_bound
      }
      foreach {value bound} $compared {
        if {$value eq "missing" || abs($value) > $bound} {
          fault "$mode $corner $key: hand-off $handoff, project $project and $both, sta $sta"
        }
      }
    }
  }
}

# TIMING MODELS
puts "\nWorst slack per interface (ps): block with reference registers, block and model with the same numbers"
puts [format "%-5s %-14s %-6s %-4s %9s %9s %9s %7s" corner interface side check reference block model delta]
foreach corner {slow fast} {
  set figures {}
  foreach source {handoff numbers model} {
    foreach record [load ${source}_func_$corner] {
      if {[lindex $record 0] eq "port"} {
        dict set figures [lrange $record 2 4] [lindex $record 1] [lindex $record 5]
      } elseif {[lindex $record 0] eq "crossing" && [lindex $record 1] in {paths ports}} {
        dict set crossings [lindex $record 1] [lindex $record 2]
      }
    }
  }
  if {![info exists crossings] || [dict get $crossings paths] == 0 || [dict get $crossings ports] != 0} {
    fault "$corner: ports reach the inner ends of the crossings' exceptions, which the model leaves out"
  } else {
    puts "$corner: [dict get $crossings paths] paths reach the crossings' inner ends, none of them from a port"
  }
  unset -nocomplain crossings
  dict for {key values} $figures {
    lassign $key interface side check
    foreach source {reference numbers model} {
      set $source [expr {[dict exists $values $source] ? [dict get $values $source] : "none"}]
    }
    set difference [delta $model $numbers]
    puts [format "%-5s %-14s %-6s %-4s %9s %9s %9s %7s" $corner $interface $side $check $reference $numbers $model $difference]
    set bound $model_bound
    if {[dict exists $explained $key]} {
      lassign [dict get $explained $key] bound reason
      if {$difference ne "missing" && abs($difference) > $model_bound} {
        lappend notes "$corner $interface $side $check, $difference ps: $reason"
      }
    }
    if {$difference eq "missing" || abs($difference) > $bound} {
      fault "$corner $interface $side $check: model $model, block $numbers"
    }
  }
}

puts ""
if {[info exists notes]} {
  puts "Explained:\n[join $notes \n]\n"
}
if {[llength $faults]} {
  puts [join $faults \n]
  puts "HAND-OFF CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "HAND-OFF CHECK PASSED"
