.. ==========================================================================
.. 2026-12-26-clock-structure.rst  Designed core_clk trunk against the stock tree
.. ==========================================================================

==================================================
Run 2026-12-26: top clock structure
==================================================

1 Question
==========

The top's ``core_clk`` tree gave 500 to 650 ps of insertion at SS, and every
picosecond of it costs 5% of OCV on both sides of the lane-bus paths. Two
designed structures were built from the floorplan and compared with the stock
tree at the clock-tree stage and at global route. Each ran on a copy of the
placed database with 4 threads, with the flow scripts of commit 50bc790; no
run went to detailed routing. Insertion and skew come from the own clock-skew
script, fed the stage's netlist and estimated parasitics.

2 Structures
============

Trunk with taps
    A hand-placed trunk down the strip, taps for the strip's registers, and
    the tree builder run on the tap nets alone (``-clk_nets``), with the 40
    gated nets listed. The gated nets were built as separate trees and not
    balanced: the gated registers came 230 ps after the others, and the strip
    spread from 428 to 882 ps at SS. Repair left hold at -268.8 ps and
    functional setup at -45.1 ps after 10,383 hold buffers. Dropped.

Lane trunk beside a strip tree
    The lane clock pins are taken off ``core_clk``, and the tree builder
    builds the strip's tree alone, still balancing its gated branches. The
    lanes get an equal-branch trunk of 10 BUFx16f (root at the west pin,
    repeaters on the two longest legs, half and quarter nodes at the strip's
    east edge, each quarter node driving two lane pins). Delay buffers ahead
    of the strip tree's root, three BUFx4, put the strip 265 ps after the
    lane pins at SS. No per-lane delay buffers.

3 Results
=========

The following table compares the present tree with the second structure on
the placement of the buffered egress column (05:31).

================================================= ================== ==================
Figure                                            Present tree       Lane trunk
================================================= ================== ==================
Strip insertion SS after the tree, min/max/mean   466.8/556.5/507.5  459.3/541.1/500.1
Strip insertion SS / FF at global route, mean     561.7 / 306.0      523.3 / 272.7
Skew within the strip SS / FF, global route       115.7 / 84.9       106.9 / 63.9
Skew across levels SS / FF, global route          148.5 / 96.1       143.9 / 116.0
Lane registers after the strip's at FF, global    -0.7 ps            +39.2 ps
Lane clock pin slew SS, global route              41 ps              61 to 71 ps
core_clk clock buffers                            785                599
Hold buffers, tree stage / global route           8,006 / 4,840      7,875 / 5,417
Functional setup / hold WNS at global route       +3.2 / +10.6 ps    +0.2 / +12.0 ps
================================================= ================== ==================

On the earlier placement of 02:56, whose stock tree was stretched over the
whole stack, the same lane trunk cut the mean insertion by 38 ps after the
tree and 100 ps at global route, and the hold buffers from 10,350 / 8,610 to
7,250 / 5,514.

4 Cause
=======

The lanes set a floor. Each lane's own tree takes 206 to 329 ps at SS behind
its pin, and no trunk from the west pin reaches the far lanes in much under
245 ps, so the strip is clocked near 500 ps with either structure, and the
stock tree on the current placement is already there. The hold buffers do not
follow the insertion. Before repair, 4,120 of the 6,085 ends under the 10 ps
hold margin lie behind the ingress ports, whose minimum input delay is 0 ps
from the reference register, and they carry 96% of the shortfall (215 of
223 ns). Taking 30 ps off the insertion recovers about 3 ps of OCV at each.
The trunk is mostly wire, which slows less than cells from FF to SS, so the
lanes end 25 to 39 ps late at FF and add lane-bus hold buffers at global
route.

5 Decision
==========

The stock tree stays. The designed lane trunk does no better on the current
placement: 7 ps less mean insertion after the tree and 38 ps at global route,
186 fewer clock buffers, but more hold buffers and a later lane clock at FF.
The hold buffers are answered at their cause instead, by letting each hold
round pad only the ends that miss its margin (run record of the second clean
sign-off).

Not checked for the lane trunk: detailed routing, extraction, TT, shift mode
and every sign-off check, among them the clock slew at the lane pins.
