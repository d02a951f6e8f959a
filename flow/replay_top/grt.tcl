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

# ------------------------------------------------------------------------
# Lane clock delay on global routes
# ------------------------------------------------------------------------

# The egress nets take no repair, so a lane's egress hold at FF rests on
# its clock pin arriving late enough. The tree stage gave each lane the
# delay buffers that its placement estimate asked for; a lane that global
# routes leave short of the hold margin gets one more at a time, up to the
# limit.
foreach inst [macros_of_master $lane_master] {
  set name [$inst getName]
  set index [string range $name [string length u_lane] end]
  set added 0
  set hold [lane_egress_hold $index]
  while {$hold < $hold_margin && $added < $lane_delay_limit} {
    incr added
    insert_buffer -buffer_cell $lane_clock_delay_cell -load_pins [get_pins $name/$lane_clock_pin] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -global_routing
    set hold [lane_egress_hold $index]
  }
  puts [format "Lane clock delay: %s %d more buffers, egress hold %.1f ps" $name $added $hold]
}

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
