.. ==========================================================================
.. integration.rst  Hand-off of the block to chip integration
.. ==========================================================================

=====================================
Integration Notes
=====================================

1 Block
=======

The replay distributor (``replay_top``) is a hard block on ASAP7 that replays
recorded frames on eight 200GbE egress client interfaces. It holds eight
copies of the hardened lane partition (``replay_lane``) and runs on an
830.08 MHz core clock. The network test appliance ASIC carries four of these
blocks. The behaviour at the ports and registers is specified in the Replay
Distributor Interface, and the structure, floorplan and budgets in the Replay
Distributor Specification.

These notes describe release 1.7. It is release 1.6 with the top laid out
anew: the top's layout flow delays each lane's clock pin only as far as the
lane's egress hold needs, and gives the scan outputs' port buffers the drive
of the port load (sections 3 and 5). Release 1.6 has the function of release
1.5, which carries the ``LEAD`` register (Replay Distributor Interface,
section 4.2), register-file clock gates and spare cells for metal-only
changes (section 9), with four repairs at the block's edge: ``ingN_ready``
falls at the assertion of ``core_rst_n``, a held frame is checked again in
every core cycle, a lane releases its head in the cycle in which a new frame
enters its window ahead of it, and a frame that a step back of the port time
leaves 2^18 ps or more ahead is sent at once when the lane finds it so
(Replay Distributor Interface, sections 3.2, 3.5, 5 and 6). The outline,
pins, power grid, port budgets and spare-cell rules are those of release
1.5, and the lane's layout and views are those of release 1.6, so a chip
built for release 1.5 or 1.6 takes release 1.7 without change at the
boundary; the clock arrivals of sections 3 and 5 are new. The figures come
from the clean ``make signoff`` of commit 89c88bd (2026-12-28, 04:55 to
05:49 UTC), and the hand-off views from ``make handoff`` on the same build.
The release run on that build judged both levels by the release bars against
those figures (Mackay-RPD Replay Distributor, section 1).

The following table lists the views that chip integration receives. ``make
handoff`` takes them from the last layouts of both levels and writes a
manifest with the stage, commit and checksum of every file.

=========== ============ ======================================================
View        Levels       Notes
=========== ============ ======================================================
GDS         block, lane  The block's GDS has the eight lanes merged in.
netlist     block, lane  Final Verilog after scan stitching and the last timing repair.
constraints block, lane  One SDC for each mode, ``func`` and ``shift``.
abstract    block, lane  LEF, and one Liberty model for each corner (SS, TT, FF).
parasitics  block, lane  SPEF for each corner.
note        block        Memory Rebank Note.
=========== ============ ======================================================

2 Outline and pins
==================

The die is 215.46 x 589.68 um (127,052.5 um2), with its origin at the
south-west corner. The top's own cells fill a strip along the west edge, the
lanes are stacked to the east of it, and a column of egress port buffers lies
between the stack and the east edge. The following table gives the regions
from west to east.

=============== ================== ==========================================
Region          x (um)             Contents
=============== ================== ==========================================
core margin     0 to 1.08
strip           1.08 to 68.04      top cells, 66.96 um wide
lane access     68.04 to 70.20
lane stack      70.20 to 211.14    ``u_lane0`` to ``u_lane7``, 140.94 x 71.28 um each
egress column   211.14 to 214.38   1.08 um lane keep-out, then 2.16 um of rows
east margin     214.38 to 215.46
=============== ================== ==========================================

Lane k is placed at x = 70.20 um, y = 2.16 + k x 73.44 um, with ``u_lane0``
at the south and 2.16 um channels between the lanes. The stack spans
y = 2.16 to 587.52 um. The sizes are derived in the Replay Distributor
Specification, section 14.2.

The following table gives the pins of each edge.

=========== =========================================== ====== ===== ============================================
Edge        Ports                                       Pins   Layer Placement
=========== =========================================== ====== ===== ============================================
west        ``ing0_`` to ``ing3_``, ``core_clk``,       1,350  M4    centred at mid-height (y = 294.84 um)
            ``core_rst_n``
