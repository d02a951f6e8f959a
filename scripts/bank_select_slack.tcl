# ==========================================================================
# bank_select_slack.tcl  Slack through the lane's bank selects
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner       [env_or BANK_SELECT_CORNER ss]
set kit_tcl      [env_or KIT_TCL build/kit/kit.tcl]
set netlist      [env_or BANK_SELECT_NETLIST build/replay_lane/pnr/6_final.v]
set spef         [env_or BANK_SELECT_SPEF build/replay_lane/pnr/6_final.spef]
set sdc          constraints/replay_lane/func.sdc
set out_dir      [env_or BANK_SELECT_OUT build/checks/bank_select]
set macro_master fakeregfile_64x64
set name         [expr {$corner eq "ff" ? "bank_select_hold" : "bank_select_slack"}]

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

# Setup at the slow corner and hold at the fast one, each in a session of
# its own, since with both corners loaded the fast view takes slow delays.
if {$corner ni {ss ff}} {
  fail "corner $corner is not ss (setup) or ff (hold)"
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

set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]
if {[llength $macros] != 10} {
  fail "[llength $macros] instances of $macro_master in $netlist, not 10"
}

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_buffer_ref {ref} {
  return [regexp {^(BUF|INV|HB|CKBUF|CKINV)} $ref]
}

proc is_buffer {pin} {
  return [is_buffer_ref [ref_of $pin]]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

file mkdir $out_dir

# --------------------------------------------------------------------------
# Register-file clock arrival
# --------------------------------------------------------------------------

# Midpoint of the early and late rising arrival, or "" where none arrives.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set flop_sum 0.0
set flop_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[ref_of $pin] eq $macro_master} {
    continue
  }
  set value [arrival $pin]
  if {$value ne ""} {
    set flop_sum [expr {$flop_sum + $value}]
    incr flop_count
  }
}
if {$flop_count == 0} {
  fail "no flop clock pin has an arrival"
}
set flop_mean [expr {$flop_sum / $flop_count}]

set clock_lines [list [format "Flop clock pins: %d, mean arrival %.1f ps" $flop_count $flop_mean] ""]
set clock_format "%-22s %-4s %8s %8s"
lappend clock_lines [format $clock_format Macro Pin Arrival "To mean"]
set clock_offsets {}
foreach macro [lsort [names $macros]] {
  foreach pin_name {rclk wclk} {
    set value [arrival [get_pins $macro/$pin_name]]
    if {$value eq ""} {
      fail "$macro/$pin_name has no clock arrival"
    }
    set offset [expr {$value - $flop_mean}]
    lappend clock_offsets $offset
    lappend clock_lines [format $clock_format $macro $pin_name [format %.1f $value] [format %+.1f $offset]]
  }
}
set clock_summary [format "register-file clocks %+.1f to %+.1f ps from the flops' mean" \
  [tcl::mathfunc::min {*}$clock_offsets] [tcl::mathfunc::max {*}$clock_offsets]]

proc write_clock_lines {handle} {
  puts $handle ""
  puts $handle "Register-file clock pins against the flops' mean arrival (midpoint of early and late, ps)"
  foreach line $::clock_lines {
    puts $handle $line
  }
}

set header_note "Register-file delays come from its typical-only view under the derate that the constraints give it, so the slack is an estimate."

# ==========================================================================
# Hold at FF
# ==========================================================================

