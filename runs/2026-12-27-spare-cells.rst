.. ==========================================================================
.. 2026-12-27-spare-cells.rst  Spare cells for metal-only changes, release 1.5
.. ==========================================================================

===============================================================
Run 2026-12-27: spare cells for metal-only changes, release 1.5
===============================================================

Release 1.4 holds no spare cell, so any fix after the base layers are made
needs every mask again. Release 1.5 adds spare clusters to both levels of
the released design, with the function, RTL, pins, outlines, grid, macro
placement and clock structure as released and the testbench locked
(Replay Distributor Specification, section 16; Design Review, section 6).
Every run below is on 2026-12-27 (UTC), at four threads unless stated.

1 Lane trial at placement
=========================

The lane's placement creates the clusters after the chains are stitched and
the timing repair, and the detailed placer legalizes them with the logic.
The grid query gave 19 clusters (266 cells), and the floorplan report now
gives the utilization with and without them:

.. code-block:: text

   Utilization: (cells 2342.0 um2 + scan swap 302.8 um2 for 4153 flops + macros 2340.8 um2 for 10) / 9592.5 um2 = 52.0%
   Utilization with spares: (4985.5 um2 + spares 30.2 um2 in 19 clusters) / 9592.5 um2 = 52.3%

The first placement (11:50, eight threads) failed the placement check, as
the design review's row P3 foresaw: 4,153 of 4,191 scan flops on a chain
and 38 enables not on ``scan_en``. With the check's spare row in place it
passed (``scan/spares: 38 spare flops, 0 on a chain or off their tie
net``). Placed setup was +98.1 ps and hold -3.1 ps with ideal clocks,
against +98.0 and -3.0 ps in release 1.4. Before any routing, the placed
lane with its spares ran the sign-off's logic group (``signoff run --only
logic`` with its own output folder, the placed DEF standing as the final
one in a scratch build) and the project's equivalence run of CI, both on
the netlist as the flow wrote it:

.. code-block:: text

   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  rtl          6 of 6 items passed, 55 s
   PASS  crossings    2 of 2 items passed, 66 s
   equiv.sh: replay_lane 3_place.v exit 0

Neither refused the spares, so no netlist copy drops anything (row P4).

2 Lane layout
=============

The lane was then laid out to GDS at four threads (11:58 to 12:03), with
the spare flops as sinks of the tree. Every saved stage logged all 266
spares in place and unresized. The routed lane met setup by +66.9 ps and
hold by +11.2 ps in the flow (release 1.4: +60.9 and +12.4 ps), and its
whole sign-off passed (12:03 to 12:19): 26.906 mW, setup +67.1 ps, hold
+10.1 ps.

The lane's tree came out shorter than release 1.4's: 206 buffers against
245, and a median flop arrival at SS, with placement wires, of 286 ps
against 326 ps. Its views pass this on. The minimum clock-tree path of the
Liberty view fell from 248 to 208 ps at SS and from 130 to 108 ps at FF,
and the egress clock-to-output at FF from 200 to 172 ps. A lane tree built
without the spare flops and with them hung on leaf nets afterwards gave a
median of 296 ps, so the change comes from the new placement rather than
from the spare sinks, and the lane keeps its spare flops on the tree.

3 Top layout
============

The top's first layout spread 38 clusters over the whole strip, with the
spare flops as tree sinks. The tree builder gave the spare flops at the
strip's south end and beside the ``fab_clk`` logic at its north end leaf
buffers of their own, up to 138 um from any leaf that clocks a register,
and every strip register came 38 ps later at SS (mean 676.6 ps against
638.4 ps). At global route ``u_lane4``'s clock pin was 200.6 ps ahead of
the strip's mean at FF, against 160 to 177 ps for the others, and its egress
ports missed hold by 33.9 ps, so the route stopped at the flow's limit.

