source flow/settings.tcl
set_thread_count $::env(NUM_CORES)

# Setup is repaired at the slow corner and hold at both. The macros have one
# view, which serves both corners.
proc read_libraries {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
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

# PORT BUFFERS
# A port that meets a cell other than a buffer, a hold delay cell or a tie
# cell gets a new buffer at its pin, and its cells move behind that buffer
# onto a new net. With single set, so does a port that meets more than one
# cell.
proc restore_port_buffers {buffer_prefix net_prefix single} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::port_buffer]
  set core [$block getCoreArea]
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
    set logic [lsearch -all -inline -regexp -not $masters {^(BUF|HB|TIE)}]
    if {$single && [llength $iterms] == 1 && ![llength $logic]} continue
    if {!$single && ![llength $logic]} continue

    set buffer [odb::dbInst_create $block $buffer_master ${buffer_prefix}_$restored]
    set inner [odb::dbNet_create $block ${net_prefix}_$restored]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set height [$buffer_master getHeight]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]

    # The header inputs switch every cycle at peak load. Packed into the edge
    # rows, their buffers gave the worst static IR drop of run r11, so on the
    # north and south edges input buffers step inward over several rows.
    # Output buffers stay at the pin, since their paths have less to spare.
    set step [expr {$restored % $::port_buffer_rows}]
    if {[$bterm getIoType] eq "INPUT" && [$pin yMin] >= [$core yMax]} {
      set y [expr {$y - $step * $height}]
    } elseif {[$bterm getIoType] eq "INPUT" && [$pin yMax] <= [$core yMin]} {
      set y [expr {$y + $step * $height}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr restored
  }
  global_connect
  puts "port buffers restored: $restored"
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
# Inputs that the design never reads have no path and are left out.
proc check_unconstrained {} {
  with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
  set block [ord::get_db_block]
  set faults {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {*unconstrained endpoints*} $name]} continue
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
      set net [$port getNet]
      if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    }
    lappend faults $name
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] unconstrained endpoints"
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
