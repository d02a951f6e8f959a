# ==========================================================================
# bank_select_slack.tcl  Slow-corner slack through the lane's bank selects
# ==========================================================================

set kit_tcl  build/kit/kit.tcl
set netlist  build/replay_lane/pnr/6_final.v
set spef     build/replay_lane/pnr/6_final.spef
set sdc      constraints/replay_lane/func.sdc
set out_dir  build/checks/bank_select
set name     "bank_select_slack"

foreach path [list $kit_tcl $netlist $spef $sdc] {
  if {![file isfile $path]} {
    puts "$name: FAIL, missing $path"
    exit 1
  }
}

# Design at the slow corner
source $kit_tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs_ss {
  read_liberty $lib
}
read_verilog $netlist
link_design replay_lane
read_spef $spef
set ::clock_tree_built 1
source $sdc

# Paths from the FIFO macros' read data
# Every read word passes the bank select between the macro and its register.
set read_pins [get_pins -hierarchical u_fifo_b*_s*.u_macro/rdata_out*]
if {[llength $read_pins] == 0} {
  puts "$name: FAIL, no FIFO read-data pins found"
  exit 1
}
file mkdir $out_dir
set report $out_dir/bank_select.rpt
report_checks -from $read_pins -path_delay max -group_path_count 3 -digits 1 > $report

set paths [find_timing_paths -from $read_pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "$name: FAIL, no path from the FIFO read data"
  exit 1
}
set slack [get_property [lindex $paths 0] slack]
if {$slack < 0} {
  puts [format "%s: FAIL, %.1f ps at SS, see %s" $name $slack $report]
  exit 1
}
puts [format "%s: PASS, %.1f ps at SS through the bank selects, see %s" $name $slack $report]
