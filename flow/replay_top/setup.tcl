# ==========================================================================
# setup.tcl  Libraries and flow settings of the top level
# ==========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}

set design       replay_top
set platform_dir $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# The flow times the slow and the fast corner together, so that hold is
# repaired where it is tightest, each with the lane's view of that corner.
source $::env(KIT_TCL)
set lane_lef $::env(ABSTRACT_DIR)/replay_lane.lef
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set timing_corners {}
  foreach lib [set kit_libs_$corner] {
    read_liberty $lib
  }
  set lane_lib $::env(ABSTRACT_DIR)/replay_lane_$corner.lib
  if {[file exists $lane_lib]} {
    read_liberty $lane_lib
  }
} else {
  set corner ss
  set timing_corners {ss ff}
  define_corners {*}$timing_corners
  foreach name $timing_corners {
    foreach lib [set kit_libs_$name] {
      read_liberty -corner $name $lib
    }
    set lane_lib $::env(ABSTRACT_DIR)/replay_lane_$name.lib
    if {[file exists $lane_lib]} {
      read_liberty -corner $name $lane_lib
    }
  }
}

# ------------------------------------------------------------------------
# Floorplan settings
# ------------------------------------------------------------------------

set site_name           asap7sc7p5t
set core_margin         1.08
set lane_master         replay_lane
set lane_count          8
set lane_channel        2.16
set lane_keepout        1.08
set lane_access         2.16
set east_margin         1.08
set egress_column       2.16
set strip_utilization   0.40
set bus_track_share     0.4

set west_layer          M4
set north_layer         M5
set south_layer         M5
set clock_port          core_clk
set west_ports          {ing0_* ing1_* ing2_* ing3_* core_rst_n core_clk}
set north_ports         {time_* ahb_* fab_clk fab_rst_n}
set south_ports         {scan_en scan_mode scan_in* scan_out*}
set east_ports          {egr*}

set central_units       {u_allocator.* u_crossbar.*}
set central_density     0.5

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
# The egress buffer column's rows are 2.16 um long, each with a tap at
# either end.
set row_min_width       2

set scan_enable         scan_en
set scan_exclude        {}

# ------------------------------------------------------------------------
# Power grid settings
# ------------------------------------------------------------------------

set bump_tile           50.0

# ------------------------------------------------------------------------
# Placement settings
# ------------------------------------------------------------------------

set place_density       0.55
set signal_layers       M2-M7
set clock_layers        M4-M7
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* SDF* ICG*}
set scan_buffer         BUFx2_ASAP7_75t_R
set spare_pitch         30.0
set route_adjustment    0.25
set setup_margin        20
# Slew repair on routes keeps 10% of each limit in hand: the routed top
# once left one net at 373 ps against the 320 ps limit in sign-off's
# extraction while the flow's own saw none over.
set slew_margin         10
set mode_ports          {scan_en scan_mode}

# Chains 32 to 38 hold the core_clk flops and chain 39 the fab_clk flops;
# 0 to 31 pass through the lanes.  None may end on a synchronizer's first
# stage.
set scan_chains         8
set scan_chain_clocks   {core_clk core_clk core_clk core_clk core_clk core_clk core_clk fab_clk}
set scan_chain_ports    {}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend scan_chain_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
set scan_no_end         {*_sync.stage1*}

# Every port that switches meets a buffer of its own. The clock ports meet
# the root buffers of their trees, and the egress ports the buffers of the
# column between the lane stack and the east edge.
set port_buffer_cell    BUFx4_ASAP7_75t_R
# The scan outputs cross up to 550 um of the strip from the lane pins, and
# their port buffers are held against repair. The buffer that the port
# buffering chose (BUFx3) took 60 to 71 ps into the port's load at SS.
set scan_out_buffer_cell BUFx12f_ASAP7_75t_L
set port_buffer_skip    {core_clk fab_clk}

# ------------------------------------------------------------------------
# Clock tree settings
# ------------------------------------------------------------------------

