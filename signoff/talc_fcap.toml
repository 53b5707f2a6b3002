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
