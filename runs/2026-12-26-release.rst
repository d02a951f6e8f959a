.. ==========================================================================
.. 2026-12-26-release.rst  Recording run and release run of release 1.0
.. ==========================================================================

==================================================
Run 2026-12-26: release 1.0
==================================================

1 Recording run
===============

``make signoff`` ran in a fresh clone of commit 74dae3f with an empty build
folder. A first call, with the release bars asked for beside ``--record``,
rebuilt both levels to GDS (06:39 to 06:49) and then stopped at once in both
sign-off runs:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now takes ``SIGNOFF_RUN=--release`` in place of
``--record`` (commit 7bbfe11). A second call in the same clone, on the same
build, judged the lane (06:50 to 07:00) and the top (07:00 to 07:48) with
``--record`` and ran the own checks (to 07:53):

.. code-block:: text

   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           0 of 2 items passed, 1386 s
           fail drop/VDD: 8.4449 % (at most 2), 59.1 mV at u_lane6 (140.67, 478.689)
           fail drop/VSS: 7.6304 % (at most 2), 53.4 mV at u_lane0 (140.67, 37.665)
   PASS  drc          3 of 3 items passed, 2141 s
   PASS  clocks       16 of 16 items passed, 2444 s
   SIGNOFF FAIL replay_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lane's figures were those of the first clean run (setup +83.0 ps at SS,
hold +10.7 ps at FF, 0.53% drop). The top's: functional setup +53.9 ps at SS
(+174.4 ps TT, +245.3 ps FF), hold +21.1 ps at SS and +7.4 ps at FF, shift
setup +6.25 ns, clock arrival at the reference register 523.5 ps at SS, port
skew 18.7 ps against 60.25 ps, clock slew 27.6 ps at TT, 33,493 cells from
synthesis and 55,537 placed, die 127,052.5 um2, 1,010,984 um of signal wire,
no router, DRC or LVS fault, power 556.5 mW at TT (523.9 mW in the lanes),
coverage 100% of 675 lines and 292 branches, mutants 30 of 30 and 20 of 20.
The levels check passed: the top took each lane at its own run's power for
the first time, which brought out the IR reading of the lanes' point loads
(second-closure record, section 3). The IR items went to
``signoff/pending`` as ``tool:`` rows, and ``scripts/top_ir_spread.tcl`` came
in as the stand-in (1.018% VDD, 1.091% VSS on this build). The figures went
to ``runs/signoff.csv`` (commit 9e03f43).

The own checks passed but two. Flat timing read -3.2 ps at ``scan_out[28]``
in functional mode at SS, with both sessions counting from the same reference
register; its timer takes that register's early clock for the capture side of
an output budget, where the top's sign-off takes the late one. The summed IR
check of that commit still added the sign-off's point-load figure (8.98%); it
now adds the stand-in's.

2 Release run
=============

``make signoff SIGNOFF_RUN=--release`` ran in a fresh clone of commit 9e03f43
with an empty build folder from 07:48 to 09:04 UTC (76 minutes): the lane to
GDS and its views, its release run (07:50 to 08:04), the top to GDS, its
release run (08:16 to 09:00) and the own checks. Both levels came out as in the
recording run, and every recorded figure matched (lane 39 of 39, top 40 of
40). The top's run ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 54 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  slack        42 of 42 items passed, 389 s
   PASS  power        4 of 4 items passed, 825 s
   PASS  lvs          7 of 7 items passed, 953 s
   FAIL  ir           0 of 2 items passed, 1229 s
           fail drop/VDD: 8.4449 % (at most 2), 59.1 mV at u_lane6 (140.67, 478.689) [open: tool: ...]
           fail drop/VSS: 7.6304 % (at most 2), 53.4 mV at u_lane0 (140.67, 37.665) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2229 s
   PASS  clocks       16 of 16 items passed, 2643 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF FAIL replay_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open item, so the two ``tool:`` rows fail the top's
release run, where the recording run had failed on them before they were
listed. The lane's release run gave SIGNOFF PASS (29 passed). Its mutant
draw left five survivors (29 of 30, 16 of 20 of the control set), the four of
the recording run and the write descriptor flags, which is equivalent at
every output.

Own checks: scan shift of all 40 chains, the four-state run, clock skew
across levels (151.8 ps SS, 114.3 ps TT, 92.8 ps FF), SLVT 0%, floorplan
targets, the top's IR with the lanes' loads on their landings (1.018% VDD,
1.091% VSS), the summed IR (1.61%), no withdrawn macro in 165 views and the
bank-select slack passed; flat timing failed at SS in functional mode
(-3.2 ps at ``scan_out[28]``), and passed at FF and in shift mode.
``make own-checks-bad`` on the same build (09:24) saw every check fail on its
bad input, the top's IR solve and the summed drop among them with the lanes
at ten times their power (11.25% on VSS).

3 Third flat-timing attempt
===========================

On the release's layout, the routed round was given a 50 ps functional setup
margin in place of 20 ps (07:56, working tree only). It raised the flow's
worst functional setup from +26.4 to +35.1 ps and ``scan_out[28]`` to +42.3 ps,
with the same cell count. ``signoff run --only slack`` (08:06) passed all 42
items with setup +53.9 ps and hold +7.4 ps, and flat timing at SS in
functional mode then read +2.1 ps at ``scan_out[29]`` (08:13), where the
release reads -3.2 ps. The change is not in release 1.0, whose figures were
recorded first; it would need a new recording run and release run.

4 Hand-off
==========

``make handoff`` ran on the release run's build (09:06 to 09:08): 23 files in
``build/handoff``, each listed in the manifest with its stage, commit 9e03f43
and checksum. The withdrawn-macro check passed over all 22 views and failed
on a copy with one planted instance (``make handoff-bad``). The top's Liberty
writer warned that it leaves out path exceptions given with ``-through`` or
``-to``, which here are the bounds between the clocks, so the top's models
may be tight on those ports. The SPEF of each corner is the sign-off's
extraction, whose rules give one model, so the three corners' files are the
same.

After the release run's figures went into the rebank note (commit 3e2324e),
``make handoff`` ran again (09:08) and copied only the note; the manifest
gives that commit for it and 9e03f43 for every other file.
