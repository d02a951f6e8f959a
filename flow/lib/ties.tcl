# ==========================================================================
# ties.tcl  One tie cell for every tied load
# ==========================================================================

# Repairs the fanout of every tie master in use, whatever its flavour.
proc repair_ties {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "TIE*" $name] && $name ni $masters} {
      lappend masters $name
    }
  }
  foreach name $masters {
    set cell [lindex [get_lib_cells */$name] 0]
    set library [get_name [get_property $cell library]]
    set port [expr {[string match "TIEHI*" $name] ? "H" : "L"}]
    repair_tie_fanout $library/$name/$port
  }
}
