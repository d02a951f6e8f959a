# ==========================================================================
# grt.tcl  Top global route and repair on global routes
# ==========================================================================

source flow/replay_top/setup.tcl
set ::clock_tree_built 1
open_stage 4_cts
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $route_threads

# ------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt

# ------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all -slew_margin $slew_margin
repair_functional_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt $mode_ports
close [open $::env(REPORTS_DIR)/5_1_grt_lanes.rpt w]
report_lane_clocks $::env(REPORTS_DIR)/5_1_grt_lanes.rpt
save_stage 5_1_grt
