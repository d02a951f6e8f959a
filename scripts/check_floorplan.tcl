# ==========================================================================
# check_floorplan.tcl  Placed level against its floorplan and scan targets
# ==========================================================================

# Run from the project root as: openroad -no_init -exit scripts/check_floorplan.tcl
# with KIT_TCL, PLATFORM_DIR, CHECK_LEVEL, CHECK_DEF, CHECK_REPORT and, for
# the top, CHECK_LEFS (the lane abstract) set.  Exits 1 on any miss.

set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc verdict {pass item detail} {
  global report failures
  set line [format "%-4s %-28s %s" [expr {$pass ? "ok" : "FAIL"}] $item $detail]
  puts $line
  puts $report $line
  if {!$pass} {
    incr failures
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------
# The specification's numbers for each level: the lane's frozen outline,
# top signal and supply layers, scan chains and pin edges.

set targets [dict create \
  replay_lane [dict create die {140.94 71.28} aspect 0.5 signal_top M6 supply_pins M6 chains 4 \
    edges {west {beat_* credit* port_time* reg_* late_event core_rst_n scan_* core_clk} east {egr_*}} \
    macros fakeregfile_64x64 macro_count 10 macro_faces {R0 W MY E}] \
  replay_top [dict create signal_top M7 supply_top M9 chains 8 lane_count 8 channel 10.0 \
    edges {west {ing* core_clk core_rst_n} east {egr*} north {time_* ahb_* fab_clk fab_rst_n} south {scan_*}} \
    macros replay_lane macro_faces {R0 W MX W}]]
set target [dict get $targets $level]

# ------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------

set top_signal [lindex [split $signal_layers -] 1]
verdict [expr {[layer_number $top_signal] <= [layer_number [dict get $target signal_top]]}] \
  settings/signal_layers "$signal_layers, limit [dict get $target signal_top]"
verdict [expr {$scan_chains == [dict get $target chains]}] settings/scan_chains \
  "$scan_chains, target [dict get $target chains]"
if {[dict exists $target die]} {
  lassign [dict get $target die] frozen_width frozen_height
  verdict [expr {[$die dx] == [dbu $frozen_width] && [$die dy] == [dbu $frozen_height]}] outline/die \
    [format "%.3f x %.3f um, frozen %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
}

# ------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------

set area [area_figures]
set utilization [dict get $area utilization]
if {$level eq "replay_lane"} {
  set aspect [expr {double([$core dy]) / [$core dx]}]
  verdict [expr {abs($aspect - [dict get $target aspect]) < 0.05}] outline/aspect \
    [format "%.3f (height over width), target %.2f" $aspect [dict get $target aspect]]
  verdict [expr {$utilization >= 0.50 && $utilization <= 0.60}] outline/utilization \
    [format "%.1f%% placed in the frozen outline" [expr {100 * $utilization}]]
} else {
  set strip [dict get $area row_utilization]
  verdict [expr {$strip <= 0.70}] outline/utilization \
    [format "%.1f%% of the strip's rows placed" [expr {100 * $strip}]]
}

# ------------------------------------------------------------------------
# Pin edges and layers
# ------------------------------------------------------------------------

set tolerance [dbu 0.5]
set misplaced {}
set unmatched {}
set layer_misses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} [dict get $target edges] {
    if {$edge eq "" && [matches_any $name $patterns]} {
      set edge $side
    }
  }
  if {$edge eq ""} {
    lappend unmatched $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on [switch $edge {
        west  { expr {[$box xMin] - [$die xMin] <= $tolerance} }
        east  { expr {[$die xMax] - [$box xMax] <= $tolerance} }
        south { expr {[$box yMin] - [$die yMin] <= $tolerance} }
        north { expr {[$die yMax] - [$box yMax] <= $tolerance} }
      }]
      if {!$on} {
        lappend misplaced "$name ($edge)"
      }
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number [dict get $target signal_top]]} {
        lappend layer_misses $name
      }
    }
  }
}
verdict [expr {[llength $unmatched] == 0}] pins/edge_rule "[llength $unmatched] ports with no edge rule [lrange $unmatched 0 4]"
verdict [expr {[llength $misplaced] == 0}] pins/edges "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict [expr {[llength $layer_misses] == 0}] pins/layers "[llength $layer_misses] above [dict get $target signal_top] [lrange $layer_misses 0 4]"

# Supply pins of the lane on M6 only, supply wiring of the top to M9 at most.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {[dict exists $target supply_pins]} {
  verdict [expr {$supply_layers eq [dict get $target supply_pins]}] pins/supply "on $supply_layers"
}

# No signal wire above the signal limit (placed levels have none yet).
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[layer_number [[$shape getTechLayer] getName]] > [layer_number [dict get $target signal_top]]} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] routing/layers "$high_wires signal shapes above [dict get $target signal_top]"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

