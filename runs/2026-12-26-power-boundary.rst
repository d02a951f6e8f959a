.. ==========================================================================
.. 2026-12-26-power-boundary.rst  Power boundary at the landing sites
.. ==========================================================================

==================================================
Run 2026-12-26: power boundary and release 1.2
==================================================

1 Landing sites
===============

Release 1.1 failed only the top's static IR drop. Its sign-off took each
lane's power at one node of each of the lane's nine full-width M6 strap pins
a net, near the lane's centre, and read 8.44% (VDD) and 7.63% (VSS) there,
while the lane's own run fed the same straps over their whole length. The
strap between landings was counted at neither level.

The lane's supply pins are now the pieces of its M6 straps under the top's
M7 straps. ``flow/lib/landing.tcl`` holds the M7 width, spacing, pitch and
offsets and the lanes' x origin. The top's floorplan places the lanes at
that origin and its grid draws the straps from it, and the lane's final
stage replaces its strap pins by the sites that it computes from the same
values. The top's grid puts the VSS strap of each pair first, so the
crossings lie at 9.18 + 10.8j um (VSS) and 10.27 + 10.8j um (VDD) from the
lane's west edge.

Drawn at the lane's grid stage, the sites changed the lane's layout: the
repairs of the clock-tree stage move cells by the drop that they estimate
from the pins (8 cells moved where 7 had been), the timing views changed, the
top was synthesized again on them and missed hold by 25.4 ps at global
route (13:25 to 13:33). The sites are therefore drawn in the final stage, and
the routed lane, its netlist and its three timing views are byte for byte
those of release 1.1. The special wiring of both grids is the same as in
release 1.1.

2 Lane drop at 117 sites
========================

With 117 sites a net, the lane's sign-off (13:38 to 13:50) failed only ir:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 735 s
           fail drop/VDD: 1.2954 % (at most 1), 9.07 mV at u_fifo_b1_s1.u_macro (70.438, 50.64)
           fail drop/VSS: 1.3367 % (at most 1), 9.36 mV at u_fifo_b1_s2.u_macro (79.024, 50.64)

Compared node by node with release 1.1, the drop rose by a median 0.15 mV,
as estimated for the strap between landings, but by up to 5.3 mV at the
register files. Each draws 2.1 mA near its middle, and ``u_fifo_b1_s1``
(66.2 to 74.6 um) lies between the VDD landings at 64.3 and 75.1 um, so its
current ran up to 5 um along the 0.288 um M6 straps. The top's sign-off on
the same lane abstract (``--only macros,grid,power,ir``, 13:49 to 14:04)
passed: 0.855% VDD and 1.039% VSS.

The top's lane grid now draws M7 straps over each lane at 5.4 um, half the
core pitch and in line with it, and each lane has 234 sites a net. In an
experiment build the lane's sign-off IR read 0.724% VDD and 0.683% VSS
(14:04 to 14:13), and the top's drc, routing, grid and macros checks passed
on that layout (14:17 to 14:59).

3 Landing check
===============

The top's floorplan check gains ``lanes/landing``: every lane pin site must
lie under an M7 strap of its net, with an M6 to M7 via array inside it. The
placed tops read ``0 of 1872`` and, at the 5.4 um pitch, ``0 of 3744`` sites
without a landing. Its bad input, ``tests/moved_straps.py``, moves every M7
supply strap of the good grid 2.7 um east (half the landing pitch) with its
V6 and V7 arrays:

.. code-block:: text

   FAIL lanes/landing  3744 of 3744 supply pin sites without an M7 landing and via array
                       {u_lane0/VDD (74.796, 70.305) no strap no via} ...

With the single pitch, the same check failed on all 1,872 sites of a grid
built with the M7 offset moved by half a pitch (13:30). The grid generator
itself stops on moved offsets at 5.4 um (PDN-0179, the lanes cut off), so
that bad input is made from the good grid.

4 Clean sign-off
================

The clean ``make signoff`` of commit 52e6efe in a fresh clone with an empty
build folder ran from 14:17 to 15:59 and recorded its figures.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 953 s
   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 2256 s
   PASS  clocks       16 of 16 items passed, 3607 s
   SIGNOFF PASS replay_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir_total: PASS, worst rail VSS 1.75% of the supply (lane plus top sign-off), limit 3%
   own-checks: PASS

The following table gives the figures before and after. The worst nodes come
from ``scripts/ir_map.py`` on the sign-off's voltage maps. The middle column
is the lane of section 2 and the top's ``--only`` run on it.

=============================== =========================== ====================== ===========================
Figure                          Release 1.1                 Sites every 10.8 um    Release 1.2 (clean run)
=============================== =========================== ====================== ===========================
Lane drop, VDD                  0.533%, u_fifo_b1_s0        1.295%, u_fifo_b1_s1   0.724%, u_fifo_b1_s2
Lane drop, VSS                  0.519%, u_fifo_b1_s0        1.337%, u_fifo_b1_s2   0.683%, u_desc_b1
Top drop, VDD, at the lanes     8.445%, u_lane6 (59.1 mV)   0.855%, u_lane2        0.716%, u_lane2 (5.0 mV)
Top drop, VDD, own cells        0.752%                      0.807%                 0.789%
Top drop, VSS, at the lanes     7.630%, u_lane0 (53.4 mV)   0.898%, u_lane0        0.737%, u_lane0 (5.2 mV)
Top drop, VSS, own cells        0.997%                      1.039%                 1.069%
Lane plus top, worst rail       1.61% (own stand-in)        not run                1.75% VSS
Top setup, SS                   +53.9 ps                    same layout            +41.1 ps
Top hold, FF                    +7.4 ps                     same layout            +1.4 ps
Top placed cells                55,537                      same layout            57,824
Top power, TT                   556.5 mW                    556.5 mW               557.1 mW
Flat timing, early capture, SS  +2.1 ps                     not run                +3.5 ps
Skew across levels, SS / FF     151.8 / 92.8 ps             not run                157.8 / 95.9 ps
=============================== =========================== ====================== ===========================

The denser M7 over the lanes changed the top's placement and tree. The top
met every budget, but its hold margin at FF fell to +1.4 ps, in the sign-off
and in flat timing, from the input ``time_now[3]`` to its pin register
``u_time_base.time_pin[3]`` against the input's port budget.

5 Release run and hand-off
==========================

The release run, ``make signoff SIGNOFF_RUN=--release`` of commit 32b9cde
(the clean run's commit and its recorded figures) on the same build, ran
from 16:00 to 17:05. No stage was rebuilt.

.. code-block:: text

   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS replay_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS replay_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS

``make handoff`` on that build (17:06 to 17:07) wrote 23 files with the
lane's new abstract, and the withdrawn-macro check passed on its 22 views;
``make handoff-bad`` failed it on the planted copy as it should. After the
rebank note cited release 1.2, ``make handoff`` ran again on the same build
and copied only the note. ``make
own-checks-bad`` ran on the same build (17:07 to 17:12); every check failed on
its bad input, the landing check on 3,744 of 3,744 sites and the IR sum at
4.48% with a lane at five times its drop.

6 Not checked
=============

The top's hold margin of +1.4 ps at FF was not widened; the release bars
accept it, and it is named in the README. The lane's register files are
taken at 1.5 mW each, as the limits state, and the drop at their own pins
inside the macro is not modelled.
