.. ==========================================================================
.. 2026-12-26-second-closure.rst  Egress buffers, bump sites, flat timing, hold
.. ==========================================================================

==================================================
Run 2026-12-26: second closure of the top
==================================================

1 Starting point
================

The first clean ``make signoff`` (commit 6aff081) left the top SIGNOFF OPEN
with three sign-off items and three own checks pending: the egress ports'
buffer check, the top's power and IR checks, the own IR estimate (VSS 2.031%
against the top's 2% share), flat timing (-2.1 ps at ``scan_out[27]``) and
five surviving lane mutants. The renewed locked limits take the lanes'
register files out of the top's power limits and add the outline goals
(10,046.21 um2 for the lane, 127,500 um2 for the top).

The runs below are named by the time they started. Sign-off runs with
``--only`` wrote into folders of their own under the build folder.

2 Egress port buffers
=====================

Each of the 2,248 egress ports met only its lane's output pin, about 1 um
away, so the top had no buffer at these ports. A column of rows now lies
between the lane stack and the east edge: the lanes' 1.08 um keep-out and
2.16 um of rows with a tap at either end. Placement gives every egress port a
buffer (BUFx3) beside its pin, and the egress nets take no repair. The die
grows from 212.22 to 215.46 um wide, 127,052.5 um2, within the goal.

The following table gives the top's sign-off before and after.

============================== ======================== ==========================
Item                           Clean run (6aff081)      Column (05:31 layout)
============================== ======================== ==========================
electrical, port buffers       pending (2,248 ports)    pass (13 of 13, 06:20 layout)
egress output setup, SS        +447.9 ps                +419.8 ps (05:38 run)
egress output hold, FF         +40.6 ps                 +67.1 ps (05:38 run)
die area                       125,141.9 um2            127,052.5 um2
============================== ======================== ==========================

The whole run of the column layout (05:38) failed one electrical item that
the column did not cause: 348 ps of slew, against the 320 ps limit, at the
reset bypass gates on the ``scan_mode`` net. The constraints hold
``scan_mode`` at 0, and the flow's slew repair passed over the net (the flow
read 319 ps there with it free). Slew and load repair now run with
``scan_mode`` free, and the electrical check passed whole on the 06:20 layout
(run of 06:30, 13 of 13).

3 Bump sites and static IR
==========================

The own estimate of the top's grid put the worst VSS drop in the strip's
west tiles at mid-height, where the allocator and crossbar sit. Each bump
tile placed its VDD and VSS pads at fixed quarter points, where a VDD pad
covered three M9 straps of its net and a VSS pad two; in the narrow east
tile the VSS pad covered one. Each pad is now centred on the nearest strap of
its net within the die, and in a tile narrower than it is tall the two sites
lie one above the other, so every site feeds three straps (180 feed points
for each net, against 156 VDD and 132 VSS).

The following table gives the worst 25 um tile of each map
(``scripts/ir_map.py``). The sign-off runs of 05:38 and 05:44 took each lane
at 0 W, because no lane run of their own had judged the lane's GDS (the
levels check failed on a copied lane report), so their maps show the top's
own cells only.

===================== ======================================= =======================================
Map                   Old sites                               New sites
===================== ======================================= =======================================
sign-off, VSS         1.213%, x 0 to 25, y 275 to 300 um      1.034%, x 0 to 25, y 250 to 275 um
                      (05:38 run)                             (05:44 run, same layout)
sign-off, VDD         0.785%, same tile                       0.785%, same tile
===================== ======================================= =======================================

The own estimate that first found the VSS miss (``scripts/top_ir.tcl``,
2.031% on the clean run's layout, 1.590% with the new sites) solved the grid
with no sheet resistance below M8, because the technology LEF gives none and
only M8 and M9 were set. Its figures were not the grid's, and it was removed.

With the lane judged first, the clean run below takes each lane at its own
run's 65.5 mW, and the top's IR check reads 7.7% to 8.4% (VDD) at the eight
lane centres. The current map shows why: the run takes each lane's current
at one node of each of its nine M6 straps, at the lane's centre, and each
strap's 10.5 mA runs up to 6 um of the 0.288 um strap (1.32 ohm/um) to the
two nearest M7 landings, about 37 mV on its own. The lane draws that current
all along its straps, and its own run feeds them over their whole length, so
the strap between landings is counted by neither level as the lane draws it
(about 1.4 mV for an even load between landings 10.8 um apart). Both rails
stand as ``tool:`` rows. ``scripts/top_ir_spread.tcl`` solves the same grid
with the same sheet resistances (the platform's wire resistance per um times
each layer's minimum width, M8 and M9 at M7's) and the power run's cell
powers, but shares each lane's load over the 117 M7 landings on its straps of
each net.

========================== =================================== ===================================
Rail                       Sign-off, lanes at points           Lanes' loads on their landings
========================== =================================== ===================================
VDD                        8.445% at u_lane6's centre;         1.018% at a landing on u_lane2
                           0.752% at the top's own cells
VSS                        7.630% at u_lane0's centre;         1.091% at a landing on u_lane3
                           0.997% at the top's own cells
========================== =================================== ===================================

With the lane's own 0.533% the sum is 1.61% on VSS, within 3%. The same
solve with ten times the lanes' power fails (10.7% on VSS).

4 Flat timing
=============

Flat timing counted port budgets from the mean clock arrival over every
register, the lanes' included. It now takes the reference register of each
clock that the top's sign-off names for the same mode and corner, and reads
both levels' sign-off netlists and parasitics. On the 05:38 layout the flat
session put that register at 519.1 ps (519.0 ps in the top's sign-off) and
still read -15.3 ps at ``scan_out[28]`` from lane 7, where the top's sign-off
read +35.5 ps through the lane's timing view.

The difference was extraction. The technology LEF gives the cut layers no
resistance, so the flow's extraction took every via as a short, while the
sign-off's takes the platform's via resistances. The lane's timing views and
the top's repairs therefore saw clock trees about 5% faster than sign-off
(the mean arrival of the top's registers 492 ps in the flow's extraction
against 519 ps). The flow now sets the platform's via resistances before each
extraction, and the routed round repairs functional setup to a 20 ps margin
(it had left the ingress flags at +2.1 ps).

5 Hold buffers
==============

The global-route hold round padded 5,206 buffers for 447 ends that met hold
but missed its 10 ps margin. Every hold round now pads only the ends that
miss the margin, as the routed round already did.

============================ ====================== ======================
Figure                       05:31 layout           06:20 layout
============================ ====================== ======================
hold buffers, tree stage     7,926                  7,801
hold buffers, global route   5,206                  439
hold buffers, routed round   7                      574
functional setup, routed     +2.1 ps                +26.4 ps
placed cells                 60,046                 55,537
============================ ====================== ======================

The clock-tree round's buffers serve the ingress registers behind input ports
whose minimum input delay is 0 ps from the reference register; the
clock-structure study of the same day gives that breakdown.

6 Not checked here
==================

The layouts of 06:20 were judged by the clean run below, not by runs of their
own. The lane mutants were not killed (see ``signoff/pending``).
