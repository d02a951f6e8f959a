# ==========================================================================
# abstract.tcl  Top LEF and one corner's timing model
# ==========================================================================

source flow/replay_top/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# As for the lane's views, the model leaves out the driving cell, keeps
# scan_en free and carries the clock tree's latency. Each lane is read
# through its own view of the same corner.
set ::sdc_scan_free 1
set ::sdc_no_driving_cell 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)

set view_dir $::env(TOP_VIEW_DIR)
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# The layout view is the same at every corner and comes with the slow one.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
