source flow/common.tcl
open_checkpoint 4_place

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst name} {
  set iterm [$inst findITerm $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# The clock gate behind a clock pin, or the clock net of a flop that no gate
# feeds. Before the tree, a flop's clock net comes straight from either.
proc clock_gate {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return [$net getName]
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# TEST MODE
# The synchronized test_mode flop has only QN, so one inverter restores it.
set test_mode_flop ""
foreach inst [$block getInsts] {
  if {[string match $scan_test_mode_flop [$inst getName]]} {
    set test_mode_flop $inst
  }
}
if {$test_mode_flop eq ""} {
  error "no flop matches $scan_test_mode_flop"
}
set inverter [odb::dbInst_create $block [$db findMaster $scan_out_inverter] scan_test_mode_inv]
[$inverter findITerm A] connect [output_net $test_mode_flop QN]
set test_mode [odb::dbNet_create $block scan_test_mode]
[$inverter findITerm Y] connect $test_mode
set box [$test_mode_flop getBBox]
place_near $inverter [$box xMin] [$box yMin]

# CHAINS
# Flops are cut into equal bands from the south, one chain a band. Within a
# band the flops of each clock tree run as one stretch, so that a chain needs
# at most one lockup latch per tree it leaves. Within a stretch the flops of
# each clock gate run together, from the northmost gate's group south. A hop
# between two gates' branches has no common clock path below the gates, so
# the derate on both branches counts against its hold, and in run r12 two
# thirds of those hops took a delay cell against one in forty within a gate.
# Each group runs east through the upper half of its flops and back west
# through the lower half, so that the chain starts and ends at its ports on
# the west edge.
set lockups 0
set report [open $stage_dir/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tkind\tclock"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  array unset tree
  foreach entry [lrange $flops $first $last] {
    lappend tree([clock_root [[[lindex $entry 0] findITerm CLK] getNet]]) $entry
  }
  set order {}
  foreach clock [lsort [array names tree]] {
    array unset branch
    foreach entry $tree($clock) {
      lappend branch([clock_gate [[[lindex $entry 0] findITerm CLK] getNet]]) $entry
    }
    set groups {}
    foreach name [array names branch] {
      set sum 0
      foreach entry $branch($name) {
        incr sum [lindex $entry 2]
      }
      lappend groups [list $name [expr {$sum / [llength $branch($name)]}]]
    }
    foreach group [lsort -integer -decreasing -index 1 $groups] {
      set stretch $branch([lindex $group 0])
      set middle [expr {[llength $stretch] / 2}]
      foreach entry [concat [lsort -integer -index 1 [lrange $stretch $middle end]] [lsort -integer -decreasing -index 1 [lrange $stretch 0 $middle-1]]] {
        lappend order [lindex $entry 0]
      }
    }
  }

  # No chain may end on a synchronizer's first stage, whose output must feed
  # its second stage alone.
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $sync_first_stages [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]

  # Scan input, through a port buffer at the pin
  set port [$block findBTerm scan_in\[$chain\]]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  set net [output_net $buffer Y]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  place_near $buffer [$core xMin] [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]

  set previous ""
  set position 0
  foreach inst $order {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $clock ne $previous_clock} {
      # Lockup latch: holds the last bit of the leaving clock's tree for half
      # a cycle, so that the next tree's skew cannot race it.
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_${chain}_$position]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
      [$latch findITerm Q] connect $net
      set box [$previous getBBox]
      place_near $latch [$box xMin] [$box yMin]
      puts $report "$chain\t$position\t[$latch getName]\tlockup\t$previous_clock"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $report "$chain\t$position\t[$inst getName]\tflop\t$clock"
    set net [output_net $inst QN]
    set previous $inst
    set previous_clock $clock
    incr position
  }

  # Scan output: the tail ANDed with test_mode, into the port's buffer.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Y" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set stale [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $port_net
    set stale NULL
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  set box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [$core xMin]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  place_near $gate $x $y
  if {[$buffer getPlacementStatus] eq "NONE"} {
    place_near $buffer $x $y
  }

  # Drop the constant that stood in for the output in the RTL.
  if {$stale ne "NULL" && [llength [$stale getITerms]] == 1 && ![llength [$stale getBTerms]]} {
    set tie [[driver_of $stale] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $stale
  }
  puts "chain $chain: [llength $order] flops"
}
close $report
puts "scan chains: $scan_chain_count chains, $flop_count flops, $lockups lockup latches"

global_connect
check_supplies
save_checkpoint 5_scan_stitch
