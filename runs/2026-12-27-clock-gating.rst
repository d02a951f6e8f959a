.. ==========================================================================
.. 2026-12-27-clock-gating.rst  Register-file clock gating, release 1.4
.. ==========================================================================

=======================================================
Run 2026-12-27: register-file clock gating, release 1.4
=======================================================

Release 1.3 drew 557.5 mW at TT in the workload, and 61.0 mW of each lane's
65.5 mW was in its ten register files, mostly clock-pin energy: both clock
pins of every macro ran on the free ``core_clk``, and the register file's
typical-only model charges each edge whatever the enables are. Release 1.4
gates each macro's read clock by its read enable and its write clock by its
write enable, on a new base that carries release 1.3's ``LEAD`` register in
its RTL (Replay Distributor Specification, sections 6 and 15; Design Review,
section 5). Every run below is on 2026-12-27 (UTC).

1 Enable rates and power goals
==============================

``make enable-rates`` counted the cycles with each register file's enables
high in the workload test on the RTL (08:00): 3,380 cycles, the FIFO
slices of ``u_lane0`` read and written in 18.61% of them and its descriptor
banks in 1.124%. The specification, section 14.9, derives the prediction
from these rates: 27.45 mW a lane and 253.11 mW for the block, estimates on
the register file's typical-only model. The goals on ``power_mw`` were fixed
10% above, 30.1 mW for the lane and 278.4 mW for the top, in commit 94c9c99,
before the first commit of the gated layout (9487f59) and before any power
figure of a gated layout was read. A trial layout of the gated lane was run
to detailed routing before that commit, in a scratch clone, and its timing
was read; its power was first run at 08:06, after the goals were committed.

2 Lane layout
=============

The floorplan now takes the frozen outline (140.94 x 71.28 um) as given and
reports 52.0% utilization with the 20 gates (cells 2,342.0 um2, scan swap
302.8 um2, macros 2,340.8 um2, core 9,592.5 um2). The clock-tree step takes
the 20 gates off ``core_clk`` before the tree, then feeds each from the leaf
net nearest its macro pin (5.7 to 47.7 um away), puts a leaf-size buffer
(BUFx12) between gate and pin and places both at the pin. The check after
the tree passed on the first layout:

.. code-block:: text

   macro_gates: PASS, 20 of 20 clock pins gated by their own enable

The same check failed on release 1.3's lane (0 of 20, every pin behind a
plain buffer), on a copy with the enables of ``u_fifo_b1_s2``'s two gates
swapped (18 of 20) and on a copy with its ``rclk`` moved onto the leaf net
ahead of its gate (19 of 20).

The first placement and tree gave no reason for a second idea: the flow's
slack was +98.0 ps at placement and +55.7 ps after the tree, against +63.5
and +59.5 ps in release 1.3, and the router finished with no violation. The
following table gives the macro clock pins from ``make macro-clocks`` on the
routed lane, one session a corner. The arrival is counted from the mean
over the 4,153 flop clock pins.

====== ============== ============== ============== ============================
Corner Slew (ps)      Gate (ps)      Buffer (ps)    Arrival after flop mean (ps)
====== ============== ============== ============== ============================
TT     21.9 to 30.4   22.0 to 26.1   34.2 to 38.0   +17.8 to +39.8 (1.3: +16.4 to +28.9)
SS     32.7 to 45.6   32.8 to 40.7   51.2 to 57.4   +33.1 to +60.6 (1.3: +24.2 to +38.6)
FF     16.4 to 22.7   15.2 to 17.5   24.5 to 27.2   +9.7 to +28.4 (1.3: +11.1 to +24.4)
====== ============== ============== ============== ============================

In release 1.3 the ten macro buffers each drove both pins of a macro, with
40 to 65 ps of slew at TT. The later arrival costs the read data about
30 ps of setup and helps the hold into the macros, which the bank-select
table in section 5 shows.

