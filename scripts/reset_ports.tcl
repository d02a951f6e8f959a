# ==========================================================================
# reset_ports.tcl  Reset pin to gated port delay of the routed top
# ==========================================================================

# The ports fall through the synchronizer flop's asynchronous clear, an arc
# that the timer skips unless told, so the arcs are turned on here and every
# path that is not found fails.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner   [env_or RESET_PORTS_CORNER ss]
set bound    [env_or RESET_PORTS_BOUND 1205]
set kit_tcl  [env_or KIT_TCL build/kit/kit.tcl]
set netlist  [env_or RESET_PORTS_NETLIST build/replay_top/pnr/6_final.v]
set spef     [env_or RESET_PORTS_SPEF build/replay_top/pnr/6_final.spef]
set out_dir  [env_or RESET_PORTS_OUT build/checks/reset_ports]
set lane_lib build/replay_lane/abstract/replay_lane_$corner.lib
set sdc      constraints/replay_top/func.sdc
set name     "reset_ports $corner"

# Each reset pin and the ports that it gates
set pairs {
  core_rst_n ing0_ready
  core_rst_n ing1_ready
  core_rst_n ing2_ready
  core_rst_n ing3_ready
  fab_rst_n  ahb_hreadyout
}

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

if {$corner ni {ss tt ff}} {
  fail "corner $corner is not one of ss, tt and ff"
}
if {![string is double -strict $bound] || $bound <= 0} {
  fail "bound '$bound' is not a positive number of ps"
}
set missing {}
foreach path [list $kit_tcl $netlist $spef $lane_lib $sdc] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing { }]"
}

# --------------------------------------------------------------------------
# Preset and clear arcs
# --------------------------------------------------------------------------
# OpenSTA 3.1.0 traces the variable as sta_preset_clear_arcs_enabled; other
# releases name it sta_preset_clr_arcs_enabled. A variable without its trace
# changes nothing, so the one that is traced is set, and the timer's own
# setting is read back.
set arcs_variable ""
foreach variable {sta_preset_clr_arcs_enabled sta_preset_clear_arcs_enabled} {
  if {[trace info variable ::$variable] ne ""} {
    set ::$variable 1
    set arcs_variable $variable
  }
}
if {$arcs_variable eq "" || [info commands ::sta::preset_clr_arcs_enabled] eq ""
    || ![sta::preset_clr_arcs_enabled]} {
  fail "the timer's preset and clear arcs could not be enabled"
}

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------

source $kit_tcl
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}
read_liberty $lane_lib
if {[catch {read_verilog $netlist; link_design replay_top} message]} {
  fail "cannot link $netlist: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set ::clock_tree_built 1
source $sdc
# The two clocks are asynchronous, and each report would say so again.
suppress_msg 1010

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

file mkdir $out_dir
set report $out_dir/$corner.rpt
set handle [open $report w]
puts $handle "Reset pin to gated port, replay_top, [string toupper $corner], func mode"
puts $handle "netlist $netlist"
puts $handle "parasitics $spef"
puts $handle "lanes $lane_lib"
puts $handle "Preset and clear arcs on ($arcs_variable). Delay is the data arrival at the port, the"
puts $handle "reset pin's driving cell and the constraints' late derate included. Bound $bound ps."
puts $handle "The required time and slack below are the constraints' (their bound from the reset pins"
puts $handle "less the port's output delay), not this check's, which compares the arrival with the bound."
puts $handle ""
close $handle

# The worst of the port's rising and falling arrival from the pin, as
# {ps edge pins}, or {} where no path is found.
proc worst_path {from to} {
  set worst {}
  foreach edge {rise fall} {
    set ends [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] \
      -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      set path [$end path]
      set pins [lmap pin [$path pins] {get_full_name $pin}]
      if {[lindex $pins end] ne $from || [lindex $pins 0] ne $to} {
        continue
      }
      set delay [expr {[$end data_arrival_time] * 1e12}]
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $edge [lreverse $pins]]
      }
    }
  }
  return $worst
}

# The sequential cells passed from an asynchronous set or clear pin to
# their output, as "instance (PIN to PIN)".
proc clear_arcs {pins} {
  set found {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set in [lindex $pins [expr {$index - 1}]]
    set out [lindex $pins $index]
    if {![regexp {^(.*)/([^/]+)$} $in -> in_cell in_pin] || ![regexp {^(.*)/([^/]+)$} $out -> out_cell out_pin]} {
      continue
    }
    if {$in_cell eq $out_cell && $in_pin in {RESETN SETN}} {
      lappend found "$in_cell ($in_pin to $out_pin)"
    }
  }
  return $found
}

set missing_paths {}
set over {}
set worst_delay -1
set worst_pair ""
foreach {from to} $pairs {
  set path [worst_path $from $to]
  if {$path eq ""} {
    lappend missing_paths "$from to $to"
    puts [format "%s: %-10s -> %-13s no path" $name $from $to]
    continue
  }
  lassign $path delay edge pins
  set through [clear_arcs $pins]
  set through_text [expr {[llength $through] ? "through [join $through {, }]" : "through no set or clear arc"}]
  puts [format "%s: %-10s -> %-13s %6.1f ps %s, %s" $name $from $to $delay $edge $through_text]
  report_checks -from [get_ports $from] -${edge}_to [get_ports $to] -path_delay max -unconstrained \
    -fields {slew cap} -digits 1 >> $report
  if {$delay > $bound} {
    lappend over [format "%s to %s %.1f ps" $from $to $delay]
  }
  if {$delay > $worst_delay} {
    set worst_delay $delay
    set worst_pair "$from to $to"
  }
}

set count [expr {[llength $pairs] / 2}]
set problems {}
if {[llength $missing_paths] > 0} {
  lappend problems "path not found from [join $missing_paths {, from }] ([llength $missing_paths] of $count)"
}
if {[llength $over] > 0} {
  lappend problems "over the bound of $bound ps: [join $over {, }]"
}
if {[llength $problems] > 0} {
  fail "[join $problems {; }], see $report"
}
puts [format "%s: PASS, %d of %d paths within %s ps, worst %.1f ps (%s), see %s" \
  $name $count $count $bound $worst_delay $worst_pair $report]
