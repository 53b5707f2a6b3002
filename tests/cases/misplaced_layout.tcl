# A placed layout with two faults that the layout targets check must find:
# one key-store macro of way 1 turned to face the east edge, and a scan chain
# cut where one flop's SI pin has lost its net.
set block [ord::get_db_block]
set macro [$block findInst u_ks_w1_m0.u_ram]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM

set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    set cut $inst
    break
  }
}
[$cut findITerm SI] disconnect
