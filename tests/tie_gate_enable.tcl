# ==========================================================================
# tie_gate_enable.tcl  Lane database with one clock gate's SE tied low
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set source_db [env_or TIE_DB build/replay_lane/pnr/4_cts.odb]
set out_db    [env_or TIE_OUT build/checks/tie_gate_enable/4_cts.odb]
set macro     [env_or TIE_MACRO u_fifo_b1_s2.u_macro]
set pin       [env_or TIE_PIN rclk]
set tie_cell  TIELOx1_ASAP7_75t_R
set name      tie_gate_enable

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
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
set iterm [$inst findITerm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  fail "$macro/$pin is missing or unconnected in $source_db"
}

# --------------------------------------------------------------------------
# Gate of the clock pin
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

set net [$iterm getNet]
set gate NULL
for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set cell [$driver getInst]
  if {![is_buffer $cell]} {
    set gate $cell
    break
  }
  set net [buffer_input $cell]
}
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
  fail "$macro/$pin is not behind a clock gate in $source_db, so there is no test enable to tie"
}
set gate_name [$gate getName]
set test_iterm [$gate findITerm SE]
if {$test_iterm eq "NULL" || [$test_iterm getNet] eq "NULL"} {
  fail "$gate_name/SE is already unconnected in $source_db"
}

# --------------------------------------------------------------------------
# Fault
# --------------------------------------------------------------------------

set master [[ord::get_db] findMaster $tie_cell]
if {$master eq "NULL"} {
  fail "no master $tie_cell"
}
set old_net [[$test_iterm getNet] getName]
set tie [odb::dbInst_create $block $master ${name}_cell]
set tie_net [odb::dbNet_create $block ${name}_lo]
if {$tie eq "NULL" || $tie_net eq "NULL"} {
  fail "cannot create the tie cell or its net, the names are taken"
}
foreach tie_iterm [$tie getITerms] {
  if {[$tie_iterm isOutputSignal]} {
    $tie_iterm connect $tie_net
  }
}
$test_iterm disconnect
$test_iterm connect $tie_net

file mkdir [file dirname $out_db]
write_db $out_db
puts "$name: $gate_name/SE taken off $old_net and tied low by [$tie getName] on [$tie_net getName], written to $out_db"
