# A netlist in which one flop of chain 5 takes its scan input from two
# places up the chain, as if the stitch had skipped a flop. The scan-shift
# check must fail on chain 5 alone.
#   tclsh tests/cases/scan_skipped_flop.tcl NETLIST CHAIN_LIST OUT
lassign $argv netlist chain_list out
set chain 5
set position 1000

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The instance's text, from its cell name to the closing parenthesis.
proc instance_span {text name} {
  set start [string first " \\$name " $text]
  if {$start < 0} {
    error "no instance $name"
  }
  return [list $start [string first ");" $text $start]]
}

proc pin_net {text span pin} {
  set body [string range $text {*}$span]
  if {![regexp "\\.$pin\\((\[^()\]*)\\)" $body -> net]} {
    error "no pin $pin in [string range $body 0 80]"
  }
  return $net
}

# FLOPS FROM THE CHAIN LIST
set flops {}
foreach line [lrange [split [read_file $chain_list] \n] 1 end] {
  lassign [split $line \t] number place name kind
  if {$number == $chain && $kind eq "flop"} {
    dict set flops $place [string map {\\ ""} $name]
  }
}
set source [dict get $flops [expr {$position - 2}]]
set target [dict get $flops $position]

# RECONNECT
set text [read_file $netlist]
set skipped [pin_net $text [instance_span $text $source] QN]
set span [instance_span $text $target]
set body [string range $text {*}$span]
regsub {\.SI\([^()]*\)} $body ".SI($skipped)" body
set text [string replace $text {*}$span $body]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "chain $chain: $target now shifts from $source"
