include = "signoff/talc_fcap.limits.toml"
design = "design.json"
# About 156,000 placed cells and 1.2 million fill cells: every tool gets four
# times its usual time.
patience = 4
related_clocks = [["clk", "clk_lite"]]

[files]
synth = "build/synth/talc_fcap.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/talc_fcap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/talc_fcap.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/talc_fcap.sdc"]

# MACROS
# The views are run-time copies of the kit's, without their power groups
# (make views), so that each macro's power counts once, at the figure that
# the limits give.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the clk_lite tree"

# RETIMED REGISTERS
[[retimed]]
registers = ["u_egress.u_shifter.capture_shift*", "u_egress.g_slot[0].u_slot.window*"]
reason = "synthesis re-encodes the four quarter copies of the shifter's registered shift amount (bit 6 of each copy has no partner in the netlist), so these registers and the first slot's window, which that amount selects, have no one-to-one partner in the netlist; the equivalence check proves the netlist equal to the RTL at every output"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers only OKAY (00) or SLVERR (10), so bit 0 of each response is tied to 0"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "fill_data[320]", "fill_data[321]", "fill_data[322]", "fill_data[323]", "fill_data[324]", "fill_data[325]",
  "fill_data[326]", "fill_data[327]", "fill_data[328]", "fill_data[329]", "fill_data[330]", "fill_data[331]",
  "fill_data[332]", "fill_data[333]", "fill_data[334]", "fill_data[335]", "fill_data[336]", "fill_data[337]",
  "fill_data[338]", "fill_data[339]", "fill_data[340]", "fill_data[341]", "fill_data[342]", "fill_data[343]",
  "fill_data[344]", "fill_data[345]", "fill_data[346]", "fill_data[347]", "fill_data[348]", "fill_data[349]",
  "fill_data[350]", "fill_data[351]", "fill_data[365]", "fill_data[366]", "fill_data[367]", "fill_data[368]",
  "fill_data[369]", "fill_data[370]", "fill_data[371]", "fill_data[372]", "fill_data[373]", "fill_data[374]",
  "fill_data[375]", "fill_data[376]", "fill_data[377]", "fill_data[378]", "fill_data[379]", "fill_data[380]",
  "fill_data[381]", "fill_data[382]", "fill_data[383]",
]
reason = "the fill's echoed hash is not needed once its key is compared, and bits 383 to 365 are not used by the fill format"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register map ignores the byte address within a 32-bit register"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_enable*"]
to = ["u_mbist.u_enable_sync.first*"]
reason = "the BIST start enters the main clock through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "test_mode selects the macro wrappers' test paths and stands still through a test; the TAP changes it only between tests, with traffic stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q*"]
to = ["u_tap.u_done_sync.first*"]
gated_by = ["u_tap.state*"]
reason = "BIST done enters the TAP clock through a two-flop synchronizer, which Test-Logic-Reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_ks_w*.fail_q*", "u_as_m*.fail_q*", "u_hb_m*.fail_q*"]
gated_by = ["u_tap.u_done_sync.second*"]
reason = "the fail bits settle before done rises and are captured only once the synchronized done is 1"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
reason = "each domain's reset enters through its own reset synchronizer, whose two-flop chain gives every flop the reset at one clock edge; the fast copy from its cleared stages reaches only the ready outputs and single-bit flops (the reset-paths check lists them)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 has TRST* clear the TAP state, instruction, test_mode and bist_enable at once, without TCK"