set macros [macros_of_master [dict get $target macros]]
set row_height [[lindex [$block getRows] 0] getSite]
set site_width [$row_height getWidth]
set row_height [$row_height getHeight]
set faces [dict get $target macro_faces]

if {[dict exists $target macro_count]} {
  verdict [expr {[llength $macros] == [dict get $target macro_count]}] macros/count \
    "[llength $macros] of [dict get $target macros], target [dict get $target macro_count]"
}
if {[dict exists $target lane_count]} {
  verdict [expr {[llength $macros] == [dict get $target lane_count]}] macros/count \
    "[llength $macros] lanes, target [dict get $target lane_count]"
}

set grid_misses {}
set face_misses {}
set keepout_misses {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![dict exists $faces $orient]} {
    lappend face_misses "$name $orient"
    continue
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend grid_misses $name
  }
  if {$level ne "replay_lane"} {
    continue
  }

  # The pin edge must face a logic channel, not a neighbour's back, and the
  # cells on the macro's nets must lie on that side.
  set face [dict get $faces $orient]
  set reach [dbu [expr {$macro_pin_keepout + $row_min_width}]]
  set pin_x [expr {$face eq "W" ? [$box xMin] : [$box xMax]}]
  set open_low [expr {$face eq "W" ? $pin_x - $reach : $pin_x}]
  set open_high [expr {$face eq "W" ? $pin_x : $pin_x + $reach}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > $open_low && [$other_box xMin] < $open_high
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend face_misses "$name faces [$other getName]"
    }
  }
  set centre [logic_centre_x [list $inst]]
  if {$centre ne "" && (($face eq "W" && [dbu $centre] > [$box xMax]) || ($face eq "E" && [dbu $centre] < [$box xMin]))} {
    lappend face_misses "$name logic at x $centre"
  }

  # Keep-outs: no standard cell within the pin channel or the row keep-out.
  set keep_low_x [expr {[$box xMin] - [dbu $macro_pin_keepout]}]
  set keep_high_x [expr {[$box xMax] + [dbu $macro_pin_keepout]}]
  set keep_low_y [expr {[$box yMin] - [dbu $macro_row_keepout]}]
  set keep_high_y [expr {[$box yMax] + [dbu $macro_row_keepout]}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $keep_low_x && [$cell_box xMin] < $keep_high_x
        && [$cell_box yMax] > $keep_low_y && [$cell_box yMin] < $keep_high_y} {
      lappend keepout_misses "[$cell getName] by $name"
    }
  }
}
verdict [expr {[llength $grid_misses] == 0}] macros/grid "[llength $grid_misses] off the placement grid [lrange $grid_misses 0 4]"
verdict [expr {[llength $face_misses] == 0}] macros/orientation "[llength $face_misses] misses [lrange $face_misses 0 4]"
if {$level eq "replay_lane"} {
  verdict [expr {[llength $keepout_misses] == 0}] macros/keepouts "[llength $keepout_misses] cells in keep-outs [lrange $keepout_misses 0 4]"
}

# Lanes: u_lane0 to u_lane7 from south to north on the east edge, with
# channels of at most the target.
if {$level eq "replay_top"} {
  set stack [lsort -integer -index 1 [lmap inst $macros {list [$inst getName] [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]}]]
  set names [lmap entry $stack {lindex $entry 0}]
  set expected {}
  for {set index 0} {$index < [llength $stack]} {incr index} {
    lappend expected u_lane$index
  }
  verdict [expr {$names eq $expected}] lanes/order "$names"
  set widest 0.0
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set gap [um [expr {[lindex $stack $index 1] - [lindex $stack [expr {$index - 1}] 2]}]]
    set widest [expr {max($widest, $gap)}]
  }
  verdict [expr {$widest <= [dict get $target channel]}] lanes/channels [format "widest %.2f um, limit %.1f" $widest [dict get $target channel]]
  set east_gap 0
  foreach entry $stack {
    set east_gap [expr {max($east_gap, [$die xMax] - [lindex $entry 3])}]
  }
  verdict [expr {[um $east_gap] <= 5.0}] lanes/east_edge [format "%.2f um from the east edge at most" [um $east_gap]]

  # Landing sites: every lane supply pin lies under an M7 strap of its net,
  # with an M6 to M7 via array inside the pin.
  set straps {}
  set vias {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq "M7"} {
            dict lappend straps $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          set bin [expr {([$shape xMin] + [$shape xMax]) / 2000}]
          dict lappend vias $name,$bin [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set site_count 0
  set landing_misses {}
  foreach inst $macros {
    set origin [$inst getLocation]
    set height [[$inst getMaster] getHeight]
    foreach name {VDD VSS} {
      foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M6"} {
            continue
          }
          set x_low [expr {[lindex $origin 0] + [$geometry xMin]}]
          set x_high [expr {[lindex $origin 0] + [$geometry xMax]}]
          if {[$inst getOrient] eq "MX"} {
            set y_low [expr {[lindex $origin 1] + $height - [$geometry yMax]}]
            set y_high [expr {[lindex $origin 1] + $height - [$geometry yMin]}]
          } else {
            set y_low [expr {[lindex $origin 1] + [$geometry yMin]}]
            set y_high [expr {[lindex $origin 1] + [$geometry yMax]}]
          }
          incr site_count
          set strap_found 0
          foreach strap [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}] {
            lassign $strap left bottom right top
            if {$left <= $x_low && $right >= $x_high && $bottom <= $y_low && $top >= $y_high} {
              set strap_found 1
              break
            }
          }
          set via_found 0
          set bin [expr {($x_low + $x_high) / 2000}]
          foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
            if {![dict exists $vias $name,$near]} {
              continue
            }
            foreach box [dict get $vias $name,$near] {
              lassign $box left bottom right top
              set x_mid [expr {($left + $right) / 2}]
              set y_mid [expr {($bottom + $top) / 2}]
              if {$x_mid > $x_low && $x_mid < $x_high && $y_mid > $y_low && $y_mid < $y_high} {
                set via_found 1
              }
            }
          }
          if {!($strap_found && $via_found)} {
            lappend landing_misses [format "%s/%s (%.3f, %.3f)%s%s" [$inst getName] $name [um $x_low] [um $y_low] \
              [expr {$strap_found ? "" : " no strap"}] [expr {$via_found ? "" : " no via"}]]
          }
        }
      }
    }
  }
  verdict [expr {$site_count > 0 && [llength $landing_misses] == 0}] lanes/landing \
    "[llength $landing_misses] of $site_count supply pin sites without an M7 landing and via array [lrange $landing_misses 0 2]"
}

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

