source flow/common.tcl
open_checkpoint 3_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# Timing-driven placement trades some port buffers for inverters far from the
# pins. Each switching port that lost its buffer gets one back at its pin.
restore_port_buffers port_buffer port_net 1

# ELECTRICAL REPAIR
# Scan enable reaches every scan flop and clock gate, so this is where it
# gets its buffer tree, along with the slew and load repair of other nets.
estimate_parasitics -placement
repair_design
report_net scan_en
report_check_types -max_slew -max_capacitance -max_fanout

save_checkpoint 4_place
