.. ==========================================================================
.. 2026-12-26-third-closure.rst  IR rows tried again, flat timing closed
.. ==========================================================================

==================================================
Run 2026-12-26: IR rows tried again, flat timing
==================================================

Times are UTC on 2026-12-26. The sign-off command is version 1.6d in every
run of this record.

1 Static IR of the top, tried again
===================================

The sign-off command's notes were corrected after version 1.2, and its
``tool:`` items were to be tried again. ``signoff run --only power,ir`` ran on
the release 1.0 build (its own output folder, 09:38 to 09:52). Power passed
(556.5 mW at TT, each lane at the 65.49 mW of its own run), and the drop read
as before:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 868 s
           fail drop/VDD: 8.4449 % (at most 2), 59.1 mV at u_lane6 (140.67, 478.689) [open: tool: ...]
           fail drop/VSS: 7.6304 % (at most 2), 53.4 mV at u_lane0 (140.67, 37.665) [open: tool: ...]

The command still takes each lane's power at one node of each of its M6
straps at the lane's centre. The two items stay in ``signoff/pending`` as
``tool:`` rows, with ``scripts/top_ir_spread.tcl`` standing in (1.018% VDD,
1.091% VSS in the recording run below).

2 Flat timing: where the 3.2 ps went
====================================

The release's flat timing missed by 3.2 ps at ``scan_out[28]`` (functional
mode, SS), where the top's sign-off read +54.0 ps on the same path. Three
differences make up the 57 ps:

- The layout flow's timer takes the reference register's early clock arrival
  (488.9 ps) on the capture side of an output budget, with 9.7 ps of
  reconvergence credit; the sign-off's timer takes its late arrival
  (558.2 ps), as for the launch at an input. The two readings of the same
  ``-reference_pin`` differ by 69.3 ps at SS.
- The flow's extraction reads the long wires of this path lighter than the
  sign-off's: the four repeater segments between lane 7 and the south edge
  have 21.1 to 22.6 fF in the flow's file against 22.2 to 23.6 fF in the
  sign-off's (3% to 6%). Over all 18,161 nets of the top above 2 fF the
  flow's extraction reads 6.5% more (median); over the 1,394 nets of 20 to
  50 fF, 0.9% more. The path's 320 ps of top wire read 24 ps faster in the
  flow.
- Through the lane's timing view the lane's part of the path is 3 ps shorter
  than in the flat netlist.

The flow repaired functional setup on the routed database to 20 ps and read
+26.4 ps at ``scan_out[28]``, so the path was left alone.

Two changes followed (commits c446ebe, 864b875, a6535c5):

- The routed repair aims at 50 ps of functional setup
  (``eco_setup_margin``). It reaches +35.1 ps on lane 7's scan outputs, whose
  520 um of repeated wire on M6 and M7 admit no more, with the same 55,537
  placed cells.
- Flat timing runs in two sessions on the same netlists, parasitics and
  constraints. ``flat-timing`` runs in the sign-off's static timer, which
  reads the reference register as the top's sign-off does;
  ``flat-timing-early`` keeps the layout flow's timer and its early capture
  reading, and stays an own check with its own verdict. The static timer
  crashed when the reference register's arrival was asked for before any
  timing was updated, and in shift mode it passed no rising edge through the
  clock gates, whose test enable is then held at 1, so that the registers
  behind them went untimed. The session now updates timing first and reads
  the kit's sequential libraries from a copy without the gates' conditional
  clock arc (80 arcs), and fails if it finds none. A lane parasitics copy at
  three times its capacitance is its bad input.

3 Recording run
===============

``make signoff`` ran in a fresh clone of commit c446ebe with an empty build
folder from 09:56 to 10:54: the lane to GDS and its views, its run (SIGNOFF
PASS, to 10:06), the top to GDS (to 10:11), its run (10:11 to 10:48) and the
own checks. The top's flow ended with functional setup +35.1 ps and hold
+12.0 ps on 55,537 cells. The top's run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 316 s
   PASS  power        4 of 4 items passed, 739 s
   OPEN  ir           0 of 2 items passed, 1085 s
   PASS  drc          3 of 3 items passed, 1794 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN replay_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +53.9 ps at SS, hold +7.4 ps at FF (7.449 ps against the
release's 7.377 ps), cell area 8,413.35 um2 against 8,412.62 um2, every other
figure of both levels as recorded for release 1.0. ``runs/signoff.csv`` takes
them.

The own checks passed but one: all four sessions of the new flat-timing check
ended without a verdict (the crash above) and failed as such. The early
reading passed: functional setup +2.1 ps at SS (+211.2 ps at FF), hold
+21.1 ps at SS and +7.4 ps at FF, shift setup +6,236.9 ps. After commits
864b875 and a6535c5, ``make flat-timing`` on the same build (11:17 to 11:22)
passed: functional setup +52.1 ps at SS and +242.6 ps at FF, hold +21.1 ps
and +7.4 ps, shift setup +6,247.2 ps and +6,608.5 ps, each session reading
the reference at 523.5 ps (SS) and 276.1 ps (FF) as the top's sign-off does.
``make own-checks-bad`` on the same build (11:22 to 11:25) then saw every
check fail on its bad input. Its line for flat timing printed no verdict, so
the recipe now prints it; run again alone on the same build (11:31), the
session with the lanes at three times their wire load failed:

.. code-block:: text

   flat_timing func ss: FAIL, setup -205.6 ps, hold -61.3 ps, top from 6_final

4 Release run of release 1.1
============================

``make signoff SIGNOFF_RUN=--release`` ran in a fresh clone of commit 5285dde,
which holds the recording run's figures, with an empty build folder from
11:25 to 12:29 UTC (64 minutes): the lane to GDS and its views, its release
run (to 11:35), the top to GDS (to 11:40), its release run (to 12:19) and the
own checks. Both levels came out as in the recording run, and every recorded
figure matched (lane 39 of 39, top 40 of 40):

.. code-block:: text

   SIGNOFF PASS replay_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1177 s
           fail drop/VDD: 8.4449 % (at most 2), 59.1 mV at u_lane6 (140.67, 478.689) [open: tool: ...]
           fail drop/VSS: 7.6304 % (at most 2), 53.4 mV at u_lane0 (140.67, 37.665) [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 2264 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF FAIL replay_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS

The release bars accept no open item, so the two ``tool:`` rows fail the
top's release run, as in release 1.0. Every own check passed: flat timing in
both readings (functional setup +52.1 ps and +2.1 ps at SS, hold +7.4 ps at
FF), scan shift of all 40 chains, the four-state run, clock skew across
levels (151.8 ps SS, 114.3 ps TT, 92.8 ps FF), SLVT 0%, the floorplan
targets, the top's IR with the lanes' loads on their landings (1.018% VDD,
1.091% VSS), the summed IR (1.61%), no withdrawn macro in 165 views and the
bank-select slack.

5 Hand-off
==========

``make handoff`` ran on the release run's build (12:29 to 12:30): 23 files in
``build/handoff``, each listed in the manifest with its stage, commit 5285dde
and checksum. The withdrawn-macro check passed over all 22 views and failed on
a copy with one planted instance (``make handoff-bad``, 12:32). After the
release's figures went into the rebank note, ``make handoff`` ran again on the
same build and copied only the note, whose manifest entry gives the commit of
that change.
