source flow/common.tcl
open_checkpoint 2_pdn

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      dict incr ::excluded_by $pattern
      return 1
    }
  }
  return 0
}

# SWAP
# Every plain flop becomes its scan twin, but for those the chains leave out.
# The twins share the clock, data and output pins (QN) and add SE and SI, so
# each flop is rebuilt under its own name with the same connections.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
set swapped 0
set kept 0
set excluded_by {}
foreach inst [$block getInsts] {
  set at [lsearch -exact $scan_flop_twins [[$inst getMaster] getName]]
  if {$at < 0 || $at % 2} continue
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster [lindex $scan_flop_twins $at+1]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan flops: $swapped swapped, $kept left out of the chains"
foreach pattern $scan_excluded {
  if {![dict exists $excluded_by $pattern]} {
    error "the scan exclusion $pattern matches no flop"
  }
}

global_connect
check_supplies
save_checkpoint 3_scan_swap
