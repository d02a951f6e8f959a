.. ==========================================================================
.. 2026-12-28-early-capture.rst  Early-capture mend, release 1.7
.. ==========================================================================

================================================
Run 2026-12-28: early-capture mend, release 1.7
================================================

Release 1.6's layout missed the early-capture reading of flat timing at
three scan outputs, and ``make signoff`` ended with status 2 although both
levels were SIGNOFF PASS. Release 1.7 mends the top's layout flow and lays
the top out anew. The RTL, the constraints and the lane's flow are those of
release 1.6. The runs start on 2026-12-28 at 04:14 (UTC), at four threads.

1 The miss
==========

In the clean run of release 1.6 (commit 9464b1e) the reading missed at
``scan_out[30]`` by 11.6 ps, ``scan_out[29]`` by 10.1 ps (both from
``u_lane7``) and ``scan_out[25]`` by 1.3 ps (``u_lane6``), at SS in
functional mode. A report of the first path with its clock paths expanded,
in the release build, gave:

.. code-block:: text

   launch  u_lane7/u_window.entries[468]/CLK          624.0 ps (late)
           of which u_lane7_clock_delay (BUFx4)        49.8 ps
   data    flop to the lane's scan_out[2] pin         173.7 ps
           the strip's wire, about 500 um             254.8 ps
           port buffer output3813 (BUFx3), port pin    72.7 ps
   capture reference register, early arrival         528.2 ps
           uncertainty -36.0, pessimism removed +16.4, budget 600 ps
   slack                                              -11.6 ps

The tree stage put one BUFx4 ahead of every lane's clock pin, whether the
lane's egress hold needed it or not, and the global-route stage added more
only where hold fell short. In release 1.6 no lane needed more. The port
buffer of each scan output was the BUFx3 that port buffering chose, and the
flow holds port buffers with ``dont_touch`` after placement, so no repair
could resize it.

The routed database of the top read ``scan_out[24]`` 44.0 ps short of the
flow's own timing before the routed repair, and the repair stopped at
+9.0 ps (``scan_out[25]``) against its margin of 50 ps, having resized 36
cells. The same repair, run again on that database with the router's price of
a period in area raised from 10 to 30 and then to 81 with its high effort,
changed nothing on lane 7's outputs (+11.9 ps at ``scan_out[29]`` in the
flow's timing after 917 more buffers): the rest of those paths was at the
limit that the repair could reach. Release 1.6's records put the miss down
to the clock of the last flop of lane 7's chain 2 reading 77.5 ps later
than that of its first flop. About 55 ps of that is the constraints' derates
(5% each way on some 550 ps of clock path), since a launch is read late and
a capture early, so the chain's order inside the lane was not looked at
further.

2 Trials
========

Each trial laid out the top again on release 1.6's lane and top netlist,
ran the top's sign-off groups ``slack`` and ``electrical`` into a folder of
its own, and both readings of flat timing on that folder. The following
table gives the results; the first row is release 1.6's clean run.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 14 14 16

   * - Trial (times UTC)
     - Early reading, SS
     - Flat, SS
     - Top sign-off setup SS / hold FF
     - Flow's setup, routed
     - Placed cells
   * - Release 1.6
     - -11.6 ps
     - +2.6 ps
     - +6.0 / +10.0 ps
     - +9.0 ps
     - 61,268
   * - A: scan output buffers BUFx12f, and the router's wide rule for long
       late nets (04:23 to 04:42)
     - +26.4 ps
     - +28.5 ps
     - +45.8 / +8.8 ps
     - +45.9 ps
     - 58,667
   * - B: lane clock delay by measured egress hold at the tree stage
       (04:23 to 04:38)
     - +9.7 ps
     - +25.1 ps
     - +27.7 / +10.7 ps
     - +33.5 ps
     - 63,191
   * - C: A and B (04:23 to 04:42)
     - +18.0 ps
     - +29.4 ps
     - +35.8 / +9.4 ps
     - +24.7 ps
     - 58,912
   * - D: scan output buffers and B, without the wide rule (04:41 to 04:53)
     - +31.7 ps
     - +50.9 ps
     - +55.5 / +9.9 ps
     - +47.5 ps
     - 58,932

The wide rule gave no net a rule in trials A and C, and it changed the
global-route repair all the same (C and D part there), so it was left out.
In trial A the gain came mostly from the tree: with the buffer on every lane
kept, the new placement left lane 7's clock pin 30 ps earlier by chance,
and the global-route stage gave the other lanes one to four more buffers.
Trial B removes the buffers where no hold needs them: lane 7 launched 44 ps
earlier, but its scan outputs kept only +9.7 ps, since the flow's repair,
whose timing now read them with room, left their wires slower. Trial D
takes the two fixes that the paths justify: each lane is delayed only as far
as its egress hold asks, and the scan outputs' port buffers are BUFx12f.
With the new placement the tree stage gave lanes 0 to 6 one or two buffers
and lane 7 none, and the global-route stage one to three more, lane 7 one.
Against release 1.6, the path to ``scan_out[30]`` gained 20.8 ps in the port
buffer (50.6 ps), 25.5 ps in the launch clock (598.5 ps) and 21.0 ps on the
capture side (reference arrival 544.7 ps, 20.9 ps of pessimism removed), and
lost 23.3 ps in the strip's wire (278.1 ps), which the flow's repair left
slower. The flow commits are 6d364e5 (lane delay) and baf67c6 (scan output
buffers).

