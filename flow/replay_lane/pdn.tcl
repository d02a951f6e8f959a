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
#     J x 0.27 x 27.9 x P5^2 / 8            P5 = 2.7 um -> 0.07 mV
#   M5 straps 0.12 um wide (3.86 ohm/um), each feeding a P5 column,
#   between M6 straps of one net, pitch P6:
#     J x P5 x 3.86 x P6^2 / 8              P6 = 8.1 um -> 0.87 mV
#
# The rows that end at a macro's pin keep-out are fed from one side only,
# and the macros' clock buffers sit there. At a 5.4 um pitch such a row end
# was up to 4.1 um from its strap and sign-off read 7.25 mV (1.04%) at a
# clock buffer; at 2.7 um it is at most 2.7 um away. The straps then take
# 12% of M5, which carries under a fifth of the signal wire.

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.1 -offset 2.025
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------
# Each register file is taken at 1.5 mW (2.1 mA at 0.7 V). With the core
# grid alone its current rose through one or two M5 straps and their 1x2
# via arrays to M6 (11.8 ohm a cut), and sign-off read a 12.3 mV (1.75%)
# drop at the macros. M5 straps at 1.35 um over each macro share that
# current among four times as many M6 crossings as the first grid had. The
# grid has no halo, so that the core straps still reach the ends of the
# rails beside the macro. With the keep-outs as its halo, the rows there
# were fed from one end only and dropped 8 mV.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 2_pdn
