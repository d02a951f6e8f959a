# ==========================================================================
# repair.tcl  Timing repair of the ECO's cells on routed wires
# ==========================================================================
# The last violations are repaired on the routed database, with the wires'
# extracted parasitics: the patch's cells, the cone and the cells that the
# cone stage added may be resized and buffered in place, every other cell
# and net is held, and only the nets that the repair changed are routed
# again.

source flow/replay_top_eco/setup.tcl
set ::clock_tree_built 1
open_stage 5_4_cone
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $route_threads

load_parasitics $::env(RESULTS_DIR)/5_4_cone.spef
puts [format "Cone placed and routed: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [functional_setup_slack] [sta::worst_slack -min] [limit_violation_count]]

puts "ECO: [remove_fill_cells] fill cells removed"
set free [eco_free_cells]
set held [eco_hold $free]
set start_names [inst_names]
set start_drivers [input_drivers]
set before [net_shapes]

set locked [lock_start_cells $free]
global_route -start_incremental
lassign [eco_split_guarded $held $port_buffer_cell ${eco_split_prefix}routed_] splits held
set free [lindex $held 3]
repair_design_all -slew_margin $slew_margin
repair_functional_setup -setup_margin $eco_cone_setup_margin
set_false_path -hold -to [get_ports egr*]
repair_timing -hold -hold_margin $eco_hold_margin {*}$::hold_repair_options
unset_path_exceptions -hold -to [get_ports egr*]
eco_size_only $held $eco_cone_setup_margin
detailed_placement -max_displacement $eco_cone_legalize
check_placement -verbose
release_start_cells $locked
puts "ECO: the routed repair added [eco_rename_added $start_names $eco_repair_prefix] cells"
eco_release $held
eco_check_held $start_drivers $free

route_changed $before 5_4_eco
set changed [changed_cone_cells [read_cone_state $::env(RESULTS_DIR)/5_4_cone.start] [cone_state [input_drivers]]]
puts "ECO: [llength $changed] cells of the cone moved, resized, connected anew or taken out"
write_list $::env(RESULTS_DIR)/5_4_eco.cone_changed $changed
save_stage 5_4_eco

load_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
report_stage 5_4_eco $mode_ports
