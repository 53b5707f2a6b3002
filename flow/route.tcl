source flow/common.tcl
open_checkpoint 7_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental

# test_mode is held by case analysis in every mode, which hides the slew of
# its long nets to the macro wrappers and scan-out gates from repair, though
# sign-off judges it. Repair sees those nets with the case analysis lifted.
foreach pin [get_pins -of_objects [get_cells {u_tap.test_mode* u_test_mode_sync.second*}] -filter "direction == output"] {
  unset_case_analysis $pin
}
repair_design -slew_margin $slew_margin
read_constraints

# The constraints read the platform's wire values again, so the repair hook
# comes behind them, and the nets are estimated anew with what it sets.
set hold_repair_options {}
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin

# Repair also pads ends that meet the margin narrowly, with a reserve of
# its own: on the global routes of run r15 it lifted 3,600 ends that stood
# between 0 and 24 ps, whatever the margin from 5 to 15 ps. The options of
# the repair hook leave these ends alone.
# The kit's delay cells are barred with the other weak cells, but they mend
# hold with fewer cells than buffers do. Hold repair keeps the setup margin,
# or it pays for hold with setup slack down to zero (a port buffer sized to
# a delay cell took setup from +28.8 to +3.1 ps on the global routes).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin {*}$hold_repair_options
set_dont_use $hold_cells

# Repair can take a port's buffer out and hang a register on the port
# itself (lite_rst_n in run r09), which the port budgets do not allow. Ports
# that meet several buffers keep them.
restore_port_buffers route_port_buffer route_port_net 0
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/8_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# FILL
# The fill goes in ahead of the detailed route, so that the router sees the
# decap cells' M1.
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1

# CHECKS
check_supplies
check_macros
check_antennas

save_checkpoint 8_route
write_verilog $stage_dir/8_route.v

# TIMING
# Extraction drops the router's patches, so it comes after the checkpoint.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
