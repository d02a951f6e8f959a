# ==========================================================================
# macro_clock_report.tcl  Register-file clock pins of the routed lane
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner       [env_or MACRO_CLOCKS_CORNER tt]
set kit_tcl      [env_or KIT_TCL build/kit/kit.tcl]
set netlist      [env_or MACRO_CLOCKS_NETLIST build/replay_lane/pnr/6_final.v]
set spef         [env_or MACRO_CLOCKS_SPEF build/replay_lane/pnr/6_final.spef]
set out_dir      [env_or MACRO_CLOCKS_OUT build/checks/macro_clocks]
set sdc          constraints/replay_lane/func.sdc
set macro_master fakeregfile_64x64
set clock_port   core_clk
set name         "macro_clocks $corner"

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

if {$corner ni {ss tt ff}} {
  fail "corner $corner is not one of ss, tt and ff"
}
set missing {}
foreach path [list $kit_tcl $netlist $spef $sdc] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing { }]"
}

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------

source $kit_tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design replay_lane} message]} {
  fail "cannot link $netlist: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set ::clock_tree_built 1
source $sdc

# --------------------------------------------------------------------------
# Clock path of each pin
# --------------------------------------------------------------------------

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc cell_kind {ref} {
  if {[regexp {^(BUF|HB|CKBUF)} $ref]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $ref]} {
    return inverter
  }
  if {[regexp {^ICG} $ref]} {
    return gate
  }
  return logic
}

# Midpoint of the early and late rising arrival, as the clock skew check
# takes it, or "" where no clock arrives.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc late_delay {from to} {
  return [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
}

# Cells from the pin back to the first one that is no buffer or inverter.
# Returns a list of {input output ref} and the stop: a driver pin, a port
# or "undriven".
proc clock_path {pin} {
  set stages {}
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list $stages undriven]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne ""} {
        return [list $stages "port [get_full_name $port]"]
      }
      return [list $stages undriven]
    }
    set ref [ref_of $driver]
    set kind [cell_kind $ref]
    if {$kind ni {buffer inverter}} {
      return [list $stages $driver]
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    lappend stages [list $input $driver $ref]
    set pin $input
  }
  return [list $stages loop]
}

set macros [lsort [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"] {get_full_name $cell}]]
if {[llength $macros] != 10} {
  fail "[llength $macros] instances of $macro_master in $netlist, not 10"
}

# Flop clock pins and their mean
set flop_sum 0.0
set flop_count 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[ref_of $pin] eq $macro_master} {
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set flop_sum [expr {$flop_sum + $value}]
  incr flop_count
}
if {$flop_count == 0} {
  fail "no flop clock pin has an arrival"
}
set flop_mean [expr {$flop_sum / $flop_count}]

file mkdir $out_dir
set report $out_dir/$corner.rpt
set handle [open $report w]
puts $handle "Register-file clock pins, replay_lane, [string toupper $corner], func mode, propagated clocks (ps)"
puts $handle "netlist $netlist"
puts $handle "parasitics $spef"
puts $handle "Arrival is the midpoint of the early and late rising edge with the constraints' derates. Cell delays are late rising."
puts $handle [format "Flop clock pins: %d, mean arrival %.1f ps" $flop_count $flop_mean]
puts $handle ""
set format "%-22s %-4s %6s %8s %8s  %-34s %6s  %-34s %6s %7s"
puts $handle [format $format Macro Pin Slew Arrival "To mean" Gate Delay "Buffer (nearest the pin)" Delay Buffers]

set gated 0
set offsets {}
foreach macro $macros {
  foreach pin_name {rclk wclk} {
    set pin [get_pins $macro/$pin_name]
    set value [arrival $pin]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set slew [get_property $pin slew_max_rise]
    lassign [clock_path $pin] stages stop

    # Gate and the buffers behind it, else the pin's own buffer alone
    set gate_text "no gate"
    set gate_delay -
    if {[llength $stop] == 1 && $stop ne "undriven" && $stop ne "loop" && [cell_kind [ref_of $stop]] eq "gate"} {
      set gate [get_cells -of_objects $stop]
      set gate_text [get_full_name $gate]
      set gate_delay [format %.1f [late_delay [get_pins [get_full_name $gate]/CLK] $stop]]
      set buffers $stages
      incr gated
    } else {
      set buffers [lrange $stages 0 0]
    }
    set buffer_text -
    set buffer_delay -
    if {[llength $buffers] > 0} {
      lassign [lindex $buffers 0] input output ref
      set buffer_text "[get_full_name [get_cells -of_objects $output]]"
      set buffer_delay 0.0
      foreach stage $buffers {
        lassign $stage input output ref
        set buffer_delay [expr {$buffer_delay + [late_delay $input $output]}]
      }
      set buffer_delay [format %.1f $buffer_delay]
    }
    set offset [expr {$value - $flop_mean}]
    lappend offsets $offset
    puts $handle [format $format $macro $pin_name [format %.1f $slew] [format %.1f $value] [format %+.1f $offset] \
      $gate_text $gate_delay $buffer_text $buffer_delay [llength $buffers]]
  }
}
close $handle

if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins have no arrival, first [lindex $unclocked 0]"
}
set pins [llength $offsets]
set low [tcl::mathfunc::min {*}$offsets]
set high [tcl::mathfunc::max {*}$offsets]
set gates [expr {$gated == $pins ? "every pin behind its gate" : "no clock gate drives [expr {$pins - $gated}] of them"}]
puts [format "%s: REPORT, %d clock pins, %s, %+.1f to %+.1f ps from the flops' mean of %.1f ps (see %s)" \
  $name $pins $gates $low $high $flop_mean $report]
