# ==========================================================================
# patch.tcl  New logic of the ECO in the routed top
# ==========================================================================

source flow/replay_top_eco/setup.tcl
set ::clock_tree_built 1

# open_stage reads from the results folder, so it is pointed at the base's
# for the read only.
set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_BASE_DIR)
open_stage 6_final
set ::env(RESULTS_DIR) $results_dir
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $route_threads

# ------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------

puts "ECO: [remove_fill_cells] fill cells removed"
global_route -start_incremental

set start_drivers [input_drivers]
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_new_cells] new cells, [llength $eco_new_flops] of them flops, [remove_empty_nets] empty nets removed"
set held [lock_start_cells]

# ------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------

place_new_cells $eco_new_cells
connect_new_flops
stitch_new_flops $::env(ECO_BASE_SCAN) $eco_scan_report
detailed_placement
check_placement -verbose
release_start_cells $held

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

foreach name $eco_new_cells {
  foreach iterm [[find_inst $name] getITerms] {
    touch_net [$iterm getNet]
  }
}
set touched [lsort [dict keys $eco_touched]]
puts "ECO: [destroy_wires $touched] of [llength $touched] touched nets lose their wires"
global_route -end_incremental
eco_route 5_4_patch
filler_placement $filler_masters
global_connect
check_placement -verbose

set rewired [rewired_cells $start_drivers]
puts "ECO: [llength $rewired] start cells connected anew"
write_list $eco_rewired_file $rewired
write_list $eco_cells_file $eco_new_cells
write_list $eco_nets_file $touched
save_stage 5_4_patch

load_parasitics $::env(RESULTS_DIR)/5_4_patch.spef
report_stage 5_4_patch $mode_ports
