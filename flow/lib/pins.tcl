# ==========================================================================
# pins.tcl  Placing port pins along the die edges by name
# ==========================================================================

# Ports whose names match the patterns, in pattern order, bits in index order.
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set result {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $result} {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend found [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      lappend result [lindex $entry 2]
    }
  }
  return $result
}

# Spreads the ports evenly along one edge between two offsets (um from the
# edge's low end) on the given layer, on that layer's track pitch.  A port
# named as the centre goes to the middle and the others keep clear of it.
proc place_edge_pins {edge ports layer low high {centre ""}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set count [llength $ports]
  if {$centre ne ""} {
    set ports [lsearch -all -inline -exact -not $ports $centre]
    set count [expr {[llength $ports] + 1 + ([llength $ports] + 1) % 2}]
  }
  set step [expr {floor(($high - $low) / $count / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "place_edge_pins: $count ports do not fit $edge edge from $low to $high um on $layer"
  }
  set start [expr {($low + $high - ($count - 1) * $step) / 2.0}]

  set positions {}
  for {set slot 0} {$slot < $count} {incr slot} {
    lappend positions [expr {$start + $slot * $step}]
  }

  # An odd slot count puts the middle slot exactly at the centre.
  if {$centre ne ""} {
    set middle [expr {($count - 1) / 2}]
    set ports [linsert $ports $middle $centre]
    if {[llength $ports] < $count} {
      set positions [lrange $positions 0 end-1]
    }
  }

  foreach port $ports offset $positions {
    switch $edge {
      west  { set location [list [um [$die xMin]] [expr {[um [$die yMin]] + $offset}]] }
      east  { set location [list [um [$die xMax]] [expr {[um [$die yMin]] + $offset}]] }
      south { set location [list [expr {[um [$die xMin]] + $offset}] [um [$die yMin]]] }
      north { set location [list [expr {[um [$die xMin]] + $offset}] [um [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  return [llength $ports]
}
