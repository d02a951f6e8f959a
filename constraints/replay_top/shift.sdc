# ==========================================================================
# shift.sdc  Top level, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The tester drives both clock ports from its one shift clock, so the two
# clocks are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# shift mode holds scan shift and the reset bypass on
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The register file's Liberty is typical only, so it gets twice the margin.
# Its cells are seen here only when the lanes are read flat.
set regfile_cells [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $regfile_cells]} {
    set_timing_derate -early -cell_delay 0.90 $regfile_cells
    set_timing_derate -late  -cell_delay 1.10 $regfile_cells
}

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Port budgets count from the top register nearest the mean clock arrival
# of the top's own registers, the lanes being macros at this level. Flat
# timing, where the lanes' registers are read too, names the same register
# in sdc_port_reference.
if {[info exists ::sdc_port_reference]} {
    set core_outside [list -clock core_clk -reference_pin [get_pins [dict get $::sdc_port_reference core_clk]]]
    set fab_outside  [list -clock fab_clk  -reference_pin [get_pins [dict get $::sdc_port_reference fab_clk]]]
} else {
    set core_outside [at_mean_arrival core_clk]
    set fab_outside  [at_mean_arrival fab_clk]
}

# --------------------------------------------------------------------------
# fab_clk ports
# --------------------------------------------------------------------------
# Chain 39 is the fabric-clock chain, and its ports count from fab_clk.
set fab_in  [get_ports -filter "direction == input" {ahb_* scan_in[39]}]
set fab_out [get_ports -filter "direction == output" {ahb_* scan_out[39]}]
set_input_delay  {*}$fab_outside -max 3000 $fab_in
set_input_delay  {*}$fab_outside -min 0    $fab_in
set_output_delay {*}$fab_outside -max 3000 $fab_out
set_output_delay {*}$fab_outside -min 0    $fab_out

# --------------------------------------------------------------------------
# core_clk ports
# --------------------------------------------------------------------------
set scan_in_core  {}
set scan_out_core {}
for {set index 0} {$index < 39} {incr index} {
    lappend scan_in_core  "scan_in\[$index\]"
    lappend scan_out_core "scan_out\[$index\]"
}
set core_in [get_ports -filter "direction == input" [concat ing* time_* scan_en scan_mode $scan_in_core]]
set core_out [get_ports -filter "direction == output" [concat ing* egr* $scan_out_core]]
set_input_delay  {*}$core_outside -max 3000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
# The raw resets are asynchronous in shift mode too: the tester holds them
# released while it shifts. As in functional mode, they have no input delay,
# and keep a bound and no hold or removal check. Timed against the shift
# clock, the port buffers at their pins left the core reset 72 ps short of
# removal at the core synchronizer's first stage.
set resets [get_ports {core_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from $resets
set_false_path -hold -from $resets

# --------------------------------------------------------------------------
# Paths between the clocks
# --------------------------------------------------------------------------
# No chain crosses between the clocks: chains 32 to 38 and the lane chains
# hold only core_clk flops, and chain 39 only fab_clk flops. With scan_en at
# 1 every scan flop takes its chain input, so a path from one clock to the
# other ends either on a scan flop's functional input, which shift does not
# capture, or on a reset synchronizer's flop, which has an asynchronous reset,
# stays outside the chains, and whose state shift neither loads nor reads.
# Such paths keep a bound of one shift period and no hold check, as the
# crossings do in functional mode.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
