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

# The cone of the hold check, queried once on the released routed top and
# committed (eco/lead_cone.txt, written by scripts/eco_cone.tcl). The repair
# stage may move and resize these cells and the patch's, and no other start
# cell.
set eco_cone_file   [expr {[info exists ::env(ECO_CONE)] ? $::env(ECO_CONE) : "eco/lead_cone.txt"}]
# The cone's cells are placed again by timing-driven placement and then
# kept within this distance of their places in the start, in um, before
# they are legalized within the second distance.
set eco_cone_displacement 60
set eco_cone_legalize     5
# Setup margin of the ECO's repair. The top's routed rounds aim 50 ps above
# zero for the lanes' scan port paths, which the ECO holds; the free cells
# lie on the hold check's register paths, which the sign-off read 31 ps
# better than the flow in the ECO's recording run (-506.5 against
# -537.6 ps). At 50 ps the miss with its margin was over 8% of the period,
# and the repair then takes no costlier steps.
set eco_cone_setup_margin 20
# Target density of that placement: above the strip's local use, so that
# the free cells are not pushed out of it.
set eco_cone_density      0.75
# Cells that the cone stage and the routed repair add are named with these
# prefixes, which no start cell has, so that the frozen table can except
# them by the pattern eco_*, as it does the patch's gates.
set eco_cone_prefix   eco_cone_
set eco_repair_prefix eco_repair_
set eco_clone_prefix  eco_clone_
set eco_split_prefix  eco_split_
# Start cells whose inputs the patch stage connects anew (the changed
# endpoints and the scan stitch), written by that stage
set eco_rewired_file $::env(RESULTS_DIR)/5_4_patch.rewired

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

proc read_cone {file} {
  if {![file isfile $file]} {
    error "ECO: no cone list $file"
  }
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names [lindex $line 0]
  }
  close $handle
  if {[llength $names] == 0} {
    error "ECO: the cone list $file is empty"
  }
  return $names
}

# ------------------------------------------------------------------------
# Free and held cells of the repair stages
# ------------------------------------------------------------------------

# The free cells: the patch's new cells, the cone's cells that the patch
# kept, and every cell that an earlier stage of the ECO added (eco_*).
proc eco_free_cells {} {
  global eco_cells_file eco_cone_file
  set block [ord::get_db_block]
  set free [dict create]
  foreach name [read_list $eco_cells_file] {
    dict set free $name 1
  }
  set cone [read_cone $eco_cone_file]
  set gone 0
  foreach name $cone {
    if {[$block findInst $name] eq "NULL"} {
      incr gone
    } else {
      dict set free $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
      dict set free [$inst getName] 1
    }
  }
  puts "ECO: cone of [llength $cone] cells from $eco_cone_file, $gone of them removed by the patch; [dict size $free] cells free"
  return $free
}

# Holds every other cell by dont_touch, and every net without a pin on a
# free cell. A net that feeds an input of a held cell is held too, unless
# the patch itself connects that cell anew: a held cell then keeps the
# drivers of its inputs, so that the frozen netlist finds it unchanged.
# Returns the cells and nets whose flags were set, to be cleared after.
proc eco_hold {free} {
  global eco_rewired_file
  set block [ord::get_db_block]
  set rewired [dict create]
  foreach name [read_list $eco_rewired_file] {
    if {$name ne ""} {
      dict set rewired $name 1
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  set held_nets {}
  set guarded {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set touches_free 0
    set feeds_held 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $free $name]} {
        set touches_free 1
      } elseif {[$iterm isInputSignal] && ![dict exists $rewired $name]} {
        set feeds_held 1
      }
    }
    if {!$touches_free || $feeds_held} {
      if {$touches_free} {
        lappend guarded $net
      }
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "ECO: [llength $held_cells] cells and [llength $held_nets] nets held, [llength $guarded] of these nets with free pins because they feed held cells"
  return [list $held_cells $held_nets $guarded $free]
}

# A free gate on a late path whose net also feeds held cells may not be
# buffered, since the held cells would get another driver. Such a gate is
# cloned instead: the copy takes the same inputs and drives the free loads
# on a net of its own, which the repair may then size and buffer, and the
# held cells keep the gate as their driver. Only gates whose output's setup
# slack is under the margin are cloned. Returns the number of clones.
proc eco_clone_guarded {held margin prefix} {
  set block [ord::get_db_block]
  set free [lindex $held 3]
  set count 0
  set new_guarded {}
  foreach net [lindex $held 2] {
    set driver ""
    set free_loads {}
    set held_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[dict exists $free [[$iterm getInst] getName]]} {
          lappend free_loads $iterm
        } else {
          incr held_loads
        }
      }
    }
    if {$driver eq "" || [llength $free_loads] == 0 || $held_loads == 0} {
      lappend new_guarded $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![dict exists $free [$inst getName]] || [llength [$master getMTerms]] == 0
        || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
      lappend new_guarded $net
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if {$pin eq "" || [get_property $pin slack_max] >= $margin} {
      lappend new_guarded $net
      continue
    }
    incr count
    # The flags of held nets are lifted for the edit alone.
    set flagged {}
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$input_net isDoNotTouch]} {
        $input_net setDoNotTouch 0
        lappend flagged $input_net
      }
    }
    $net setDoNotTouch 0
    set clone [odb::dbInst_create $block $master "${prefix}$count"]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $input_net
      }
    }
    set clone_net [odb::dbNet_create $block "${prefix}${count}_net"]
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    foreach iterm $free_loads {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $net setDoNotTouch 1
    foreach flagged_net $flagged {
      $flagged_net setDoNotTouch 1
    }
    lassign [$inst getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    dict set free [$clone getName] 1
    lappend new_guarded $net
  }
  return [list $count [list [lindex $held 0] [lindex $held 1] $new_guarded $free]]
}

