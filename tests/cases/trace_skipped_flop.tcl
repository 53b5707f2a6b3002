# A routed database in which one flop of chain 5 takes its scan input from
# two places up the chain, as in scan_skipped_flop.tcl. The chain trace of
# make stil must refuse it, because the skipped flop's scan output then
# feeds two scan inputs. The layout tool runs it with TRACE_CASE_DB naming
# the database to write.
source flow/settings.tcl
read_db $stage_dir/9_eco.odb
set block [ord::get_db_block]
set chain 5
set position 1000

set file [open $stage_dir/scan_chains.tsv]
set flops {}
foreach line [lrange [split [read $file] \n] 1 end] {
  lassign [split $line \t] number place name kind
  if {$number == $chain && $kind eq "flop"} {
    dict set flops $place $name
  }
}
close $file

set source [$block findInst [dict get $flops [expr {$position - 2}]]]
set target [$block findInst [dict get $flops $position]]
set scan_input [$target findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
write_db $::env(TRACE_CASE_DB)
puts "chain $chain: [$target getName] now shifts from [$source getName]"