# Follows a net through buffers and inverters to the SI pins that it feeds.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_loads [$output getNet]]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Spare flops are on no chain and are checked apart.
set scan_flops {}
set spare_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "SDF*" [$master getName]] && [string match "spare_*" [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[string match "SDF*" [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[scan_twin $master] ne "NULL" && ![matches_any [$inst getName] $scan_exclude]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] scan/swap "[llength $plain_flops] plain flops left [lrange $plain_flops 0 4]"

set in_chain [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [lindex $scan_chain_ports $chain 0]
  set out_port [lindex $scan_chain_ports $chain 1]
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $in_chain [$flop getName]]} {
      lappend broken "$in_port loops at [$flop getName]"
      break
    }
    dict set in_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches_port $net $out_port]} {
    lappend broken "$in_port does not reach $out_port after $length flops"
  }
  lappend lengths $length
}
verdict [expr {[llength $broken] == 0}] scan/chains "lengths $lengths [lrange $broken 0 3]"
# Chains of one clock are balanced against each other.
if {![info exists scan_chain_clocks]} {
  set scan_chain_clocks [lrepeat $scan_chains all]
}
set spreads {}
set balanced 1
foreach clock [lsort -unique $scan_chain_clocks] {
  set group {}
  foreach length $lengths chain_clock $scan_chain_clocks {
    if {$chain_clock eq $clock} {
      lappend group $length
    }
  }
  set shortest [tcl::mathfunc::min {*}$group]
  set longest [tcl::mathfunc::max {*}$group]
  lappend spreads "$clock $shortest to $longest"
  if {$shortest == 0 || $longest > 1.1 * $shortest} {
    set balanced 0
  }
}
verdict $balanced scan/balance [join $spreads ", "]
verdict [expr {[dict size $in_chain] == [llength $scan_flops]}] scan/coverage \
  "[dict size $in_chain] of [llength $scan_flops] scan flops on a chain"

set enable_misses 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr enable_misses
    continue
  }
  # Walk back through the enable's buffer tree, inverter pairs included.
  set hops 0
  set inversions 0
  while {[llength [$net getBTerms]] == 0 && $hops < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    incr hops
  }
  if {$inversions % 2 != 0 || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $scan_enable] < 0} {
    incr enable_misses
  }
}
verdict [expr {$enable_misses == 0}] scan/enable "$enable_misses scan flops whose SE is not $scan_enable"

# ------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------

set spare_misses {}
foreach inst $spare_flops {
  set name [$inst getName]
  set tie spare_[lindex [split $name _] 1]_tie_lo
  if {[dict exists $in_chain $name]} {
    lappend spare_misses "$name on chain [dict get $in_chain $name]"
  }
  foreach pin {SE SI D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $tie} {
      lappend spare_misses "$name/$pin not on $tie"
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
    lappend spare_misses "$name/QN drives [$net getName]"
  }
}
verdict [expr {[llength $spare_flops] > 0 && [llength $spare_misses] == 0}] scan/spares \
  "[llength $spare_flops] spare flops, [llength $spare_misses] on a chain or off their tie net [lrange $spare_misses 0 3]"

close $report
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
