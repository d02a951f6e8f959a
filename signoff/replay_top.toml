# ==========================================================================
# replay_top.toml  Sign-off configuration of the top level
# ==========================================================================
include  = "signoff/replay_top.limits.toml"
design   = "designs/replay_top.json"
patience = 3

[files]
synth = "build/replay_top/synth/replay_top.v"
def   = "build/replay_top/pnr/6_final.def"
gds   = "build/replay_top/final/replay_top.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name   = "replay_lane"
lef    = "build/replay_lane/abstract/replay_lane.lef"
gds    = "build/replay_lane/final/replay_lane.gds"
lib    = { slow = "build/replay_lane/abstract/replay_lane_ss.lib", typical = "build/replay_lane/abstract/replay_lane_tt.lib", fast = "build/replay_lane/abstract/replay_lane_ff.lib" }
report = "build/signoff/replay_lane/report.json"

[[mode]]
name = "func"
sdc  = ["constraints/replay_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/replay_top/shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are handled alike, so only htrans[1] is read"

# ==========================================================================
# Power feed: one VDD and one VSS bump site in each 50 x 50 um tile on M9
# ==========================================================================
# Written by the top's power-grid stage (reports/power_sources.toml).
[power]
sources.VDD = [["M9", 18.680, 25.000], ["M9", 12.280, 25.000], ["M9", 5.880, 25.000], ["M9", 69.880, 25.000], ["M9", 63.480, 25.000], ["M9", 57.080, 25.000], ["M9", 121.080, 25.000], ["M9", 114.680, 25.000], ["M9", 108.280, 25.000], ["M9", 165.880, 25.000], ["M9", 159.480, 25.000], ["M9", 153.080, 25.000], ["M9", 210.680, 12.500], ["M9", 204.280, 12.500], ["M9", 197.880, 12.500], ["M9", 18.680, 75.000], ["M9", 12.280, 75.000], ["M9", 5.880, 75.000], ["M9", 69.880, 75.000], ["M9", 63.480, 75.000], ["M9", 57.080, 75.000], ["M9", 121.080, 75.000], ["M9", 114.680, 75.000], ["M9", 108.280, 75.000], ["M9", 165.880, 75.000], ["M9", 159.480, 75.000], ["M9", 153.080, 75.000], ["M9", 210.680, 62.500], ["M9", 204.280, 62.500], ["M9", 197.880, 62.500], ["M9", 18.680, 125.000], ["M9", 12.280, 125.000], ["M9", 5.880, 125.000], ["M9", 69.880, 125.000], ["M9", 63.480, 125.000], ["M9", 57.080, 125.000], ["M9", 121.080, 125.000], ["M9", 114.680, 125.000], ["M9", 108.280, 125.000], ["M9", 165.880, 125.000], ["M9", 159.480, 125.000], ["M9", 153.080, 125.000], ["M9", 210.680, 112.500], ["M9", 204.280, 112.500], ["M9", 197.880, 112.500], ["M9", 18.680, 175.000], ["M9", 12.280, 175.000], ["M9", 5.880, 175.000], ["M9", 69.880, 175.000], ["M9", 63.480, 175.000], ["M9", 57.080, 175.000], ["M9", 121.080, 175.000], ["M9", 114.680, 175.000], ["M9", 108.280, 175.000], ["M9", 165.880, 175.000], ["M9", 159.480, 175.000], ["M9", 153.080, 175.000], ["M9", 210.680, 162.500], ["M9", 204.280, 162.500], ["M9", 197.880, 162.500], ["M9", 18.680, 225.000], ["M9", 12.280, 225.000], ["M9", 5.880, 225.000], ["M9", 69.880, 225.000], ["M9", 63.480, 225.000], ["M9", 57.080, 225.000], ["M9", 121.080, 225.000], ["M9", 114.680, 225.000], ["M9", 108.280, 225.000], ["M9", 165.880, 225.000], ["M9", 159.480, 225.000], ["M9", 153.080, 225.000], ["M9", 210.680, 212.500], ["M9", 204.280, 212.500], ["M9", 197.880, 212.500], ["M9", 18.680, 275.000], ["M9", 12.280, 275.000], ["M9", 5.880, 275.000], ["M9", 69.880, 275.000], ["M9", 63.480, 275.000], ["M9", 57.080, 275.000], ["M9", 121.080, 275.000], ["M9", 114.680, 275.000], ["M9", 108.280, 275.000], ["M9", 165.880, 275.000], ["M9", 159.480, 275.000], ["M9", 153.080, 275.000], ["M9", 210.680, 262.500], ["M9", 204.280, 262.500], ["M9", 197.880, 262.500], ["M9", 18.680, 325.000], ["M9", 12.280, 325.000], ["M9", 5.880, 325.000], ["M9", 69.880, 325.000], ["M9", 63.480, 325.000], ["M9", 57.080, 325.000], ["M9", 121.080, 325.000], ["M9", 114.680, 325.000], ["M9", 108.280, 325.000], ["M9", 165.880, 325.000], ["M9", 159.480, 325.000], ["M9", 153.080, 325.000], ["M9", 210.680, 312.500], ["M9", 204.280, 312.500], ["M9", 197.880, 312.500], ["M9", 18.680, 375.000], ["M9", 12.280, 375.000], ["M9", 5.880, 375.000], ["M9", 69.880, 375.000], ["M9", 63.480, 375.000], ["M9", 57.080, 375.000], ["M9", 121.080, 375.000], ["M9", 114.680, 375.000], ["M9", 108.280, 375.000], ["M9", 165.880, 375.000], ["M9", 159.480, 375.000], ["M9", 153.080, 375.000], ["M9", 210.680, 362.500], ["M9", 204.280, 362.500], ["M9", 197.880, 362.500], ["M9", 18.680, 425.000], ["M9", 12.280, 425.000], ["M9", 5.880, 425.000], ["M9", 69.880, 425.000], ["M9", 63.480, 425.000], ["M9", 57.080, 425.000], ["M9", 121.080, 425.000], ["M9", 114.680, 425.000], ["M9", 108.280, 425.000], ["M9", 165.880, 425.000], ["M9", 159.480, 425.000], ["M9", 153.080, 425.000], ["M9", 210.680, 412.500], ["M9", 204.280, 412.500], ["M9", 197.880, 412.500], ["M9", 18.680, 475.000], ["M9", 12.280, 475.000], ["M9", 5.880, 475.000], ["M9", 69.880, 475.000], ["M9", 63.480, 475.000], ["M9", 57.080, 475.000], ["M9", 121.080, 475.000], ["M9", 114.680, 475.000], ["M9", 108.280, 475.000], ["M9", 165.880, 475.000], ["M9", 159.480, 475.000], ["M9", 153.080, 475.000], ["M9", 210.680, 462.500], ["M9", 204.280, 462.500], ["M9", 197.880, 462.500], ["M9", 18.680, 525.000], ["M9", 12.280, 525.000], ["M9", 5.880, 525.000], ["M9", 69.880, 525.000], ["M9", 63.480, 525.000], ["M9", 57.080, 525.000], ["M9", 121.080, 525.000], ["M9", 114.680, 525.000], ["M9", 108.280, 525.000], ["M9", 165.880, 525.000], ["M9", 159.480, 525.000], ["M9", 153.080, 525.000], ["M9", 210.680, 512.500], ["M9", 204.280, 512.500], ["M9", 197.880, 512.500], ["M9", 18.680, 569.840], ["M9", 12.280, 569.840], ["M9", 5.880, 569.840], ["M9", 69.880, 569.840], ["M9", 63.480, 569.840], ["M9", 57.080, 569.840], ["M9", 121.080, 569.840], ["M9", 114.680, 569.840], ["M9", 108.280, 569.840], ["M9", 165.880, 569.840], ["M9", 159.480, 569.840], ["M9", 153.080, 569.840], ["M9", 210.680, 559.920], ["M9", 204.280, 559.920], ["M9", 197.880, 559.920]]
sources.VSS = [["M9", 41.080, 25.000], ["M9", 34.680, 25.000], ["M9", 28.280, 25.000], ["M9", 92.280, 25.000], ["M9", 85.880, 25.000], ["M9", 79.480, 25.000], ["M9", 143.480, 25.000], ["M9", 137.080, 25.000], ["M9", 130.680, 25.000], ["M9", 194.680, 25.000], ["M9", 188.280, 25.000], ["M9", 181.880, 25.000], ["M9", 207.480, 37.500], ["M9", 201.080, 37.500], ["M9", 194.680, 37.500], ["M9", 41.080, 75.000], ["M9", 34.680, 75.000], ["M9", 28.280, 75.000], ["M9", 92.280, 75.000], ["M9", 85.880, 75.000], ["M9", 79.480, 75.000], ["M9", 143.480, 75.000], ["M9", 137.080, 75.000], ["M9", 130.680, 75.000], ["M9", 194.680, 75.000], ["M9", 188.280, 75.000], ["M9", 181.880, 75.000], ["M9", 207.480, 87.500], ["M9", 201.080, 87.500], ["M9", 194.680, 87.500], ["M9", 41.080, 125.000], ["M9", 34.680, 125.000], ["M9", 28.280, 125.000], ["M9", 92.280, 125.000], ["M9", 85.880, 125.000], ["M9", 79.480, 125.000], ["M9", 143.480, 125.000], ["M9", 137.080, 125.000], ["M9", 130.680, 125.000], ["M9", 194.680, 125.000], ["M9", 188.280, 125.000], ["M9", 181.880, 125.000], ["M9", 207.480, 137.500], ["M9", 201.080, 137.500], ["M9", 194.680, 137.500], ["M9", 41.080, 175.000], ["M9", 34.680, 175.000], ["M9", 28.280, 175.000], ["M9", 92.280, 175.000], ["M9", 85.880, 175.000], ["M9", 79.480, 175.000], ["M9", 143.480, 175.000], ["M9", 137.080, 175.000], ["M9", 130.680, 175.000], ["M9", 194.680, 175.000], ["M9", 188.280, 175.000], ["M9", 181.880, 175.000], ["M9", 207.480, 187.500], ["M9", 201.080, 187.500], ["M9", 194.680, 187.500], ["M9", 41.080, 225.000], ["M9", 34.680, 225.000], ["M9", 28.280, 225.000], ["M9", 92.280, 225.000], ["M9", 85.880, 225.000], ["M9", 79.480, 225.000], ["M9", 143.480, 225.000], ["M9", 137.080, 225.000], ["M9", 130.680, 225.000], ["M9", 194.680, 225.000], ["M9", 188.280, 225.000], ["M9", 181.880, 225.000], ["M9", 207.480, 237.500], ["M9", 201.080, 237.500], ["M9", 194.680, 237.500], ["M9", 41.080, 275.000], ["M9", 34.680, 275.000], ["M9", 28.280, 275.000], ["M9", 92.280, 275.000], ["M9", 85.880, 275.000], ["M9", 79.480, 275.000], ["M9", 143.480, 275.000], ["M9", 137.080, 275.000], ["M9", 130.680, 275.000], ["M9", 194.680, 275.000], ["M9", 188.280, 275.000], ["M9", 181.880, 275.000], ["M9", 207.480, 287.500], ["M9", 201.080, 287.500], ["M9", 194.680, 287.500], ["M9", 41.080, 325.000], ["M9", 34.680, 325.000], ["M9", 28.280, 325.000], ["M9", 92.280, 325.000], ["M9", 85.880, 325.000], ["M9", 79.480, 325.000], ["M9", 143.480, 325.000], ["M9", 137.080, 325.000], ["M9", 130.680, 325.000], ["M9", 194.680, 325.000], ["M9", 188.280, 325.000], ["M9", 181.880, 325.000], ["M9", 207.480, 337.500], ["M9", 201.080, 337.500], ["M9", 194.680, 337.500], ["M9", 41.080, 375.000], ["M9", 34.680, 375.000], ["M9", 28.280, 375.000], ["M9", 92.280, 375.000], ["M9", 85.880, 375.000], ["M9", 79.480, 375.000], ["M9", 143.480, 375.000], ["M9", 137.080, 375.000], ["M9", 130.680, 375.000], ["M9", 194.680, 375.000], ["M9", 188.280, 375.000], ["M9", 181.880, 375.000], ["M9", 207.480, 387.500], ["M9", 201.080, 387.500], ["M9", 194.680, 387.500], ["M9", 41.080, 425.000], ["M9", 34.680, 425.000], ["M9", 28.280, 425.000], ["M9", 92.280, 425.000], ["M9", 85.880, 425.000], ["M9", 79.480, 425.000], ["M9", 143.480, 425.000], ["M9", 137.080, 425.000], ["M9", 130.680, 425.000], ["M9", 194.680, 425.000], ["M9", 188.280, 425.000], ["M9", 181.880, 425.000], ["M9", 207.480, 437.500], ["M9", 201.080, 437.500], ["M9", 194.680, 437.500], ["M9", 41.080, 475.000], ["M9", 34.680, 475.000], ["M9", 28.280, 475.000], ["M9", 92.280, 475.000], ["M9", 85.880, 475.000], ["M9", 79.480, 475.000], ["M9", 143.480, 475.000], ["M9", 137.080, 475.000], ["M9", 130.680, 475.000], ["M9", 194.680, 475.000], ["M9", 188.280, 475.000], ["M9", 181.880, 475.000], ["M9", 207.480, 487.500], ["M9", 201.080, 487.500], ["M9", 194.680, 487.500], ["M9", 41.080, 525.000], ["M9", 34.680, 525.000], ["M9", 28.280, 525.000], ["M9", 92.280, 525.000], ["M9", 85.880, 525.000], ["M9", 79.480, 525.000], ["M9", 143.480, 525.000], ["M9", 137.080, 525.000], ["M9", 130.680, 525.000], ["M9", 194.680, 525.000], ["M9", 188.280, 525.000], ["M9", 181.880, 525.000], ["M9", 207.480, 537.500], ["M9", 201.080, 537.500], ["M9", 194.680, 537.500], ["M9", 41.080, 569.840], ["M9", 34.680, 569.840], ["M9", 28.280, 569.840], ["M9", 92.280, 569.840], ["M9", 85.880, 569.840], ["M9", 79.480, 569.840], ["M9", 143.480, 569.840], ["M9", 137.080, 569.840], ["M9", 130.680, 569.840], ["M9", 194.680, 569.840], ["M9", 188.280, 569.840], ["M9", 181.880, 569.840], ["M9", 207.480, 579.760], ["M9", 201.080, 579.760], ["M9", 194.680, 579.760]]

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop reset synchronizers in each domain that uses them"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the resets are static pins during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_registers.acknowledge", "u_reset.registers_reset_n", "u_registers.event_level"]
reason = "request and acknowledge levels of the register handshake, the core domain's out-of-reset state and the interrupt event levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata", "u_registers.response_data"]
reason = "held stable from before the request (or acknowledge) level changes until the other side has taken them, and loaded only after the synchronized level"

# ==========================================================================
# Power
# ==========================================================================
# Register-file clock gating: 10% above the block's predicted 253.11 mW
# (Replay Distributor Specification, section 14.9).

[[goal]]
figure = "power_mw"
max    = 278.4
