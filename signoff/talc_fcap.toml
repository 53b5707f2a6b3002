include = "signoff/talc_fcap.limits.toml"
design = "design.json"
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
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.test_mode*", "u_tap.bist_enable*"]
to = ["u_test_mode_sync.first*", "u_mbist.u_enable_sync.first*"]
reason = "TAP levels enter the main clock through two-flop synchronizers"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "test_mode selects the macro wrappers' test paths and stands still through a test; the TAP changes it only between tests, with traffic stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q*"]
to = ["u_tap.u_done_sync.first*"]
reason = "BIST done enters the TAP clock through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ks_w*.fail_q*", "u_as_m*.fail_q*", "u_hb_m*.fail_q*"]
gated_by = ["u_tap.u_done_sync.second*"]
reason = "the fail bits settle before done rises and are captured only once the synchronized done is 1"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
reason = "each domain's reset enters through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 has TRST* clear the TAP state, instruction, test_mode and bist_enable at once, without TCK"

# POWER
# Bumps at 50 um in both directions about the core centre, VDD and VSS
# alternating. Each feeds the M9 strap of its own net under its 16 um pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 15.294, 4.98], ["M9", 15.294, 10.98], ["M9", 15.294, 16.98],
  ["M9", 15.294, 104.98], ["M9", 15.294, 110.98], ["M9", 15.294, 116.98],
  ["M9", 15.294, 204.98], ["M9", 15.294, 210.98], ["M9", 15.294, 216.98],
  ["M9", 15.294, 304.98], ["M9", 15.294, 310.98], ["M9", 15.294, 316.98],
  ["M9", 15.294, 404.98], ["M9", 15.294, 410.98], ["M9", 15.294, 416.98],
  ["M9", 65.294, 54.98], ["M9", 65.294, 60.98], ["M9", 65.294, 66.98],
  ["M9", 65.294, 154.98], ["M9", 65.294, 160.98], ["M9", 65.294, 166.98],
  ["M9", 65.294, 254.98], ["M9", 65.294, 260.98], ["M9", 65.294, 266.98],
  ["M9", 65.294, 354.98], ["M9", 65.294, 360.98], ["M9", 65.294, 366.98],
  ["M9", 65.294, 454.98], ["M9", 65.294, 460.98], ["M9", 65.294, 466.98],
  ["M9", 115.294, 4.98], ["M9", 115.294, 10.98], ["M9", 115.294, 16.98],
  ["M9", 115.294, 104.98], ["M9", 115.294, 110.98], ["M9", 115.294, 116.98],
  ["M9", 115.294, 204.98], ["M9", 115.294, 210.98], ["M9", 115.294, 216.98],
  ["M9", 115.294, 304.98], ["M9", 115.294, 310.98], ["M9", 115.294, 316.98],
  ["M9", 115.294, 404.98], ["M9", 115.294, 410.98], ["M9", 115.294, 416.98],
]
sources.VSS = [
  ["M9", 20.894, 54.98], ["M9", 20.894, 60.98], ["M9", 20.894, 66.98],
  ["M9", 20.894, 154.98], ["M9", 20.894, 160.98], ["M9", 20.894, 166.98],
  ["M9", 20.894, 254.98], ["M9", 20.894, 260.98], ["M9", 20.894, 266.98],
  ["M9", 20.894, 354.98], ["M9", 20.894, 360.98], ["M9", 20.894, 366.98],
  ["M9", 20.894, 454.98], ["M9", 20.894, 460.98], ["M9", 20.894, 466.98],
  ["M9", 70.894, 4.98], ["M9", 70.894, 10.98], ["M9", 70.894, 16.98],
  ["M9", 70.894, 104.98], ["M9", 70.894, 110.98], ["M9", 70.894, 116.98],
  ["M9", 70.894, 204.98], ["M9", 70.894, 210.98], ["M9", 70.894, 216.98],
  ["M9", 70.894, 304.98], ["M9", 70.894, 310.98], ["M9", 70.894, 316.98],
  ["M9", 70.894, 404.98], ["M9", 70.894, 410.98], ["M9", 70.894, 416.98],
  ["M9", 120.894, 54.98], ["M9", 120.894, 60.98], ["M9", 120.894, 66.98],
  ["M9", 120.894, 154.98], ["M9", 120.894, 160.98], ["M9", 120.894, 166.98],
  ["M9", 120.894, 254.98], ["M9", 120.894, 260.98], ["M9", 120.894, 266.98],
  ["M9", 120.894, 354.98], ["M9", 120.894, 360.98], ["M9", 120.894, 366.98],
  ["M9", 120.894, 454.98], ["M9", 120.894, 460.98], ["M9", 120.894, 466.98],
]
