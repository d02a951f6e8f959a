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
