# A netlist in which the flop behind s_axil_bvalid keeps its own value
# instead of taking the reset, so it powers up unknown and stays so. The
# xreset check must fail on s_axil_bvalid in the netlist run.
#   tclsh tests/cases/xreset_unreset_flop.tcl NETLIST OUT
lassign $argv netlist out

set file [open $netlist]
set text [read $file]
close $file

# The instance that drives a net, as the span of its text.
proc driver_span {text net} {
  set quoted [string map {[ \\[ ] \\] . \\. $ \\$} $net]
  if {![regexp -indices "\\n \[A-Za-z0-9_\]+ \[^\\n\]*\\((\[^;\]*)\\.(Y|QN)\\($quoted\\)" $text span]} {
    error "no driver of $net"
  }
  set start [lindex $span 0]
  return [list $start [string first ");" $text $start]]
}

# TRACE BACK TO THE FLOP
# Output buffers and inverters are passed through.
set net s_axil_bvalid
while {1} {
  set span [driver_span $text $net]
  set body [string range $text {*}$span]
  if {[string match "*.QN(*" $body]} break
  regexp {\.A\(([^()]*)\)} $body -> net
}
regexp {\.QN\(([^()]*)\)} $body -> own
regsub {\.D\([^()]*\)} $body ".D($own)" body
set text [string replace $text {*}$span $body]

set file [open $out w]
puts -nonewline $file $text
close $file
regexp {^\n (\S+) (\S+)} $body -> cell name
puts "$name ($cell) now holds its own value"
