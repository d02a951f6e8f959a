# ==========================================================================
# pdn.tcl  Top power grid, lane landing and bump sites
# ==========================================================================

source flow/replay_top/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------
# Strap pitch
# ------------------------------------------------------------------------
# The top holds 2% of 0.63 V, 12.6 mV, and is sized for the lane column at
# 3.7 W/mm2 (J = 5.9 uA/um2), the densest part of the die.  Each 50 um
# bump tile then draws 14.7 mA from its VDD site.
#
#   lane M6 straps (1.32 ohm/um, one net every 8.1 um) between M7 straps of
#   one net every P7:      J x 8.1 x 1.32 x P7^2 / 8       P7 = 10.8 -> 0.9 mV
#   M7 straps 0.544 um (0.7 ohm/um) between M8 straps of one net every
#   P8:                    J x P7 x 0.7 x P8^2 / 8         P8 = 6.4  -> 0.2 mV
#   M8 and M9 mesh, 1.6 um straps, one net every 6.4 um, 1.6 ohm/sq each
#   way, fed over a 16 um bump site in each 50 um tile:
#                          I / (2 pi) x 1.6 x ln(28 / 8)              -> 4.7 mV
#
# About 6 mV, half the share.  With the site taken as a single point the
# mesh term rises to some 13 mV, so the IR run must feed each site over
# the straps under it.

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.1 -offset 2.025
add_pdn_stripe -grid core -layer M7 -width $landing_m7_width -spacing $landing_m7_spacing \
  -pitch $landing_m7_pitch -offset $landing_m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6

# Above M6 the default via arrays break the cut spacing rules: V6 and V7
# cuts need a 0.078 um pitch and V8 cuts 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the lanes, M7 straps at half the core pitch land on the lanes' M6
# supply pins, which each lane draws under them from the same definition.
# With the core pitch alone the register files' current ran up to 5 um
# along the lane's M6 straps to a landing, and the lane's own drop rose from
# 0.53% to 1.34%.
landing_check_alignment
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width $landing_m7_width -spacing $landing_m7_spacing \
  -pitch $landing_lane_m7_pitch -offset $landing_lane_m7_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------------
# Bump sites
# ------------------------------------------------------------------------

# One VDD and one VSS site in each bump tile, each a 16 um pad over the M9
# straps of its net, given as one feed point on every strap under the pad.
# The list is written for the IR analysis. Each pad is centred on the strap
# of its net nearest to its place in the tile, and kept within the die, so
# that every site feeds three straps: centred on the tile's quarter points,
# the VSS pads met only two straps, and the narrow east tile's one. In a
# tile narrower than it is tall, the two sites lie one above the other.
set die [[ord::get_db_block] getDieArea]
set pad 16.0
set sources [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net [list [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [$shape yMin]] [um [$shape yMax]]]
    }
  }
}
set columns [expr {int(ceil([um [$die dx]] / $bump_tile))}]
set rows [expr {int(ceil([um [$die dy]] / $bump_tile))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile_x [expr {$column * $bump_tile}]
    set tile_y [expr {$row * $bump_tile}]
    set tile_width [expr {min($bump_tile, [um [$die dx]] - $tile_x)}]
    set tile_height [expr {min($bump_tile, [um [$die dy]] - $tile_y)}]
    foreach net {VDD VSS} share {0.25 0.75} {
      if {$tile_width >= $tile_height} {
        set centre [expr {$tile_x + $share * $tile_width}]
        set y [expr {$tile_y + $tile_height / 2}]
      } else {
        set centre [expr {$tile_x + $tile_width / 2}]
        set y [expr {$tile_y + $share * $tile_height}]
      }
      set nearest ""
      foreach strap [dict get $straps $net] {
        lassign $strap x low high
        if {$x < $pad / 2 || $x > [um [$die dx]] - $pad / 2 || $y < $low || $y > $high} {
          continue
        }
        if {$nearest eq "" || abs($x - $centre) < abs($nearest - $centre)} {
          set nearest $x
        }
      }
      foreach strap [dict get $straps $net] {
        lassign $strap x low high
        if {abs($x - $nearest) <= $pad / 2 && $y >= $low && $y <= $high} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
}
set handle [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $handle
puts "Bump sites: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points in $columns x $rows tiles"

save_stage 2_pdn