3 Clean run
===========

``make signoff`` (``--record``) in a fresh clone of commit 89c88bd with an
empty build folder (04:55 to 05:49) rebuilt both levels to GDS and ended
with status 0:

.. code-block:: text

   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv.sh: replay_top 6_final.v exit 0
   SIGNOFF PASS replay_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing_early func ss: PASS, setup 31.7 ps, hold 27.3 ps, top from 6_final
   flat_timing func ss: PASS, setup 50.9 ps, hold 27.2 ps, top from 6_final
   own-checks: PASS

The lane's layout is release 1.6's: its final DEF, netlist and SPEF, its LEF
and its Liberty views at the three corners are the same files, byte for
byte, as those of release 1.6's release build, and KLayout's ``strmcmp``
finds no difference between the two GDS files. The top's layout is trial
D's: its final DEF, netlist and database are the same files as trial D's,
byte for byte. The lane delay buffers are, for lanes 0 to 7, 1, 1, 2, 2, 1,
1, 1 and 0 at the tree stage and 2, 2, 3, 3, 1, 2, 1 and 1 more on global
routes, which left every lane's egress ports 13.1 ps or more of hold there.
The early reading's worst paths at SS end at ``scan_out[30]`` (+31.7 ps),
``scan_out[25]`` (+33.4 ps) and ``scan_out[28]`` (+37.1 ps); at FF it meets
every functional budget by 226.0 ps, and shift mode by 6,148.3 ps. The top's
sign-off reads its worst setup at ``scan_in[31]`` into lane 7's chain (+55.5
ps) and its worst hold at FF on a scan path into ``u_ingress3`` (+9.9 ps).
With more lanes delayed than in release 1.6, the lanes' registers now arrive
32.6 ps after the top's on average at SS (3.9 ps before them in release
1.6), and the skew of ``core_clk`` across the levels is 249.8 ps, against
190.8 ps.

4 Release run and hand-off
==========================

``make signoff SIGNOFF_RUN=--release`` on the clean run's build with the
checkout at commit 93c5dbb (05:55 to 06:45) judged both levels by the
release bars against the recorded figures, and ended with status 0:

.. code-block:: text

   PASS  record       53 of 53 items passed, 0 s
   SIGNOFF PASS replay_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS replay_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS

Three lane mutants survived in it, within the limits (29 of 30, 18 of 20):
``u_read.select_stream`` stuck at 1, and ``u_packer.next_valid`` and
``u_read.stream_word_valid`` stuck at 1 in the packer's reset branch, kinds
that stand in the pending list. The checkout then moved to commit 263348b,
which changes only a comment of the top's tree stage; ``make final-top``
ran that stage again (06:49), its database was the same file as before,
byte for byte, so no later stage ran, and the final DEF, netlist, database,
SPEF and GDS were unchanged.
``make handoff`` on that build (06:49 to 06:50) wrote the 23 hand-off files
with the withdrawn macro in none of its 22 views, and ``make
own-checks-bad`` after it (06:50 to 06:55) passed: every own check failed on
its bad input. A dry run of the landing checks (``env HOME= bash .ci/run``)
in a fresh clone of commit 7400361 with an empty build folder (06:58 to
07:09) passed.

5 Before and after
==================

The following table compares the clean runs of release 1.6 and release 1.7.

=============================== ================ ================
Figure                          Release 1.6      Release 1.7
=============================== ================ ================
Lane setup, SS / hold, FF       +67.7 / +6.5 ps  +67.7 / +6.5 ps
Top setup, SS / hold, FF        +6.0 / +10.0 ps  +55.5 / +9.9 ps
Flat setup, SS, sign-off        +2.6 ps          +50.9 ps
Flat setup, SS, early capture   -11.6 ps         +31.7 ps
Flat hold, FF                   +9.8 ps          +9.8 ps
Lane power / block power, TT    26.86 / 249.29   26.86 / 248.52
                                mW               mW
Top IR drop, VDD / VSS          0.762 / 1.042%   0.741 / 1.026%
Top cells, synthesis / placed   35,216 / 61,268  35,216 / 58,932
Lane delay buffers, all lanes   8                24
Lanes' registers after the top  -3.9 ps          +32.6 ps
(mean, SS)
Skew across levels, SS          190.8 ps         249.8 ps
Reset pin to gated port, SS     743.2 ps         628.7 ps
Lane mutants, all / control     28 / 18 of 20    29 / 18 of 20
=============================== ================ ================

6 Not checked
=============

The trials were judged by the top's ``slack`` and ``electrical`` groups and
both readings of flat timing only; the clean run judged the chosen layout
whole. The chain order inside the lane was not changed or examined beyond
the clock arrivals above. No trial moved the scan ports nearer the lanes,
which would change the pins. ``make enable-rates`` was not run, so the
register files' enable rates quoted in the specification, section 14.9, are
those of release 1.5; the RTL and the workload are unchanged since.