# The lane clock pins sit at the middle of each lane's west edge and take
# the lane's own insertion delay from its timing view, so the trunk reaches
# them that much earlier than the strip's registers.
set clock_estimate_layer M5
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer   BUFx12_ASAP7_75t_R
set clock_max_skew      30
set clock_tree_options  {}
set lane_clock_pin      core_clk
set lane_clock_delay_cell BUFx4_ASAP7_75t_R
set lane_delay_limit    6
set hold_margin         10
# The routed round pads hold to this margin. Sign-off read the path from
# scan_in[36] to its first flop 2.6 ps short at FF (the clean run of
# 2026-12-26, 02:39), where the flow's routed timing gave it +6.2 ps: 4.3 ps
# of that is a later capture clock and the rest wire and hold time.
set eco_hold_margin     12
# Functional setup is repaired on the routed database to this margin too.
# The round that repaired only what failed left the ingress flags at
# +2.1 ps, which flat timing read 1.6 ps short. At 20 ps, lane 7's scan
# outputs kept +26.4 ps here and flat timing read them 3.2 ps short where
# the capture side takes the reference register's early clock: the flow's
# extraction reads the long port wires up to 6% lighter than the sign-off's
# (21.4 fF against 22.7 fF on one segment of that path), and the lane's
# model and the flat netlist differ by another 3 ps. The repair reaches
# +35.1 ps on those 520 um paths at 50, and no other path is near it.
set eco_setup_margin    50
# Options of every hold round, which the router's hook may extend.
set hold_repair_options {}

# ------------------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------------------

# The lane buses cross the strip upright, so the placed congestion map
# shows only the vertical layers over capacity (M3 40%, M5 39% used, M2,
# M4 and M6 under 18%). The vertical layers keep fewer tracks in reserve.
set route_layer_adjustments {M2 0.30 M3 0.15 M4 0.25 M5 0.15 M6 0.25 M7 0.15}
# The chains of the northern lanes run 520 um from their south edge scan
# ports, and those port paths miss the functional 600 ps budget by up to
# 110 ps on wire alone after the tree. Detailed routing may start with
# them open, and the lane buses and register paths are read in the report.
set route_setup_limit   150
set route_hold_limit    20
set route_top_layer     M7
set route_threads       4
set filler_masters      {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}

# ------------------------------------------------------------------------
# Functional setup
# ------------------------------------------------------------------------

# Setup is repaired and judged with scan_en held at 0, as sign-off's
# functional mode times it. Left free, scan_en is a core_clk input that
# reaches the fabric registers under the one-cycle bound between the
# clocks, a path that shift never uses, and its 400 ps miss made the repair
# give up on the real paths.
proc repair_functional_setup {args} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup {*}$args
  unset_case_analysis [get_ports scan_en]
}

# Worst functional setup slack of the paths of both clocks, read from the
# endpoint report. The bounded crossings are reported apart, in the stage
# report.
# Slew and load repair with scan_mode free. The constraints hold scan_mode
# at 0, and repair then passes over its net, which sign-off still holds to
# the slew limit: the net to the reset bypass gates once read 348 ps there
# against the 320 ps limit.
proc repair_design_all {args} {
  unset_case_analysis [get_ports scan_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
}

proc limit_violation_count {} {
  unset_case_analysis [get_ports scan_mode]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_mode]
  return $count
}

proc functional_setup_slack {} {
  set_case_analysis 0 [get_ports scan_en]
  set worst ""
  foreach group {core_clk fab_clk} {
    with_output_to_variable text [list report_checks -path_group $group -format end -group_path_count 1 -digits 1]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s.*\s([-0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        puts [format "Functional setup, %s: %.1f ps at %s" $group $slack $endpoint]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $worst
}

# ------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------

# True when a net's only load is one buffer.
proc meets_one_buffer {net} {
  set loads [$net getITerms]
  return [expr {[llength $loads] == 1
                && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
}

# The nets of every egress path, from the lane pin to the port buffer and
# from the buffer to the die pin.
proc egress_nets {} {
  return [concat [get_nets -quiet -of_objects [get_ports egr*]] \
                 [get_nets -quiet -of_objects [get_pins -quiet u_lane*/egr*]]]
}

proc hold_egress_nets {} {
  set nets [egress_nets]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
}

# Gives each input port that has loads and does not meet one buffer alone a
# buffer of its own, and returns how many it gave. buffer_ports passes over
# inputs under case analysis, such as scan_mode.
proc buffer_input_ports {buffer_cell skip} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [matches_any $name $skip] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 || [meets_one_buffer $net]} {
      continue
    }
    set base port_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name $base -net_name ${base}_net
    incr count
  }
  return $count
}

# Gives the buffer that each scan output meets alone the given cell, and
# returns how many it changed.
proc size_scan_out_buffers {cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
      continue
    }
    set inst [[lindex $pins 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $cell} {
      replace_cell [$inst getName] $cell
      incr count
    }
  }
  return $count
}

# Sets dont_touch on the buffer that each port meets alone, and returns how
# many it set. Setup repair otherwise turned the port buffers of long scan
# paths into inverter pairs, which left those ports with no buffer.
proc hold_port_buffers {skip} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[matches_any [$bterm getName] $skip] || $net eq "NULL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
      continue
    }
    set inst [[lindex $pins 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells -quiet [$inst getName]]
      incr count
    }
  }
  return $count
}

