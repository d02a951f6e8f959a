# ==========================================================================
# floorplan.tcl  Lane outline, pins, macro group, rows and scan flops
# ==========================================================================

source flow/replay_lane/setup.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/1_floorplan.rpt w]

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

set cell_area   0.0
set scan_growth 0.0
set flop_count  0
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "NULL" && ![matches_any [$inst getName] $scan_exclude]} {
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    incr flop_count
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The outline was frozen with the RTL at 52% utilization, and later cells
# must fit in it, so it is taken as given and the utilization is reported.
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_area   [expr {$core_width * $core_height}]
set used_area   [expr {$cell_area + $scan_growth + $macro_area}]

set derivation [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)\nUtilization: (cells %.1f um2 + scan swap %.1f um2 for %d flops + macros %.1f um2 for %d) / %.1f um2 = %.1f%%" \
  $die_width $die_height $core_width $core_height $core_area \
  $cell_area $scan_growth $flop_count $macro_area $macro_count $core_area [expr {100.0 * $used_area / $core_area}]]
puts $derivation
puts $report $derivation

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

set west [ports_matching $west_ports]
set east [ports_matching $east_ports]
place_edge_pins west $west $pin_layer $core_margin [expr {$die_height - $core_margin}] $clock_port
place_edge_pins east $east $pin_layer $core_margin [expr {$die_height - $core_margin}]

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $west $east]} {
    error "port [$bterm getName] has no edge"
  }
}
puts $report "Pins: [llength $west] west, [llength $east] east on $pin_layer"

# ------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------

# Two macros form a column: the pair that shares the most nets first, which
# puts the two banks of one data slice, which share write data, together.
set free [macros_of_master $macro_master]
set columns {}
while {[llength $free] > 1} {
  set best -1
  foreach a $free {
    foreach b $free {
      if {[$a getName] < [$b getName]} {
        set shared [shared_net_count $a $b]
        if {$shared > $best} {
          set best $shared
          set pair [list $a $b]
        }
      }
    }
  }
  lappend columns $pair
  set free [lsearch -all -inline -not -exact $free [lindex $pair 0]]
  set free [lsearch -all -inline -not -exact $free [lindex $pair 1]]
}
if {[llength $free] == 1} {
  lappend columns $free
}

set macro_width  [um [[[lindex $columns 0 0] getMaster] getWidth]]
set macro_height [um [[[lindex $columns 0 0] getMaster] getHeight]]
set column_count [llength $columns]
set column_pitch [expr {ceil($macro_width / $site_width) * $site_width}]
set group_height [expr {2 * ceil($macro_height / $row_height) * $row_height}]
set group_y [expr {$core_margin + floor(($core_height - $group_height) / 2 / $row_height) * $row_height}]

# The register-file pins are M4 stubs on the macro edge, and the router
# reaches them only on an M4 track, so the group moves to the nearest row
# that puts the pins on tracks. The upper macro of a column stands a whole
# number of M4 pitches higher and lines up too.
foreach mterm [[[lindex $columns 0 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set track_ys [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]] getGridY]
set centre_y $group_y
set group_y ""
for {set step 0} {$step < 16 && $group_y eq ""} {incr step} {
  foreach candidate [list [expr {$centre_y + $step * $row_height}] [expr {$centre_y - $step * $row_height}]] {
    if {$group_y eq "" && [lsearch -sorted -integer $track_ys [expr {[dbu $candidate] + $pin_offset}]] >= 0} {
      set group_y $candidate
    }
  }
}
if {$group_y eq ""} {
  error "no row puts the $macro_master pins on $macro_pin_layer tracks"
}
puts $report [format "Macro group: y %.3f um, pins on %s tracks" $group_y $macro_pin_layer]

# Macros stand on the placement grid: x on a site, y on a row.
proc place_column {column x orientation} {
  global group_y macro_height row_height
  set y $group_y
  foreach inst $column {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + ceil($macro_height / $row_height) * $row_height}]
  }
}

# ------------------------------------------------------------------------
# Macro orientation from a trial placement
# ------------------------------------------------------------------------

