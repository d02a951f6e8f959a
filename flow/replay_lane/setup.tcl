# ==========================================================================
# setup.tcl  Libraries and flow settings of the lane partition
# ==========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}

set design       replay_lane
set platform_dir $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# The flow times the slow and the fast corner together, so that hold is
# repaired where it is tightest. A timing view is written with its corner
# alone (CORNER), because with several loaded every view takes the slow
# corner's delays.
source $::env(KIT_TCL)
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set timing_corners {}
  foreach lib [set kit_libs_$corner] {
    read_liberty $lib
  }
} else {
  set corner ss
  set timing_corners {ss ff}
  define_corners {*}$timing_corners
  foreach name $timing_corners {
    foreach lib [set kit_libs_$name] {
      read_liberty -corner $name $lib
    }
  }
}

# ------------------------------------------------------------------------
# Floorplan settings
# ------------------------------------------------------------------------

set die_width           140.94
set die_height          71.28
set core_margin         1.08
set site_name           asap7sc7p5t
set pin_layer           M4
set clock_port          core_clk
set west_ports          {scan_in* scan_en scan_out* core_rst_n reg_read reg_addr* reg_rdata* late_event
                         credit* port_time* beat_valid beat_sop beat_eop beat_empty* beat_flags*
                         beat_time* beat_data* core_clk}
set east_ports          {egr_valid egr_sop* egr_eop* egr_empty* egr_error* egr_data*}

set macro_master        fakeregfile_64x64
set macro_pin_layer     M4
set macro_pin_keepout   1.62
set macro_row_keepout   0.54
set macro_back_gap      0.216
set macro_channel       18.36

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set row_min_width       14

set scan_enable         scan_en
set scan_exclude        {}

# ------------------------------------------------------------------------
# Placement settings
# ------------------------------------------------------------------------

set place_density       0.62
set signal_layers       M2-M6
set clock_layers        M4-M6
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* SDF* ICG*}
set scan_chains         4
set scan_chain_ports    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_chain_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
set scan_buffer         BUFx2_ASAP7_75t_R
set spare_pitch         20.0
set route_adjustment    0.25
set mode_ports          {scan_en}

# ------------------------------------------------------------------------
# Clock tree settings
# ------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer   BUFx12_ASAP7_75t_R
set clock_max_skew      30
set clock_tree_options  {}
set macro_clock_names   {rclk wclk}
set hold_margin         10

# ------------------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------------------

set layer_adjustments   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10}
set route_setup_limit   50
set route_hold_limit    20
set route_top_layer     M6
set route_threads       4
set filler_masters      {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}

# ------------------------------------------------------------------------
# Stage start
# ------------------------------------------------------------------------

# Opens an earlier stage with the flow's constraints, wire values and limits,
# and the router's own settings, if the tools folder names a hook file.
# The functional constraints leave scan_en free here, so that shift paths
# are timed and repaired too.
proc open_stage {stage} {
  global signal_layers clock_layers dont_use_cells platform_dir
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::sdc_scan_free 1
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  hold_spares
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
  }
}
