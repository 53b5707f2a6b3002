# A netlist in which trst_n no longer clears the flop behind tdo, as before
# that flop had an asynchronous clear, so tdo stays unknown from power-up
# until the first tck edge. The xreset check must fail on tdo in the netlist
# run.
#   tclsh tests/cases/xreset_tdo_without_trst.tcl NETLIST OUT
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
set net tdo
while {1} {
  set span [driver_span $text $net]
  set body [string range $text {*}$span]
  if {[string match "*.QN(*" $body]} break
  regexp {\.A\(([^()]*)\)} $body -> net
}

# The clear pin takes the net of the inactive set pin.
if {![regexp {\.SETN\(([^()]*)\)} $body -> inactive] || ![regexp {\.RESETN\([^()]*\)} $body]} {
  error "the flop behind tdo has no asynchronous set and clear pins"
}
regsub {\.RESETN\([^()]*\)} $body ".RESETN($inactive)" body
set text [string replace $text {*}$span $body]

set file [open $out w]
puts -nonewline $file $text
close $file
regexp {^\n (\S+) (\S+)} $body -> cell name
puts "$name ($cell) now ignores trst_n"
