# talc-fcap: the specification's limits for the one level, talc_fcap.

kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 50,000 cells.
cells = 100000

[limits]
# Static drop of at most 3% at 1.25 times peak power. The grid is linear,
# so the same bound at the peak workload's own power is 3% / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The macro models carry no power: estimates per instance.
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.5

# CLOCKS
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_lite"
modes = ["func", "mbist"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift and slow capture: every clock but tck at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = "hdr_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "hdr_out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["miss_req_*", "fill_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Tester side in shift: half the 10 ns period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_mpps"
min = 530

[[goal]]
figure = "bench_hit_latency_cycles"
max = 24

# Outline fixed at RTL freeze: 22,775 um2 of cells, 172 um2 of taps and
# 20,269 um2 of macros at 53% utilization give 81,500 um2 of core, drawn as
# 152.6 by 534.1 um (3.5 to 1); the die with its margin is 82,988 um2.
[[goal]]
figure = "die_area_um2"
min = 82500
max = 83500
