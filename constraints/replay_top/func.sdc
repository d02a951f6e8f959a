# ==========================================================================
# func.sdc  Top level, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Flow switches
# --------------------------------------------------------------------------
# The layout flow sets sdc_scan_free to leave the scan controls free, so
# that shift paths are timed and get hold repair, and sdc_no_driving_cell
# when it writes timing views.
if {![info exists ::sdc_scan_free]} {
    set ::sdc_scan_free 0
}
if {![info exists ::sdc_no_driving_cell]} {
    set ::sdc_no_driving_cell 0
}

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1205 [get_ports core_clk]
create_clock -name fab_clk  -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# scan_mode is a static test select and stays at 0 in the flow too, since a
# free scan_mode times the reset bypass as data.
set_case_analysis 0 [get_ports scan_mode]

if {!$::sdc_scan_free} {
    # functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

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
if {!$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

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
# core_clk: ingress streams, west edge
# --------------------------------------------------------------------------
set ingress_in [get_ports -filter "direction == input" ing*]
set_input_delay  {*}$core_outside -max 540 $ingress_in
set_input_delay  {*}$core_outside -min 0   $ingress_in
set_output_delay {*}$core_outside -max 540 [get_ports ing*_ready]
set_output_delay {*}$core_outside -min 0   [get_ports ing*_ready]

# --------------------------------------------------------------------------
# core_clk: egress interfaces, east edge
# --------------------------------------------------------------------------
set_output_delay {*}$core_outside -max 480 [get_ports egr*]
set_output_delay {*}$core_outside -min 0   [get_ports egr*]

# --------------------------------------------------------------------------
# core_clk: time base, north edge
# --------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 660 [get_ports time_*]
set_input_delay {*}$core_outside -min 0   [get_ports time_*]

# --------------------------------------------------------------------------
# core_clk: scan ports, south edge
# --------------------------------------------------------------------------
# Chain 39 is the fabric-clock chain, and its ports count from fab_clk.
set scan_in_core  {}
set scan_out_core {}
for {set index 0} {$index < 39} {incr index} {
    lappend scan_in_core  "scan_in\[$index\]"
    lappend scan_out_core "scan_out\[$index\]"
}
set scan_inputs [get_ports [concat scan_en scan_mode $scan_in_core]]
set_input_delay  {*}$core_outside -max 600 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 600 [get_ports $scan_out_core]
set_output_delay {*}$core_outside -min 0   [get_ports $scan_out_core]

# --------------------------------------------------------------------------
# fab_clk: fabric scan chain, south edge
# --------------------------------------------------------------------------
set_input_delay  {*}$fab_outside -max 600 [get_ports {scan_in[39]}]
set_input_delay  {*}$fab_outside -min 0   [get_ports {scan_in[39]}]
set_output_delay {*}$fab_outside -max 600 [get_ports {scan_out[39]}]
set_output_delay {*}$fab_outside -min 0   [get_ports {scan_out[39]}]

# In the flow scan_en is left free. It changes only between shift clocks
# (10 ns), so its paths get eight core cycles for setup (9,640 ps) and keep
# the hold check on the launch edge.
if {$::sdc_scan_free} {
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold  7 -from [get_ports scan_en]
}

# --------------------------------------------------------------------------
# fab_clk: AHB-Lite register port, north edge
# --------------------------------------------------------------------------
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fab_outside -max 1250 $ahb_in
set_input_delay  {*}$fab_outside -min 0    $ahb_in
set_output_delay {*}$fab_outside -max 1250 $ahb_out
set_output_delay {*}$fab_outside -min 0    $ahb_out

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
set resets [get_ports {core_rst_n fab_rst_n}]

# Raw resets are asynchronous. They reach the reset synchronizers and,
# for the timer, the gates of their scan bypass. Assertion is bounded to
# one core cycle, and hold is not checked. With scan_mode at 0 the bypass
# gate holds the pin itself off the ports that the synchronized resets
# gate, ahb_hreadyout (fab_rst_n) and ingN_ready (core_rst_n). Those fall
# at assertion through the synchronizer's asynchronous clear, an arc that
# the timer does not follow, so this bound does not reach them. The
# project's own check of the routed top (make reset-ports) measures the
# asserting path from each reset pin to each of those ports, with preset
# and clear arcs followed, at SS, TT and FF against one core cycle.
set_max_delay -ignore_clock_latency 1205 -from $resets
set_false_path -hold -from $resets

# --------------------------------------------------------------------------
# Clock crossings
# --------------------------------------------------------------------------
# The register handshake crosses between the asynchronous clocks through
# two-flop synchronizers, with its address and data held beside them. Each
# way is bounded to one core cycle, so held words settle before the request
# is seen, and hold is not checked across.
set_max_delay -ignore_clock_latency 1205 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1205 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
