# ==========================================================================
# setup.tcl  Settings and netlist edits of the functional ECO
# ==========================================================================

source flow/replay_top/setup.tcl

# ------------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------------

# Records of the patch stage, read again by the repair stage
set eco_cells_file  $::env(RESULTS_DIR)/5_4_patch.cells
set eco_nets_file   $::env(RESULTS_DIR)/5_4_patch.nets
set eco_scan_report $::env(REPORTS_DIR)/5_4_patch_scan.rpt

set eco_new_cells {}
set eco_new_flops {}
set eco_touched   [dict create]

proc touch_net {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# ------------------------------------------------------------------------
# Netlist edits, as scripts/eco_patch.py writes them
# ------------------------------------------------------------------------

# Brackets in instance names are kept escaped, as the netlist reader
# stores them.
proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set name [string map {\\\[ \[ \\\] \]} $name]
  set name [string map {[ \\[ ] \\]} $name]
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::eco_new_cells $name
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "ECO: net $name exists"
  }
  dict set ::eco_touched $name 1
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  touch_net [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch_net $net
}

proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} {
      touch_net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# Clock and scan enable come from the nearest flop of the same clock once
# the flop is placed.
proc eco_flop {name peers} {
  lappend ::eco_new_flops [list $name $peers]
}

# Nets that the removals left with no pin go too.
proc remove_empty_nets {} {
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset ::eco_touched $name
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

# After remove_fillers, legalizing stopped with DPL-0038 (3,842 sites
# short), since the decaps of the fill step stay in the rows. Every fill
# cell goes here, and the fill step places them anew.
proc remove_fill_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler [$inst getMaster]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# Every placed cell of the start is LOCKED, so that legalizing moves only
# new cells, or those named in the dict free. Returns the names of the
# cells locked, to be PLACED again.
proc lock_start_cells {{free {}}} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  return $held
}

proc release_start_cells {held} {
  set block [ord::get_db_block]
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts each new cell at the mean of the centres of its nets, each net at
# the mean of its other placed pins, over a few rounds, so that chains of
# new cells settle between the cells they join.
proc place_new_cells {names} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set where [dict create]
  foreach name $names {
    set inst [find_inst $name]
    $inst setPlacementStatus NONE
  }
  for {set round 0} {$round < 12} {incr round} {
    foreach name $names {
      set inst [find_inst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $where $other_name]} {
            lassign [dict get $where $other_name] x y
          } elseif {[$other_inst isPlaced]} {
            lassign [inst_location $other_inst] x y
          } else {
            continue
          }
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr pins
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
          set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
          incr pins
        }
        if {$pins > 0} {
          set sum_x [expr {$sum_x + $net_x / $pins}]
          set sum_y [expr {$sum_y + $net_y / $pins}]
          incr count
        }
      }
      if {$count > 0} {
        dict set where $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach name $names {
    set inst [find_inst $name]
    if {[dict exists $where $name]} {
      lassign [dict get $where $name] x y
    } else {
      lassign [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]] x y
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------
# New flops: clock, scan enable and chain
# ------------------------------------------------------------------------

proc nearest_inst {inst names} {
  lassign [inst_location $inst] x y
  set best ""
  set best_distance 0
  foreach name $names {
    lassign [inst_location [find_inst $name]] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Each new flop takes the leaf clock net and scan enable net of the nearest
# flop on its clock.
proc connect_new_flops {} {
  foreach entry $::eco_new_flops {
    lassign $entry name peers
    set inst [find_inst $name]
    set peer [find_inst [nearest_inst $inst $peers]]
    foreach pin {CLK SE} {
      set net [[$peer findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      touch_net $net
    }
    puts "ECO: $name clocked from [[[$peer findITerm CLK] getNet] getName] beside [$peer getName]"
  }
}

# The flop whose QN starts the path to a scan output, and the input pin
# where new flops can be put in front of that path: the pin of the first
# cell towards the port whose net feeds nothing else. A repair buffer on
# the way may drive functional loads too, so the walk stops at it.
proc chain_end {out_port} {
  set net [[[ord::get_db_block] findBTerm $out_port] getNet]
  set entry ""
  set open 1
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "ECO: no driver on the path to $out_port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list $inst $entry]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "ECO: $master [$inst getName] on the path to $out_port"
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
    if {$open} {
      set entry $pin
    }
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
      set open 0
    }
  }
}

# Appends the new flops of each clock to the end of that clock's chain
# whose last flop lies nearest to them, and writes the chain report with
# the new lengths.
proc stitch_new_flops {base_report report_file} {
  set lengths [dict create]
  set lines {}
  set handle [open $base_report]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[regexp {^(\S+) -> (\S+): (\d+) flops on (\S+)$} $line -> in_port out_port length clock]} {
      dict set lengths $out_port [list $in_port $length $clock]
    }
  }
  close $handle

  set by_clock [dict create]
  foreach entry $::eco_new_flops {
    set name [lindex $entry 0]
    set clocks [get_property [get_pins $name/CLK] clocks]
    dict lappend by_clock [get_name [lindex $clocks 0]] [find_inst $name]
  }
  dict for {clock flops} $by_clock {
    lassign [inst_location [lindex $flops 0]] x y
    set best ""
    foreach {out_port entry} $lengths {
      if {[lindex $entry 2] ne $clock} {
        continue
      }
      lassign [chain_end $out_port] last first_stage
      lassign [inst_location $last] last_x last_y
      set distance [expr {abs($last_x - $x) + abs($last_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        lassign [list $out_port $last $first_stage $distance] best best_last best_stage best_distance
      }
    }
    if {$best eq ""} {
      error "ECO: no scan chain on $clock"
    }

    # Nearest-neighbour order from the chain's last flop
    set order {}
    set left $flops
    set from $best_last
    while {[llength $left] > 0} {
      set next [find_inst [nearest_inst $from [lmap inst $left {$inst getName}]]]
      lappend order $next
      set left [lsearch -all -inline -exact -not $left $next]
      set from $next
    }

    set previous [[$best_last findITerm QN] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      touch_net $previous
      set previous [[$inst findITerm QN] getNet]
    }
    touch_net [$best_stage getNet]
    $best_stage disconnect
    $best_stage connect $previous
    touch_net $previous

    lassign [dict get $lengths $best] in_port length
    dict set lengths $best [list $in_port [expr {$length + [llength $order]}] $clock]
    puts [format "ECO: %d %s flops appended to %s after %s, which %s reaches through %s" \
      [llength $order] $clock $best [$best_last getName] $best [[$best_stage getInst] getName]]
  }

  set handle [open $report_file w]
  foreach {out_port entry} $lengths {
    lassign $entry in_port length clock
    puts $handle "$in_port -> $out_port: $length flops on $clock"
  }
  close $handle
}

# ------------------------------------------------------------------------
# Routing of touched nets
# ------------------------------------------------------------------------

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc write_list {file items} {
  set handle [open $file w]
  puts $handle [join $items "\n"]
  close $handle
}

proc read_list {file} {
  set handle [open $file]
  set items [split [string trim [read $handle]] "\n"]
  close $handle
  return $items
}

proc eco_route {stage} {
  global signal_layers route_top_layer
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $route_top_layer \
    -verbose 1
}
