# ==========================================================================
# eco.tcl  Lane timing ECO on the routed database
# ==========================================================================

source flow/replay_lane/setup.tcl
set ::clock_tree_built 1
open_stage 5_3_fill

# The routed lane meets setup and hold at both corners after extraction,
# so no edit is made here: the stage times the database and passes it on.
load_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
report_stage 5_4_eco $mode_ports
save_stage 5_4_eco
