# ==========================================================================
# shift.sdc  Lane partition, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# shift mode holds scan shift on
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# --------------------------------------------------------------------------
# Lane port budgets
# --------------------------------------------------------------------------
# The lane bus keeps its functional 845 ps of top wire. Scan ports add up
# to the whole die height of top wire (about 1 ns) from the south pins to
# the top's 3 ns shift budget, and egress adds 40 ps to it.

set lane_bus_in [get_ports {beat_* port_time* reg_read reg_addr* core_rst_n}]
set_input_delay {*}$core_outside -max 845 $lane_bus_in
set_input_delay {*}$core_outside -min 0   $lane_bus_in

set lane_bus_out [get_ports {credit* reg_rdata* late_event}]
set_output_delay {*}$core_outside -max 845 $lane_bus_out
set_output_delay {*}$core_outside -min 0   $lane_bus_out

set egress [get_ports egr_*]
set_output_delay {*}$core_outside -max 3040 $egress
set_output_delay {*}$core_outside -min 0    $egress

set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -max 4000 $scan_in_ports
set_input_delay  {*}$core_outside -min 0    $scan_in_ports
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0    [get_ports scan_out*]
