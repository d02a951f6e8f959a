# ==========================================================================
# stage.tcl  Saving and reporting a stage of the layout flow
# ==========================================================================

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The netlist leaves out taps, fillers and decaps, which have no function.
# From placement on, every spare must be as placed.
proc save_stage {name} {
  if {[scan $name %d] >= 3} {
    check_spares $name $::env(REPORTS_DIR)/3_place_spares.txt
  }
  write_db  $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/$name.v
}

# The technology LEF gives the cut layers no resistance, so extraction took
# every via as a short, and the routed clock trees read about 5% faster than
# in sign-off. The cuts take the platform's via resistances (kilohms in its
# RC settings, ohms in the database).
proc set_cut_resistances {} {
  set handle [open $::platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} {
        error "no cut layer $via for its resistance"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no via resistance in $::platform_dir/setRC.tcl"
  }
}

# Extracts the routed wires into a SPEF file and reads it back for each
# timing corner, since one read serves only one corner.
proc load_parasitics {spef} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $::timing_corners] == 0} {
    read_spef $spef
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

# ------------------------------------------------------------------------
# Area figures
# ------------------------------------------------------------------------

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"
                || [string match "FILLER*" [$master getName]]
                || [string match "DECAP*" [$master getName]]}]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [is_filler $master]}]
}

# Returns a dict of cell, tap, macro, row and core area in um2.  Fillers
# and decaps count in none of them.
proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0.0
  set count 0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_filler $master]} {
      continue
    } elseif {[is_physical_only $master]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [dict create cells $cells count $count taps $taps macros $macros rows $rows core $core_area \
    utilization [expr {($cells + $taps + $macros) / $core_area}] \
    row_utilization [expr {($cells + $taps) / $rows}]]
}

# ------------------------------------------------------------------------
# Timing and summary
# ------------------------------------------------------------------------

# Writes the stage's timing report and one summary line of figures.  The
# flow times scan_en free; the functional figures hold the given mode ports
# at 0, as sign-off's functional mode does.
proc report_stage {name {mode_ports {}}} {
  set file $::env(REPORTS_DIR)/$name.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set area [area_figures]
  set summary [format "%-12s setup_wns %.1f ps  setup_tns %.1f ps  hold_wns %.1f ps" \
    $name [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  if {[llength $mode_ports] > 0} {
    set_case_analysis 0 [get_ports $mode_ports]
    append summary [format "  func_setup_wns %.1f ps  func_setup_tns %.1f ps  func_hold_wns %.1f ps" \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${name}_func.rpt
    unset_case_analysis [get_ports $mode_ports]
  }
  append summary [format "  cells %d  cell_area %.1f um2  utilization %.1f%%" \
    [dict get $area count] [dict get $area cells] [expr {100.0 * [dict get $area utilization]}]]
  puts $summary
  set handle [open $::env(REPORTS_DIR)/$name.summary w]
  puts $handle $summary
  close $handle
}
