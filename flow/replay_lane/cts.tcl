# ==========================================================================
# cts.tcl  Lane clock tree and post-tree timing repair
# ==========================================================================

source flow/replay_lane/setup.tcl
open_stage 3_place

set block [ord::get_db_block]

# The platform's clock wire value is that of a thin low layer. The tree is
# routed on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------
# Register-file clock gates
# ------------------------------------------------------------------------

# Each register-file clock pin has a gate of its own, which the tree builder
# would put on a tree of its own, clocked well before the flops. The gates
# are taken off core_clk here and hung on the register tree once it is
# built.
set root_net [[$block findBTerm $clock_port] getNet]
set macro_gates {}
foreach inst [macros_of_master $macro_master] {
  foreach pin $macro_clock_names {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin is driven by no clock gate"
    }
    set gate [$driver getInst]
    lappend macro_gates [list $inst $iterm $gate]
    [$gate findITerm CLK] disconnect
  }
}

# Flops on the ungated tree, whose leaf nets the gates join.
set free_flops {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    lappend free_flops $inst
  }
}

# ------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------

# The tree is built from the clock port through the clock gates, so that
# each gate gets a tree below it and gated branches are balanced with the
# rest. Listing the gate outputs with -clk_nets built those trees apart and
# left the gated flops 270 ps behind the others.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}$clock_tree_options

set macro_gate_names [lmap entry $macro_gates {[lindex $entry 2] getName}]
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]] && [$inst getName] ni $macro_gate_names} {
    set gated [[$inst findITerm GCLK] getNet]
    puts "Clock gate [$inst getName]: [expr {[$gated getITermCount] - 1}] loads on [$gated getName]"
  }
}

# ------------------------------------------------------------------------
# Register-file gates onto the tree
# ------------------------------------------------------------------------

# A gate cannot drive a 25 fF macro clock pin within the clock slew limit,
# and the tree builder leaves a net with one sink alone, so each gate gets a
# buffer of the leaf size after it. Gate and buffer are placed at the clock
# pin, and the gate is fed from the net of the leaf buffer nearest to the
# pin, so that the macro is clocked as a leaf of the register tree.
set leaf_drivers {}
foreach flop $free_flops {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend leaf_drivers [$driver getInst]
  }
}
set leaf_drivers [lsort -unique $leaf_drivers]

foreach entry $macro_gates {
  lassign $entry inst iterm gate
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach driver $leaf_drivers {
    lassign [inst_centre $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $parent

  set gated [$iterm getNet]
  $gated setSigType CLOCK
  set name [regsub -all {\.} "clkbuf_[$inst getName]_[[$iterm getMTerm] getName]" "_"]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock pin %s/%s behind %s and %s, fed from %s beside %s (%.1f um)" [$inst getName] \
    [[$iterm getMTerm] getName] [$gate getName] $name [$parent getName] [$best getName] [um $best_distance]]
}
detailed_placement

# ------------------------------------------------------------------------
# Timing with the built tree
# ------------------------------------------------------------------------

# Port delays count from the tree's mean arrival once it is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_cts_clock.rpt

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts $mode_ports
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/4_cts.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_cts.rpt
save_stage 4_cts