The clusters were then kept between the southmost and northmost of the
strip's ``core_clk`` registers (y = 104.4 to 504.2 um), which gives 24
clusters. That layout stopped at global route too, with every lane's egress
ports 37 to 84 ps short of hold at FF: the lane pins were 194 to 222 ps ahead
of the strip's mean. From the tree stage to global route the strip's mean
arrival at FF grew by 70 ps, against 40 ps in release 1.4, most of it on the
trunk's long wires. The egress nets take no repair, so their hold rests on
the lane clock. The global-route stage now gives each lane whose egress
ports miss the 10 ps hold margin one more delay buffer (BUFx4) ahead of its
clock pin at a time, up to six. With the spare flops still tree sinks, the
lanes took four to six buffers and the routed top missed setup by 4.3 ps at
``scan_out[31]``, from ``u_lane7``. With the spare flops taken off
``core_clk`` before the tree and hung on the nearest leaf net after it, so
that the tree has release 1.4's sinks, the lanes took one or two buffers and
the routed top met setup by +45.9 ps and hold by +12.0 ps in the flow. A
third layout, with 38 clusters over the whole strip as tree sinks and the
same lane delay, met +49.7 and +10.3 ps with 61,507 placed cells against
57,249. It was not taken, because its tree reaches 100 um further than the
released one. The whole sign-off of the chosen top passed every check but
the record, whose bars hold release 1.4's figures (13:04 to 14:00).

The worst setup path of the top is still the functional-mode scan input
into ``u_lane7`` (``scan_in[28]``), +27.2 ps at SS against +43.9 ps in
release 1.4. The lane's shorter tree captures there about 40 ps earlier at
SS, and ``u_lane7`` took one more delay buffer.

4 Sign-off
==========

The clean run was ``make signoff`` (``--record``) in a fresh clone of commit
8c7ae97 with an empty build folder, 13:27 to 14:52, rc 0. Every stage gave
the trial layouts' figures. The spare count that every saved stage writes
to the flow's log ended as follows:

.. code-block:: text

   Spares at 6_final: 266 of 266 in place and unresized, 19 clusters
   Spare flops: 48 on leaf nets, at most 49.6 um from the leaf buffer
   Spares at 6_final: 336 of 336 in place and unresized, 24 clusters

Its verdicts:

.. code-block:: text

   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv.sh: replay_top 6_final.v exit 0
   SIGNOFF PASS replay_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing func ss: PASS, setup 26.3 ps, hold 29.9 ps, top from 6_final
   flat_timing func ff: PASS, setup 234.4 ps, hold 9.9 ps, top from 6_final
   clock_skew ss: PASS, core_clk skew 236.3 ps across levels, lanes' registers 3.0 ps after the top's
   floorplan_targets: PASS, lane 52.6% at the floorplan (target 52 +- 2), 52.9% with spares, widest channel 2.16 um (limit 10)
   ir_total: PASS, worst rail VSS 1.33% of the supply (lane plus top sign-off), limit 3%
   bank_select_hold: PASS, 15.4 ps at FF over 780 timed macro input pins ...
   macro_gates: PASS, 20 of 20 clock pins gated by their own enable, 20 gate test enables from scan_en
   own-checks: PASS

The lane draws 26.91 mW against its goal of 30.1 mW, and the block 248.72
mW against 278.4 mW (estimates on the register file's typical-only model).
The scan shift passed all 40 chains (100 to 1,627 flops), and the placement
check of each level found every spare flop on no chain with its enable,
scan input and data on its own cluster's low tie net (38 in the lane, 48 at
the top). The lane's mutants left five survivors (29 of 30, 16 of 20
control), the kinds of the ``lane_mutants`` row.

The release run, ``make signoff SIGNOFF_RUN=--release`` on the same build
with the checkout moved to commit 67685df (which adds only the recorded
figures and the run table), ran from 14:51 to 15:56, rc 0. No layout stage
and no proof ran again, since their inputs were unchanged. Both levels were
judged by the release bars against the recorded figures:

.. code-block:: text

   PASS  record       53 of 53 items passed, 0 s
   SIGNOFF PASS replay_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS replay_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS

