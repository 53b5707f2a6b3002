# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set lite_period 10000
} else {
  set clk_period 943
  set lite_period 1886
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_lite -period $lite_period [get_ports clk_lite]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip delivers clk and clk_lite to their ports up to 20 ps apart, which
# no tree inside the block can see, so that skew is added between the two.
foreach {from to} {clk clk_lite clk_lite clk} {
  set_clock_uncertainty -setup 48 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 28 -from [get_clocks $from] -to [get_clocks $to]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# TEST CONTROL
# Flops on this kit drive QN, so a held flop takes the value of its pin.
proc hold_flop_outputs {pattern value} {
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == output"] {
    # A test control held for the whole mode
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? !$value : $value}] $pin
  }
}

# test_mode is 1 through scan shift and capture, and 0 in every other mode.
# It reaches the macro wrappers unsynchronized, which is safe only because it
# stands still during a test.
if {$sdc_mode eq "shift"} {
  hold_flop_outputs {u_tap.test_mode* u_test_mode_sync.second*} 1
} else {
  hold_flop_outputs {u_tap.test_mode* u_test_mode_sync.second*} 0
}

if {$sdc_mode in {func mbist}} {
  # Scan enable is low in the functional and MBIST modes.
  set_case_analysis 0 [get_ports scan_en]
  # The scan inputs reach only SI pins, which carry nothing outside shift.
  set_case_analysis 0 [get_ports scan_in*]
}

if {$sdc_mode eq "mbist"} {
  # The BIST bus owns every macro in the MBIST mode.
  hold_flop_outputs u_mbist.active_q* 1
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival clk_lite]
set tck_outside [at_mean_arrival tck]

# TAP
set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

if {$sdc_mode eq "shift"} {
  # Tester side: every functional and scan port at half the 10 ns period.
  set tester_inputs [get_ports -filter "direction == input" {hdr_in_* hdr_out_* miss_req_* fill_* scan_en scan_in*}]
  set tester_outputs [get_ports -filter "direction == output" {hdr_in_* hdr_out_* miss_req_* fill_* scan_out*}]
  set_input_delay {*}$clk_outside -max 5000 $tester_inputs
  set_input_delay {*}$clk_outside -min 0 $tester_inputs
  set_output_delay {*}$clk_outside -max 5000 $tester_outputs
  set_output_delay {*}$clk_outside -min 0 $tester_outputs

  # The AXI4-Lite port stays on the clk_lite that the tester drives.
  set lite_inputs [get_ports -filter "direction == input" s_axil_*]
  set lite_outputs [get_ports -filter "direction == output" s_axil_*]
  set_input_delay {*}$lite_outside -max 5000 $lite_inputs
  set_input_delay {*}$lite_outside -min 0 $lite_inputs
  set_output_delay {*}$lite_outside -max 5000 $lite_outputs
  set_output_delay {*}$lite_outside -min 0 $lite_outputs
} else {
  # Header in and header out
  set header_inputs [get_ports -filter "direction == input" {hdr_in_* hdr_out_*}]
  set header_outputs [get_ports -filter "direction == output" {hdr_in_* hdr_out_*}]
  set_input_delay {*}$clk_outside -max 380 $header_inputs
  set_input_delay {*}$clk_outside -min 0 $header_inputs
  set_output_delay {*}$clk_outside -max 380 $header_outputs
  set_output_delay {*}$clk_outside -min 0 $header_outputs

  # Miss request and fill
  set table_inputs [get_ports -filter "direction == input" {miss_req_* fill_*}]
  set table_outputs [get_ports -filter "direction == output" {miss_req_* fill_*}]
  set_input_delay {*}$clk_outside -max 515 $table_inputs
  set_input_delay {*}$clk_outside -min 0 $table_inputs
  set_output_delay {*}$clk_outside -max 515 $table_outputs
  set_output_delay {*}$clk_outside -min 0 $table_outputs

  # AXI4-Lite
  set lite_inputs [get_ports -filter "direction == input" s_axil_*]
  set lite_outputs [get_ports -filter "direction == output" s_axil_*]
  set_input_delay {*}$lite_outside -max 950 $lite_inputs
  set_input_delay {*}$lite_outside -min 0 $lite_inputs
  set_output_delay {*}$lite_outside -max 950 $lite_outputs
  set_output_delay {*}$lite_outside -min 0 $lite_outputs
}

# The layout flow times the scan ports at the functional clock, with nothing
# outside, so that shift paths get their repair there too.
if {$sdc_mode eq "flow"} {
  set scan_inputs [get_ports {scan_en scan_in*}]
  set_input_delay {*}$clk_outside -max 0 $scan_inputs
  set_input_delay {*}$clk_outside -min 0 $scan_inputs
  set_output_delay {*}$clk_outside -max 0 [get_ports scan_out*]
  set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
}

# RESETS
# The main and AXI4-Lite resets are asynchronous. Each clears the first two
# stages of its reset synchronizer, and what those stages reach within one
# clk period is the fast copy: the ready outputs and single-bit flops that
# are right on either side of an edge (the output valids, the register
# port's error, response and stop flags, and the synchronizer's own chain). The
# reset-paths check lists them. Every other flop takes the reset from the
# synchronizer's two-flop chain, a path timed like any other.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# trst_n clears the TAP flops directly, within half a tck period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# Removal is left to the synchronizers and the TAP, which release on a clock
# edge after the reset has settled.
set_false_path -hold -from [get_ports {rst_n lite_rst_n trst_n}]

# CROSSINGS
set into_clk [get_pins -filter "name == D" -of_objects [get_cells {u_test_mode_sync.first* u_mbist.u_enable_sync.first*}]]
# test_mode and bist_enable enter clk through two-flop synchronizers. One clk
# period bounds the way to each first stage.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to $into_clk
# The second stage resolves metastability, so the first has no hold check.
set_false_path -hold -from [get_clocks tck] -to $into_clk

set into_tck [get_pins -filter "name == D" -of_objects [get_cells u_tap.u_done_sync.first*]]
# bist_done enters tck through a two-flop synchronizer, bounded the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_tck
# The second stage resolves metastability, so the first has no hold check.
set_false_path -hold -from [get_clocks clk] -to $into_tck

set status_capture [get_pins -filter "name == D" -of_objects [get_cells u_tap.dr_shift*]]
# The fail bits settle before bist_done rises and are read only once done has
# passed its synchronizer, so one clk period keeps them ahead of done.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $status_capture
# Held data under a qualifier has no hold requirement across the two clocks.
set_false_path -hold -from [get_clocks clk] -to $status_capture
