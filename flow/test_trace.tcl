source flow/settings.tcl

set layout $stage_dir/9_eco.odb
if {[info exists ::env(TEST_LAYOUT)]} {
  set layout $::env(TEST_LAYOUT)
}
read_db $layout
set block [ord::get_db_block]
set handoff_dir build/handoff
if {[info exists ::env(TEST_TRACE_DIR)]} {
  set handoff_dir $::env(TEST_TRACE_DIR)
}
file mkdir $handoff_dir

proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers, hold delay cells and inverters pass scan data on. An inverter
# flips it, and so does a scan flop, whose only output is QN.
proc passes {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

proc inverts {master} {
  regexp {^(INV|CKINV)} $master
}

# CLOCK ROOTS
# The clock port behind a clock pin, through the tree's buffers and
# inverters and the clock gates. Nets already walked are remembered.
array set root_of {}
proc clock_root {net} {
  set walked {}
  while {![info exists ::root_of([$net getName])]} {
    lappend walked [$net getName]
    if {[llength [$net getBTerms]]} {
      set ::root_of([$net getName]) [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[passes $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  set root $::root_of([$net getName])
  foreach name $walked {
    set ::root_of($name) $root
  }
  return $root
}

# NEXT SCAN STAGE
# The scan pins that a net reaches through buffers and inverters, each with
# the number of inversions on the way. A flop's QN also feeds logic, which
# the walk leaves aside.
proc scan_sinks {net chain} {
  set found {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net flips
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list $iterm $flips]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list $iterm $flips]
      } elseif {$pin eq "A" && [$inst getName] eq "scan_out_gate_$chain"} {
        lappend found [list $iterm $flips]
      } elseif {$pin eq "A" && [passes $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend front [list $out [expr {$flips + [inverts $master]}]]
        }
      }
    }
  }
  return $found
}

# CHAINS
# Each chain is walked from its scan_in port to its scan_out port. Polarity
# is that of the data at a stage's input against the bit at scan_in.
set trace [open $handoff_dir/talc_fcap_scan_trace.tsv w]
puts $trace "chain\tposition\tinstance\tkind\tmaster\tpolarity\tclock"
set faults 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set polarity 0
  set position 0
  set flops 0
  set ended 0
  while {1} {
    set sinks [scan_sinks $net $chain]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks { string cat [string map {\\ ""} [[[lindex $sink 0] getInst] getName]] / [[[lindex $sink 0] getMTerm] getName] }]
      puts "chain $chain: after stage $position, [llength $sinks] scan inputs: [join $names {, }]"
      incr faults
      break
    }
    lassign [lindex $sinks 0] iterm flips
    set inst [$iterm getInst]
    set polarity [expr {($polarity + $flips) % 2}]
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$name eq "scan_out_gate_$chain"} {
      set out [[$inst findITerm Y] getNet]
      set tail_flips 0
      set port_net $out
      while {![llength [$port_net getBTerms]]} {
        set next ""
        foreach iterm [$port_net getITerms] {
          if {[$iterm isInputSignal] && [passes [master_of $iterm]]} {
            set next $iterm
          }
        }
        if {$next eq ""} break
        incr tail_flips [inverts [master_of $next]]
        set port_net [[[$next getInst] findITerm Y] getNet]
      }
      set ports [lmap bterm [$port_net getBTerms] { $bterm getName }]
      if {"scan_out\[$chain\]" ni $ports} {
        puts "chain $chain: the scan_out gate drives [join $ports {, }], not scan_out\[$chain\]"
        incr faults
        break
      }
      set polarity [expr {($polarity + $tail_flips) % 2}]
      puts $trace "$chain\t$position\tscan_out\[$chain\]\tport\t-\t$polarity\t-"
      set ended 1
      break
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {[string match SDFH* $master]} {
      puts $trace "$chain\t$position\t$name\tflop\t$master\t$polarity\t$clock"
      set net [[$inst findITerm QN] getNet]
      set polarity [expr {1 - $polarity}]
      incr position
      incr flops
    } else {
      puts $trace "$chain\t$position\t$name\tlockup\t$master\t$polarity\t$clock"
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      puts "chain $chain: $name drives no net"
      incr faults
      break
    }
  }
  if {$ended} {
    puts "chain $chain: $flops flops, polarity $polarity at scan_out"
  } else {
    puts "chain $chain: trace stopped after $flops flops"
  }
}
close $trace

# MACROS
# Place and orientation of each macro, for the BIST fail map.
set places [open $handoff_dir/talc_fcap_macro_places.tsv w]
puts $places "instance\tmaster\tx_um\ty_um\torientation\twidth_um\theight_um"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  puts $places "[$inst getName]\t[[$inst getMaster] getName]\t[um $x]\t[um $y]\t[$inst getOrient]\t[um [$box getDX]]\t[um [$box getDY]]"
}
close $places

# PORTS
set ports [open $handoff_dir/talc_fcap_ports.tsv w]
puts $ports "port\tdirection"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  puts $ports "[string map {\\ ""} [$bterm getName]]\t[$bterm getIoType]"
}
close $ports

if {$faults} {
  error "$faults faults in the scan chains of $layout"
}
puts "scan trace and macro places written from $layout"