Its own checks gave the clean run's figures, and its lane mutants the same
five survivors. ``make handoff`` on that build (16:00 to 16:02) wrote 23
files, and the withdrawn-macro check found the old macro in none of the 22
views.

The top's synthesis reads the lane's timing view, so the new view gave a new
top netlist: 33,944 cells against 35,766 in release 1.4, with the same RTL.
The lane's floorplan report gives 52.0% without the spares and 52.3% with
them, and the own check's count of the floorplan's cells 52.6% and 52.9%.
The register files' clock pins see 21.9 to 49.6 ps of slew at TT, against
21.9 to 30.4 ps in release 1.4. The six pins at about 49 ps are fed from a
BUFx4 leaf net, whose size the buffer beside the gate takes.

5 Before and after
==================

The following table sets release 1.5 (clean run) against release 1.4 (its
clean run). Power is at TT in the workload, with 1.5 mW added for each
register file.

========================================= ========================= =========================
Figure                                    Release 1.4               Release 1.5
========================================= ========================= =========================
Spare clusters, lane / top                none                      19 / 24
Spare cells, lane / top / block           none                      266 / 336 / 2,464
Spare flops, lane / top / block           none                      38 / 48 / 352
Lane utilization, floorplan report        52.0%                     52.0% without, 52.3% with
Lane cells, synthesized / placed          14,729 / 20,975           14,729 / 21,330
Top cells, synthesized / placed           35,766 / 60,838           33,944 / 57,249
Block cells, placed                       228,638                   227,889
Lane setup SS / hold FF                   +65.8 / +11.2 ps          +67.1 / +10.1 ps
Top setup SS / hold FF                    +43.9 / +8.6 ps           +27.2 / +9.9 ps
Flat timing, func setup SS / hold FF      +43.5 / +8.6 ps           +26.3 / +9.9 ps
Lane power                                26.86 mW                  26.91 mW
Block power                               248.56 mW                 248.72 mW
Lane IR drop, VDD / VSS                   0.283% / 0.260%           0.283% / 0.260%
Top IR drop, VDD / VSS                    0.783% / 1.034%           0.812% / 1.072%
Summed IR drop, VDD / VSS                 1.066% / 1.293%           1.095% / 1.332%
core_clk skew across levels, SS/TT/FF     164.4 / 114.2 / 90.4 ps   236.3 / 159.9 / 119.2 ps
Delay buffers ahead of each lane pin      1                         2 or 3
Macro clocks after flop mean (SS)         +33.1 to +60.6 ps         +28.2 to +102.8 ps
Bank-select figure (SS)                   +293.6 ps                 +263.6 ps
Hold into 780 macro pins (FF)             +17.8 ps                  +15.4 ps
========================================= ========================= =========================

The skew across levels grew because the lane's new tree clocks its
earliest registers about 40 ps sooner at SS, while its register files keep
their arrival. The top's setup margin fell for the same reason (section 3).
Both stay within their limits, and the skew is a reported figure.

6 Not checked
=============

- The metal-only change of the Replay Distributor Specification, section
  16.1, is written down and not applied, since the base carries no change.
  Its ``[frozen]`` run with ``keep = ["base_layers", "pins", "outline"]``
  has not been run.
- The top has 24 clusters, not the plan's 40 or so, because they keep to
  the rows of the strip's ``core_clk`` registers (section 3). The strip's
  south end and its ``fab_clk`` logic at the north end hold no spares.
- The top's spare flops hang on the nearest leaf net after the tree, and
  one of them lies 49.6 um from its leaf buffer. The sign-off's clock and
  electrical checks passed with it, and no slew at the spare flops' clock
  pins was read apart from them.
- ``make own-checks-bad`` ran on the trial build, whose layouts equal the
  clean run's (14:13, rc 0), and again on the release build after the
  hand-off (16:02 to 16:07, rc 0). Every check failed on its bad input,
  among them the placement check on a lane with ``spare_0_SDFHx1_0``
  joined to chain 0 (``FAIL scan/spares``), the gate check on a lane with
  one gate's test enable tied low (19 of 20), and the floorplan targets on
  a lane without spares.
