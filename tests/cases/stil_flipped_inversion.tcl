# A STIL description in which chain 3 claims the opposite ScanInversion. The
# scan-shift check must refuse it before the simulation, because the flush
# pattern's strobes no longer follow from the chain.
#   tclsh tests/cases/stil_flipped_inversion.tcl STIL OUT
lassign $argv stil out

set file [open $stil]
set text [read $file]
close $file

set start [string first "ScanChain \"chain3\" \{" $text]
if {$start < 0} {
  error "no chain3 in $stil"
}
if {![regexp -start $start -indices {ScanInversion ([01]);} $text -> value]} {
  error "no ScanInversion in chain3"
}
set flipped [expr {1 - [string range $text {*}$value]}]
set text [string replace $text {*}$value $flipped]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "chain3: ScanInversion now $flipped"
