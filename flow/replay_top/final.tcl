# ==========================================================================
# final.tcl  Top final database, netlist, parasitics and reports
# ==========================================================================

source flow/replay_top/setup.tcl
set ::clock_tree_built 1
open_stage 5_4_eco

# Extraction drops the router's patches, so the database is written first.
save_stage 6_final

load_parasitics $::env(RESULTS_DIR)/6_final.spef

report_stage 6_final $mode_ports
set clock_report $::env(REPORTS_DIR)/6_final_clock.rpt
close [open $clock_report w]
foreach name $timing_corners {
  report_clock_skew -corner $name -digits 1 >> $clock_report
  report_clock_skew -hold -corner $name -digits 1 >> $clock_report
  report_clock_latency -corner $name -digits 1 >> $clock_report
}
close [open $::env(REPORTS_DIR)/6_final_lanes.rpt w]
report_lane_clocks $::env(REPORTS_DIR)/6_final_lanes.rpt
check_placement -verbose
