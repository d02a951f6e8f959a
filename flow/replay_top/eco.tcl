# ==========================================================================
# eco.tcl  Top timing ECO on the routed database
# ==========================================================================

source flow/replay_top/setup.tcl
set ::clock_tree_built 1
open_stage 5_3_fill
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $route_threads

load_parasitics $::env(RESULTS_DIR)/5_3_fill.spef

# ------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------

# A round runs only where the extracted wires leave setup or hold short of
# their margins, or a limit or a port buffer broken. Fillers come out so
# that repair buffers find room, and only the nets that the edits touch are
# routed again. Hold is repaired
# only where it falls short of a small margin: padding every end within
# 10 ps took 2,686 buffers in one round and cost setup.
set setup_before [functional_setup_slack]
set hold_before [sta::worst_slack -min]
set limit_count [limit_violation_count]
set unbuffered [unbuffered_ports $port_buffer_skip]
puts [format "Routed: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations, %d ports without a buffer" \
  $setup_before $hold_before $limit_count [llength $unbuffered]]

if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $limit_count > 0 || [llength $unbuffered] > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design_all -slew_margin $slew_margin
  repair_functional_setup -setup_margin $eco_setup_margin
  # The egress nets run from a lane pin through the port buffer to the die
  # pin and take no repair (dont_touch), so the hold round leaves their ends
  # out: trying to reach the margin at them as well, it added 1,155 buffers
  # elsewhere. The exception lives in this session only, and sign-off times
  # those ends as the constraints give them.
  set_false_path -hold -to [get_ports egr*]
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$::hold_repair_options
  }
  unset_path_exceptions -hold -to [get_ports egr*]
  # Setup repair turned a few port buffers into inverters in the earlier
  # stages; those ports get a buffer again after the last repair.
  buffer_input_ports $port_buffer_cell $port_buffer_skip
  hold_port_buffers $port_buffer_skip
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $route_top_layer \
    -verbose 1
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
}
save_stage 5_4_eco

# Extraction drops the router's patches, so it follows the save.
load_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
report_stage 5_4_eco $mode_ports
