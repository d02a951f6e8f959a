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

# ==========================================================================
# Structure
# ==========================================================================

# The lane bus carries the 64-bit capture time of the plan's 330-bit beat,
# and the lane keeps every time modulo 2^48, so its top 16 bits are unread.
[[allow]]
what   = "unread_input"
names  = ["beat_time[48]", "beat_time[49]", "beat_time[50]", "beat_time[51]", "beat_time[52]", "beat_time[53]", "beat_time[54]", "beat_time[55]", "beat_time[56]", "beat_time[57]", "beat_time[58]", "beat_time[59]", "beat_time[60]", "beat_time[61]", "beat_time[62]", "beat_time[63]"]
reason = "the lane compares and stores times modulo 2^48; the top 16 bits of the capture time matter only at ingress"

# ==========================================================================
# Port budgets from the top's floorplan
# ==========================================================================
# The lane bus is one whole cycle: the top's launch flops and up to 340 um of
# repeated wire take 70% of the period, and the lane keeps the rest from its
# west pins to its input flops. Egress adds 40 ps of top wire and port buffer
# to the top's 480 ps.

[[timing.port]]
name      = "egr_*"
modes     = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.845]
output_ns = [0.0, 0.845]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "egr_*"
modes     = ["shift"]
output_ns = [0.0, 3.04]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.845]
output_ns = [0.0, 0.845]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ==========================================================================
# Power
# ==========================================================================
# Register-file clock gating: 10% above the lane's predicted 27.45 mW
# (Replay Distributor Specification, section 14.9).

[[goal]]
figure = "power_mw"
max    = 30.1
