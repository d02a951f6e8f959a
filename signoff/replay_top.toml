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
# Outline at RTL freeze
# ==========================================================================
# Eight lanes of 71.28 um with 2.16 um channels and 1.08 um margins make
# 587.52 um of height; the 66.96 um strip that the lane buses need and the
# lane width of 140.94 um make 212.22 um of width.
[[goal]]
figure = "die_area_um2"
max    = 124683.50