north       ``time_``, ``ahb_``, ``fab_clk``,           153    M5    over the strip
            ``fab_rst_n``
south       ``scan_``                                   82     M5    under the strip
east        ``egr0_`` to ``egr7_``                      2,248  M4    each level with the lane pin behind it
top face    VDD, VSS                                           M9    bump sites of section 6
=========== =========================================== ====== ===== ============================================

Signals are routed on M7 and below, and M8 and M9 carry only the power mesh.
Every port that switches meets a buffer of the top beside its pin, and the
clock ports meet the root buffers of their trees. Each egress port is driven
by its own buffer in the egress column, which takes the lane's output pin
next to it.

3 Clocks
========

The following table lists the clocks.

========== ======== ===== ==============================================
Port       Period   Edge  Relation
========== ======== ===== ==============================================
core_clk   1.205 ns west  main clock, 830.08 MHz
fab_clk    2.5 ns   north asynchronous to ``core_clk``, 400 MHz
========== ======== ===== ==============================================

The two clocks have no phase relation, and the chip need not relate them,
because every crossing inside the block is synchronized. In shift mode both
clock ports carry the tester's 100 MHz shift clock.

The following table gives the insertion delay from each clock pin in
functional mode, with the BUFx4 driver and the derates of the constraints.
A register range runs from the earliest to the latest arrival over those
registers, and the pin range covers the clock pins of the eight lanes. The
figures come from the own clock-skew check on the
layouts of the clean run. SS is 0.63 V and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 10 27 18 18 27

   * - Corner
     - ``core_clk``, top registers (ps)
     - ``core_clk``, lane clock pins (ps)
     - ``core_clk``, lane registers from the lane pin (ps)
     - ``fab_clk``, registers (ps)
   * - SS
     - 511.6 to 624.5, mean 571.6
     - 306.2 to 397.7
     - 202.9 to 363.7
     - 184.5 to 211.2, mean 197.8
   * - TT
     - 360.2 to 439.0, mean 400.9
     - 219.1 to 274.4
     - 141.9 to 251.9
     - 129.9 to 149.0, mean 139.4
   * - FF
     - 271.0 to 338.4, mean 305.3
     - 169.2 to 205.0
     - 106.7 to 189.3
     - 98.5 to 113.4, mean 105.9

The top's tree reaches the lane clock pins earlier than its own registers by
the lane's insertion delay. The egress ports' hold at FF rests on the lane's
clock arriving late enough, so the layout puts BUFx4 delay buffers ahead of
a lane's clock pin, one at a time, only while the lane's egress ports have
less than 10 ps of hold at FF: at the clock tree stage and again on global
routes. Lanes 0 to 7 have 3, 3, 5, 5, 2, 3, 2 and 1 such buffers, which
leave every lane's egress ports 13.1 ps or more of hold on global routes.
Every delay buffer moves a lane's outputs later against their port budgets,
which counts on the scan outputs of the lanes furthest from the south edge
(section 5). The lanes' mean register arrival is 32.6 ps after the top's at
SS, 21.5 ps after it at TT and 14.1 ps after it at FF, and the skew of
``core_clk`` over the registers of both levels is 249.8 ps, 166.2 ps and
123.3 ps at the three corners. Inside each lane the register files are
clocked through their own clock gates, 31.7 to 63.8 ps after the lane's
flops on average at SS.

4 Resets
========

Both resets are active low, asserted asynchronously and released
synchronously. Each one is released through a two-flop synchronizer in every
clock domain that uses it, four synchronizers in all. ``scan_mode`` bypasses
them in test, so that the tester controls the resets from their pins. The
chip may assert either reset alone, and need not time either one against a
clock, because the block bounds the path from each reset pin to its
synchronizers to one core cycle (1,205 ps). The ports that a reset gates,
``ingN_ready`` for ``core_rst_n`` and ``ahb_hreadyout`` for ``fab_rst_n``,
fall through the synchronizer's asynchronous clear, and the path from the
reset pin to each of them is bounded to one core cycle too, at every corner.
A register that samples such a port sees 0 at every clock edge that comes
at least 1,205 ps after the assertion at the block's pin, plus the chip's
delay from the port to that register and its setup time. The following table gives the minimum assertion length of each
reset, from the Replay Distributor Interface, section 5.