# The columns are spread evenly over the core, and a placement for wire
# length alone shows on which side of each column its logic lies.
set spacing [expr {$core_width / $column_count}]
set trial {}
for {set index 0} {$index < $column_count} {incr index} {
  set x [expr {$core_margin + floor((($index + 0.5) * $spacing - $macro_width / 2) / $site_width) * $site_width}]
  place_column [lindex $columns $index] $x R0
  lappend trial [expr {$x + $macro_width / 2}]
}
global_placement -density $place_density

set pulls {}
set order {}
for {set index 0} {$index < $column_count} {incr index} {
  set centre [logic_centre_x [lindex $columns $index]]
  lappend order [list $index $centre]
  lappend pulls [expr {$centre - [lindex $trial $index]}]
  puts $report [format "Trial: column %d (%s) logic at x %.1f um, column at %.1f um" $index \
    [join [lmap inst [lindex $columns $index] {$inst getName}] " "] $centre [lindex $trial $index]]
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus NONE
}

# Columns go west to east in the order of their logic.  Facing pins share a
# channel and backs abut, so the faces alternate; the outer face that is left
# over points to the side on which most of the logic lies.
set order [lsort -real -index 1 $order]
set pull [expr {[tcl::mathop::+ {*}$pulls] / $column_count}]
set face [expr {$pull < 0 || $column_count % 2 == 0 ? "W" : "E"}]
set faces {}
for {set index 0} {$index < $column_count} {incr index} {
  lappend faces $face
  set face [expr {$face eq "W" ? "E" : "W"}]
}

set group_width 0.0
set gaps {}
for {set index 0} {$index < $column_count} {incr index} {
  set gap 0.0
  if {$index > 0} {
    set gap [expr {[lindex $faces [expr {$index - 1}]] eq "E" || [lindex $faces $index] eq "W" ? $macro_channel : $macro_back_gap}]
  }
  lappend gaps $gap
  set group_width [expr {$group_width + $gap + $column_pitch}]
}
set x [expr {$core_margin + floor(($core_width - $group_width) / 2 / $site_width) * $site_width}]
if {$x - $core_margin < $row_min_width + $macro_pin_keepout} {
  error "macro group of $group_width um leaves too little logic beside it"
}

for {set index 0} {$index < $column_count} {incr index} {
  set x [expr {$x + [lindex $gaps $index]}]
  set column [lindex $columns [lindex $order $index 0]]
  set orientation [expr {[lindex $faces $index] eq "W" ? "R0" : "MY"}]
  place_column $column $x $orientation
  puts $report [format "Macros: %s at x %.3f um, %s, pins %s" \
    [join [lmap inst $column {$inst getName}] " "] $x $orientation [expr {$orientation eq "R0" ? "west" : "east"}]]
  set x [expr {$x + $column_pitch}]
}
foreach column $columns {
  foreach inst $column {
    $inst setPlacementStatus LOCKED
  }
}

# ------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------

# Rows stop a pin-access channel short of every macro edge, and row pieces
# too short to hold a tap are dropped.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_pin_keepout \
  -halo_width_y $macro_row_keepout \
  -row_min_width $row_min_width

# ------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------

# The clusters are placed with the logic, on the sites that this query
# gives. Their area comes on top of the frozen utilization.
set core [$block getCoreArea]
set sites [spare_sites [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
  $spare_pitch [spare_macro_halos $macro_pin_keepout $macro_row_keepout]]
set spare_area [expr {[llength $sites] * [spare_cluster_area]}]
puts $report [format "Utilization with spares: (%.1f um2 + spares %.1f um2 in %d clusters) / %.1f um2 = %.1f%%" \
  $used_area $spare_area [llength $sites] $core_area [expr {100.0 * ($used_area + $spare_area) / $core_area}]]

# ------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------

swap_scan_flops $scan_enable $scan_exclude

set area [area_figures]
puts $report [format "Utilization: %.1f%% (cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * [dict get $area utilization]}] [dict get $area cells] [dict get $area taps] \
  [dict get $area macros] [dict get $area core]]
close $report

save_stage 1_floorplan
