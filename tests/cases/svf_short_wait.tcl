# A BIST SVF that waits 100 tck after MBIST_RUN, less than the March needs.
# The mbist-gate check must fail on done in each of its runs.
#   tclsh tests/cases/svf_short_wait.tcl SVF OUT
lassign $argv svf out

set file [open $svf]
set text [read $file]
close $file

if {![regsub {RUNTEST IDLE \d+ TCK \S+ SEC} $text {RUNTEST IDLE 100 TCK 2.00E-06 SEC} text]} {
  error "no RUNTEST in $svf"
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "RUNTEST now 100 tck"