============== ==================== ======================= =====================================
Port           Synchronized into    Minimum assertion       Domain out of reset
============== ==================== ======================= =====================================
core_rst_n     core_clk, fab_clk    16 ``core_clk`` cycles  within 8 ``core_clk`` cycles of release
fab_rst_n      fab_clk, core_clk    8 ``fab_clk`` cycles    within 4 ``fab_clk`` cycles of release
============== ==================== ======================= =====================================

All lanes leave reset in the same cycle. What each reset clears and how the
ports behave during reset are given in the same section of the Replay
Distributor Interface.

5 Port budgets
==============

The following table gives the external delays for which the block is built
in functional mode, as the part of the cycle that lies outside the block. The
minimum external delay is 0 on every port, so hold is checked with no delay
outside the block. Inputs are taken as driven by a BUFx4, and every output
drives 10 fF.

=============================================== ===== ======== ============ =============
Ports                                           Edge  Clock    Input (ps)   Output (ps)
=============================================== ===== ======== ============ =============
``ing0_`` to ``ing3_``                          west  core_clk 540          540
``egr0_`` to ``egr7_``                          east  core_clk              480
``time_now``                                    north core_clk 660
``ahb_``                                        north fab_clk  1,250        1,250
``scan_en``, ``scan_mode``, scan chains 0 to 38 south core_clk 600          600
scan chain 39                                   south fab_clk  600          600
=============================================== ===== ======== ============ =============

In shift mode every port has 3,000 ps in and out of the 10 ns shift period.
The resets have no budget (section 4).

Each budget counts from the clock edge as it arrives at a reference register
inside the block, not at the clock pin. The reference register is the top
register whose clock arrival is nearest the mean arrival over the top's own
rising-edge registers of that clock, found at each corner. The lanes'
registers are left out, because the lanes are macros at the top. Flat timing
of the top with its lanes names the same register. In the clean run the clock
of the ``core_clk`` reference register arrives 581.1 ps after the clock pin
at SS, 410.7 ps at TT and 314.0 ps at FF, and that of the ``fab_clk``
reference register 198.8 ps, 140.8 ps and 107.6 ps after its pin. The chip's
registers on these interfaces must be timed against those arrivals.

The sign-off reads a setup budget against that register's late clock arrival,
for the launch at an input and the capture at an output, and every output
meets its budget in that reading. The worst functional output there is
``ing2_ready``, +178.9 ps at SS, and the worst output of all is
``scan_out[30]`` from ``u_lane7``, +79.6 ps. A timer that takes the
register's early arrival on the capture side of an output reads the outputs
stricter. That reading too meets every budget of both modes at SS and FF.
Its three worst paths at SS end at scan chain outputs of the lanes furthest
from the south edge, within their functional-mode budget of 600 ps:
``scan_out[30]`` by 31.7 ps and ``scan_out[28]`` by 37.1 ps from
``u_lane7``, and ``scan_out[25]`` by 33.4 ps from ``u_lane6``. The scan
chains carry no functional data. In shift mode their budget is 3,000 ps of
the 10 ns period, and the early reading meets every budget of that mode by
6,148.3 ps or more. At FF it meets every functional-mode budget, by 226.0 ps
at the worst. Each scan output leaves the block through a BUFx12f port
buffer, and each lane's clock pin has only the delay that its egress hold
needs (section 3).

6 Power
=======

Power enters the block at bump sites on M9. The die is divided into 50 x 50 um
tiles from its south-west corner, 5 columns by 12 rows, the east column 15.46
um wide and the north row 39.68 um tall. Each tile holds one VDD and one VSS
site, each 16 um across. A site is centred on the M9 strap of its net nearest
to its place in the tile, a quarter of the way across for VDD and three
quarters for VSS, and is kept within the die. Every site then covers three
straps of its net. In a tile narrower than tall, which is every tile of the
east column, the two sites lie one above the other, a quarter and three
quarters of the way up. The layout writes the feed points of the 60 sites of
each net for the IR analysis.

