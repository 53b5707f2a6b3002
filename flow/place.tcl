source flow/common.tcl
open_checkpoint 3_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# Timing-driven placement trades some port buffers for inverters far from the
# pins. Each switching port that lost its buffer gets one back at its pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
  if {[llength $iterms] == 1 && [regexp {^(BUF|TIE)} [lindex $masters 0]]} continue

  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$restored]
  set inner [odb::dbNet_create $block port_net_$restored]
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
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr restored
}
puts "port buffers restored: $restored"

# ELECTRICAL REPAIR
# Scan enable reaches every scan flop and clock gate, so this is where it
# gets its buffer tree, along with the slew and load repair of other nets.
estimate_parasitics -placement
repair_design
report_net scan_en
report_check_types -max_slew -max_capacitance -max_fanout

save_checkpoint 4_place
