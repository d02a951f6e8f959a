# Lane partition: limits from the replay distributor specification
kind = "block"
kit = "asap7"
cells = 38000                      # twice the 19,000-cell estimate of one lane

[limits]
ir_drop_pct = 1.0                  # lane share of the 3% rail budget; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5   # each SRAM taken at 1.5 mW

# functional mode: core clock at 830.08 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.205
uncertainty_ns = [0.008, 0.036]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# outline fixed at RTL freeze by 52% utilization
[[goal]]
figure = "die_area_um2"
max = 10046.21
