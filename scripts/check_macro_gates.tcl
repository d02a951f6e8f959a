# ==========================================================================
# check_macro_gates.tcl  Register-file clock pins behind their own gates
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database     [env_or MACRO_GATES_DB build/replay_lane/pnr/4_cts.odb]
set clock_port   core_clk
set scan_enable  scan_en
set macro_master fakeregfile_64x64
set name         macro_gates

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

if {![file isfile $database]} {
  fail "missing $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}

# --------------------------------------------------------------------------
# Register files
# --------------------------------------------------------------------------

set expected {}
foreach bank {0 1} {
  foreach slice {0 1 2 3} {
    lappend expected u_fifo_b${bank}_s${slice}.u_macro
  }
}
foreach bank {0 1} {
  lappend expected u_desc_b${bank}.u_macro
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != [llength $expected]} {
  fail "[llength $macros] instances of $macro_master in $database, not [llength $expected]"
}
if {$macros ne [lsort $expected]} {
  fail "register files [join $macros { }] are not [join [lsort $expected] { }]"
}

# --------------------------------------------------------------------------
# Netlist walks
# --------------------------------------------------------------------------

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|CKBUF)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  if {[regexp {^ICG} $master]} {
    return gate
  }
  return logic
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal])
        || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# Walks from a net back through buffers and inverters to the first other
# driver. Returns a dict: stop (cell, port, undriven or loop), instance,
# net (the last net, where the walk stopped), buffers (the cells passed)
# and inverters (how many of them invert).
proc trace_back {net} {
  set buffers {}
  set inverters 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          return [dict create stop port instance [$bterm getName] net $net buffers $buffers inverters $inverters]
        }
      }
      return [dict create stop undriven instance - net $net buffers $buffers inverters $inverters]
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ni {buffer inverter}} {
      return [dict create stop cell instance $inst net $net buffers $buffers inverters $inverters]
    }
    lappend buffers [$inst getName]
    if {$kind eq "inverter"} {
      incr inverters
    }
    set inputs [signal_iterms $inst input]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return [dict create stop undriven instance $inst net $net buffers $buffers inverters $inverters]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [dict create stop loop instance - net $net buffers $buffers inverters $inverters]
}

# Sinks below a net through buffers and inverters, as instance/pin names.
proc trace_forward {net {depth 0}} {
  set sinks {}
  if {$depth > 64} {
    return [list loop]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_kind $inst] in {buffer inverter}} {
      foreach output [signal_iterms $inst output] {
        if {[$output getNet] ne "NULL"} {
          lappend sinks {*}[trace_forward [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [$bterm getName]
    }
  }
  return $sinks
}

proc stop_text {walk} {
  switch [dict get $walk stop] {
    cell     {
      set inst [dict get $walk instance]
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    port     { return "port [dict get $walk instance]" }
    default  { return [dict get $walk stop] }
  }
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# --------------------------------------------------------------------------
# Each clock pin
# --------------------------------------------------------------------------

set format "%-22s %-4s  %-36s %-8s  %-28s %-10s  %s"
puts [format $format Macro Pin Gate Buffers "Enable net" "SE buffers" Result]

set enable_of {rclk ren_in wclk wen_in}
set gated 0
set test_enabled 0
set faults {}

foreach macro $expected {
  set inst [$block findInst $macro]
  foreach {pin enable_pin} $enable_of {
    set problems {}
    set gate_name -
    set passed -
    set enable_text -
    set test_text -

    set clock_net [input_net $inst $pin]
    set enable_net [input_net $inst $enable_pin]
    if {$clock_net eq "NULL"} {
      lappend problems "$pin unconnected"
    } else {
      set walk [trace_back $clock_net]
      set passed [llength [dict get $walk buffers]]
      set stop [dict get $walk stop]
      set gate ""
      if {$stop eq "cell" && [cell_kind [dict get $walk instance]] eq "gate"} {
        set gate [dict get $walk instance]
        set gate_name [$gate getName]
      } elseif {$stop eq "port" && [dict get $walk instance] eq $clock_port} {
        set first [lindex [dict get $walk buffers] 0]
        if {$first eq ""} {
          lappend problems "no gate, on the $clock_port net"
        } else {
          set feed [[lindex [signal_iterms [$block findInst $first] input] 0] getNet]
          lappend problems "no gate, behind $first on [$feed getName], $passed buffers from $clock_port"
        }
      } else {
        lappend problems "no gate, driven by [stop_text $walk]"
      }
      if {[dict get $walk inverters] % 2 != 0} {
        lappend problems "inverted through [dict get $walk inverters] inverters"
      }

      if {$gate ne ""} {
        # Nothing else below the gate
        set sinks [lsort -unique [trace_forward [[$gate findITerm GCLK] getNet]]]
        if {$sinks ne [list "$macro/$pin"]} {
          lappend problems "gate also drives [join [lsearch -all -inline -not -exact $sinks $macro/$pin] { }]"
        }

        # Enable from the macro's own enable
        set gate_enable [input_net $gate ENA]
        if {$gate_enable eq "NULL" || $enable_net eq "NULL"} {
          lappend problems "ENA or $enable_pin unconnected"
        } else {
          set gate_walk [trace_back $gate_enable]
          set macro_walk [trace_back $enable_net]
          set gate_source [[dict get $gate_walk net] getName]
          set macro_source [[dict get $macro_walk net] getName]
          set enable_text $gate_source
          if {$gate_source ne $macro_source} {
            lappend problems "ENA from $gate_source, $enable_pin from $macro_source"
          } elseif {([dict get $gate_walk inverters] - [dict get $macro_walk inverters]) % 2 != 0} {
            lappend problems "ENA is the complement of $enable_pin"
          }
        }

        # Clock from the core-clock tree
        set gate_clock [input_net $gate CLK]
        if {$gate_clock eq "NULL"} {
          lappend problems "CLK unconnected"
        } else {
          set clock_walk [trace_back $gate_clock]
          if {[dict get $clock_walk stop] ne "port" || [dict get $clock_walk instance] ne $clock_port} {
            lappend problems "CLK driven by [stop_text $clock_walk], not the $clock_port tree"
          } elseif {[dict get $clock_walk inverters] % 2 != 0} {
            lappend problems "CLK inverted on the tree"
          }
        }

        # Test enable from the scan enable port
        set gate_test [input_net $gate SE]
        if {$gate_test eq "NULL"} {
          lappend problems "test enable $gate_name/SE unconnected"
        } else {
          set test_walk [trace_back $gate_test]
          if {[dict get $test_walk stop] ne "port" || [dict get $test_walk instance] ne $scan_enable} {
            lappend problems "test enable $gate_name/SE driven by [stop_text $test_walk], not $scan_enable"
          } elseif {[dict get $test_walk inverters] % 2 != 0} {
            lappend problems "test enable $gate_name/SE inverted from $scan_enable"
          } else {
            incr test_enabled
            set test_text [llength [dict get $test_walk buffers]]
          }
        }
      }
    }

    if {[llength $problems] == 0} {
      incr gated
      set result ok
    } else {
      set result [join $problems {; }]
      lappend faults "$macro/$pin: [lindex $problems 0]"
    }
    puts [format $format $macro $pin $gate_name $passed $enable_text $test_text $result]
  }
}

set total [expr {2 * [llength $expected]}]
set counts "$gated of $total clock pins gated by their own enable, $test_enabled gate test enables from $scan_enable"
if {[llength $faults] > 0} {
  puts "$name: FAIL, $counts, first [lindex $faults 0] ($database)"
  exit 1
}
puts "$name: PASS, $counts"
