# A STIL description whose test setup shifts BYPASS into the instruction
# register in place of SCAN_MODE, so test_mode stays low and the scan
# outputs stay closed. The scan-shift check must fail on the chains.
#   tclsh tests/cases/stil_wrong_instruction.tcl STIL OUT
lassign $argv stil out

set file [open $stil]
set text [read $file]
close $file

set count [regsub -all {"tdi" = 0; "tdo" = ([LH]);} $text {"tdi" = 1; "tdo" = \1;} text]
if {$count == 0} {
  error "no instruction shift in the test setup of $stil"
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "test setup: $count instruction bits set to 1"
