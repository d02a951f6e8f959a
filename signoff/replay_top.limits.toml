# Top level: limits from the replay distributor specification
kind = "block"
kit = "asap7"
cells = 36000                      # twice the 18,000-cell estimate of the top's own logic
# Each lane's register files are taken at 1.5 mW in the lane's own power run,
# and the top takes each hardened lane at that run's power.

[limits]
ir_drop_pct = 2.0                  # top share of the 3% rail budget; each lane holds 1%

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

# functional mode: core clock 830.08 MHz, fabric clock 400 MHz, asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.205
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.036]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# functional port budgets by interface
[[timing.port]]
name = "ing*"                      # ingress streams, west edge
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "egr*"                      # egress client interfaces, east edge
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "time_*"                    # chip time base, north edge
modes = ["func"]
input_ns = [0.0, 0.66]

[[timing.port]]
name = "ahb_*"                     # AHB-Lite register port on the fabric clock, north edge
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"                         # scan and other ports in functional mode
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_ingress_beats_per_cycle"   # four streams together
min = 4.0

[[goal]]
figure = "bench_line_rate_gbps"            # slowest lane in a back-to-back burst
min = 200.0

[[goal]]
figure = "bench_release_latency_cycles"    # release to first byte at the east pins, worst lane
max = 6

[[goal]]
figure = "bench_release_latency_spread"    # largest minus smallest over the eight lanes
max = 0

# outline: eight lanes at 52% utilization stacked on the east edge, the west
# strip, the channels, and room for a column of egress port buffers
[[goal]]
figure = "die_area_um2"
max = 127500.0
