source flow/settings.tcl
set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# A query in the constraints that matches nothing stops the flow.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::matched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::matched_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set ::sdc_mode flow
  set failed [catch {read_sdc $::sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::matched_$query ::$query
  }
  if {$failed} {
    error $message
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc open_checkpoint {name} {
  read_libraries
  read_db $::stage_dir/$name.odb
  read_constraints
}

proc save_checkpoint {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

# CHECKS
proc check_unconstrained {} {
  with_output_to_variable report { check_setup -unconstrained_endpoints }
  if {[string trim $report] ne ""} {
    puts $report
    error "unconstrained endpoints"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement"
  }
}