The following table gives the supply pins, the power layers and the share of
the drop of each level.

=========== ======================= ============================================= ========
Level       Supply pins             Power layers                                  IR share
=========== ======================= ============================================= ========
replay_lane VDD and VSS on M6, 234  M1 and M2 rails, M5 and M6 straps             1%
            sites a net
replay_top  VDD and VSS on M9       M7 straps (5.4 um over the lanes) on the      2%
                                    lanes' sites, M8 and M9 mesh of 1.6 um
                                    straps, each net every 6.4 um
=========== ======================= ============================================= ========

The lane's supply pins are the landing sites, the pieces of its M6 straps
under the top's M7 straps, at 3.78 + 5.4j um (VSS) and 4.868 + 5.4j um (VDD)
from its west edge to the straps' centres, on each of its nine M6 straps of
each net. The rest of each M6 strap is wiring inside the lane and an
obstruction in its abstract. A top that uses the lane must land an M7 strap
and a via array on every site, as the floorplan check of this block does.

The static drop limit is 3% of the supply on each rail, counted from the bump
sites. The drops of the two levels add, so the lane holds 1% and the top's
grid 2%, and the boundary between them is at the landing sites. The drop in
the chip above the bump sites is not included. Each register file is taken
at 1.5 mW, and the power estimates and local densities are derived in the
Replay Distributor Specification, section 14.8. The following table gives
the figures of the clean run.

=================== ======= ================================================ ==============================
Figure              Limit   Result                                           Source
=================== ======= ================================================ ==============================
lane static drop    1%      0.283% VDD, 0.260% VSS                           lane sign-off
top static drop     2%      0.741% VDD, 1.026% VSS                           top sign-off
lane plus top       3%      1.024% VDD, 1.285% VSS                           own check, ir_total
=================== ======= ================================================ ==============================

The workload of the power run draws 248.5 mW at TT (557.5 mW in release
1.3), 214.8 mW of it in the eight lanes at 26.86 mW each (65.49 mW in
release 1.3). The register files' clock gates cause the drop: each macro's
clock pins now switch only in the cycles in which it reads or writes, about
19% of the cycles for the data FIFO and 1% for the descriptor queue in the
workload. A recording that keeps the register files busier draws more, up
to the 4.46 mW a macro of clock-pin power that release 1.3 drew in every
cycle. The register-file figures rest on the kit's typical-only model and
are estimates. The top's sign-off shares each lane's power over its 234
sites a net.

7 Scan
======

The block has 40 scan chains, which are stitched in the layout. Scan is full,
except the flops of the reset synchronizers. Chain j of ``u_laneK`` uses index
4K + j, and each chain runs from ``scan_in`` to ``scan_out`` at the same index.
The following table gives the chains, with the lengths that the placement
scan reports of both levels give in the clean run.

============ ============ ============== ========== =========================================
Level        Chains       Scan indices   Clock      Length (flops)
============ ============ ============== ========== =========================================
``u_laneK``  4 each       4K to 4K + 3   core_clk   1,042, and 1,043 on 4K + 1 and 4K + 3
replay_top   7            32 to 38       core_clk   1,663, and 1,664 on 33, 35, 37 and 38
replay_top   1            39             fab_clk    100
============ ============ ============== ========== =========================================

``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in shift mode.
In shift mode both clock ports carry the tester's shift clock at 100 MHz
(10 ns). ``scan_en`` also opens the clock gates, and ``scan_mode`` bypasses
the reset synchronizers. The tester holds ``core_rst_n`` and ``fab_rst_n``
released while it shifts. The longest chain holds 1,664 flops and takes
16.64 us to load. The scan shift simulation of the final netlists passed a
pattern through all 40 chains.

8 Memories
==========

