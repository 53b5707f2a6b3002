# A placed layout in which 40% of the standard cells stand on SLVT masters,
# each swapped from its RVT or LVT twin of the same footprint and pins. The
# layout targets check must fail on the SLVT share alone.
set db [ord::get_db]
set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set wanted [expr {int(0.40 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "$slvt of [llength $cells] cells on SLVT masters"
