# ==========================================================================
# floorplan.tcl  Top die, lane stack, pins, central region, scan flops
# ==========================================================================

source flow/replay_top/setup.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [list $lane_lef]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(REPORTS_DIR)/1_floorplan.rpt w]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# ------------------------------------------------------------------------
# Lane stack
# ------------------------------------------------------------------------

set lanes [macros_of_master $lane_master]
if {[llength $lanes] != $lane_count} {
  error "found [llength $lanes] instances of $lane_master, expected $lane_count"
}
set lane [[lindex $lanes 0] getMaster]
set lane_width  [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]
set stack_height [expr {$lane_count * $lane_height + ($lane_count - 1) * $lane_channel}]

# ------------------------------------------------------------------------
# Strip width
# ------------------------------------------------------------------------
# The strip holds the top's cells at the strip utilization, and the lane
# buses of one half of the stack, which cross the strip's middle upright on
# the vertical signal layers.

set cell_area   0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set cell_width [expr {($cell_area + $scan_growth) / $strip_utilization / $stack_height}]

set bus_pins 0
foreach mterm [$lane getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && ![string match "egr_*" [$mterm getName]]} {
    incr bus_pins
  }
}
set crossing [expr {$bus_pins * $lane_count / 2}]
lassign [split $signal_layers -] low_layer high_layer
set tracks 0.0
set vertical_layers {}
for {set level [[$tech findLayer $low_layer] getRoutingLevel]} {$level <= [[$tech findLayer $high_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [expr {$tracks + 1.0 / [um [$layer getPitch]]}]
    lappend vertical_layers [$layer getName]
  }
}
set bus_width [expr {$crossing / ($tracks * $bus_track_share)}]

set width_step [expr {10 * $site_width}]
set strip_needed [expr {ceil(max($cell_width, $bus_width) / $width_step) * $width_step}]

# The lanes' x origin is fixed with the top's M7 straps, because the lane's
# supply pins are drawn where those straps cross it. The strip takes the
# room west of the lanes.
set strip_width [expr {$landing_lane_x - $core_margin - $lane_access}]
if {$core_margin != $landing_core_margin} {
  error "core margin $core_margin um differs from the landing definition's $landing_core_margin um"
}
if {$strip_needed > $strip_width + 1e-6} {
  error [format "strip needs %.3f um, the lane origin at %.2f um leaves %.3f um" $strip_needed $landing_lane_x $strip_width]
}
# East of the stack, past the lanes' keep-out, a column of rows holds the
# egress port buffers.
set column_width [expr {$lane_keepout + $egress_column}]
set die_width   [expr {$core_margin + $strip_width + $lane_access + $lane_width + $column_width + $east_margin}]
# The lane's pins lie on its own M4 tracks, so each lane must sit a whole
# M4 pitch from the top's track origin, or the router finds no access point
# on any of its pins, and a whole row from the core's edge. The stack starts
# at the first row that is also on an M4 track, and the die grows to match.
set track_pitch [um [[$tech findLayer $west_layer] getPitch]]
set stack_base  $core_margin
while {abs($stack_base / $track_pitch - round($stack_base / $track_pitch)) > 1e-6} {
  set stack_base [expr {$stack_base + $row_height}]
}
set die_height  [expr {$stack_height + 2 * $stack_base}]

set derivation [format "Lane: %.3f x %.3f um, %d stacked with %.2f um channels, stack %.3f um
Strip by cells: (%.1f um2 + scan swap %.1f um2) / %.2f / %.3f um = %.1f um
Strip by lane buses: %d pins x %d lanes / 2 = %d upright wires over %.1f tracks/um (%s) at %.0f%% = %.1f um
Strip %.3f um (%.3f um needed), lane access %.2f um, egress column %.2f um (keep-out %.2f um and %.2f um of rows), die %.3f x %.3f um" \
  $lane_width $lane_height $lane_count $lane_channel $stack_height \
  $cell_area $scan_growth $strip_utilization $stack_height $cell_width \
  $bus_pins $lane_count $crossing $tracks $vertical_layers [expr {100 * $bus_track_share}] $bus_width \
  $strip_width $strip_needed $lane_access $column_width $lane_keepout $egress_column $die_width $die_height]
puts $derivation
puts $report $derivation

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $east_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------

# u_lane0 at the south end to u_lane7 at the north, against the egress
# column, so that each lane's egress pins face the die edge.
set lane_x [expr {$die_width - $east_margin - $column_width - $lane_width}]
if {abs($lane_x - $landing_lane_x) > 1e-6} {
  error [format "lanes at x = %.3f um, landing definition %.2f um" $lane_x $landing_lane_x]
}
set index 0
foreach inst $lanes {
  set y [expr {$stack_base + $index * ($lane_height + $lane_channel)}]
  place_macro -macro_name [$inst getName] -location [list $lane_x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts $report [format "Lane: %s at (%.3f, %.3f) um" [$inst getName] $lane_x $y]
  incr index
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

# Ingress and the core clock on the west edge, centred at mid-height where
# the allocator and crossbar sit.
set middle [expr {$die_height / 2}]
set west [ports_matching $west_ports]
set west_span [expr {[llength $west] * 3 * [um [[$tech findLayer $west_layer] getPitch]]}]
place_edge_pins west $west $west_layer [expr {$middle - $west_span / 2}] [expr {$middle + $west_span / 2}] $clock_port

# Time base, register port and fabric clock at the north end of the strip,
# scan at its south end.
set north [ports_matching $north_ports]
place_edge_pins north $north $north_layer $core_margin [expr {$core_margin + $strip_width}]
set south [ports_matching $south_ports]
place_edge_pins south $south $south_layer $core_margin [expr {$core_margin + $strip_width}]

# Each egress port sits on the east edge level with the lane pin it joins.
set east [ports_matching $east_ports]
foreach port $east {
  set net [[$block findBTerm $port] getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "egress port $port reaches no lane pin"
  }
  set box [$target getBBox]
  set layer [[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name $port -layer [$layer getName] \
    -location [list $die_width [um [expr {([$box yMin] + [$box yMax]) / 2}]]] -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $west $north $south $east]} {
    error "port [$bterm getName] has no edge"
  }
}
puts $report "Pins: [llength $west] west, [llength $north] north, [llength $south] south, [llength $east] east"

# ------------------------------------------------------------------------
# Central region
# ------------------------------------------------------------------------

# The allocator, crossbar and launch registers stay at mid-height, so that
# no lane bus runs more than half the stack.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $central_units]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set region_height [expr {ceil($member_area / $central_density / $strip_width / (2 * $row_height)) * 2 * $row_height}]
set region_low [expr {$core_margin + floor(($middle - $core_margin - $region_height / 2) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block central]
odb::dbBox_create $region [dbu $core_margin] [dbu $region_low] \
  [dbu [expr {$core_margin + $strip_width}]] [dbu [expr {$region_low + $region_height}]]
foreach inst $members {
  $region addInst $inst
}
puts $report [format "Central region: %d cells, %.1f um2, y %.3f to %.3f um" \
  [llength $members] $member_area $region_low [expr {$region_low + $region_height}]]

# ------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $lane_keepout \
  -halo_width_y $lane_keepout \
  -row_min_width $row_min_width

# ------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------

swap_scan_flops $scan_enable $scan_exclude

set area [area_figures]
puts $report [format "Utilization: %.1f%% (cells %.1f um2, taps %.1f um2, lanes %.1f um2, core %.1f um2)" \
  [expr {100 * [dict get $area utilization]}] [dict get $area cells] [dict get $area taps] \
  [dict get $area macros] [dict get $area core]]
close $report

save_stage 1_floorplan