# A held net that misses its slew or load limit cannot be buffered, since
# its held loads would get another driver. Where such a net also has free
# loads, these are moved behind one new buffer beside the net's driver,
# which takes their load and their wire off the net, and the held loads
# keep their driver; the repair may then size and buffer the new net.
# Returns the number of buffers.
proc eco_split_guarded {held buffer_cell prefix} {
  set block [ord::get_db_block]
  set free [lindex $held 3]
  set guarded [dict create]
  foreach net [lindex $held 2] {
    dict set guarded [$net getName] $net
  }
  set report [file join $::env(REPORTS_DIR) eco_limits.rpt]
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 1 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)/(\w+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $guarded [$net getName]]} {
      dict set nets [$net getName] $net
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  dict for {name net} $nets {
    set free_loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [dict exists $free [[$iterm getInst] getName]]} {
        lappend free_loads $iterm
      }
    }
    if {[llength $free_loads] == 0 || $driver eq ""} {
      continue
    }
    incr count
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block $master "${prefix}$count"]
    set buffer_net [odb::dbNet_create $block "${prefix}${count}_net"]
    foreach iterm $free_loads {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $buffer_net
      }
    }
    $net setDoNotTouch 1
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set free [$buffer getName] 1
  }
  puts "ECO: [dict size $nets] held nets miss a slew or load limit; $count of them had their free loads put behind a buffer"
  return [list $count [list [lindex $held 0] [lindex $held 1] [lindex $held 2] $free]]
}

# Setup repair by sizing alone: a free cell that drives a held cell may be
# resized, which leaves the held cell's driver as it was, but not buffered.
proc eco_size_only {held margin} {
  set guarded [lindex $held 2]
  foreach net $guarded {
    $net setDoNotTouch 0
  }
  repair_functional_setup -setup_margin $margin -sequence "size,swap,vt_swap"
  foreach net $guarded {
    $net setDoNotTouch 1
  }
}

# Fails if a held cell's inputs have other drivers than when the stage
# began, unless the patch connects that cell anew: the stage may change
# only free cells.
proc eco_check_held {before free} {
  global eco_rewired_file
  set rewired [dict create]
  foreach name [read_list $eco_rewired_file] {
    dict set rewired $name 1
  }
  set changed {}
  set count 0
  foreach name [rewired_cells $before] {
    if {[dict exists $rewired $name]} {
      incr count
    } elseif {![dict exists $free $name]} {
      lappend changed $name
    }
  }
  puts "ECO: $count cells that the patch connects anew have other drivers after this stage"
  if {[llength $changed] > 0} {
    error "ECO: [llength $changed] held cells have other drivers, such as [lrange $changed 0 4]"
  }
  puts "ECO: every held cell keeps the drivers of its inputs"
}

proc eco_release {held} {
  lassign $held cells nets
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# The driver of each input pin of every cell, as instance/pin or port
proc input_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]/[[$other getMTerm] getName]
          }
        }
        foreach bterm [$net getBTerms] {
          set driver [$bterm getName]
        }
      }
      lappend pins [[$iterm getMTerm] getName]=$driver
    }
    dict set drivers [$inst getName] $pins
  }
  return $drivers
}

# Start cells that still exist and whose inputs have other drivers now
proc rewired_cells {before} {
  set block [ord::get_db_block]
  set after [input_drivers]
  set names {}
  dict for {name pins} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

# Place, master and input drivers of each cell of the cone, as the cone
# stage finds them, and the cells of the cone that differ at the end of the
# ECO or are gone: the frozen table excepts those, and only those.
proc cone_state {drivers} {
  global eco_cone_file
  set block [ord::get_db_block]
  set state [dict create]
  foreach name [read_cone $eco_cone_file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set pins [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : {}}]
    dict set state $name [list [$inst getLocation] [[$inst getMaster] getName] $pins]
  }
  return $state
}

proc write_cone_state {file state} {
  set handle [open $file w]
  dict for {name entry} $state {
    puts $handle [list $name {*}$entry]
  }
  close $handle
}

proc read_cone_state {file} {
  set state [dict create]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set state [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $state
}

proc changed_cone_cells {start now} {
  set names {}
  dict for {name entry} $start {
    if {![dict exists $now $name] || [dict get $now $name] ne $entry} {
      lappend names $name
    }
  }
  return $names
}

proc inst_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Gives the cells added since the names were taken the prefix.
proc eco_rename_added {names prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]] && ![is_filler [$inst getMaster]]} {
      incr count
      $inst rename "${prefix}$count"
    }
  }
  return $count
}

# Connections and places of every net
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Nets whose pins were added, removed, moved or resized lose their wires
# and are routed again.
proc route_changed {before stage} {
  global filler_masters
  set after [net_shapes]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "ECO: $stage changed [llength $changed] nets, [destroy_wires $changed] with wires"
  global_route -end_incremental
  eco_route $stage
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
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
