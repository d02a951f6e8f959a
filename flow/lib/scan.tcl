# ==========================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ==========================================================================

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The scan twin of a plain flop, as SDFHx2_ASAP7_75t_R for DFFHQNx2_ASAP7_75t_R.
# Both give QN, so the swap keeps the flop's polarity.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_(.+)$} [$master getName] -> edge drive flavour]} {
    return [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
  }
  return NULL
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------

# Replaces each plain flop by its scan twin, keeping its name and nets, with
# SE on the enable.  The master swap refuses a cell with more pins, so the
# instance is made anew.  SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port exclude} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "Scan swap: $swapped flops replaced by scan flops, $kept left out"
  return $swapped
}

# ------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------

proc scan_flops {{clock ""}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    if {$clock ne ""} {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {$clock ni [lmap object $clocks {get_name $object}]} {
        continue
      }
    }
    lappend flops $inst
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into equal bands along the edge that holds the chain
# ports, and orders each band as a U: away from the edge along one half of
# the band and back along the other, so that every chain starts and ends at
# that edge.
proc chain_order {flops count edge} {
  set entries {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    if {$edge in {south north}} {
      lappend entries [list $inst $y $x]
    } else {
      lappend entries [list $inst $x $y]
    }
  }
  set descending [expr {$edge in {east north}}]

  # entries hold {inst depth across}: depth runs away from the edge
  set entries [lsort -integer -index 2 $entries]
  set total [llength $entries]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $entries $first $last]
    set half [expr {[llength $band] / 2}]
    set first [lrange $band 0 [expr {$half - 1}]]
    set second [lrange $band $half end]
    if {$descending} {
      set out [lsort -integer -decreasing -index 1 $first]
      set back [lsort -integer -index 1 $second]
    } else {
      set out [lsort -integer -index 1 $first]
      set back [lsort -integer -decreasing -index 1 $second]
    }
    set order {}
    foreach entry [concat $out $back] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# Moves flops that match the patterns from the end of a chain to its start.
proc keep_off_chain_end {order patterns} {
  set moved 0
  while {$moved < [llength $order] && [matches_any [[lindex $order end] getName] $patterns]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr moved
  }
  return $order
}

# Stitches one chain: scan input port, SI to QN along the order, and the
# last QN through a buffer to the scan output port.  The output port leaves
# the constant that drove it, and a tie or buffer left with no load goes.
proc stitch_chain {order in_port out_port buffer_master} {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  set bterm [$block findBTerm $out_port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block $out_port]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "${out_port}_chain"]
  }
  $bterm connect $out_net

  set name [regsub -all {[\[\]]} "scan_out_buffer_$out_port" "_"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [[lindex $order end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  return [llength $order]
}
