.. ==========================================================================
.. 2026-12-25-lane-route.rst  Lane clock tree, routing and sign-off
.. ==========================================================================

==================================================
Run record: lane clock tree, routing and sign-off
==================================================

1 Runs
======

The lane was taken from placement to GDS several times on 2026-12-25 with
``make final-lane`` (stages 4_cts, 5_1_grt, 5_2_route, 5_3_fill, 5_4_eco,
6_final), and signed off with ``signoff run signoff/replay_lane.toml``. The
following table gives the runs that decided something. Flow figures are at
SS (setup) and FF (hold) on the routed parasitics.

====== ================================================= ======== ========= ======== ===== ================
Time   Change                                            WNS (ps) Hold (ps) Overflow DRC   Cells
====== ================================================= ======== ========= ======== ===== ================
19:35  gated trees built apart, rejected                  +2.8     +14.5     n/a      n/a   2,500 hold bufs
19:39  first route, stopped at 2,080 unreachable pins    n/a      n/a       n/a      n/a   n/a
19:51  macros on the M4 track grid, SS only              +75.6    +24.9     0        0     sign-off FF hold -14.8
20:01  repair at SS and FF together                      +78.8    +8.6      0        0     IR 1.75%
20:41  M5 straps over each macro, no halo                +70.7    +9.9      0        0     IR 1.04%
20:59  M5 strap pitch 2.7 um                             +62.5    +8.9      0        0     19,820
====== ================================================= ======== ========= ======== ===== ================

2 Causes and fixes
==================

Clock tree. Listing the clock gates' outputs as separate tree roots built
their trees apart and left the gated flops 273 ps behind the others, which
cost 2,500 hold buffers. The default tree, which runs through the gates and
still gives each gate a subtree, balanced them: insertion 265 to 288 ps at
SS, and an arrival spread of 22.6 ps. Each register file hangs on its own
buffer from the net of its nearest leaf buffer, 38 ps after the flop mean.

Macro pin access. The first route stopped because the macros' M4 pins lay off
the M4 tracks. The floorplan now moves the macro group to y = 8.64 um, on the
track grid, and every pin has an access point.

Hold at the fast corner. With the slow corner alone in the flow, sign-off
found 219 hold misses at FF (-14.8 ps). The flow now repairs with both corners
loaded, and sign-off hold at FF is +9.4 ps, with about 2,900 hold buffers,
mostly on scan inputs and register-file inputs.

IR drop. The lane's share is 1%. With the first grid the drop was 1.75%. M5
straps over the macros without a halo gave 1.04%, and a 2.7 um M5 pitch
0.53%.

3 Sign-off
==========

The whole run started at 20:59 gave SIGNOFF FAIL with 26 checks passed and
two failed:

.. code-block:: text

   FAIL  structure   16 unread inputs: beat_time[48] .. beat_time[63]
   ERROR record      runs/signoff.csv has no row for replay_lane

Setup +70.8 ps (func, SS), hold +9.4 ps (FF), shift setup +5.68 ns, clock
skew 16.2 ps, latency 257.6 ps, port skew 8.2 ps, clock slew 30.7 ps, IR drop
0.53% (3.73 mV), power 65.4 mW of which 61.0 mW in the register files
(typical-only model, an estimate), no DRC violation beyond the stock classes,
no router violation, and LVS, equivalence and gate-level runs passed.

The lane keeps every time modulo 2^48, so the top 16 bits of the 64-bit
capture time that the lane bus carries are not read. They are listed as
allowed unread inputs with that reason, and the record row is written by the
next whole run with ``--record``.

4 Signed-off run
================

After the unread bits were listed and the die-area goal set from the frozen
outline, the whole run started at 21:32 with ``--record`` gave SIGNOFF PASS.
Its figures are in runs/signoff.csv. The verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  macros       7 of 7 items passed, 28 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  rtl          6 of 6 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  routing      6 of 6 items passed, 169 s
   PASS  gatesim      24 of 24 items passed, 386 s
   PASS  exceptions   3 of 3 items passed, 388 s
   PASS  clocks       10 of 10 items passed, 388 s
   PASS  constrained  19 of 19 items passed, 388 s
   PASS  sdc          20 of 20 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 398 s
   PASS  drc          3 of 3 items passed, 407 s
   PASS  power        3 of 3 items passed, 525 s
   PASS  ir           2 of 2 items passed, 563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures: setup slack +70.8 ps (func, SS), hold +9.4 ps (FF), shift
setup +5.68 ns, clock skew 16.2 ps, latency 257.6 ps, port skew 8.2 ps,
clock slew 30.7 ps, IR drop 0.53% (3.73 mV), power 65.4 mW with 61.0 mW in
the register files (typical-only model, an estimate), 19,820 placed cells,
57.2% utilization, 161,799 um of signal wire and no router violation.
