# ==========================================================================
# route.tcl  Lane global and detailed routing, fillers
# ==========================================================================

source flow/replay_lane/setup.tcl
set ::clock_tree_built 1
open_stage 4_cts
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $route_threads

# ------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------

# The register files block M1 to M4, so every horizontal wire across the
# macro group runs on M6, where the first placement overflowed at the
# columns' edges. M6 keeps more of its tracks for that.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt

# ------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The incremental update after repair left edges over their adjusted
# capacity, so the nets are routed afresh, and the route must end with no
# overflow before detailed routing starts.
global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt $mode_ports

# Detailed routing takes most of the run, so it starts only from a global
# route that is close to timing.
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {$worst_setup < -$route_setup_limit || $worst_hold < -$route_hold_limit} {
  error [format "global route misses timing by too much to route (setup %.1f ps, hold %.1f ps)" \
    $worst_setup $worst_hold]
}

# ------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing and no diode cell exists to repair with.
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after global route"
}
save_stage 5_1_grt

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
