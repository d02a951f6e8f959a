.. ==========================================================================
.. 2026-12-26-cone-eco.rst  Cone ECO of the LEAD register
.. ==========================================================================

==============================================
Run 2026-12-26: cone ECO of the LEAD register
==============================================

The functional ECO of the ingress lead (run record "LEAD register as a
functional ECO") missed setup at SS by 506.5 ps on the ``eligible``
registers with every start cell held. The Replay Distributor Architecture,
section 12.3, orders the steps that close it; this record is its first
step, the cone ECO, with the path budget that comes before it (review row
Q3) and the fixed cone, goals and frozen table (row Q2). The layout runs
below are on the release 1.2 build of the ECO's recording run (lane and top
as released), in a clone of its own, from 22:45 on 2026-12-26 UTC.

1 Path budget
=============

``scripts/eco_path.tcl`` reads the worst SS setup path into the 16
hold-check registers with the sign-off's functional constraints, point by
point, with the places of the fixed registers. It ran at 22:50 on the
start (the release 1.2 top with the released ECO, flow slack -537.6 ps)
and on the scratch new layout of the patched RTL (run record "LEAD
register as a functional ECO", section 3.2). The window is the data
required time less the launch clock's arrival.

=================================== =================== =================== ===============
Part                                Start (ps, um)      New layout          Cone ECO
=================================== =================== =================== ===============
Launch clock, ``check_lane`` CLK    565.1               620.0               locked
Capture clock, ``eligible`` CLK     1,694.0             1,750.3             locked
Adverse skew (launch - capture      76.1                74.7                locked
+ period)
Window (required - launch)          1,080.4             1,126.4             locked
``check_lane`` clock to output      132.2               97.2                its load only
``check_lane`` to ``eligible``      74 um               13 um               locked
Port-time copies (all ports)        x 8.6-55.2,         x 10.3-57.8,        locked
                                    y 235.8-434.3       y 234.8-438.9
The unit's ``capture_time``         y 235.0-252.6       y 337.4-369.0       locked
Select and comparison, cells        1,422.5             945.8               free
Wires between pins                  63.5                18.6                free
Slack                               -537.6              +64.8
=================================== =================== =================== ===============

The locked parts leave 1,080.4 - 97.2 = 983.2 ps, at the register's
clock-to-output with one light load, for the select, the comparison and
the 74 um between ``check_lane`` and ``eligible`` (the new layout has them
13 um apart). The new layout's select and comparison took 964.4 ps, with
64.8 ps of slack left unused, so their logic was not pushed further. The
rest can therefore fit, narrowly, if the ECO's logic reaches the new
layout's speed over the longer distance; the cone run was spent on that
basis.

2 The cone, goals and frozen table
==================================

``scripts/eco_cone.tcl`` (``make eco-cone``) walks the released routed top
(``build/replay_top/pnr/6_final.odb`` of release 1.2) from the data pins of
the 12 ``eligible`` and 4 ``late_valid`` registers back through every
combinational cell to the first register, macro, port buffer or port; clock,
scan input and scan enable pins are not followed. The list it wrote at
22:50, committed as ``eco/lead_cone.txt`` (generated, with its generator
named), holds 3,757 cells and 5,369 nets, with 1,417 registers and 30 port
buffers at its inputs. ``make eco-cone`` queries the top that make builds
again before every ECO layout and fails if the list differs.

The ECO's goals were fixed from these counts before the recorded run
(``signoff/replay_top_eco.toml``): cells moved and cells resized at most
3,757; cells added at most 3,500 (the patch's 1,693 and room for 1,807 cells
of repair); cells removed at most 1,500 (the patch's 1,037 and room for
buffers that the placer's repair takes out of the cone); nets rerouted at
most 11,869 (the cone's 5,369 and the 6,500 that the patch's goal allowed).

The ``[frozen]`` table now keeps the netlist too, besides ports, pins, pin
order, outline, placement and clock trees. ``scripts/eco_frozen.py`` writes
its exceptions in five groups, each with its reason: the gates that the
patch removes (1,037), the new LEAD flops (18), the start cells whose inputs
the patch stage connects anew (92: the 91 changed endpoints and the scan
output buffer of chain 34, which the stitch gives the last LEAD flop), the
cells that the ECO adds, all named ``eco_*``, and the cone.

3 Layout
========

The patch stage is as before. The new cone stage (``cone.tcl``) frees the
patch's cells, the cone's cells that the patch keeps and no others; every
other cell is LOCKED and dont_touch, and so is every net that feeds an
input of a held cell, unless the patch connects that cell anew, so that
held cells keep the drivers of their inputs. It places the free cells again
by incremental timing-driven placement (target density 0.75), keeps each
within 60 um of its place in x and in y, and legalizes within 5 um. A free
gate on a late path (setup slack under the 20 ps margin) whose net also
feeds held cells is cloned: the copy drives the free loads, and the held
cells keep the gate. A held net that misses its slew or load limit and has
free loads gets a buffer beside its driver for those loads, which takes
their load and wire off the held net. The stage then repairs slew, setup and hold on
placement estimates, sizes the drivers of the guarded nets without
buffering them, and routes only the nets whose pins changed. A routed
repair stage (``repair.tcl``) does the same repair, without placement, on
the extracted wires. Each stage fails if any held cell has another driver
at its end. Cells that the stages add are named ``eco_cone_*``,
``eco_clone_*`` and ``eco_repair_*``.

Each run was judged at the routed stages, and the worst paths read before
the next. Times are those of ``make eco`` (UTC); slacks are the flow's
functional setup at SS.

========== ======================================================== =========== ===========
Make eco   What changed                                             Cone stage  Final
========== ======================================================== =========== ===========
22:54      first cone run: 30 um, margin 50 ps, no net guards       n/a         -26.7 ps
22:58      held cells keep their drivers (net guards)               -232.7 ps   -232.7 ps
23:05      the patch stage's own list of rewired cells, scan too    -62.4 ps    -62.6 ps
23:20      the patch reuses only nets of cone, register, port and   -49.5 ps    -48.6 ps
           port-buffer drivers
23:28      setup margin 20 ps, displacement limit 40 um             -7.4 ps     -3.9 ps
23:46      a gate's inputs built before its output is reused        -29.1 ps    -24.5 ps
23:56      late gates on guarded nets cloned (125 clones)           -25.8 ps    -23.3 ps
00:07      displacement limit 60 um (48 clones)                     -17.9 ps    -0.3 ps
02:38      free loads of held nets over a limit behind a buffer at  -17.9 ps    -9.9 ps
           their centre (20 and 16 nets)
02:52      the same buffers beside the held net's driver            +4.9 ps     +4.7 ps
========== ======================================================== =========== ===========

The first run met more of the path but re-drove held cells: repair buffers
went in front of base cells off the cone, which the frozen netlist fails by
name (a trial frozen check with the netlist kept, on the released ECO,
listed 1,633 such changes, for example ``_39379_``, a full adder whose B
input moved to a new buffer). With the guards, the last LEAD flop drove the
scan output buffer of chain 34 and five loads (51 fF, 804 ps slew, -232.7
ps to ``scan_out[34]``), because the buffer's net was held: the stitch's
change was not on the patch's list, and the patch stage now writes the list
of every start cell whose inputs it connects anew (92). The next miss ran
through ``_53765_``, an INVx1 off the cone with seven loads (93 ps), whose
net the patch had reused for the new comparison; the patch now reuses only
nets that registers, blocks, ports, port buffers or cone cells drive. At a
50 ps margin the miss with its margin exceeded 8% of the period, where the
repair takes no costlier steps, and 375 free cells stood at the 30 um
limit; the margin of 20 ps follows from the sign-off reading these register
paths 31 ps better than the flow in the ECO's recording run.

The run of 23:28 met setup in a sign-off of slack alone (+7.9 ps, 23:34 to
23:42), but its proof then failed: the equivalence checker refused the
netlist for a loop of two inverters (``eco_38764`` and ``eco_38763``,
through net ``eco_16109``). The patch had offered a new gate's output for
reuse before building its inputs, and a double inversion, which has the
signature of the net that it inverts twice, took that output inside its own
fan-in. That timing figure is void. The patch now builds a gate's inputs
first (1,675 gates and 18 flops added, 1,037 removed). The worst path then
went through base gates of the select whose nets feed held cells and could
not be buffered, such as an OR4x2 with four loads (78.8 ps); cloning such
gates gave -5.9 ps in the sign-off (slack alone, 00:01 to 00:07), with 221
free cells held at 40 um. At 60 um only 38 were held, and the last run's
flow timing read -0.3 ps.

In the last run (02:52, on the clean build of section 5.1) the placement
moved 5,062 of 5,127 free cells, 9.7 um on average, held 38 at 60 um, and
the placer's repair took out 64; 48 gates were cloned and 20 held nets got
a buffer for their free loads, 2 more in the routed repair. Flow timing at
SS: -837.7 ps after the patch, -40.5 ps placed (estimates), +4.9 ps with
the cone routed, +4.7 ps final; hold +4.1 ps; 58,888 placed cells. The
netlist was proved equal to the patched RTL (``make equiv-top-eco``,
EQUIVALENT, 02:57) and every chain shifts (chain 34 has 1,643 flops).

``scripts/cone_picture.py`` drew the picture below from the two final DEFs
of the clean build, release 1.2's top on the left and the ECO of 02:52 on
the right (the strip from y = 220 to 460 um; cone cells red, the ECO's new
cells yellow, the 16 hold-check registers blue). The cone's cells gather along the ingress units'
registers, and the new cells of the register read and decode lie to the
north, beside the register block.

.. image:: ../doc/images/cone_before_after.png
   :width: 420

4 Frozen check on a bad copy
============================

The frozen table with the netlist kept was seen to fail once on a bad
input: a copy of the ECO's final DEF (the run of 23:28) in which
``u_ingress1.check_lane[7]``, a register off the cone, is SDFHx2 in place
of SDFHx1 (``signoff run --only frozen`` on a scratch configuration naming
the copy, 23:38 to 23:41):

.. code-block:: text

   FAIL  frozen       6 of 8 items passed, 177 s
         fail netlist: 1 changes: u_ingress1.check_lane[7]$_DFFE_PP_ (was SDFHx1_ASAP7_75t_R
         CLK=clkbuf_leaf_203_core_clk.Y D=_55165_.Y SE=rebuffer10338.Y SI=rebuffer16247.Y,
         is SDFHx2_ASAP7_75t_R CLK=clkbuf_leaf_203_core_clk.Y D=_55165_.Y SE=rebuffer10338.Y
         SI=rebuffer16247.Y)

The same run also failed on 22 names of the cone that matched no change,
because the exceptions then listed the whole cone. The check accepts only
exceptions that match a change, so ``scripts/eco_frozen.py`` now lists the
cells of the committed cone that the layout moved, resized, connected anew
or took out (the repair stage writes them), and fails if any of them lies
off the committed cone.

5 Sign-off
==========

``signoff run signoff/replay_top_eco.toml --only slack,frozen`` on the run
of 00:07 (00:13 to 00:19) passed both: setup +5.6 ps at SS, hold +1.6 ps at
FF. The electrical check was not in that run.

5.1 Clean run
-------------

``make signoff`` ran in a fresh clone of commit 165ed93 with an empty build
folder from 00:39 to 02:40 (2026-12-27). Its checkout was moved to commit
468c54c at 00:48, which changes only ``scripts/flat_timing.tcl`` (the
ECO's flat timing read the base's sign-off folder), before the run reached
that check. It rebuilt the lane, the base top and the ECO from the
committed files:

.. code-block:: text

   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS replay_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: PASS
   eco-cone: PASS, the built top's cone equals eco/lead_cone.txt
   SIGNOFF FAIL replay_top_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   flat_timing_eco func ss: PASS, setup 5.6 ps, hold 10.1 ps, top from 6_final
   flat_timing_eco func ff: PASS, setup 251.3 ps, hold 1.6 ps, top from 6_final

The lane's and the base top's recorded figures equal those of release 1.2
(``runs/signoff.csv`` did not change), and the ECO's final DEF is byte for
byte the one of the cone clone's run of 00:07. The ECO failed electrical:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 290 s
         fail slew/func/SS: 64 pins over; worst eco_38953/B1 0.8245 ns (at most 0.32),
         u_crossbar.lane_launch[1].beat[276]$_DFF_P_/SI 0.7681 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst u_registers.lane_rdata_arrival[96]$_DFF_P_/QN
         47.15 fF (at most 46.08)

These were held nets to which the patch had added loads: the guards kept
the repair from buffering them. The register ``lane_rdata_arrival[96]``
drives the scan input of a crossbar flop and the read-data gates that the
patch rebuilt in the north. The ECO stages were then run again on the
clean build (``make eco`` after each fix, ``--only electrical,slack,frozen``
after each): with the free loads behind a buffer at their centre (02:38 to
02:45), slack passed at +1.8 ps but electrical still failed (47 pins at SS,
47.71 fF at the register), since the long wire to the free loads stayed on
the held net; with the buffer beside the net's driver (02:52 to 02:58), all
three passed (02:58 to 03:04):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 271 s
   PASS  electrical   13 of 13 items passed, 330 s
   PASS  slack        42 of 42 items passed, 332 s
   figures: period_ns=1.205 setup_slack_ns=0.019444 hold_slack_ns=0.00126

5.2 Whole sign-off of the ECO
-----------------------------

``signoff run signoff/replay_top_eco.toml --record`` on the rebuilt ECO of
the clean build, from 03:04 to 03:46:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 932 s
   PASS  power        4 of 4 items passed, 950 s
   PASS  lvs          7 of 7 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  routing      6 of 6 items passed, 1507 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       52 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS replay_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check passes, bench (16 of 16, the LEAD cases included), coverage,
mutants, gatesim, equiv, rtl, drc, lvs, electrical and the timing checks
among them; the ECO's 52 figures in ``runs/signoff.csv`` are those of this
run. ``make flat-timing-eco`` on the same folder (03:46 to 03:52) passed in both
modes at SS and FF: functional setup +19.4 ps at SS, hold +1.3 ps at FF. ``make handoff`` then took the ECO's top from this build
(03:52 to 03:53). The ECO alone was then judged by the release bars on the same build
(``signoff run signoff/replay_top_eco.toml --release``, 03:54 to 04:34):
SIGNOFF PASS, its figures within 2% of those recorded.

5.3 Release run
---------------

``make signoff SIGNOFF_RUN=--release`` ran on the same build with the
checkout at commit d76cc67, which changes only documents against 7b44505,
from 04:48 to 06:35 (2026-12-27). Every stage's inputs were unchanged, so
no layout stage ran again; each level was judged whole by the release
bars against the figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS replay_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS replay_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS replay_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat_timing_eco func ss: PASS, setup 19.4 ps, hold 11.1 ps, top from 6_final
   flat_timing_eco func ff: PASS, setup 251.2 ps, hold 1.3 ps, top from 6_final
   flat_timing_eco shift ss: PASS, setup 6147.2 ps, hold 11.1 ps, top from 6_final
   flat_timing_eco shift ff: PASS, setup 6575.7 ps, hold 1.3 ps, top from 6_final

The figures equal the recorded ones: lane setup +83.0 ps at SS and hold
+10.7 ps at FF, base top +41.1 ps and +1.4 ps, ECO +19.4 ps and +1.3 ps
with 557.47 mW. Release 1.3 is declared at commit d76cc67 on this run.

6 Release 1.3 against release 1.2
=================================

=============================== ==================== ==================== =================
Figure                          Release 1.2 top      Release 1.3 (ECO)    Goal or limit
=============================== ==================== ==================== =================
Cone of the hold check          n/a                  3,757 cells,         fixed before the
                                                     5,369 nets           run
Cells moved                     n/a                  3,313                <= 3,757
Cells resized                   n/a                  1,162                <= 3,757
Cells added                     n/a                  2,197                <= 3,500
Cells removed                   n/a                  1,133                <= 1,500
Nets rerouted                   n/a                  10,827               <= 11,869
Placed cells                    57,824               58,888
Synthesized cells               33,493               33,556               <= 36,000
Setup, SS (sign-off)            +41.1 ps             +19.4 ps             >= 0
Hold, FF (sign-off)             +1.4 ps              +1.3 ps              >= 0
Power, TT workload              557.1 mW             557.5 mW             report
Static drop VDD / VSS           0.789% / 1.069%      0.801% / 1.085%      <= 2%
Longest scan chain              1,625 flops          1,643 flops (34)
=============================== ==================== ==================== =================

The release 1.2 figures are those of the clean run's sign-off of the base
top (the same as release 1.2's own runs); the frozen figures compare the
ECO's final DEF with that top.
