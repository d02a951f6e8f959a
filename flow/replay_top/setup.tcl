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

source $::env(KIT_TCL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}
set lane_lef $::env(ABSTRACT_DIR)/replay_lane.lef
set lane_lib $::env(ABSTRACT_DIR)/replay_lane_$corner.lib
if {[file exists $lane_lib]} {
  read_liberty $lane_lib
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
set row_min_width       14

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
set route_adjustment    0.25
set setup_margin        20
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

# ------------------------------------------------------------------------
# Stage start
# ------------------------------------------------------------------------

# Opens an earlier stage with the flow's constraints, wire values and limits,
# and the router's own settings, if the tools folder names a hook file.
# The functional constraints leave scan_en and scan_mode free here, so that
# shift paths are timed and repaired too.
proc open_stage {stage} {
  global signal_layers clock_layers dont_use_cells platform_dir
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::sdc_scan_free 1
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
  }
}
