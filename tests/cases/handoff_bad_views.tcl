# Hand-off views with known faults, for make handoff-check-bad: the header
# input budget at 300 ps in place of 380, one crossing pin renamed to a pin
# that the netlist lacks, a dollar sign and a source line in the functional
# SDC, and the slow model standing as the fast one.
lassign $argv good bad

foreach name {talc_fcap.v talc_fcap.spef} {
  file link -symbolic $bad/$name [file normalize $good/$name]
}
file copy $good/talc_fcap_slow.lib $bad/talc_fcap_slow.lib
file copy $good/talc_fcap_slow.lib $bad/talc_fcap_fast.lib

set channel [open $good/talc_fcap_func.sdc]
set text [read $channel]
close $channel
set changes {
  {set_input_delay 380.0000 -clock [get_clocks {clk}] -max} {set_input_delay 300.0000 -clock [get_clocks {clk}] -max}
  {dr_shift[0]?_SDFFE_PP0P_/D} {dr_shift[0]?_SDFFE_PP0X_/D}
}
foreach {from to} $changes {
  if {[string first $from $text] < 0} {
    error "no '$from' in $good/talc_fcap_func.sdc"
  }
  set text [string map [list $from $to] $text]
}
append text "set_load -pin_load 5.0000 \[get_ports {tdo\$}\]\n"
append text "if {0} { source /opt/signoff/sdc.tcl }\n"
set channel [open $bad/talc_fcap_func.sdc w]
puts -nonewline $channel $text
close $channel
