# ==========================================================================
# spares.tcl  Spare clusters for metal-only changes
# ==========================================================================

# Cells of one cluster, in the two rows that it is dropped in before
# legalizing. Every input of a NAND or AOI is tied high and every other
# input low, so each tie cell has loads.
set spare_rows {
  {SDFHx1 SDFHx1 NAND2xp5 NAND2xp5 AOI22xp5 TIEHIx1}
  {NOR2xp33 NOR2xp33 INVx2 INVx2 OAI22xp5 XOR2xp5 BUFx4f TIELOx1}
}
set spare_tied_high {NAND2xp5 AOI22xp5}
set spare_flavour   R
set spare_margin    1.0

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    error "no spare master $cell"
  }
  return $master
}

# Width (um) of a cluster's longer row.
proc spare_cluster_width {} {
  set widest 0.0
  foreach row $::spare_rows {
    set width 0.0
    foreach cell $row {
      set width [expr {$width + [um [[spare_master $cell] getWidth]]}]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

proc spare_cluster_area {} {
  set area 0.0
  foreach row $::spare_rows {
    foreach cell $row {
      set master [spare_master $cell]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# ------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------

# Rows as a dict from row index to x spans {x0 x1} in um, with the row
# height and the y of row 0.
proc spare_row_spans {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set row_height [um [[[lindex $rows 0] getSite] getHeight]]
  set base [um [[$block getCoreArea] yMin]]
  set spans [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set index [expr {round(([um [$box yMin]] - $base) / $row_height)}]
    dict lappend spans $index [list [um [$box xMin]] [um [$box xMax]]]
  }
  return [list $spans $row_height $base]
}

# True when the box {x0 y0 x1 y1} (um) lies on rows over its whole height
# and clears every blocked box.
proc spare_box_free {box rows blocked} {
  lassign $box x0 y0 x1 y1
  foreach other $blocked {
    lassign $other bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  lassign $rows spans row_height base
  set first [expr {int(floor(($y0 - $base) / $row_height + 1e-6))}]
  set last [expr {int(ceil(($y1 - $base) / $row_height - 1e-6)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $spans $index]} {
      return 0
    }
    set covered 0
    foreach span [dict get $spans $index] {
      if {[lindex $span 0] <= $x0 + 1e-6 && [lindex $span 1] >= $x1 - 1e-6} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Returns the lower left corners {x y} (um) of the clusters: one a pitch
# over the area {x0 y0 x1 y1}, each on rows and clear of the blocked boxes
# by the margin. A grid point that is blocked moves to the nearest free
# place within a third of the pitch, and is dropped if there is none.
proc spare_sites {area pitch blocked} {
  set block [ord::get_db_block]
  set rows [spare_row_spans]
  lassign $rows spans row_height row_base
  set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set width [expr {[spare_cluster_width] + 2 * $::spare_margin}]
  set height [expr {2 * $row_height + 2 * $::spare_margin}]

  set reach [expr {$pitch / 3.0}]
  set offsets {}
  for {set dx 0.0} {$dx <= $reach} {set dx [expr {$dx + 0.5}]} {
    for {set dy 0.0} {$dy <= $reach} {set dy [expr {$dy + $row_height}]} {
      foreach sx {1 -1} {
        foreach sy {1 -1} {
          lappend offsets [list [expr {$dx + $dy}] [expr {$sx * $dx}] [expr {$sy * $dy}]]
        }
      }
    }
  }
  set offsets [lsort -real -index 0 $offsets]

  lassign $area ax0 ay0 ax1 ay1
  set sites {}
  for {set gy [expr {$ay0 + $pitch / 2.0}]} {$gy < $ay1} {set gy [expr {$gy + $pitch}]} {
    for {set gx [expr {$ax0 + $pitch / 2.0}]} {$gx < $ax1} {set gx [expr {$gx + $pitch}]} {
      foreach offset $offsets {
        lassign $offset distance dx dy
        set x [expr {$site_width * round(($gx + $dx - $width / 2 + $::spare_margin) / $site_width)}]
        set y [expr {$row_base + $row_height * round(($gy + $dy - $row_height - $row_base) / $row_height)}]
        set box [list [expr {$x - $::spare_margin}] [expr {$y - $::spare_margin}] \
          [expr {$x - $::spare_margin + $width}] [expr {$y - $::spare_margin + $height}]]
        if {[lindex $box 0] < $ax0 || [lindex $box 1] < $ay0 || [lindex $box 2] > $ax1 || [lindex $box 3] > $ay1} {
          continue
        }
        set near 0
        foreach site $sites {
          if {abs([lindex $site 0] - $x) < $pitch / 2.0 && abs([lindex $site 1] - $y) < $pitch / 2.0} {
            set near 1
          }
        }
        if {!$near && [spare_box_free $box $rows $blocked]} {
          lappend sites [list $x $y]
          break
        }
      }
    }
  }
  return $sites
}

# Macro outlines grown by a halo in x and y, as blocked boxes in um.
proc spare_macro_halos {halo_x halo_y} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
        [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
    }
  }
  return $boxes
}

# ------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------

# Creates one cluster a site, its flops clocked from the clock net, and
# returns the new instances. They are only dropped at their sites, for the
# detailed placer to legalize.
proc create_spares {sites clock_net} {
  set block [ord::get_db_block]
  set created {}
  set cluster 0
  foreach site $sites {
    lassign $site x y
    set tie_lo [odb::dbNet_create $block spare_${cluster}_tie_lo]
    set tie_hi [odb::dbNet_create $block spare_${cluster}_tie_hi]
    set counts [dict create]
    set row_y $y
    foreach row $::spare_rows {
      set cell_x $x
      foreach cell $row {
        set master [spare_master $cell]
        set index [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
        dict set counts $cell [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master spare_${cluster}_${cell}_$index]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {$cell eq "TIELOx1"} {
            $iterm connect $tie_lo
          } elseif {$cell eq "TIEHIx1"} {
            $iterm connect $tie_hi
          } elseif {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect [expr {$cell in $::spare_tied_high ? $tie_hi : $tie_lo}]
          }
        }
        $inst setLocation [dbu $cell_x] [dbu $row_y]
        $inst setPlacementStatus PLACED
        lappend created $inst
        set cell_x [expr {$cell_x + [um [$master getWidth]]}]
      }
      set row_y [expr {$row_y + [um [[spare_master [lindex $row 0]] getHeight]]}]
    }
    incr cluster
  }
  return $created
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_is_flop {inst} {
  return [string match "SDF*" [[$inst getMaster] getName]]
}

# Spare gates, tie cells and tie nets take no repair. The flops stay free,
# because the tree builder must connect their clock pins.
proc hold_spares {} {
  set gates {}
  foreach inst [spare_insts] {
    if {![spare_is_flop $inst]} {
      lappend gates [$inst getName]
    }
  }
  if {[llength $gates] == 0} {
    return 0
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets spare_*_tie_*]
  return [llength $gates]
}

# Writes every spare with its master and place, after they are fixed.
proc record_spares {file} {
  set handle [open $file w]
  foreach inst [lsort -command compare_names [spare_insts]] {
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  close $handle
}

# Compares the spares with the record of the placement stage and stops the
# flow when one is missing, added, moved, resized or no longer fixed.
proc check_spares {stage file} {
  if {![file exists $file]} {
    error "no spare record $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set block [ord::get_db_block]
  set misses {}
  set names {}
  foreach line $lines {
    lassign $line name master x y orient
    lappend names $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misses "$name removed"
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] ne $master} {
      lappend misses "$name resized to [[$inst getMaster] getName]"
    }
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend misses "$name moved"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend misses "$name [$inst getPlacementStatus]"
    }
  }
  foreach inst [spare_insts] {
    if {[$inst getName] ni $names} {
      lappend misses "[$inst getName] added"
    }
  }
  set clusters [llength [lsort -unique [lmap name $names {lindex [split $name _] 1}]]]
  puts [format "Spares at %s: %d of %d in place and unresized, %d clusters" $stage \
    [expr {[llength $names] - [llength $misses]}] [llength $names] $clusters]
  if {[llength $misses] > 0} {
    error "spares changed at $stage: [lrange $misses 0 9]"
  }
}
