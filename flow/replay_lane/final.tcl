# ==========================================================================
# final.tcl  Lane final database, netlist, parasitics and reports
# ==========================================================================

source flow/replay_lane/setup.tcl
set ::clock_tree_built 1
open_stage 5_4_eco

# ------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------
# The pins are the pieces of the M6 straps under the top's M7 straps, so
# the top feeds the lane where its vias land, and the lane's own drop counts
# the strap between the landings. The rest of each strap is wiring inside
# the lane. The grid is built with whole straps as pins, which runs them to
# the core's edge, and the sites replace them only here: the repairs of the
# earlier stages move cells by the drop that they estimate from the pins,
# and with the sites as pins they placed the lane differently, so the routed
# lane would no longer be the released one.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set sites 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach span [landing_strap_spans $name [um [$shape xMin]] [um [$shape xMax]]] {
        set left [expr {max([$shape xMin], [dbu [lindex $span 0]])}]
        set right [expr {min([$shape xMax], [dbu [lindex $span 1]])}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m6 $left [$shape yMin] $right [$shape yMax]
        $pin setPlacementStatus FIRM
        incr sites
      }
    }
  }
  puts "Supply pins: $sites $name sites on M6"
}

# Extraction drops the router's patches, so the database is written first.
save_stage 6_final

load_parasitics $::env(RESULTS_DIR)/6_final.spef

report_stage 6_final $mode_ports
set clock_report $::env(REPORTS_DIR)/6_final_clock.rpt
close [open $clock_report w]
foreach name $timing_corners {
  report_clock_skew -corner $name -digits 1 >> $clock_report
  report_clock_skew -hold -corner $name -digits 1 >> $clock_report
  report_clock_latency -corner $name -digits 1 >> $clock_report
}
check_placement -verbose
