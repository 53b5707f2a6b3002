# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]

set slow_libs {}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]
  lappend fast_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_FF_nldm_2\[12\]*.lib*]
}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

set netlist build/synth/talc_fcap.v
set sdc_file constraints/talc_fcap.sdc
set stage_dir build/flow

# FLOORPLAN
set site asap7sc7p5t
# Cells, taps and macros of the placed design at RTL freeze (43,217 um2)
# over 53% utilization give 81,500 um2 of core at 3.5 to 1.
set core_sites 2826          ;# 152.604 um
set core_rows 1978           ;# 534.06 um
set core_margin 1.08
set macro_gap 1.0
set key_band_height 255.0     ;# three 84 um macros and their gaps
set buffer_band_height 95.6   ;# two 46.8 um macros
set action_band_height 85.0
set pin_channel 4.0
set macro_halo 2.0
set macro_track_pitch 0.048  ;# M4, the macros' pin layer
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Wrapper, band, column and place in the column from the north.
set macro_plan {
  u_ks_w0_m0 key west 0   u_ks_w0_m1 key west 1   u_ks_w0_m2 key west 2
  u_ks_w1_m0 key east 0   u_ks_w1_m1 key east 1   u_ks_w1_m2 key east 2
  u_hb_m0 buffer west 0   u_hb_m1 buffer west 1
  u_hb_m2 buffer east 0   u_hb_m3 buffer east 1
  u_as_m0 action west_outer 0   u_as_m1 action west_inner 0
  u_as_m2 action east_inner 0   u_as_m3 action east_outer 0
}

# PINS
set pin_layer_horizontal M6
set pin_layers_vertical {M5 M7}
set west_pin_band {232 302}  ;# AXI4-Lite, TAP, clocks and resets

# POWER GRID
# Bumps stand at 50 um in both directions about the core centre, VDD and VSS
# alternating. M8 and M9 carry power alone, so both are covered with straps
# of the two nets in turn, and every bump's pad lands on straps of its own
# net. M8 and M9 have 0.4 ohm a square in sign-off's extraction, and a mesh
# of single 1.6 um pairs under the bump rows and columns dropped 5.9% (VDD)
# and 8.7% (VSS) in run r07. The straps stay under 1.805 um, above which
# every via to them needs two cuts.
set bump_pitch 50.0
set bump_pad 16.0
set mesh_width 1.8
set mesh_spacing 1.2
set mesh_pitch 6.0
set mesh_cuts 4                ;# rows and columns of cuts where straps cross
set rail_strap_pitch 10.8

# SCAN
set scan_chain_count 16
set scan_flop_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R   DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R   DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L   DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
# The TAP controls test, and the test_mode synchronizer and the reset
# synchronizers' chains must hold still while the chains shift, so they stay
# out of the chains. A shifted value in a reset chain would reset the
# test_mode synchronizer, which gates scan_out.
set scan_excluded {u_tap.* u_test_mode_sync.* u_rst_*.hold*}
set scan_test_mode_flop u_test_mode_sync.second*
set sync_first_stages *_sync.first*
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_out_inverter INVx2_ASAP7_75t_R

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_rows 16        ;# depth over which edge port buffers spread
set clock_ports {clk clk_lite tck}

# ROUTING
# M1 holds the cells' own pins and rails, so signal routes start on M2.
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set macro_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_balance_buffer BUFx4_ASAP7_75t_R
set clock_balance_step 20
set macro_clock_buffer BUFx4_ASAP7_75t_R
set macro_clock_lead 40
set macro_buffer_delay 25
set macro_tap_window 20
set clk_port_patterns {hdr_in_* hdr_out_* miss_req_* fill_*}
set port_register_lag 25
set setup_margin 10
# Hold is padded for sign-off on the global routes alone. In run r15
# sign-off's extraction read hold at most 11.5 ps worse than the
# global-route estimate of the same netlist (4.4 ps at 1% of the ends).
# Behind the clock tree, repair mends the misses of the placement estimate
# and keeps nothing in hand, since cells added there stay in the layout
# whatever the routes later show.
set cts_hold_margin 0
set route_hold_margin 12
# Sign-off's extraction reads slews up to 11% slower than the flow's
# estimate (run r04).
set slew_margin 15
set route_adjustment 0.25
# Each flavour's rows need fillers of their own implant. Decap cells fill the
# wide gaps, which keeps the count of fill cells down.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
