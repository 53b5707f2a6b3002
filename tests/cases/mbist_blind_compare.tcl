# A netlist in which the BIST fail flop of macro 4 (u_ks_w1_m1) is tied
# clear, so the wrapper cannot report a fault. The mbist-gate check must
# fail on macro 4 in the run that gives that macro a stuck bit.
#   tclsh tests/cases/mbist_blind_compare.tcl NETLIST OUT
lassign $argv netlist out

set file [open $netlist]
set text [read $file]
close $file

if {![regexp {\n TIELOx1_ASAP7_75t_\w+ \S+\s+\(\.L\(([^()]*)\)\);} $text -> low]} {
  error "no tie-low cell"
}
set start [string first " \\u_ks_w1_m1.fail_q" $text]
if {$start < 0} {
  error "no fail flop in u_ks_w1_m1"
}
set span [list $start [string first ");" $text $start]]
set body [string range $text {*}$span]

# The flop's QN is the inverse of D, so a low D keeps the fail bit clear.
regsub {\.D\([^()]*\)} $body ".D($low)" body
set text [string replace $text {*}$span $body]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "u_ks_w1_m1.fail_q now loads $low"
