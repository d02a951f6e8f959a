# ==========================================================================
# flat_timing.tcl  Flat timing of the top with its eight lanes
# ==========================================================================
# Port budgets count from the top's reference register (-reference_pin).
# The static timer of the sign-off takes that register's late clock arrival
# on both sides of a setup check, launch at an input and capture at an
# output; the layout flow's timer takes the early arrival on the capture
# side of an output. The make file runs this script in each, under its own
# name: flat_timing reads the budgets as the sign-off does, and
# flat_timing_early is the stricter reading of the layout flow's timer.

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
set name      "[env_or FLAT_NAME flat_timing] $mode $corner"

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
# The final netlists and parasitics are those that each level's sign-off
# read, so that the flat session sees the same wires as the two sign-offs.
set signoff_dir  [env_or FLAT_SIGNOFF build/signoff]
# The top's sign-off folder, by the name of its configuration.
set top_level    [env_or FLAT_TOP replay_top]
set spef_corner  [string toupper $corner]
set estimate     [expr {$top_stage ne "6_final"}]
if {$estimate} {
  set top_netlist build/replay_top/pnr/$top_stage.v
} else {
  set top_netlist $signoff_dir/$top_level/layout/final.v
}
set top_spef     $signoff_dir/$top_level/parasitics/$spef_corner.spef
set lane_netlist $signoff_dir/replay_lane/layout/final.v
set lane_spef    [env_or FLAT_LANE_SPEF $signoff_dir/replay_lane/parasitics/$spef_corner.spef]
set sdc          constraints/replay_top/$mode.sdc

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

# A timer with a layout database links the hierarchy from the cells' LEF as
# well; a plain static timer keeps the hierarchy of the netlist as read.
set layout_timer [llength [info commands read_lef]]

# The static timer passes no rising edge through a clock gate whose enable
# or test enable is held at 1, as scan_en is in shift mode, when the gate's
# clock arc holds a 'when' condition, and the registers behind it are then
# left untimed. It reads the kit's sequential libraries from a copy without
# that condition, which the layout flow's timer does not need.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set gate_arcs 0
foreach lib [set kit_libs_$corner] {
  if {!$layout_timer} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set kept [string map [list $gate_condition ""] $text]
    set count [expr {([string length $text] - [string length $kept]) / [string length $gate_condition]}]
    set text $kept
    if {$count > 0} {
      file mkdir $out_dir/lib
      set lib $out_dir/lib/[file tail $lib]
      set handle [open $lib w]
      puts -nonewline $handle $text
      close $handle
      incr gate_arcs $count
    }
  }
  read_liberty $lib
}
if {!$layout_timer} {
  if {$gate_arcs == 0} {
    fail "no clock gate arc with the enable condition in the kit's libraries"
  }
  puts "$name: $gate_arcs clock gate arcs read without their enable condition"
}
if {$layout_timer} {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
  }
}

read_verilog $lane_netlist
read_verilog $top_netlist
if {$layout_timer} {
  link_design -hier replay_top
} else {
  link_design replay_top
}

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

# The top's sign-off counts port budgets from the top register nearest the
# mean clock arrival of the top's own registers, the lanes being macros
# there, and names that register in its timing facts. Here the lanes are
# read flat, so the same register is named to the constraints in
# sdc_port_reference, and its arrival in both sessions is reported.
set ::clock_tree_built [expr {!$estimate}]
if {!$estimate} {
  set facts $signoff_dir/$top_level/timing/$mode/$spef_corner/sta.tsv
  if {![file isfile $facts]} {
    fail "missing $facts, the top's sign-off timing of $mode at $spef_corner"
  }
  set ::sdc_port_reference [dict create]
  set top_arrival [dict create]
  set handle [open $facts]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      dict set ::sdc_port_reference [lindex $fields 1] [string map {[ \\[ ] \\]} [lindex $fields 2]]
      dict set top_arrival [lindex $fields 1] [expr {1000 * [lindex $fields 3]}]
    }
  }
  close $handle
  foreach clock {core_clk fab_clk} {
    if {![dict exists $::sdc_port_reference $clock]} {
      fail "the top's sign-off names no reference register of $clock in $facts"
    }
  }
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

source $sdc
if {!$estimate} {
  # The static timer of the sign-off crashed on a clock arrival asked for
  # before any timing was updated, so the slacks are found first.
  sta::worst_slack -max
  dict for {clock pin} $::sdc_port_reference {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
      fail "the reference register $pin of $clock is not in the flat netlist"
    }
    set early [get_property $pins arrival_min_rise]
    set late  [get_property $pins arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no rising clock arrival read at $pin ($early, $late)"
    }
    set here [expr {($early + $late) / 2}]
    puts [format "%s: %s counts from %s, %.1f ps in the top's sign-off, %.1f ps here" \
      $name $clock $pin [dict get $top_arrival $clock] $here]
  }
}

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
