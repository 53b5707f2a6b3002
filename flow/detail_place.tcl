source flow/common.tcl
open_checkpoint 5_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# The stitch adds the scan_out gates and a test_mode net across the strip.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_unconstrained
check_supplies
check_macros

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 1

save_checkpoint 6_detail_place
write_verilog $stage_dir/6_detail_place.v
