source flow/common.tcl

# One corner a session. With both corners loaded, a timing model written for
# the fast corner takes the slow corner's delays, which would hide hold
# misses at the top level.
set corner $::env(HANDOFF_CORNER)
set handoff_dir build/handoff
file mkdir $handoff_dir

if {$corner eq "slow"} {
  set corner_libs $slow_libs
} else {
  set corner_libs $fast_libs
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT)

# PARASITICS
# Both corners use one set of extraction rules, so the slow session writes
# the SPEF and the fast one reads it back.
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff_dir/talc_fcap.spef
}
read_spef $handoff_dir/talc_fcap.spef

# FUNCTIONAL CONSTRAINTS
# The model is written from the functional mode without the ports' driving
# cells. With them, every arc from an input carries the driver's delay, and
# the top level would count it twice. The port budgets follow the tree, so
# the constraints come after the parasitics.
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -library_name talc_fcap_$corner $handoff_dir/talc_fcap_$corner.lib
if {$corner eq "slow"} {
  # Fill, decap and tap cells have no timing view and no signal, so the
  # netlist leaves them out.
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff_dir/talc_fcap.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/talc_fcap.lef
}