if {$corner eq "ff"} {
  set input_names {raddr_in ren_in waddr_in wen_in wdata_in wmask_in}
  set by_name [dict create]
  set untimed {}
  set unexpected {}
  set timed {}
  set count 0
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set port [regsub {\[.*$} [get_property $pin lib_pin_name] ""]
      if {$port ni $input_names} {
        continue
      }
      incr count
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        # A pin without a hold check must be tied, as the write mask is.
        set net [get_nets -quiet -of_objects $pin]
        set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
        if {[llength $driver] != 1 || ![string match TIE* [ref_of $driver]]} {
          lappend unexpected [get_full_name $pin]
        }
        lappend untimed $pin
        dict lappend by_name $port untimed
        continue
      }
      lappend timed $pin
      dict lappend by_name $port $slack
    }
  }

  set report $out_dir/bank_select_hold.rpt
  set handle [open $report w]
  puts $handle "Register-file input hold, replay_lane, FF, func mode, propagated clocks"
  puts $handle "netlist $netlist"
  puts $handle "parasitics $spef"
  puts $handle $header_note
  puts $handle ""
  puts $handle [format "Macro input pins: %d, %d with a hold check, %d tied" $count [llength $timed] [llength $untimed]]
  puts $handle ""
  set format "%-10s %6s %6s %6s %14s"
  puts $handle [format $format Pin Count Timed Tied "Worst hold ps"]
  foreach port $input_names {
    set values [expr {[dict exists $by_name $port] ? [dict get $by_name $port] : {}}]
    set slacks [lsearch -all -inline -not -exact $values untimed]
    set worst [expr {[llength $slacks] > 0 ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    puts $handle [format $format $port [llength $values] [llength $slacks] \
      [expr {[llength $values] - [llength $slacks]}] $worst]
  }
  write_clock_lines $handle
  puts $handle ""
  if {[llength $timed] > 0} {
    report_checks -to $timed -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out_dir/hold_paths.rpt
  }
  close $handle

  puts "Macro input pins: $count ([llength $timed] with a hold check, [llength $untimed] tied)"
  if {$count != 10 * (6 + 1 + 6 + 1 + 64 + 64)} {
    fail "$count macro input pins, not the ten macros' 1420"
  }
  if {[llength $unexpected] > 0} {
    fail "[llength $unexpected] macro input pins have no hold check and no tie cell, first [lindex $unexpected 0]"
  }
  if {[llength $timed] == 0} {
    fail "no macro input pin has a hold check"
  }
  set worst_path [find_timing_paths -to $timed -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set worst [get_property $worst_path slack]
  set where "[get_full_name [get_property $worst_path startpoint]] to [get_full_name [get_property $worst_path endpoint]]"
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts [format "%s: %s, %.1f ps at FF over %d timed macro input pins (%s), %s, see %s" \
    $name $verdict $worst [llength $timed] $where $clock_summary $report]
  exit [expr {$worst < 0}]
}

# ==========================================================================
# Setup at SS
# ==========================================================================

# --------------------------------------------------------------------------
# Select cells
# --------------------------------------------------------------------------

# The cells that take a macro's read data, after buffers and inverters.
proc select_cells {read_pins} {
  set found [dict create]
  foreach pin $read_pins {
    set frontier [list $pin]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach driver $frontier {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[is_buffer_ref [get_property $cell ref_name]]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          } else {
            dict set found [get_full_name $cell] 1
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $found]
}

set fifo_read_pins  [get_pins -quiet -hierarchical u_fifo_b*_s*.u_macro/rdata_out*]
set queue_read_pins [get_pins -quiet -hierarchical u_desc_b*.u_macro/rdata_out*]
set fifo_select_cells  [select_cells $fifo_read_pins]
set queue_select_cells [select_cells $queue_read_pins]
set fifo_select_outs   [get_pins -quiet -of_objects [get_cells -quiet $fifo_select_cells] -filter "direction == output"]
set queue_select_outs  [get_pins -quiet -of_objects [get_cells -quiet $queue_select_cells] -filter "direction == output"]
set select_names [dict create]
foreach cell [concat $fifo_select_cells $queue_select_cells] {
  dict set select_names $cell 1
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Each group is a label, the path options, where its named cell lies (the
# select cell on the path, else the last cell that is no buffer or inverter
# before the end) and whether it counts in the figure. The paths into the
# start-bit registers run through the release decision and pass no select,
# so they are listed apart.
set fifo_control  [get_pins -quiet -hierarchical {u_fifo_b*_s*.u_macro/raddr_in* u_fifo_b*_s*.u_macro/ren_in}]
set queue_control [get_pins -quiet -hierarchical {u_desc_b*.u_macro/raddr_in* u_desc_b*.u_macro/ren_in}]
set fifo_starts   [get_cells -quiet {u_read.select_first_bank* u_read.select_stream_bank*}]
set queue_starts  [get_cells -quiet u_queue.read_bank*]
set start_cells   [get_cells -quiet {u_read.first_bank* u_read.stream_bank* u_read.select_first_bank*
                                     u_read.select_stream_bank* u_queue.read_bank*}]
set start_inputs  [get_pins -quiet -of_objects $start_cells -filter "direction == input"]

set groups [list \
  [list "FIFO address and enable"  [list -to $fifo_control]                            last   1] \
  [list "queue address and enable" [list -to $queue_control]                           last   1] \
  [list "FIFO start bit"           [list -from $fifo_starts -through $fifo_select_outs]   select 1] \
  [list "queue start bit"          [list -from $queue_starts -through $queue_select_outs] select 1] \
  [list "FIFO read data"           [list -from $fifo_read_pins -through $fifo_select_outs]   select 1] \
  [list "queue read data"          [list -from $queue_read_pins -through $queue_select_outs] select 1] \
  [list "start bit registers"      [list -to $start_inputs]                            last   0]]

foreach {label objects} [list "FIFO read data" $fifo_read_pins "queue read data" $queue_read_pins \
                          "FIFO select cells" $fifo_select_cells "queue select cells" $queue_select_cells \
                          "FIFO address and enable" $fifo_control "queue address and enable" $queue_control \
                          "FIFO start bits" $fifo_starts "queue start bits" $queue_starts \
                          "start bit registers" $start_inputs] {
  if {[llength $objects] == 0} {
    fail "no pins or cells for the $label"
  }
}

# Named cell along one path
proc path_cell {path_end where} {
  set outputs {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set chosen ""
  if {$where eq "select"} {
    foreach pin $outputs {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::select_names $cell]} {
        set chosen $pin
        break
      }
    }
  } else {
    foreach pin [lreverse $outputs] {
      if {![is_buffer $pin]} {
        set chosen $pin
        break
      }
    }
  }
  if {$chosen eq ""} {
    return "-"
  }
  set cell [get_cells -of_objects $chosen]
  return "[get_full_name $cell] ([get_property $cell ref_name])"
}

# --------------------------------------------------------------------------
# Worst paths of each group
# --------------------------------------------------------------------------

set report  $out_dir/bank_select.rpt
set summary $out_dir/bank_select_paths.rpt
set paths_per_group 2
close [open $report w]
set rows {}
set worst ""
foreach group $groups {
  lassign $group label options where counted
  report_checks {*}$options -path_delay max -group_path_count $paths_per_group -digits 1 >> $report
  set found [find_timing_paths {*}$options -path_delay max -group_path_count $paths_per_group -endpoint_path_count 1]
  if {[llength $found] == 0} {
    fail "no timed path for the group $label"
  }
  foreach path_end $found {
    set slack [get_property $path_end slack]
    set cell [path_cell $path_end $where]
    if {$where eq "select" && $cell eq "-"} {
      fail "a $label path passes no select cell"
    }
    lappend rows [list $label [get_full_name [get_property $path_end startpoint]] $cell \
      [get_full_name [get_property $path_end endpoint]] $slack $counted]
    if {$counted && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_label $label
    }
  }
}

# --------------------------------------------------------------------------
# Short report
# --------------------------------------------------------------------------

set handle [open $summary w]
puts $handle "Bank-select setup paths, replay_lane, SS, func mode, propagated clocks"
puts $handle "netlist $netlist"
puts $handle "parasitics $spef"
puts $handle $header_note
puts $handle [format "Select cells: %d after the FIFO's read data, %d after the queue's" \
  [llength $fifo_select_cells] [llength $queue_select_cells]]
puts $handle "The start bit registers pass no select and are left out of the figure."
puts $handle ""
set format "%-24s %-48s %-66s %-40s %8s"
puts $handle [format $format Group Startpoint "Bank-select cell" Endpoint "Slack ps"]
foreach row $rows {
  lassign $row label start through end slack
  puts $handle [format $format $label $start $through $end [format %.1f $slack]]
}

# Worst of each group
puts $handle ""
set group_format "%-24s %8s  %-48s %-40s %s"
puts $handle [format $group_format Group "Slack ps" Startpoint Endpoint Figure]
set seen {}
foreach row $rows {
  lassign $row label start through end slack counted
  if {$label in $seen} {
    continue
  }
  lappend seen $label
  set line [format $group_format $label [format %.1f $slack] $start $end [expr {$counted ? "yes" : "no select"}]]
  puts $handle $line
  puts $line
}
write_clock_lines $handle
close $handle

if {$worst < 0} {
  puts [format "%s: FAIL, %.1f ps at SS on the %s paths, %s, see %s" $name $worst $worst_label $clock_summary $summary]
  exit 1
}
puts [format "%s: PASS, %.1f ps at SS through the bank selects (%s), %s, see %s" \
  $name $worst $worst_label $clock_summary $summary]