Each lane holds ten fakeregfile_64x64 macros of the new memory release. The
withdrawn fakeregfile_128x64 is not used, and no view of the block names it.
The chip's memory views must come from the new release. The bank maps are
given in the Memory Rebank Note, section 2. Each macro's read and write
clocks pass a clock gate of their own (ICGx1, opened by the macro's read or
write enable and by ``scan_en``) and a leaf buffer, both placed at its clock
pins. In shift mode every gate is open.

9 Spare cells
=============

Both levels carry spare clusters for metal-only changes (Replay Distributor
Specification, section 16). Each cluster holds 14 RVT cells: two NAND2, two
NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer, two scan flops
and a low and a high tie cell. Inputs are tied to the cluster's own tie
cells and outputs are open. The spare flops are sinks of ``core_clk`` and
are on no scan chain. The following table gives the spares at each level.

============ ================ ============== ===============================
Level        Clusters         Cells          Spare flops
============ ================ ============== ===============================
``u_laneK``  19 a lane        266 a lane     38 a lane
replay_top   24 in the strip  336            48
Block        176              2,464          352
============ ================ ============== ===============================

The lane's spares lie inside the hardened lane, so a change that uses them is
made on the lane's own routed database and reaches the block through new lane
views. A change at the top uses the top's own spares, which lie in the strip
between y = 104.45 and 497.96 um, where its ``core_clk`` registers are. The
spares add 0.3 points to the lane's utilization, 52.7% without them and 53.0%
with them in the frozen outline. The procedure of a metal-only change is
given in the Replay Distributor Specification, section 16.1.

10 Known limits
===============

Two limits of replay timing are known. Neither affects the ports' protocols.
A frame that misses its time is sent at once, counted in ``LATE[K]`` and
flagged in ``IRQ_STATUS`` (Replay Distributor Interface, section 3.4).

FIFO space held by an early frame (Design Review, section 3, row C8, open).
A frame may enter its lane up to 150 cycles before it is due, and FIFO space
is reclaimed in order. On a port merged from two streams, an early long frame
therefore keeps the space of every beat written after it. Short frames of the
other stream that are due before it and do not fit wait at ingress, and leave
behind the long frame at its line-free time. Their scheduled start is then
that time, so ``LATE[K]`` does not count them, although they leave after
their capture time. In the testbench run ``merged_reclaim`` a 1,518-byte frame
is followed by 27 frames of 65 bytes of the other stream, due every 3 cycles
up to its capture time: 26 fit in the other 80 beats of the FIFO, and the
last leaves 65.1 ns after its capture time, counted not late.

Sustained short frames (Design Review, section 3, row C9). A lane takes at
most one beat a cycle. A 65-byte frame fills 3 beats, which take 3 cycles to
enter, but it holds the line for only 3,400 ps, 2.82 cycles. A run of
back-to-back 65-byte frames at line rate on one port therefore falls 215 ps
further behind with each frame, however many streams feed the port. The
frames that the source presents ahead of time, within the lead of 150 cycles
and the 128 beats of the FIFO, cover the shortfall for a while. In the
testbench run ``short_frames`` the first 639 frames leave on time and the
640th is late, 2.17 us of line after the first; after that about one frame in
six is late, and each is counted in ``LATE[K]``. Frames of 66 to 70, 97 to
100 and 129 to 130 bytes fall behind in the same way, more slowly. The limit
is derived in the Replay Distributor Specification, section 14.6 (FIFO
depth).

11 Sign-off state
=================

Both levels are signed off: SIGNOFF PASS for the lane and the top in the
clean run of release 1.7 and again under the release bars in its release
run, and every own check of the project passes. The lane meets setup by
67.7 ps at SS and hold by 6.5 ps at FF, the top by 55.5 ps and 9.9 ps. Flat
timing of the top with its lanes meets every budget in both modes at SS and
FF in both readings of the reference register (section 5): functional setup
+50.9 ps at SS as the sign-off reads it, +31.7 ps in the early-capture
reading, and hold +9.8 ps at FF. The worst hold margins are small. The
sign-off pending list holds each open item with its figure, and the status
table of the repository README (Mackay-RPD Replay Distributor, section 1) is
the reference for the current state.
