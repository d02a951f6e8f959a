# ==========================================================================
# place.tcl  Top placement, scan chains and placed timing
# ==========================================================================

source flow/replay_top/setup.tcl
open_stage 2_pdn

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

# A first placement for wire length gives the flop locations to stitch by.
# Each chain keeps to one clock, and its ports are on the south edge.
global_placement -density $place_density

set report [open $::env(REPORTS_DIR)/3_place_scan.rpt w]
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set count [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  dict set chains $clock [chain_order [scan_flops $clock] $count south]
}
foreach clock $scan_chain_clocks ports $scan_chain_ports {
  set order [keep_off_chain_end [lindex [dict get $chains $clock] 0] $scan_no_end]
  dict set chains $clock [lrange [dict get $chains $clock] 1 end]
  lassign $ports in_port out_port
  set length [stitch_chain $order $in_port $out_port $scan_buffer]
  puts $report "$in_port -> $out_port: $length flops on $clock"
}
close $report

# ------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------

# Placed now, the port buffers take part in timing-driven placement, and the
# repairs keep them. The egress nets are freed for their buffers alone.
unset_dont_touch [egress_nets]
buffer_ports -inputs -outputs
set extra [buffer_input_ports $port_buffer_cell $port_buffer_skip]
puts "Port buffers: $extra inputs under case analysis buffered one by one"
puts "Port buffers: [size_scan_out_buffers $scan_out_buffer_cell] scan outputs given $scan_out_buffer_cell"
puts "Port buffers: [hold_port_buffers $port_buffer_skip] held with dont_touch"
puts "Port buffers: [place_port_buffers_at_pins $port_buffer_skip] fixed beside their pins"
hold_egress_nets

# ------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
repair_ties
repair_design_all
repair_timing -setup -setup_margin $setup_margin

# ------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------

# The clusters keep to the west strip, clear of the lane access channel and
# the central region, and to the rows that the strip's core_clk registers
# span. Spare flops beyond them, at the strip's south end and beside the
# fab_clk logic at its north end, stretched the core_clk tree by over
# 100 um: every strip register came 40 ps later at SS, and at global route
# u_lane4's clock pin was 200 ps ahead of the mean at FF and its egress
# ports missed hold by 34 ps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_east [um [$core xMax]]
foreach inst [macros_of_master $lane_master] {
  set strip_east [expr {min($strip_east, [um [[$inst getBBox] xMin]] - $lane_access)}]
}
set flop_low [um [$core yMax]]
set flop_high [um [$core yMin]]
foreach inst [scan_flops core_clk] {
  lassign [inst_centre $inst] x y
  set flop_low [expr {min($flop_low, [um $y])}]
  set flop_high [expr {max($flop_high, [um $y])}]
}
puts [format "Spare area: x %.2f to %.2f um, y %.2f to %.2f um" [um [$core xMin]] $strip_east $flop_low $flop_high]
set blocked [spare_macro_halos $lane_keepout $lane_keepout]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set sites [spare_sites [list [um [$core xMin]] $flop_low $strip_east $flop_high] $spare_pitch $blocked]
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

# A second setup repair on the legal placement takes back what legalizing
# and the placement improvement cost the ingress time check.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place $mode_ports
set missing [unbuffered_ports $port_buffer_skip]
puts "Ports without a buffer of their own: [llength $missing] [lrange $missing 0 9]"
save_stage 3_place

# ------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
