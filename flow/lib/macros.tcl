# ==========================================================================
# macros.tcl  Finding macros and the logic around them
# ==========================================================================

proc macros_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Signal nets on a macro's pins, leaving out clocks, ties and other nets with
# more than max_pins pins, which tell nothing of where its logic lies.
proc macro_nets {inst {max_pins 16}} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] <= $max_pins} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

proc shared_net_count {a b} {
  set count 0
  set nets_b [macro_nets $b 1000]
  foreach net [macro_nets $a 1000] {
    if {$net in $nets_b} {
      incr count
    }
  }
  return $count
}

# Mean x (um) of the placed standard cells on the given macros' nets.
proc logic_centre_x {insts} {
  set sum 0.0
  set count 0
  foreach inst $insts {
    foreach net [macro_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
          continue
        }
        lassign [$other getLocation] x y
        set sum [expr {$sum + $x}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [um [expr {$sum / $count}]]
}
