# ==========================================================================
# clock_skew.tcl  Clock insertion delay and skew of each level and across
# ==========================================================================
#
# Reads the top with its eight lanes flat, each lane's netlist and
# parasitics under its instance, at one corner in functional mode, and
# writes for each clock:
#   - the top's registers: insertion delay from the clock port and skew;
#   - each lane: arrival at its clock pin, insertion delay from that pin to
#     its registers and skew among them;
#   - across the levels: skew over all registers of the clock, and the mean
#     arrival at the lanes' registers less that at the top's.
# Arrivals are the rising clock edge at each register clock pin (register
# files included), with the derates of the constraints. The check fails if
# an input is missing or a register clock pin has no arrival, since its
# figures would then leave that register out.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner       [env_or CLOCK_CORNER ss]
set kit_tcl      [env_or KIT_TCL build/kit/kit.tcl]
set out_dir      [env_or CLOCK_OUT build/checks/clock_skew]
set top_netlist  [env_or CLOCK_TOP_NETLIST build/replay_top/pnr/6_final.v]
set top_spef     [env_or CLOCK_TOP_SPEF build/replay_top/pnr/6_final.spef]
set lane_netlist [env_or CLOCK_LANE_NETLIST build/replay_lane/pnr/6_final.v]
set lane_spef    [env_or CLOCK_LANE_SPEF build/replay_lane/pnr/6_final.spef]
set sdc          constraints/replay_top/func.sdc
set lane_count   8
set name         "clock_skew $corner"

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

set missing {}
foreach path [list $kit_tcl $top_netlist $top_spef $lane_netlist $lane_spef $sdc] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing { }]"
}
if {$corner ni {ss tt ff}} {
  fail "corner $corner is not one of ss, tt and ff"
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

read_spef $top_spef
for {set lane 0} {$lane < $lane_count} {incr lane} {
  read_spef -path u_lane$lane $lane_spef
}

set ::clock_tree_built 1
source $sdc

# ------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------

# Returns {count min max mean} of the rising clock arrival at the pins, in
# ps, and adds the names of pins without one to the list named by unclocked.
proc arrival_figures {pins unclocked_name} {
  upvar $unclocked_name unclocked
  set count 0
  set low ""
  set high ""
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    incr count
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  if {$count == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  return [list $count $low $high [expr {$sum / $count}]]
}

file mkdir $out_dir
set report [open $out_dir/$corner.rpt w]
puts $report "Clock insertion delay and skew at $corner, functional mode (ps)"
puts $report ""
set unclocked {}
set summary {}

# Register clock pins that no clock reaches.
set clocked [dict create]
foreach clock {core_clk fab_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}

foreach clock {core_clk fab_clk} {
  set top_pins {}
  set lane_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set full [get_full_name $pin]
    if {[regexp {^u_lane([0-9]+)/} $full -> lane]} {
      dict lappend lane_pins $lane $pin
    } else {
      lappend top_pins $pin
    }
  }

  lassign [arrival_figures $top_pins unclocked] count low high mean
  puts $report [format "%-8s top     %6d registers  insertion %6.1f to %6.1f, mean %6.1f  skew %5.1f" \
    $clock $count $low $high $mean [expr {$high - $low}]]
  set all_low $low
  set all_high $high
  set top_mean $mean
  set lane_means {}

  foreach lane [lsort -integer [dict keys $lane_pins]] {
    set pin [get_pins u_lane$lane/core_clk]
    set pin_arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lassign [arrival_figures [dict get $lane_pins $lane] unclocked] count low high mean
    puts $report [format "%-8s u_lane%d %6d registers  pin %6.1f  insertion from pin %6.1f to %6.1f  skew %5.1f" \
      $clock $lane $count $pin_arrival [expr {$low - $pin_arrival}] [expr {$high - $pin_arrival}] [expr {$high - $low}]]
    set all_low [expr {min($all_low, $low)}]
    set all_high [expr {max($all_high, $high)}]
    lappend lane_means $mean
  }

  set line [format "%s skew %.1f ps across levels" $clock [expr {$all_high - $all_low}]]
  if {[llength $lane_means] > 0} {
    set lane_mean [expr {[tcl::mathop::+ {*}$lane_means] / [llength $lane_means]}]
    append line [format ", lanes' registers %.1f ps after the top's" [expr {$lane_mean - $top_mean}]]
  }
  puts $report "$line"
  puts $report ""
  lappend summary $line
}
close $report

if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins have no arrival, first [lindex $unclocked 0]"
}
puts "$name: PASS, [join $summary {; }] (see $out_dir/$corner.rpt)"
