# ==========================================================================
# pnr_hook_top.tcl  Router options beyond OpenROAD's, for the top's stages
# ==========================================================================

source tools/pnr_hook.tcl

# The router's own cures of nets that neighbours may disturb (resets, block
# inputs, wires over the lanes) answer no limit of the specification. At
# global route that repair found 9,472 such nets and put 8,921 buffers into
# the strip in the same step: they are left out.
set_signoff_parts -noise_cures 0

# Every port keeps the buffer that the placement stage gives it.
set_opt_config -keep_port_buffers 1

# The lanes' scan port paths keep to the layers that setup.tcl names.
set scan_path_nets [lmap net [scan_port_path_nets] {get_nets [$net getName]}]
if {[llength $scan_path_nets] > 0} {
  set_net_routing -layers $::scan_path_layers $scan_path_nets
}
puts "Scan port paths: [llength $scan_path_nets] nets on $::scan_path_layers"

# Cell area counts for little in the strip, which the routed top leaves
# 30,000 um2 short of full: at the default price of a period in area, the
# routed round of setup repair stopped after resizing four cells with the
# scan ports 104 ps short.
set_opt_config -area_per_period 10

# Hold rounds pad only the ends that miss their margin: without this the
# routed round padded every end near the margin as well, 3,434 buffers for
# 14 ends that missed, and the global-route round 5,206 for 447.
set ::hold_repair_options {-hold_missed_only}
