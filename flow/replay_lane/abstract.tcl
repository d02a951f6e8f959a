# ==========================================================================
# abstract.tcl  Lane LEF and one corner's timing model
# ==========================================================================

source flow/replay_lane/setup.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_FROM).odb

# The model leaves out the driving cell, which would be counted into every
# arc, and keeps scan_en free, so that the top sees the shift arcs too.
# Views from the clock tree on carry its latency, which the top's tree is
# balanced against.
set ::sdc_scan_free 1
set ::sdc_no_driving_cell 1
set ::clock_tree_built [expr {[scan $::env(ABSTRACT_FROM) %d] >= 4}]
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[[ord::get_db_block] designIsRouted]} {
  load_parasitics $::env(ABSTRACT_DIR)/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib

# The layout view is the same at every corner and comes with the slow one.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
