# ==========================================================================
# route.tcl  Top detailed routing and fillers
# ==========================================================================

source flow/replay_top/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $route_threads
estimate_parasitics -global_routing

# Detailed routing takes most of the run, so it starts only from a global
# route that is close to timing. The check is made in a session of its own:
# read after the repairs and reports of the global route stage, which set
# and clear the mode ports, the timer put a reset path 860 ps late that a
# fresh session times with 285 ps to spare.
set worst_setup [functional_setup_slack]
set worst_hold [sta::worst_slack -min]
if {$worst_setup < -$route_setup_limit || $worst_hold < -$route_hold_limit} {
  error [format "global route misses timing by too much to route (setup %.1f ps, hold %.1f ps)" \
    $worst_setup $worst_hold]
}

# ------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so the check is expected to find nothing.
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after global route"
}

# ------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $route_top_layer \
  -verbose 1
save_stage 5_2_route

# ------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage 5_3_fill

# Extraction drops the router's patches, so it follows the save.
load_parasitics $::env(RESULTS_DIR)/5_3_fill.spef
report_stage 5_3_fill $mode_ports
