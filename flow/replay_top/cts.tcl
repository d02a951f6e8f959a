# ==========================================================================
# cts.tcl  Top clock trees and post-tree timing repair
# ==========================================================================

source flow/replay_top/setup.tcl
open_stage 3_place

set block [ord::get_db_block]

# The platform's clock wire value is that of a thin low layer. The tree is
# routed on M4 to M7, so it is estimated on M5.
set_wire_rc -clock -layer $clock_estimate_layer

# ------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------

# The spare flops are taken off core_clk before the tree is built, so that
# the tree has the released sinks, and hung on the nearest leaf net after.
# Built with them, the tree left the lane clock pins so far ahead of the
# strip that the lanes needed four to six more delay buffers on global
# routes, and u_lane7's scan outputs then missed setup by 4.3 ps.
set spare_flops {}
foreach inst [spare_insts] {
  if {[spare_is_flop $inst]} {
    [$inst findITerm CLK] disconnect
    lappend spare_flops $inst
  }
}
set free_flops {}
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if {[string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
    lappend free_flops [$iterm getInst]
  }
}

# One call builds core_clk from the west pin and fab_clk from the north pin.
# Each lane clock pin is a sink whose insertion delay is taken from the
# lane's timing view, so the trunk reaches the lanes that much before the
# strip's registers. The trees pass through the ingress and offset clock
# gates, so that the gated registers are balanced with the rest.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}$clock_tree_options

# ------------------------------------------------------------------------
# Spare flops onto the tree
# ------------------------------------------------------------------------

set leaves {}
foreach flop $free_flops {
  lappend leaves [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
}
set leaves [lsort -unique $leaves]
set longest 0
foreach spare $spare_flops {
  lassign [inst_centre $spare] x y
  set best ""
  foreach leaf $leaves {
    lassign [inst_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$spare findITerm CLK] connect [[$best findITerm Y] getNet]
  set longest [expr {max($longest, $best_distance)}]
}
puts [format "Spare flops: %d on leaf nets, at most %.1f um from the leaf buffer" [llength $spare_flops] [um $longest]]

foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    puts "Clock gate [$inst getName]: [expr {[$gated getITermCount] - 1}] loads on [$gated getName]"
  }
}

# ------------------------------------------------------------------------
# Timing with the built tree
# ------------------------------------------------------------------------

# Port delays count from the tree's mean arrival once it is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Lane clock delay
# ------------------------------------------------------------------------

# Each lane's egress ports take no repair, so their hold at FF rests on the
# lane's clock pin arriving late enough. A lane short of the hold margin
# gets one delay buffer ahead of its clock pin at a time, up to the limit,
# and a lane with its margin gets none. Each buffer moves the lane's
# registers about 50 ps later at SS, which the lane's outputs lose against
# their port budgets, above all the scan outputs of the lanes furthest from
# the south pins.
foreach inst [macros_of_master $lane_master] {
  set name [$inst getName]
  set index [string range $name [string length u_lane] end]
  set added 0
  set hold [lane_egress_hold $index]
  while {$hold < $hold_margin && $added < $lane_delay_limit} {
    incr added
    insert_buffer -buffer_cell $lane_clock_delay_cell -load_pins [get_pins $name/$lane_clock_pin] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    set hold [lane_egress_hold $index]
  }
  puts [format "Lane clock delay: %s %d buffers, egress hold %.1f ps" $name $added $hold]
}

report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_cts_clock.rpt

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

repair_design_all
repair_functional_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts $mode_ports
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/4_cts.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_cts.rpt
close [open $::env(REPORTS_DIR)/4_cts_lanes.rpt w]
report_lane_clocks $::env(REPORTS_DIR)/4_cts_lanes.rpt
save_stage 4_cts
