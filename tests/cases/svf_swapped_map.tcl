# A BIST SVF whose fail map swaps the macros of status bits 5 and 6
# (u_ks_w1_m1 and u_ks_w1_m2). The mbist-gate check must fail in its
# key-store run, where the stuck bit lies in u_ks_w1_m1.
#   tclsh tests/cases/svf_swapped_map.tcl SVF OUT
lassign $argv svf out

set file [open $svf]
set text [read $file]
close $file

set pattern {(! +status bit +%d: macro +\d+ )(\S+)}
if {![regexp [format $pattern 5] $text -> - fifth] || ![regexp [format $pattern 6] $text -> - sixth]} {
  error "no fail map for status bits 5 and 6 in $svf"
}
regsub [format $pattern 5] $text "\\1$sixth" text
regsub [format $pattern 6] $text "\\1$fifth" text

set file [open $out w]
puts -nonewline $file $text
close $file
puts "status bit 5 now names $sixth, status bit 6 $fifth"
