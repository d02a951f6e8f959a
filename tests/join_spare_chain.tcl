# ==========================================================================
# join_spare_chain.tcl  Placed lane with one spare flop on a scan chain
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set source_db [env_or JOIN_DB build/replay_lane/pnr/3_place.odb]
set out_def   [env_or JOIN_OUT build/checks/join_spare_chain/3_place.def]
set spare     [env_or JOIN_SPARE spare_0_SDFHx1_0]
set name      join_spare_chain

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
set spare_inst [$block findInst $spare]
if {$spare_inst eq "NULL" || ![string match SDF* [[$spare_inst getMaster] getName]]} {
  fail "no spare flop $spare in $source_db"
}

# --------------------------------------------------------------------------
# Link between two chain flops
# --------------------------------------------------------------------------

proc is_chain_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Chain flop whose QN drives the net through buffers alone, or NULL.
proc chain_source {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_chain_flop $inst]} {
      return [expr {[[$driver getMTerm] getName] eq "QN" ? $inst : "NULL"}]
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The link nearest the spare, so that the copy stays plausible as a layout.
lassign [$spare_inst getLocation] spare_x spare_y
set best ""
foreach inst [$block getInsts] {
  if {![is_chain_flop $inst]} {
    continue
  }
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in eq "NULL"} {
    continue
  }
  set source [chain_source $scan_in]
  if {$source eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $source $inst]
  }
}
if {$best eq ""} {
  fail "no chain flop in $source_db takes SI from another chain flop's QN"
}
lassign $best distance previous next

# --------------------------------------------------------------------------
# Fault
# --------------------------------------------------------------------------

set previous_net [[$previous findITerm QN] getNet]
set next_iterm [$next findITerm SI]
set spare_in [$spare_inst findITerm SI]
set spare_out [$spare_inst findITerm QN]
if {[$spare_out getNet] ne "NULL"} {
  fail "$spare/QN already drives [[$spare_out getNet] getName]"
}
set link [odb::dbNet_create $block ${name}_link]
if {$link eq "NULL"} {
  fail "net ${name}_link already exists"
}
# The placement holds the spare tie nets as dont_touch, and the database
# refuses to disconnect a pin of such a net until that is lifted.
set old_tie [$spare_in getNet]
$old_tie setDoNotTouch 0
$spare_in disconnect
$spare_in connect $previous_net
$next_iterm disconnect
$spare_out connect $link
$next_iterm connect $link

file mkdir [file dirname $out_def]
write_def $out_def
puts "$name: $spare put between [$previous getName] and [$next getName] ($spare/SI off [$old_tie getName] onto [$previous_net getName],\
  [$next getName]/SI on [$link getName]), written to $out_def"
