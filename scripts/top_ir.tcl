# ==========================================================================
# top_ir.tcl  Estimate of the top's static IR drop with its lanes
# ==========================================================================
#
# Stands in for the top's own sign-off drop, which cannot run at this level
# (see signoff/pending). Reads the routed top at the typical corner (TT,
# 0.7 V), as sign-off's power check does, and solves each rail of the top's
# grid with:
#   - each lane taken as one load at the power of the lane's own sign-off
#     run (power_mw of its report, workload activity);
#   - the top's cells at the timer's power with every input toggling at 10%
#     of the clock and the clocks at their periods (an estimate: sign-off's
#     workload does not run at the top);
#   - the rails fed at the bump sites that the power-grid stage wrote, each
#     site a 1.6 um square source on M9.
# Writes build/checks/top_ir/drops.json with the worst drop of each rail in
# percent of the supply, which scripts/ir_total.py adds to the lane's. Fails
# on a drop over the top's 2% share of the rail budget, on a missing input,
# a solver error or a drop that cannot be read.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_tcl     [env_or KIT_TCL build/kit/kit.tcl]
set top_db      [env_or TOP_IR_DB build/replay_top/pnr/6_final.odb]
set top_spef    [env_or TOP_IR_SPEF build/replay_top/pnr/6_final.spef]
set lane_lib    [env_or TOP_IR_LANE_LIB build/replay_lane/abstract/replay_lane_tt.lib]
set lane_report [env_or TOP_IR_LANE_REPORT build/signoff/replay_lane/report.json]
set sources     [env_or TOP_IR_SOURCES build/replay_top/reports/power_sources.toml]
set out_dir     [env_or TOP_IR_OUT build/checks/top_ir]
set sdc         constraints/replay_top/func.sdc
set supply      0.7
set activity    0.1
set source_size 1.6
set share_pct   2.0

proc fail {message} {
  puts "top_ir: FAIL, $message"
  exit 1
}

set missing {}
foreach path [list $kit_tcl $top_db $top_spef $lane_lib $lane_report $sources $sdc] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing { }]"
}

# ------------------------------------------------------------------------
# Lane power from the lane's sign-off report
# ------------------------------------------------------------------------

# The report's figures give power_mw as a plain number.
set handle [open $lane_report]
set text [read $handle]
close $handle
if {![regexp {"power_mw": ([0-9][0-9.eE+-]*)} $text -> lane_mw]} {
  fail "no power_mw figure in $lane_report"
}
if {![string is double -strict $lane_mw] || $lane_mw <= 0} {
  fail "lane power_mw '$lane_mw' in $lane_report is not a power"
}

# ------------------------------------------------------------------------
# Design and power
# ------------------------------------------------------------------------

source $kit_tcl
foreach lib $kit_libs_tt {
  read_liberty $lib
}
read_liberty $lane_lib
read_db $top_db
set ::clock_tree_built 1
read_sdc $sdc
read_spef $top_spef

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values in ohms a square.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set_power_activity -input -activity $activity
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "replay_lane"} {
    lappend lanes [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_mw / 1000.0}]
  }
}
if {[llength $lanes] != 8} {
  fail "found [llength $lanes] lanes, expected 8"
}

# ------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------

file mkdir $out_dir
set handle [open $sources]
set text [read $handle]
close $handle
set drops [dict create]
foreach rail {VDD VSS} {
  if {![regexp "sources\\.$rail = \\\[(.*?)\\\]\\s*\n" $text -> points]} {
    fail "no sources.$rail in $sources"
  }
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set vsrc $out_dir/$rail.vsrc
  set handle [open $vsrc w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $handle "$x,$y,$source_size,$voltage"
    incr count
  }
  close $handle
  if {$count == 0} {
    fail "no M9 source of $rail in $sources"
  }

  set voltages $out_dir/$rail.voltage.csv
  if {[catch {analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltages} message]} {
    fail "$rail: $message"
  }

  # Worst drop over the instance pins of the rail
  set handle [open $voltages]
  set worst ""
  foreach line [split [read $handle] "\n"] {
    set fields [split $line ","]
    set value [lindex $fields end]
    if {![string is double -strict $value]} {
      continue
    }
    set drop [expr {$rail eq "VDD" ? $supply - $value : $value}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
  }
  close $handle
  if {$worst eq ""} {
    fail "$rail: no voltage read from $voltages"
  }
  dict set drops $rail [expr {100.0 * $worst / $supply}]
  puts [format "top_ir %s: %.3f%% (%.2f mV) over %d sources" $rail [dict get $drops $rail] \
    [expr {1000.0 * $worst}] $count]
}

set handle [open $out_dir/drops.json w]
puts $handle [format "{\"VDD\": %.4f, \"VSS\": %.4f, \"lane_mw\": %.3f, \"activity\": %.2f}" \
  [dict get $drops VDD] [dict get $drops VSS] $lane_mw $activity]
close $handle
set worst_rail [expr {[dict get $drops VDD] >= [dict get $drops VSS] ? "VDD" : "VSS"}]
set figures [format "VDD %.3f%%, VSS %.3f%% (estimate; lanes at %.1f mW each, top inputs at %.0f%% activity)" \
  [dict get $drops VDD] [dict get $drops VSS] $lane_mw [expr {100 * $activity}]]
if {[dict get $drops $worst_rail] > $share_pct} {
  fail "$figures, over the top's share of $share_pct%"
}
puts "top_ir: PASS, $figures, within the top's share of $share_pct%"
