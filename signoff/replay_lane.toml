# ==========================================================================
# replay_lane.toml  Sign-off configuration of the lane partition
# ==========================================================================
include = "signoff/replay_lane.limits.toml"
design  = "designs/replay_lane.json"

[files]
synth = "build/replay_lane/synth/replay_lane.v"
def   = "build/replay_lane/pnr/6_final.def"
gds   = "build/replay_lane/final/replay_lane.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/replay_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/replay_lane/shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