# POWER
# Bumps at 50 um in both directions about the core centre, VDD and VSS
# alternating. Each feeds the M9 straps of its own net under its 16 um pad.
# The sources below are printed by flow/bump_sources.tcl (make bumps) from
# the power grid of the current outline.
[power]
mode = "func"
sources.VDD = [
  ["M9", 20.482, 37.110], ["M9", 20.482, 43.110], ["M9", 20.482, 49.110],
  ["M9", 26.482, 37.110], ["M9", 26.482, 43.110], ["M9", 26.482, 49.110],
  ["M9", 32.482, 37.110], ["M9", 32.482, 43.110], ["M9", 32.482, 49.110],
  ["M9", 20.482, 137.110], ["M9", 20.482, 143.110], ["M9", 20.482, 149.110],
  ["M9", 26.482, 137.110], ["M9", 26.482, 143.110], ["M9", 26.482, 149.110],
  ["M9", 32.482, 137.110], ["M9", 32.482, 143.110], ["M9", 32.482, 149.110],
  ["M9", 20.482, 237.110], ["M9", 20.482, 243.110], ["M9", 20.482, 249.110],
  ["M9", 26.482, 237.110], ["M9", 26.482, 243.110], ["M9", 26.482, 249.110],
  ["M9", 32.482, 237.110], ["M9", 32.482, 243.110], ["M9", 32.482, 249.110],
  ["M9", 20.482, 337.110], ["M9", 20.482, 343.110], ["M9", 20.482, 349.110],
  ["M9", 26.482, 337.110], ["M9", 26.482, 343.110], ["M9", 26.482, 349.110],
  ["M9", 32.482, 337.110], ["M9", 32.482, 343.110], ["M9", 32.482, 349.110],
  ["M9", 20.482, 437.110], ["M9", 20.482, 443.110], ["M9", 20.482, 449.110],
  ["M9", 26.482, 437.110], ["M9", 26.482, 443.110], ["M9", 26.482, 449.110],
  ["M9", 32.482, 437.110], ["M9", 32.482, 443.110], ["M9", 32.482, 449.110],
  ["M9", 74.482, 87.110], ["M9", 74.482, 93.110], ["M9", 74.482, 99.110],
  ["M9", 80.482, 87.110], ["M9", 80.482, 93.110], ["M9", 80.482, 99.110],
  ["M9", 74.482, 187.110], ["M9", 74.482, 193.110], ["M9", 74.482, 199.110],
  ["M9", 80.482, 187.110], ["M9", 80.482, 193.110], ["M9", 80.482, 199.110],
  ["M9", 74.482, 287.110], ["M9", 74.482, 293.110], ["M9", 74.482, 299.110],
  ["M9", 80.482, 287.110], ["M9", 80.482, 293.110], ["M9", 80.482, 299.110],
  ["M9", 74.482, 387.110], ["M9", 74.482, 393.110], ["M9", 74.482, 399.110],
  ["M9", 80.482, 387.110], ["M9", 80.482, 393.110], ["M9", 80.482, 399.110],
  ["M9", 74.482, 487.110], ["M9", 74.482, 493.110], ["M9", 74.482, 499.110],
  ["M9", 80.482, 487.110], ["M9", 80.482, 493.110], ["M9", 80.482, 499.110],
  ["M9", 122.482, 37.110], ["M9", 122.482, 43.110], ["M9", 122.482, 49.110],
  ["M9", 128.482, 37.110], ["M9", 128.482, 43.110], ["M9", 128.482, 49.110],
  ["M9", 134.482, 37.110], ["M9", 134.482, 43.110], ["M9", 134.482, 49.110],
  ["M9", 122.482, 137.110], ["M9", 122.482, 143.110], ["M9", 122.482, 149.110],
  ["M9", 128.482, 137.110], ["M9", 128.482, 143.110], ["M9", 128.482, 149.110],
  ["M9", 134.482, 137.110], ["M9", 134.482, 143.110], ["M9", 134.482, 149.110],
  ["M9", 122.482, 237.110], ["M9", 122.482, 243.110], ["M9", 122.482, 249.110],
  ["M9", 128.482, 237.110], ["M9", 128.482, 243.110], ["M9", 128.482, 249.110],
  ["M9", 134.482, 237.110], ["M9", 134.482, 243.110], ["M9", 134.482, 249.110],
  ["M9", 122.482, 337.110], ["M9", 122.482, 343.110], ["M9", 122.482, 349.110],
  ["M9", 128.482, 337.110], ["M9", 128.482, 343.110], ["M9", 128.482, 349.110],
  ["M9", 134.482, 337.110], ["M9", 134.482, 343.110], ["M9", 134.482, 349.110],
  ["M9", 122.482, 437.110], ["M9", 122.482, 443.110], ["M9", 122.482, 449.110],
  ["M9", 128.482, 437.110], ["M9", 128.482, 443.110], ["M9", 128.482, 449.110],
  ["M9", 134.482, 437.110], ["M9", 134.482, 443.110], ["M9", 134.482, 449.110],
]
sources.VSS = [
  ["M9", 23.482, 87.110], ["M9", 23.482, 93.110], ["M9", 23.482, 99.110],
  ["M9", 29.482, 87.110], ["M9", 29.482, 93.110], ["M9", 29.482, 99.110],
  ["M9", 23.482, 187.110], ["M9", 23.482, 193.110], ["M9", 23.482, 199.110],
  ["M9", 29.482, 187.110], ["M9", 29.482, 193.110], ["M9", 29.482, 199.110],
  ["M9", 23.482, 287.110], ["M9", 23.482, 293.110], ["M9", 23.482, 299.110],
  ["M9", 29.482, 287.110], ["M9", 29.482, 293.110], ["M9", 29.482, 299.110],
  ["M9", 23.482, 387.110], ["M9", 23.482, 393.110], ["M9", 23.482, 399.110],
  ["M9", 29.482, 387.110], ["M9", 29.482, 393.110], ["M9", 29.482, 399.110],
  ["M9", 23.482, 487.110], ["M9", 23.482, 493.110], ["M9", 23.482, 499.110],
  ["M9", 29.482, 487.110], ["M9", 29.482, 493.110], ["M9", 29.482, 499.110],
  ["M9", 71.482, 37.110], ["M9", 71.482, 43.110], ["M9", 71.482, 49.110],
  ["M9", 77.482, 37.110], ["M9", 77.482, 43.110], ["M9", 77.482, 49.110],
  ["M9", 83.482, 37.110], ["M9", 83.482, 43.110], ["M9", 83.482, 49.110],
  ["M9", 71.482, 137.110], ["M9", 71.482, 143.110], ["M9", 71.482, 149.110],
  ["M9", 77.482, 137.110], ["M9", 77.482, 143.110], ["M9", 77.482, 149.110],
  ["M9", 83.482, 137.110], ["M9", 83.482, 143.110], ["M9", 83.482, 149.110],
  ["M9", 71.482, 237.110], ["M9", 71.482, 243.110], ["M9", 71.482, 249.110],
  ["M9", 77.482, 237.110], ["M9", 77.482, 243.110], ["M9", 77.482, 249.110],
  ["M9", 83.482, 237.110], ["M9", 83.482, 243.110], ["M9", 83.482, 249.110],
  ["M9", 71.482, 337.110], ["M9", 71.482, 343.110], ["M9", 71.482, 349.110],
  ["M9", 77.482, 337.110], ["M9", 77.482, 343.110], ["M9", 77.482, 349.110],
  ["M9", 83.482, 337.110], ["M9", 83.482, 343.110], ["M9", 83.482, 349.110],
  ["M9", 71.482, 437.110], ["M9", 71.482, 443.110], ["M9", 71.482, 449.110],
  ["M9", 77.482, 437.110], ["M9", 77.482, 443.110], ["M9", 77.482, 449.110],
  ["M9", 83.482, 437.110], ["M9", 83.482, 443.110], ["M9", 83.482, 449.110],
  ["M9", 125.482, 87.110], ["M9", 125.482, 93.110], ["M9", 125.482, 99.110],
  ["M9", 131.482, 87.110], ["M9", 131.482, 93.110], ["M9", 131.482, 99.110],
  ["M9", 125.482, 187.110], ["M9", 125.482, 193.110], ["M9", 125.482, 199.110],
  ["M9", 131.482, 187.110], ["M9", 131.482, 193.110], ["M9", 131.482, 199.110],
  ["M9", 125.482, 287.110], ["M9", 125.482, 293.110], ["M9", 125.482, 299.110],
  ["M9", 131.482, 287.110], ["M9", 131.482, 293.110], ["M9", 131.482, 299.110],
  ["M9", 125.482, 387.110], ["M9", 125.482, 393.110], ["M9", 125.482, 399.110],
  ["M9", 131.482, 387.110], ["M9", 131.482, 393.110], ["M9", 131.482, 399.110],
  ["M9", 125.482, 487.110], ["M9", 125.482, 493.110], ["M9", 125.482, 499.110],
  ["M9", 131.482, 487.110], ["M9", 131.482, 493.110], ["M9", 131.482, 499.110],
]