# Moves the buffer that each port meets alone to the core edge beside its
# pin, legalizes, and fixes the port buffers there with FIRM, so that the
# placer cannot pull them inwards: at global route an output buffer left
# 30 um from its pin cost lane 7's scan output 95 ps. Returns the count.
proc place_port_buffers_at_pins {skip} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[matches_any [$bterm getName] $skip] || $net eq "NULL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
      continue
    }
    set inst [[lindex $pins 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffers $inst
  }
  detailed_placement
  foreach inst $buffers {
    $inst setPlacementStatus FIRM
  }
  return [llength $buffers]
}

# Ports outside the skip list whose net has loads or a driver in the top
# but no buffer of its own between the port and them.
proc unbuffered_ports {skip} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[matches_any $name $skip] || $net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set buffered [meets_one_buffer $net]
    } else {
      set pins [$net getITerms]
      set buffered [expr {[llength $pins] == 1
                          && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]}]
    }
    if {!$buffered} {
      lappend result $name
    }
  }
  return $result
}

# ------------------------------------------------------------------------
# Scan port paths of the lanes
# ------------------------------------------------------------------------

# The lanes' scan ports sit on the south edge, up to 550 um from the lane
# pins, and the functional port budget holds those paths too. After the
# first placement, lane 7's scan outputs missed by 31 ps through 14
# inverters on M4 and M5, so these nets go on the two highest signal layers.
set scan_path_layers    M6-M7

# The nets from each scan port through single-load buffers and inverters to
# the lane pin that it meets; paths that end on a top register are left out.
proc scan_port_path_nets {} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
    set path {}
    set reached 0
    while {$net ne "NULL" && [llength $path] < 100} {
      lappend path $net
      set next "NULL"
      set loads {}
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set reached 1
        } elseif {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$reached} {
        break
      }
      set step [expr {$input ? $loads : $drivers}]
      if {[llength $step] != 1} {
        break
      }
      set inst [[lindex $step 0] getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}
            && [$iterm isOutputSignal] == $input && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      set net $next
    }
    if {$reached} {
      lappend result {*}$path
    }
  }
  return $result
}

# ------------------------------------------------------------------------
# Lane clock report
# ------------------------------------------------------------------------

# Worst hold slack (ps) at the egress ports of lane K.
proc lane_egress_hold {index} {
  set worst ""
  foreach port [get_ports egr${index}_*] {
    set slack [get_property $port slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no hold slack at the egress ports of lane $index"
  }
  return $worst
}

# Clock arrival at each lane's clock pin against the mean arrival at the
# strip's registers, per corner. The lane adds its own insertion delay,
# which its timing view states, behind the pin.
proc report_lane_clocks {file} {
  global lane_master lane_clock_pin timing_corners
  set handle [open $file a]
  foreach corner $timing_corners {
    set mean [mean_clock_arrival core_clk $corner]
    puts $handle [format "%s: strip register mean arrival %.1f ps" $corner $mean]
    foreach inst [macros_of_master $lane_master] {
      set pin [get_pins [$inst getName]/$lane_clock_pin]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts $handle [format "  %-8s pin arrival %.1f to %.1f ps, %.1f ps before the mean" \
          [$inst getName] $early $late [expr {$mean - ($early + $late) / 2}]]
      }
    }
  }
  close $handle
}

# ------------------------------------------------------------------------
# Stage start
# ------------------------------------------------------------------------

# Opens an earlier stage with the flow's constraints, wire values and limits,
# and the router's own settings, if the tools folder names a hook file.
# The functional constraints leave scan_en free here, so that shift paths
# are timed and repaired too. Each egress path runs from a lane pin through
# its port buffer in the east column to the die pin, all within 4 um, so
# repairs must not buffer its nets: a hold buffer there was once placed in
# the strip, 140 um away.
proc open_stage {stage} {
  global signal_layers clock_layers dont_use_cells platform_dir
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::sdc_scan_free 1
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  hold_spares
  hold_egress_nets
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
  }
}
