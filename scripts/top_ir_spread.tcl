# ==========================================================================
# top_ir_spread.tcl  Top static drop with each lane's load spread on its landings
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_tcl      [env_or KIT_TCL build/kit/kit.tcl]
set top_db       [env_or SPREAD_DB build/replay_top/pnr/6_final.odb]
set signoff_dir  [env_or SPREAD_SIGNOFF build/signoff]
set sources      [env_or SPREAD_SOURCES build/replay_top/reports/power_sources.toml]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lane_report  [env_or SPREAD_LANE_REPORT $signoff_dir/replay_lane/report.json]
set out_dir      [env_or SPREAD_OUT build/checks/top_ir]
set supply       0.7
set share_pct    2.0
set source_size  1.6

proc fail {message} {
  puts "top_ir_spread: FAIL, $message"
  exit 1
}

foreach path [list $kit_tcl $top_db $sources $signoff_dir/replay_top/power/instances.tsv \
                $lane_report $platform_dir/setRC.tcl] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

source $kit_tcl
read_db $top_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------
# Sheet and cut resistances
# ------------------------------------------------------------------------

# The technology LEF gives no resistance. Each routing layer takes the
# platform's wire resistance per um times the layer's minimum width, and M8
# and M9, which the platform leaves out, take M7's. Each cut takes the
# platform's via resistance.
set handle [open $platform_dir/setRC.tcl]
set rc_text [read $handle]
close $handle
set sheet [dict create]
foreach line [split $rc_text "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    dict set sheet $name [expr {$kilohms * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
  }
}
if {![dict exists $sheet M7]} {
  fail "no M7 resistance in $platform_dir/setRC.tcl"
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
}
[$tech findLayer V8] setResistance [[$tech findLayer V7] getResistance]
puts [format "top_ir_spread: sheet resistance %s" [join [lmap {name ohms} $sheet {format "%s %.3f" $name $ohms}] ", "]]

# ------------------------------------------------------------------------
# Lane loads on the landings
# ------------------------------------------------------------------------

# Each lane draws its own run's power all along its M6 straps, which the
# top's M7 straps land on. The lane is replaced by one load cell a landing,
# each with an M6 pin under the landing's via and an equal share of the
# lane's power, and the lane itself draws nothing.
set handle [open $lane_report]
set report [read $handle]
close $handle
# The report's own figures give power_mw as a plain number.
if {![regexp {"power_mw": ([0-9][0-9.eE+-]*)} $report -> lane_mw]} {
  fail "no power_mw in $lane_report"
}

file mkdir $out_dir
set lef $out_dir/lane_load.lef
set file [open $lef w]
foreach net_name {VDD VSS} use {POWER GROUND} {
  puts $file "MACRO LANE_LOAD_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.544 BY 0.288 ;"
  puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.544 0.288 ;\n    END\n  END $net_name"
  puts $file "END LANE_LOAD_$net_name\n"
}
puts $file "END LIBRARY"
close $file
read_lef $lef
set m6 [$tech findLayer M6]
foreach net_name {VDD VSS} {
  set load_master($net_name) [[ord::get_db] findMaster LANE_LOAD_$net_name]
  if {$load_master($net_name) eq "NULL"} {
    fail "no load cell LANE_LOAD_$net_name from $lef"
  }
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "replay_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  fail "found [llength $lanes] lanes, expected 8"
}

set loads [dict create VDD {} VSS {}]
foreach lane $lanes {
  set box [$lane getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set landings {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $m6} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          lappend landings [list $x $y]
        }
      }
    }
    if {[llength $landings] == 0} {
      fail "no $net_name landing on [$lane getName]"
    }
    set share [expr {$lane_mw / 1000.0 / [llength $landings]}]
    set index 0
    foreach landing $landings {
      lassign $landing x y
      set name [$lane getName]_load_${net_name}_$index
      set load [odb::dbInst_create $block $load_master($net_name) $name]
      $load setLocation [expr {$x - 272}] [expr {$y - 144}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      dict lappend loads $net_name [list $name $share]
      incr index
    }
    puts [format "top_ir_spread: %s %s, %d landings of %.3f mW" [$lane getName] $net_name [llength $landings] [expr {1000 * $share}]]
  }
}

# ------------------------------------------------------------------------
# Power of the top's cells from the sign-off's workload
# ------------------------------------------------------------------------

set handle [open $signoff_dir/replay_top/power/instances.tsv]
gets $handle header
set cells 0
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master internal switching leakage total
  if {$master eq "replay_lane" || $total == 0} {
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    fail "instance $name of the power run is not in $top_db"
  }
  set power($name) $total
  incr cells
}
close $handle

# ------------------------------------------------------------------------
# Solve each rail
# ------------------------------------------------------------------------

set handle [open $sources]
set source_text [read $handle]
close $handle
set failed 0
set results [dict create]
foreach rail {VDD VSS} {
  foreach name [array names power] {
    set_pdnsim_inst_power -inst $name -power $power($name)
  }
  foreach lane $lanes {
    set_pdnsim_inst_power -inst [$lane getName] -power 0.0
  }
  foreach other {VDD VSS} {
    foreach load [dict get $loads $other] {
      lassign $load name share
      set_pdnsim_inst_power -inst $name -power [expr {$other eq $rail ? $share : 0.0}]
    }
  }
  if {![regexp "sources\\.$rail = \\\[(.*?)\\\]\\s*\n" $source_text -> points]} {
    fail "no sources.$rail in $sources"
  }
  set vsrc $out_dir/$rail.vsrc
  set file [open $vsrc w]
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $file "$x,$y,$source_size,[expr {$rail eq "VDD" ? $supply : 0.0}]"
  }
  close $file
  set voltages $out_dir/$rail.voltage.csv
  if {[catch {analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltages} message]} {
    fail "$rail: $message"
  }

  set file [open $voltages]
  gets $file
  set worst_load {0 none}
  set worst_cell {0 none}
  while {[gets $file line] >= 0} {
    set fields [split $line ","]
    set volts [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {[regexp {^u_lane[0-9]+$} [lindex $fields 0]]} {
      continue
    }
    if {[string match "*_load_*" [lindex $fields 0]]} {
      if {$drop > [lindex $worst_load 0]} { set worst_load [list $drop [lindex $fields 0]] }
    } elseif {$drop > [lindex $worst_cell 0]} {
      set worst_cell [list $drop [lindex $fields 0]]
    }
  }
  close $file
  set load_pct [expr {100 * [lindex $worst_load 0] / $supply}]
  set cell_pct [expr {100 * [lindex $worst_cell 0] / $supply}]
  puts [format "top_ir_spread %s: %.3f%% at the lanes' landings (%s), %.3f%% at the top's cells (%s)" \
    $rail $load_pct [lindex $worst_load 1] $cell_pct [lindex $worst_cell 1]]
  dict set results $rail [expr {max($load_pct, $cell_pct)}]
  if {max($load_pct, $cell_pct) > $share_pct} {
    set failed 1
  }
}
set figures [join [lmap {rail pct} $results {format "%s %.3f%%" $rail $pct}] ", "]
set file [open $out_dir/drops.json w]
puts $file "\{[join [lmap {rail pct} $results {format {"%s": %.4f} $rail $pct}] {, }]\}"
close $file
if {$failed} {
  fail "$figures against the top's share of $share_pct%"
}
puts "top_ir_spread: PASS, $figures with each lane's load on its landings, within the top's share of $share_pct%"