# FAULTS
# The first four patches each take the fix of one design review row out of
# the RTL.
[[fault]]
patch = "tests/faults/head_read_any_phase.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/registered_hdr_out_ready.patch"
fails = "bench:run/test=backpressure,seed=1"

[[fault]]
patch = "tests/faults/lookup_without_free_entry.patch"
fails = "bench:run/test=misses"

[[fault]]
patch = "tests/faults/confirm_stale_entry_state.patch"
fails = "bench:run/test=fills"

# A fault at the ports that no review row records: the fill port reloads
# the cancel flag of a fill still waiting in the block.
[[fault]]
patch = "tests/faults/take_overwrites_held_cancel.patch"
fails = "bench:run/test=fills"

# The netlist checks need a routed layout. The command must also pass on a
# clean copy, so each build damages the routed netlist in place.
[[fault]]
name = "scan_skipped_flop"
build = "tclsh tests/cases/scan_skipped_flop.tcl build/flow/9_eco.v build/flow/scan_chains.tsv build/flow/9_eco.v"
command = "make scan-shift NETLIST=build/flow/9_eco.v SCAN_CHAINS=build/flow/scan_chains.tsv"
says = "FAIL chain 5"
needs = ["build/flow/9_eco.v", "build/flow/scan_chains.tsv", "build/handoff/talc_fcap.stil"]
release = true

[[fault]]
name = "mbist_blind_compare"
build = "tclsh tests/cases/mbist_blind_compare.tcl build/flow/9_eco.v build/flow/9_eco.v"
command = "make mbist-gate NETLIST=build/flow/9_eco.v"
says = "FAIL macro 4"
needs = ["build/flow/9_eco.v"]
release = true
