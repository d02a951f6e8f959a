# ==========================================================================
# flat_timing.tcl  Flat timing of the top with its eight lanes
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode      [env_or FLAT_MODE func]
set corner    [env_or FLAT_CORNER ss]
set top_stage [env_or FLAT_TOP_STAGE 6_final]
set kit_tcl   [env_or KIT_TCL build/kit/kit.tcl]
set out_dir   [env_or FLAT_OUT build/checks/flat_timing]
set name      "flat_timing $mode $corner"

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

# ------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------

# A top short of its final stage has no clock tree and no parasitics of its
# own, so it is timed with ideal clocks, and the figures are only an
# estimate.
set top_netlist  build/replay_top/pnr/$top_stage.v
set top_spef     build/replay_top/pnr/6_final.spef
set lane_netlist build/replay_lane/pnr/6_final.v
set lane_spef    build/replay_lane/pnr/6_final.spef
set sdc          constraints/replay_top/$mode.sdc
set estimate     [expr {$top_stage ne "6_final"}]

set needed [list $kit_tcl $top_netlist $lane_netlist $lane_spef $sdc]
if {!$estimate} {
  lappend needed $top_spef
}
set missing {}
foreach path $needed {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing { }]"
}
if {$corner ni {ss ff}} {
  fail "corner $corner is neither ss nor ff"
}

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

source $kit_tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}

read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier replay_top

# ------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------

if {!$estimate} {
  read_spef $top_spef
}
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane$lane $lane_spef
}

# ------------------------------------------------------------------------
# Port reference
# ------------------------------------------------------------------------

# The top's timing counts port budgets from the top register nearest the
# mean clock arrival of the top's own rising-edge registers, the lanes being
# macros there. Here the lanes are read flat, so the same register is found
# from the propagated clocks before the constraints are read, and named to
# them in sdc_port_reference. Clock gates are left out, as at the top.
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc top_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict set arrivals $name $time
    }
  }
  if {[dict size $arrivals] == 0} {
    fail "no top register of $clock has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  dict for {name time} $arrivals {
    if {$best eq "" || abs($time - $mean) < abs([dict get $arrivals $best] - $mean)} {
      set best $name
    }
  }
  puts [format "%s: port reference %s at %.1f ps, mean of %d top registers %.1f ps" \
    $::name $best [dict get $arrivals $best] [dict size $arrivals] $mean]
  return $best
}

set ::clock_tree_built [expr {!$estimate}]
if {!$estimate} {
  create_clock -name core_clk -period 1205 [get_ports core_clk]
  create_clock -name fab_clk -period 2500 [get_ports fab_clk]
  set_case_analysis 0 [get_ports scan_mode]
  set_timing_derate -early -cell_delay -net_delay 0.95
  set_timing_derate -late  -cell_delay -net_delay 1.05
  set_propagated_clock [all_clocks]
  set ::sdc_port_reference [dict create core_clk [top_reference core_clk] fab_clk [top_reference fab_clk]]
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

source $sdc

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

file mkdir $out_dir
set report $out_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set figures [format "setup %.1f ps, hold %.1f ps, top from %s" $setup $hold $top_stage]
if {$estimate} {
  append figures " with ideal clocks and no top parasitics (estimate)"
}
if {$setup < 0 || $hold < 0} {
  fail "$figures, see $report"
}
puts "$name: PASS, $figures"
