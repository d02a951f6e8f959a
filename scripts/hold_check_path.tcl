# ==========================================================================
# hold_check_path.tcl  Worst path of the ingress hold check at SS
# ==========================================================================
# The worst setup path at SS into the ingress hold check's registers (the
# slots' eligible and the late_valid flags), point by point, with its
# budget and the places of the registers it reads. Without PATH_SPEF the
# wires are estimated from the placement.

set ::env(CORNER) ss
source flow/replay_top/setup.tcl

foreach name {PATH_DB PATH_SDC PATH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_check_path: FAIL, $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : ""}]
foreach name {PATH_DB PATH_SDC} {
  if {![file isfile $::env($name)]} {
    puts "hold_check_path: FAIL, missing $::env($name)"
    exit 1
  }
}

read_db $::env(PATH_DB)
if {$spef ne ""} {
  if {![file isfile $spef]} {
    puts "hold_check_path: FAIL, missing $spef"
    exit 1
  }
  read_spef $spef
  set ::clock_tree_built 1
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
source $::env(PATH_SDC)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]
set endpoints [get_pins -quiet {u_ingress*.slot_store*.eligible*/D u_ingress*.late_valid*/D}]
if {[llength $endpoints] != 16} {
  puts "hold_check_path: FAIL, [llength $endpoints] hold-check endpoints found, 16 expected"
  exit 1
}

set out [open $::env(PATH_REPORT) w]
puts $out "# hold_check_path.tcl: worst SS setup paths into the hold check's registers"
puts $out "# wires: [expr {$spef eq "" ? "estimated from the placement" : $spef}]"
puts $out "# database $::env(PATH_DB)"
puts $out ""

# Slack of each endpoint
puts $out "Endpoint slack (ps), functional mode, SS"
set worst_pin ""
set worst_slack 1e9
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  puts $out [format "  %8.1f  %s" $slack [get_full_name $pin]]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_pin $pin
  }
}
puts $out ""

# The worst path, in full
report_checks -path_delay max -to $worst_pin -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $::env(PATH_REPORT).full
set handle [open $::env(PATH_REPORT).full]
set report [read $handle]
close $handle

proc inst_place {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return [list "" ""]
  }
  set box [$inst getBBox]
  return [list [format %.1f [um [expr {([$box xMin] + [$box xMax]) / 2}]]] \
               [format %.1f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

# Points of the data path: lines "delay time edge pin (cell)" after the
# launch clock's register pin, up to the data arrival time.
set in_data 0
set points {}
foreach line [split $report "\n"] {
  if {[regexp {data arrival time} $line]} {
    break
  }
  if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
    if {[regexp {/CLK$} $pin] && !$in_data && [regexp {DFF|SDF} $cell]} {
      set in_data 1
    }
    if {$in_data} {
      lappend points [list $pin $cell $delay $time]
    }
  }
}
if {[llength $points] < 2} {
  puts "hold_check_path: FAIL, the worst path's points could not be read"
  exit 1
}

puts $out "Worst path, point by point (ps; place in um)"
puts $out [format "  %-60s %-28s %7s %8s %8s %8s" pin cell delay arrival x y]
set clock_to_q 0.0
set cell_sum 0.0
set wire_sum 0.0
set previous_inst ""
set index 0
foreach point $points {
  lassign $point pin cell delay time
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  lassign [inst_place $inst_name] x y
  puts $out [format "  %-60s %-28s %7.1f %8.1f %8s %8s" $pin $cell $delay $time $x $y]
  if {$index == 1} {
    set clock_to_q $delay
  } elseif {$index > 1} {
    if {$inst_name eq $previous_inst} {
      set cell_sum [expr {$cell_sum + $delay}]
    } else {
      set wire_sum [expr {$wire_sum + $delay}]
    }
  }
  set previous_inst $inst_name
  incr index
}
set launch_clock [lindex $points 0 3]
set arrival [lindex $points end 3]
regexp {(-?[0-9.]+)\s+data required time} $report -> required
# The capture register's clock pin is the last clock pin after the arrival.
set capture_clock ""
set after_arrival 0
foreach line [split $report "\n"] {
  if {[regexp {data arrival time} $line]} {
    set after_arrival 1
  } elseif {$after_arrival && [regexp {(-?[0-9.]+)\s+[\^v]\s+\S+/CLK \(} $line -> time]} {
    set capture_clock $time
  }
}
if {$capture_clock eq ""} {
  puts "hold_check_path: FAIL, the capture clock could not be read"
  exit 1
}
puts $out ""
puts $out [format "launch clock at register       %8.1f ps" $launch_clock]
puts $out [format "capture clock at register      %8.1f ps" $capture_clock]
puts $out [format "adverse skew (launch - capture + period) %6.1f ps" [expr {$launch_clock - $capture_clock + [get_property [get_clocks core_clk] period]}]]
puts $out [format "data required                  %8.1f ps" $required]
puts $out [format "window (required - launch)     %8.1f ps" [expr {$required - $launch_clock}]]
puts $out [format "clock to output                %8.1f ps" $clock_to_q]
puts $out [format "cells after the launch         %8.1f ps" $cell_sum]
puts $out [format "wires after the launch         %8.1f ps" $wire_sum]
puts $out [format "data arrival                   %8.1f ps" $arrival]
puts $out [format "slack                          %8.1f ps" [expr {$required - $arrival}]]
puts $out ""

# Places of the fixed registers that the hold check reads
proc group_places {out label pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [inst_place [$inst getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    puts $out [format "  %-44s none" $label]
    return
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  puts $out [format "  %-44s %4d flops  x %6.1f to %6.1f  y %6.1f to %6.1f" $label [llength $xs] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}
regexp {^(u_ingress[0-9])} [get_full_name $worst_pin] -> unit
puts $out "Fixed registers read by the worst endpoint's unit ($unit), um"
group_places $out "port-time copies for ingress (all ports)" {u_time_base.port_adder*.ingress_copy*}
group_places $out "$unit check_lane" "${unit}.check_lane*"
group_places $out "$unit check_slot" "${unit}.check_slot*"
group_places $out "$unit capture_time (all slots)" "${unit}.slot_store*.capture_time*"
group_places $out "$unit eligible" "${unit}.slot_store*.eligible*"
group_places $out "LEAD register" "u_registers.lead*"
close $out
puts "hold_check_path: wrote $::env(PATH_REPORT) (worst [format %.1f $worst_slack] ps at [get_full_name $worst_pin])"
