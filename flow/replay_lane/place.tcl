# ==========================================================================
# place.tcl  Lane placement, scan chains and placed timing
# ==========================================================================

source flow/replay_lane/setup.tcl
open_stage 2_pdn

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

# A first placement for wire length gives the flop locations to stitch by.
global_placement -density $place_density

set chains [chain_order [scan_flops] $scan_chains west]
set report [open $::env(REPORTS_DIR)/3_place_scan.rpt w]
foreach order $chains ports $scan_chain_ports {
  lassign $ports in_port out_port
  set length [stitch_chain $order $in_port $out_port $scan_buffer]
  puts $report "$in_port -> $out_port: $length flops"
}
close $report

# ------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $place_density

# Sign-off wants a buffer between every switching port and the logic, and
# the top reaches the lane only through these.
buffer_ports

estimate_parasitics -placement
repair_ties
repair_design
repair_timing -setup

# ------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set sites [spare_sites [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
  $spare_pitch [spare_macro_halos $macro_pin_keepout $macro_row_keepout]]
set spares [create_spares $sites [[$block findBTerm $clock_port] getNet]]
global_connect
puts "Spare clusters: [llength $sites], [llength $spares] cells"
puts "Spares held: [hold_spares] gates and ties"

detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
record_spares $::env(REPORTS_DIR)/3_place_spares.txt
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place $mode_ports
save_stage 3_place

# ------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
