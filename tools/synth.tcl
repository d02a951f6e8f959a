# ==========================================================================
# synth.tcl  Synthesis of one level to kit gates
# ==========================================================================
# gatesyn tools/synth.tcl LEVEL KIT_TCL OUT_DIR THREADS RTL_FILE...

lassign $argv level kit_tcl out_dir threads
set rtl_files [lrange $argv 4 end]
source $kit_tcl
file mkdir $out_dir
set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Plain flops are swapped for scan flops in the layout, so flops without a
# scan twin (DFFHQx4, DFFLQx4) and the scan flops themselves stay unused.
# Sequential cells are RVT only. The fractional sizes are barred as in the
# kit's own platform set-up.
set dont_use {
    DFFHQx4_* DFFLQx4_* SDF*
    DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
    *x1p*_ASAP7* *xp*_ASAP7*
}
read_liberty -dont_use $dont_use {*}$kit_libs_ss
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs

set lane_lib build/replay_lane/abstract/replay_lane_ss.lib
set lane_lef build/replay_lane/abstract/replay_lane.lef
if {$level eq "replay_top"} {
    if {[file exists $lane_lib]} {
        read_liberty $lane_lib
        set rtl_files [lsearch -all -inline -not -glob $rtl_files rtl/lane/*]
    }
    if {[file exists $lane_lef]} {
        read_lef $lane_lef
    }
}

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------
# Registers keep their names and polarity, so sign-off and equivalence can
# pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$level eq "replay_top"} {
    set_reset_inputs {core_rst_n fab_rst_n}
} else {
    set_reset_inputs core_rst_n
}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
if {$level eq "replay_top"} {
    read_rtl -top $level -blackbox replay_lane {*}$rtl_files
} else {
    read_rtl -top $level {*}$rtl_files
}
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the tree's depth must not be charged to port paths.
set_layout_estimate -figures {latency 0}

# The strip spreads the top's loads over 590 um, where layout lost 30 to
# 70 ps on paths that left synthesis with 2 ps to spare; aim 5% short.
if {$level eq "replay_top"} {
    set_layout_estimate -figures {latency 0 aim 0.95}
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------
report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 10    > $out_dir/paths.rpt
report_self_check               > $out_dir/self_check.rpt
report_choices                  > $out_dir/choices.txt
write_netlist $out_dir/$level.v
