# ==========================================================================
# landing.tcl  Top M7 straps and the lanes' supply pin sites
# ==========================================================================

# ------------------------------------------------------------------------
# Top M7 straps and lane origin
# ------------------------------------------------------------------------
# The top's grid script draws its M7 straps from these values, its floorplan
# places the lanes at this x origin, and the lane's grid script draws its
# supply pins where those straps cross it. The offset is from the top's core
# edge to the centre of the first strap, and each pitch holds one strap of
# each net in the order given.
set landing_core_margin  1.08
set landing_m7_width     0.544
set landing_m7_spacing   0.544
set landing_m7_pitch     10.8
set landing_m7_offset    2.7
set landing_m7_nets      {VSS VDD}
set landing_lane_x       70.20

# Over each lane the top's lane grid replaces these straps with straps at
# half the pitch, in line with them, so that the lane's register files reach
# a landing within 2.7 um along their M6 straps. The offset is from the
# lane's west edge to the centre of the first strap.
set landing_lane_m7_pitch  5.4
set landing_lane_m7_offset 3.78

# Left and right edges of the top's M7 straps of one net that cross the
# span from low to high, in the lane's own coordinates.
proc landing_strap_spans {net low high} {
  global landing_m7_width landing_m7_spacing landing_m7_nets
  global landing_lane_m7_pitch landing_lane_m7_offset
  set index [lsearch -exact $landing_m7_nets $net]
  set centre [expr {$landing_lane_m7_offset + $index * ($landing_m7_width + $landing_m7_spacing)}]
  set first [expr {int(ceil(($low - $centre - $landing_m7_width / 2) / $landing_lane_m7_pitch))}]
  set spans {}
  for {set step $first} {$centre + $step * $landing_lane_m7_pitch - $landing_m7_width / 2 < $high} {incr step} {
    set left [expr {$centre + $step * $landing_lane_m7_pitch - $landing_m7_width / 2}]
    lappend spans [list $left [expr {$left + $landing_m7_width}]]
  }
  return $spans
}

# The lane straps continue the core grid's straps across the channels.
proc landing_check_alignment {} {
  global landing_core_margin landing_m7_offset landing_lane_x landing_lane_m7_pitch landing_lane_m7_offset
  set steps [expr {($landing_core_margin + $landing_m7_offset - $landing_lane_x - $landing_lane_m7_offset) / $landing_lane_m7_pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "the lanes' M7 straps are not in line with the core grid's ($steps lane pitches apart)"
  }
}
