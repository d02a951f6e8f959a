# ==========================================================================
# bank_select_slack.tcl  Slow-corner slack through the lane's bank selects
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_tcl  build/kit/kit.tcl
set netlist  [env_or BANK_SELECT_NETLIST build/replay_lane/pnr/6_final.v]
set spef     [env_or BANK_SELECT_SPEF build/replay_lane/pnr/6_final.spef]
set sdc      constraints/replay_lane/func.sdc
set out_dir  [env_or BANK_SELECT_OUT build/checks/bank_select]
set name     "bank_select_slack"

foreach path [list $kit_tcl $netlist $spef $sdc] {
  if {![file isfile $path]} {
    puts "$name: FAIL, missing $path"
    exit 1
  }
}

# Design at the slow corner
source $kit_tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs_ss {
  read_liberty $lib
}
read_verilog $netlist
link_design replay_lane
read_spef $spef
set ::clock_tree_built 1
source $sdc

# Bank-select path groups
# Each entry is a label, the side that names the pins (from or to), the
# pins, and where the select lies on the path: the first cell after the
# macro's read data (first), the first cell after the start that is no
# buffer or inverter (after), or the last such cell before the end (last).
set fifo_read_pins  [get_pins -quiet -hierarchical u_fifo_b*_s*.u_macro/rdata_out*]
set queue_read_pins [get_pins -quiet -hierarchical u_desc_b*.u_macro/rdata_out*]
set fifo_control    [get_pins -quiet -hierarchical {u_fifo_b*_s*.u_macro/raddr_in* u_fifo_b*_s*.u_macro/ren_in}]
set queue_control   [get_pins -quiet -hierarchical {u_desc_b*.u_macro/raddr_in* u_desc_b*.u_macro/ren_in}]
set fifo_selects    [get_cells -quiet {u_read.select_first_bank* u_read.select_stream_bank*}]
set queue_selects   [get_cells -quiet u_queue.read_bank*]
set start_cells     [get_cells -quiet {u_read.first_bank* u_read.stream_bank* u_read.select_first_bank*
                                       u_read.select_stream_bank* u_queue.read_bank*}]
set start_pins      [get_pins -quiet -of_objects $start_cells -filter "direction == input"]

set groups [list \
  [list "FIFO address and enable" to   $fifo_control  last] \
  [list "queue address and enable" to  $queue_control last] \
  [list "start bit registers" to       $start_pins    last] \
  [list "FIFO start bit" from          $fifo_selects  after] \
  [list "queue start bit" from         $queue_selects after] \
  [list "FIFO read data" from          $fifo_read_pins first] \
  [list "queue read data" from         $queue_read_pins first]]

foreach group $groups {
  lassign $group label side pins where
  if {[llength $pins] == 0} {
    puts "$name: FAIL, no pins for the group $label"
    exit 1
  }
}

proc is_buffer {pin} {
  return [regexp {^(BUF|INV|HB)} [get_property [get_property $pin instance] ref_name]]
}

# Select cell along one path
proc select_point {path_end where} {
  set outputs {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set chosen ""
  if {$where eq "first"} {
    set chosen [lindex $outputs 1]
  } else {
    set candidates [expr {$where eq "after" ? [lrange $outputs 1 end] : [lreverse $outputs]}]
    foreach pin $candidates {
      if {![is_buffer $pin]} {
        set chosen $pin
        break
      }
    }
  }
  if {$chosen eq ""} {
    return "-"
  }
  set cell [get_property $chosen instance]
  return "[get_full_name $cell] ([get_property $cell ref_name])"
}

# Worst paths of each group
file mkdir $out_dir
set report  $out_dir/bank_select.rpt
set summary $out_dir/bank_select_paths.rpt
set paths_per_group 2
close [open $report w]
set rows {}
set worst ""
foreach group $groups {
  lassign $group label side pins where
  report_checks -$side $pins -path_delay max -group_path_count $paths_per_group -digits 1 >> $report
  set found [find_timing_paths -$side $pins -path_delay max -group_path_count $paths_per_group -endpoint_path_count 1]
  if {[llength $found] == 0} {
    puts "$name: FAIL, no timed path for the group $label"
    exit 1
  }
  foreach path_end $found {
    set slack [get_property $path_end slack]
    lappend rows [list $label [get_full_name [get_property $path_end startpoint]] [select_point $path_end $where] \
      [get_full_name [get_property $path_end endpoint]] $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_label $label
    }
  }
}

# Short report
set handle [open $summary w]
puts $handle "Bank-select setup paths, replay_lane, SS, func mode, propagated clocks"
puts $handle "netlist $netlist"
puts $handle "parasitics $spef"
puts $handle "Register-file delays come from its typical-only view under the derate that the constraints give it, so the slack is an estimate."
puts $handle ""
set format "%-24s %-48s %-66s %-40s %8s"
puts $handle [format $format Group Startpoint "Bank-select cell" Endpoint "Slack ps"]
foreach row $rows {
  lassign $row label start through end slack
  puts $handle [format $format $label $start $through $end [format %.1f $slack]]
}
close $handle

if {$worst < 0} {
  puts [format "%s: FAIL, %.1f ps at SS on the %s paths, see %s" $name $worst $worst_label $summary]
  exit 1
}
puts [format "%s: PASS, %.1f ps at SS through the bank selects (%s), see %s" $name $worst $worst_label $summary]
