source flow/common.tcl
open_checkpoint 6_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE ESTIMATE
global_route -verbose -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
report_wire_length -net * -global_route -summary
