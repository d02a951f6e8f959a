# ==========================================================================
# swap_gate_enable.tcl  Lane database with one register file misgated
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set source_db [env_or SWAP_DB build/replay_lane/pnr/4_cts.odb]
set out_db    [env_or SWAP_OUT build/checks/swap_gate_enable/4_cts.odb]
set macro     [env_or SWAP_MACRO u_fifo_b1_s2.u_macro]
set mode      [env_or SWAP_MODE swap]
set name      swap_gate_enable

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

if {$mode ni {swap leaf}} {
  fail "mode $mode is not swap or leaf"
}
if {![file isfile $source_db]} {
  fail "missing $source_db"
}
if {[catch {read_db $source_db} message]} {
  fail "cannot read $source_db: $message"
}
set block [ord::get_db_block]
set inst [$block findInst $macro]
if {$inst eq "NULL"} {
  fail "no instance $macro in $source_db"
}

# --------------------------------------------------------------------------
# Gates of the macro
# --------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Driver of a net after buffers and inverters, or NULL.
proc source_cell {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      return $cell
    }
    set net [buffer_input $cell]
  }
  return NULL
}

proc source_net {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set next [buffer_input [$driver getInst]]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

set gates [dict create]
foreach pin {rclk wclk} {
  set iterm [$inst findITerm $pin]
  set gate [source_cell [$iterm getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    fail "$macro/$pin is not behind a clock gate in $source_db, so there is nothing to swap"
  }
  dict set gates $pin $gate
}
set read_gate  [dict get $gates rclk]
set write_gate [dict get $gates wclk]
if {$read_gate eq $write_gate} {
  fail "$macro/rclk and wclk share [$read_gate getName]"
}

# --------------------------------------------------------------------------
# Fault
# --------------------------------------------------------------------------

if {$mode eq "swap"} {
  set read_iterm  [$read_gate findITerm ENA]
  set write_iterm [$write_gate findITerm ENA]
  set read_net    [$read_iterm getNet]
  set write_net   [$write_iterm getNet]
  if {$read_net eq "NULL" || $write_net eq "NULL"} {
    fail "a gate enable of $macro is unconnected"
  }
  if {[source_net $read_net] eq [source_net $write_net]} {
    fail "both gates of $macro take their enable from [[source_net $read_net] getName], so a swap changes nothing"
  }
  $read_iterm disconnect
  $write_iterm disconnect
  $read_iterm connect $write_net
  $write_iterm connect $read_net
  set done "enables of [$read_gate getName] and [$write_gate getName] swapped ([$read_net getName], [$write_net getName])"
} else {
  # Read clock pin onto the net that feeds its gate
  set leaf [[$read_gate findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    fail "[$read_gate getName] has no clock"
  }
  set iterm [$inst findITerm rclk]
  $iterm disconnect
  $iterm connect $leaf
  set done "$macro/rclk moved onto [$leaf getName], ahead of [$read_gate getName]"
}

file mkdir [file dirname $out_db]
write_db $out_db
puts "$name: $done, written to $out_db"
