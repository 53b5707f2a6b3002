# A STIL description that has lost the inversion mark before cell 1200 of
# chain 9. The scan-shift check must fail on chain 9 alone, at the cells from
# 1200 on, whose values it reads by name after the load.
#   tclsh tests/cases/stil_lost_mark.tcl STIL OUT
lassign $argv stil out
set chain 9
set cell 1200

set file [open $stil]
set lines [split [read $file] \n]
close $file

set inside 0
set position -1
set changed 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match "*ScanChain \"chain$chain\" \{*" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s+(! )?"} $line]} {
    incr position
    if {$position == $cell} {
      if {![regsub {! } $line "" line]} {
        error "cell $cell of chain $chain has no inversion mark"
      }
      lset lines $index $line
      set changed 1
      break
    }
  }
}
if {!$changed} {
  error "no cell $cell in chain $chain"
}

set file [open $out w]
puts -nonewline $file [join $lines \n]
close $file
puts "chain $chain: no inversion mark before cell $cell"
