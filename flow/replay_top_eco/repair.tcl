# ==========================================================================
# repair.tcl  Timing repair of the ECO's paths on routed wires
# ==========================================================================

source flow/replay_top_eco/setup.tcl
set ::clock_tree_built 1
open_stage 5_4_patch
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $route_threads

load_parasitics $::env(RESULTS_DIR)/5_4_patch.spef
set setup_before [functional_setup_slack]
set hold_before [sta::worst_slack -min]
puts [format "Patched: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_before $hold_before [limit_violation_count]]

# ------------------------------------------------------------------------
# Start cells held
# ------------------------------------------------------------------------

# Only the ECO's cells and the nets that the patch touched may change:
# every other cell is dont_touch and LOCKED, every other net dont_touch.
# The flags that the start carries are given back afterwards.
set block [ord::get_db_block]
puts "ECO: [remove_fill_cells] fill cells removed"
set new_cells [dict create]
foreach name [read_list $eco_cells_file] {
  dict set new_cells $name 1
}
set free_nets [dict create]
foreach name [read_list $eco_nets_file] {
  dict set free_nets $name 1
}

set held_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
  } else {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "ECO: [llength $held_cells] cells and [llength $held_nets] nets held, [dict size $new_cells] cells and [dict size $free_nets] nets free"

# Connections and places of every net before the repair
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]

# ------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------

set held [lock_start_cells $new_cells]
global_route -start_incremental
repair_design_all -slew_margin $slew_margin
repair_functional_setup -setup_margin $eco_setup_margin
set_false_path -hold -to [get_ports egr*]
repair_timing -hold -hold_margin $eco_hold_margin {*}$::hold_repair_options
unset_path_exceptions -hold -to [get_ports egr*]
detailed_placement
check_placement -verbose
release_start_cells $held

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Nets whose pins were added, removed, moved or resized lose their wires.
set after [net_shapes]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
puts "ECO: repair changed [llength $changed] nets, [destroy_wires $changed] with wires"
global_route -end_incremental
eco_route 5_4_eco
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 5_4_eco

load_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
report_stage 5_4_eco $mode_ports