3 Top layout
============

The top was laid out anew from the folded RTL and the new lane views, with
floorplan, pins, grid and clock structure as released. ``make
hold-check-path`` read the worst path into the hold check's registers at
placement, with ideal clocks and wires estimated from the placement: +117.8
ps into ``u_ingress3.slot_store[1].eligible``, with 918.8 ps of cells and
19.3 ps of wire after a 71.3 ps launch. Routed, with the flow's parasitics,
the worst is +61.1 ps into ``u_ingress0.slot_store[1].eligible`` (launch
694.8 ps, capture 1,812.0 ps, so 87.8 ps of adverse skew).

On that layout the flow's functional setup was +41.0 ps and hold +11.3 ps
with 60,838 placed cells, and the sign-off's slack check gave +43.9 ps at SS
and +8.6 ps at FF (08:05 to 08:23, ``--only electrical,slack,routing``). The
global router left 2 edges over their adjusted capacity with free tracks,
as in release 1.3, and the router finished with no violation. Synthesis of
the folded top gives 35,766 cells against the specification's ceiling of
36,000 (release 1.3's ECO 33,556), because the ``LEAD`` comparison is now
built with the rest rather than by the ECO's synthesis, which followed the
base's operator choices. The ceiling holds by 234 cells.

4 Sign-off
==========

The clean run was ``make signoff`` (``--record``) in a fresh clone of commit
667fa21 with an empty build folder, 08:15 to 09:30, rc 0. No stage differed
from the trial layouts. Its verdicts:

.. code-block:: text

   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv.sh: replay_top 6_final.v exit 0
   SIGNOFF PASS replay_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   macro_gates: PASS, 20 of 20 clock pins gated by their own enable
   flat_timing func ss: PASS, setup 43.5 ps, hold 32.2 ps, top from 6_final
   flat_timing func ff: PASS, setup 250.7 ps, hold 8.6 ps, top from 6_final
   ir_total: PASS, worst rail VSS 1.29% of the supply (lane plus top sign-off), limit 3%
   bank_select_slack: PASS, 293.6 ps at SS through the bank selects (queue start bit), ...
   bank_select_hold: PASS, 17.8 ps at FF over 780 timed macro input pins ...
   own-checks: PASS

The lane draws 26.86 mW against its goal of 30.1 mW and the predicted
27.45 mW, and the block 248.56 mW against 278.4 mW and the predicted 253.11
mW (estimates on the register file's typical-only model). The lane's bench
passes all twelve runs, the LEAD run among them, and its mutants leave four
survivors in this draw (29 of 30, 17 of 20 control), each one of the
``lane_mutants`` row. The one gate-enable mutant drawn, the read enable of
``u_fifo_b1_s2`` held at 0 at its gate, was caught.

The release run, ``make signoff SIGNOFF_RUN=--release`` on the same build
with the checkout moved to commit 7b31931 (which adds only the recorded
figures), ran from 09:30 to 10:35, rc 0. No layout stage and no proof ran
again, since their inputs were unchanged; the top's equivalence proof is the
clean run's. Both levels were judged by the release bars against the
recorded figures:

.. code-block:: text

   PASS  record       53 of 53 items passed, 0 s
   SIGNOFF PASS replay_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS replay_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS

Its own checks gave the clean run's figures. Its lane mutants left five
survivors (29 of 30, 16 of 20 control), the kinds of the ``lane_mutants``
row. ``make handoff`` on that build (10:39 to 10:41) wrote 23 files from the
top of the new base, and the withdrawn-macro check found the old macro in
none of the 22 views. ``make own-checks-bad`` ran on the same build after
the hand-off (section 6).

5 Before and after
==================

The following table sets release 1.4 (clean run) against release 1.3
(its ECO top and lane, from the sign-off reports and own checks of its
build). Power is at TT in the workload, with 1.5 mW added for each register
file; the register-file figures are estimates on its typical-only model.

========================================= ========================= =========================
Figure                                    Release 1.3               Release 1.4
========================================= ========================= =========================
Lane power                                65.49 mW                  26.86 mW
Lane register files (macro power)         61.00 mW                  22.46 mW
Lane clock / switching / leakage          1.13 / 1.73 / 1.29 mW     0.97 / 1.59 / 1.29 mW
Block power                               557.47 mW                 248.56 mW
Block register files (8 lanes)            523.93 mW                 214.88 mW
Top clock / switching / leakage           4.59 / 16.33 / 0.02 mW    4.13 / 16.65 / 0.02 mW
Lane setup SS / hold FF                   +83.0 / +10.7 ps          +65.8 / +11.2 ps
Top setup SS / hold FF                    +19.4 / +1.3 ps           +43.9 / +8.6 ps
Flat timing, func setup SS / hold FF      +19.4 / +1.3 ps           +43.5 / +8.6 ps
FIFO address and enable (SS)              +692.5 ps                 +660.5 ps
Queue address and enable (SS)             +649.7 ps                 +640.9 ps
FIFO start bit (SS)                       +357.2 ps                 +358.8 ps
Queue start bit (SS), bank-select figure  +238.3 ps                 +293.6 ps
FIFO read data (SS)                       +722.9 ps                 +689.7 ps
Queue read data (SS)                      +704.6 ps                 +694.7 ps
Hold into 780 macro pins (FF)             +16.5 ps                  +17.8 ps
Macro clocks after flop mean (SS)         +24.2 to +38.6 ps         +33.1 to +60.6 ps
Lane IR drop, VDD / VSS                   0.724% / 0.683%           0.283% / 0.260%
Top IR drop, VDD / VSS                    0.801% / 1.085%           0.783% / 1.034%
Summed IR drop, VDD / VSS                 1.525% / 1.768%           1.066% / 1.293%
Lane cells, synthesized / placed          14,554 / 20,163           14,729 / 20,975
Top cells, synthesized / placed           33,556 / 58,888           35,766 / 60,838
Block cells, placed                       220,192                   228,638
core_clk skew across levels, SS/TT/FF     157.8 / 116.9 / 95.9 ps   164.4 / 114.2 / 90.4 ps
========================================= ========================= =========================

The gating saves 38.6 mW a lane and 308.9 mW in the block. The register
files' 22.46 mW a lane still hold the 15 mW that the sign-off adds for the
ten macros. Release 1.3's bank-select groups, its hold into
the macros and its macro clock arrival come from the new
``scripts/bank_select_slack.tcl`` and ``scripts/macro_clock_report.tcl`` run
on its routed lane (07:54 to 07:59); the groups equal those that the Memory
Rebank Note gave for it. Its summed drop adds its lane and ECO top.

6 Not checked
=============

- ``make own-checks-bad`` on the release build (10:41) found one bad input
  that no longer failed: the summed-drop check passed a lane at five times
  its drop, since five times the gated lane's 0.283% and 0.260% and the
  top's drop make 2.20% and 2.33%. Every other check failed on its bad
  input, the gate check among them (18 of 20 with one macro's enables
  swapped). The bad input now gives the lane the whole 3% on each rail, and
  the check fails on it (4.03% on VSS); the whole target passed again at
  10:50, with the scripts and tests of commit 5cfe9fa: "own-checks-bad:
  PASS, every check failed on its bad input".
- The register file has a typical-only model, so every power figure of the
  register files and every path that touches a macro is an estimate.
- A mutant that holds a gate's enable high would change only power, not an
  output, so the locked testbench cannot kill it. None was drawn in these
  runs; such a survivor would stand in the ``lane_mutants`` row.
- The own check of the gates does not look at their test enable pins, which
  the sign-off's scan and shift-mode timing cover.
- The gate and buffer powers of the prediction (section 1) come from one
  session of the static timer that the project does not keep.
