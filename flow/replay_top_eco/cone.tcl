# ==========================================================================
# cone.tcl  Placement and repair of the ECO's cone
# ==========================================================================
# The patch's cells and the committed cone of the hold check are free: they
# are placed again by incremental timing-driven placement, kept within a
# stated distance of their places, legalized, and repaired by sizing and
# buffering on placement estimates. Every other start cell is LOCKED and
# dont_touch, and only the nets whose pins were added, removed, moved or
# resized are routed again.

source flow/replay_top_eco/setup.tcl
set ::clock_tree_built 1
open_stage 5_4_patch
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $route_threads

load_parasitics $::env(RESULTS_DIR)/5_4_patch.spef
puts [format "Patched: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [functional_setup_slack] [sta::worst_slack -min] [limit_violation_count]]

set block [ord::get_db_block]
puts "ECO: [remove_fill_cells] fill cells removed"
set free [eco_free_cells]
set held [eco_hold $free]
set start_names [inst_names]
set start_drivers [input_drivers]
write_cone_state $::env(RESULTS_DIR)/5_4_cone.start [cone_state $start_drivers]
set before [net_shapes]

# ------------------------------------------------------------------------
# Placement of the cone
# ------------------------------------------------------------------------

# Timing-driven placement from the present places, with every held cell
# LOCKED. Each free cell is then kept within eco_cone_displacement of its
# place in the patched top, in x and in y, and legalized within
# eco_cone_legalize.
set places [dict create]
dict for {name flag} $free {
  dict set places $name [[$block findInst $name] getLocation]
}
set locked [lock_start_cells $free]
global_route -start_incremental
global_placement -incremental -timing_driven -density $eco_cone_density
set limit [dbu $eco_cone_displacement]
set clamped 0
set moved 0
set gone 0
set travel 0.0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # taken out by the placer's own repair
    incr gone
    continue
  }
  lassign $place x0 y0
  lassign [$inst getLocation] x y
  set x1 [expr {max($x0 - $limit, min($x0 + $limit, $x))}]
  set y1 [expr {max($y0 - $limit, min($y0 + $limit, $y))}]
  if {$x1 != $x || $y1 != $y} {
    incr clamped
  }
  $inst setLocation $x1 $y1
  $inst setPlacementStatus PLACED
  if {$x1 != $x0 || $y1 != $y0} {
    incr moved
    set travel [expr {$travel + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
  }
}
detailed_placement -max_displacement $eco_cone_legalize
check_placement -verbose
set far 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $place x0 y0
  lassign [$inst getLocation] x y
  if {abs($x - $x0) > $limit + [dbu $eco_cone_legalize] || abs($y - $y0) > $limit + [dbu $eco_cone_legalize]} {
    incr far
  }
}
puts [format "ECO: placement moved %d of %d free cells, %.1f um on average; %d held to %g um, %d beyond it after legalizing, %d taken out by the placer's repair" \
  $moved [dict size $places] [expr {$moved > 0 ? $travel / $moved : 0.0}] $clamped $eco_cone_displacement $far $gone]
if {$far > 0} {
  error "ECO: $far free cells lie beyond the displacement limit"
}
estimate_parasitics -placement
puts [format "Placed: setup %.1f ps, hold %.1f ps" [functional_setup_slack] [sta::worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
lassign [eco_clone_guarded $held $eco_cone_setup_margin $eco_clone_prefix] clones held
unset_case_analysis [get_ports scan_en]
set free [lindex $held 3]
puts "ECO: $clones gates on late paths cloned for their free loads"
lassign [eco_split_guarded $held $port_buffer_cell $eco_split_prefix] splits held
set free [lindex $held 3]

# ------------------------------------------------------------------------
# Repair on placement estimates
# ------------------------------------------------------------------------

repair_design_all -slew_margin $slew_margin
repair_functional_setup -setup_margin $eco_cone_setup_margin
set_false_path -hold -to [get_ports egr*]
repair_timing -hold -hold_margin $eco_hold_margin {*}$::hold_repair_options
unset_path_exceptions -hold -to [get_ports egr*]
eco_size_only $held $eco_cone_setup_margin
detailed_placement -max_displacement $eco_cone_legalize
check_placement -verbose
release_start_cells $locked
puts "ECO: the cone stage added [eco_rename_added $start_names $eco_cone_prefix] cells"
eco_release $held
eco_check_held $start_drivers $free

route_changed $before 5_4_cone
save_stage 5_4_cone

load_parasitics $::env(RESULTS_DIR)/5_4_cone.spef
report_stage 5_4_cone $mode_ports
