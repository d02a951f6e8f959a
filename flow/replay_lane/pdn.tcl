# ==========================================================================
# pdn.tcl  Lane power grid with supply pins on M6
# ==========================================================================

source flow/replay_lane/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------
# Strap pitch
# ------------------------------------------------------------------------
# The grid is sized for the macro group, the densest part of the lane:
# 6.4 W/mm2 at 0.63 V is J = 10.2 uA/um2.  The lane's share of the static
# drop is 1% of 0.63 V, 6.3 mV.  Sheet resistance from the kit's wire
# values: M1 and M2 rails together 27.9 ohm/um, M5 0.46 ohm/sq.
#
#   rails between M5 straps of one net, pitch P5, row pitch 0.27 um:
#     J x 0.27 x 27.9 x P5^2 / 8            P5 = 5.4 um -> 0.28 mV
#   M5 straps 0.12 um wide (3.86 ohm/um), each feeding a P5 column,
#   between M6 straps of one net, pitch P6:
#     J x P5 x 3.86 x P6^2 / 8              P6 = 8.1 um -> 1.74 mV
#
# 2.0 mV, 0.32% of the supply, leaves room for the via stacks and for the
# top, which feeds the M6 pins from M7.  Halving either pitch would take
# 6% more of M5 or M6 from signal routing for under 1 mV.

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.1 -offset 2.025
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' M4 supply stripes join the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_pin_keepout $macro_row_keepout $macro_pin_keepout $macro_row_keepout]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 2_pdn
