# ==========================================================================
# func.sdc  Lane partition, functional mode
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
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1205 [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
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
set regfile_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $regfile_cells
set_timing_derate -late  -cell_delay 1.10 $regfile_cells

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_load 10 [all_outputs]
if {!$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# --------------------------------------------------------------------------
# Lane port budgets
# --------------------------------------------------------------------------
# The lane bus is one whole cycle. The top launches it from flops at the
# strip's mid-height, so the farthest lane is about 280 um up the stack and
# 60 um across the strip (an estimated 300 ps of repeated wire at SS, plus
# clock-to-output). The top takes 70% of the cycle (845 ps) and the lane
# keeps 360 ps, less uncertainty, from its west pins to its input flops.
# Returns that the top registers on arrival are split the same way. Egress
# adds the top's port buffer and the few um from the east pins to the die
# edge (40 ps) to the top's 480 ps egress budget.

set lane_bus_in [get_ports {beat_* port_time* reg_read reg_addr* core_rst_n}]
set_input_delay {*}$core_outside -max 845 $lane_bus_in
set_input_delay {*}$core_outside -min 0   $lane_bus_in

set lane_bus_out [get_ports {credit* reg_rdata* late_event}]
set_output_delay {*}$core_outside -max 845 $lane_bus_out
set_output_delay {*}$core_outside -min 0   $lane_bus_out

set egress [get_ports egr_*]
set_output_delay {*}$core_outside -max 520 $egress
set_output_delay {*}$core_outside -min 0   $egress

# The scan chain ports keep the top's functional budget of 600 ps at its
# south pins, which lie up to 550 um of wire from a lane's scan pins: at the
# top's global route, lane 7's scan outputs took 307 ps of repeaters and
# port buffer to the south edge, and missed by 78 ps while the lane kept
# only the top's 600 ps. The lane keeps its scan paths 300 ps inside that.
# scan_en keeps the top's budget, since functional mode holds it at 0.
set scan_chain_in  [get_ports scan_in*]
set scan_chain_out [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 900 $scan_chain_in
set_input_delay  {*}$core_outside -min 0   $scan_chain_in
set_output_delay {*}$core_outside -max 900 $scan_chain_out
set_output_delay {*}$core_outside -min 0   $scan_chain_out
set_input_delay  {*}$core_outside -max 600 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]

# In the flow scan_en is left free. It changes only between shift clocks
# (10 ns), so its paths get eight core cycles for setup (9,640 ps) and keep
# the hold check on the launch edge.
if {$::sdc_scan_free} {
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold  7 -from [get_ports scan_en]
}
