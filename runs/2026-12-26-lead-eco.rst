.. ==========================================================================
.. 2026-12-26-lead-eco.rst  Functional ECO of the LEAD register
.. ==========================================================================

==================================================
Run 2026-12-26: LEAD register as a functional ECO
==================================================

1 Flow
======

The ECO adds the LEAD register (Replay Distributor Architecture, section
12.2) to the routed top that ``make final-top`` builds, without a new
layout. The figures below are those of the top of release 1.2 (commit
6544a10 and its successors on this branch, the lane with its supply pins at
the top's landing sites), built in this branch's own build folder. ``make eco`` applies ``eco/lead_rtl.patch`` to a copy of the
sources in ``build/eco/src`` and synthesizes the patched top with the base's
script. Synthesis reads the base run's operator choices, and 30 of its 34
operators were built as before (FLOW-063). The rest of the logic is mapped
anew, so 4,723 of the 28,489 endpoints (register, clock gate and lane
inputs, output ports) came out with another structure than in the base's
netlist.

``scripts/eco_patch.py`` decides which endpoints changed. Leaves pair by
name. An endpoint whose cone simulates otherwise over 3,584 patterns has
changed, and one of like simulation is taken as unchanged only where ABC's
functional reduction proves the two cones equal. The endpoints left
unproved were all in the read path, the AHB decode and the hold compare,
which the patch changes. New cones reuse every routed net of equal structure,
and every net of equal simulated value that the same reduction proves
equal. Gates of the old cones that lose their last load are removed.

The patch stage (``flow/replay_top_eco/patch.tcl``) opens the base's
``6_final.odb``, removes the fill, adds the cells, places each new cell at
the centre of its nets, legalizes with every start cell LOCKED, and routes
again only the nets whose pins changed. Each LEAD flop becomes a scan flop
clocked from the leaf net of the nearest flop on the same clock net, and the
18 flops go to the end of the core_clk chain whose last flop lies nearest to
them. The repair stage (``repair.tcl``) mends slew, setup and hold with every
start cell and untouched net held by dont_touch, and routes the nets it
changed. The base's final stage, GDS merge and picture then run on
``build/replay_top_eco``.

2 Results
=========

The following table compares the base's final top with the ECO, at SS for
setup and at the worst corner of the flow for hold.

=============================== ============= ============= =============
Figure                          Base          ECO, patch    ECO, final
=============================== ============= ============= =============
Functional setup WNS            +28.9 ps      -914.4 ps     -537.6 ps
Functional setup TNS            0             -17.2 ns      -5.7 ns
Hold WNS                        +11.9 ps      +11.7 ps      +11.7 ps
Placed cells                    57,824        58,288        58,391
Router violations               0             0             0
=============================== ============= ============= =============

The patch added 1,429 gates and 18 flops and removed 983 gates. Of the 127
endpoints that changed, 91 were rewired. The functional reduction left 87
endpoints unproved, and these were rebuilt: 32 bits of the register read
data, 32 of the AHB read data, 15 registers of the AHB request decode and 8
``eligible`` registers. The LEAD flops extend chain 34 from 1,625 to 1,643 flops, after
``u_ingress0.slot_store[2].data[20]``, and the chain reaches
``scan_out[34]`` through its scan output buffer as before.
The ECO's netlist is proved equal to the patched RTL (``make
equiv-top-eco``), and every chain shifts (``make scan-shift-top-eco``).

3 Setup of the hold compare
===========================

The sign-off's timing finds 27 endpoints that miss setup at SS: the twelve
``eligible`` registers of the four ingress units (-506.5 to -174.5 ps), the
four ``late_valid`` registers of the same units (-137.1 to -23.7 ps) and
eleven bits of the register read data (-38.0 to -8.2 ps), all of which the
base's flow timing met. The worst path runs from ``check_lane`` through the
port-time select and the 64-bit subtraction to the new 63-bit comparison
with LEAD, in the flow's final report:

::

     565.1 ^ u_ingress1.check_lane[7]$_DFFE_PP_/CLK
    1098.6 v _53765_/Y (INVx1_ASAP7_75t_L)         end of the routed select
    1994.8 v eco_56097/SN (FAx1_ASAP7_75t_L)        subtraction and compare
    2183.1 ^ u_ingress1.slot_store[2].eligible$_SDFFE_PP0P_/D
    1645.5   data required time
    -537.6   slack (VIOLATED)

Synthesis estimated the same path at +45 ps, with 340 ps up to the select.
In the routed top the select alone takes 534 ps, since the port times come
from across the strip, and the base met timing there only because a
comparison with a constant adds a few levels. With the start cells held,
repair can only resize and buffer the ECO's own cells, and it stopped at
-537.6 ps. The miss is therefore one of the RTL's structure, not of the
ECO: even a full new layout would start from an estimate of +45 ps, against
which the base's layout is some 190 ps slower on the select alone.

A trial with the comparison written as an OR of ``difference[62:18]`` and
an 18-bit comparison of ``difference[17:0]`` with LEAD, the same function
in a scratch patch that is not committed, gave +42 ps in synthesis and
-394.0 ps after the ECO's repair, with 1,224 new gates. The form of the
comparison alone does not close the path either. Closing it needs the
comparison to take less of the cycle after the routed select, for example
by moving it out of the cycle of the select and subtraction, which the
architecture's rule that a held frame is checked against the LEAD in use in
each cycle would have to allow. That choice belongs to the RTL.

A third form, committed and then withdrawn, tests D > LEAD as
C - LEAD - 1 - Q >= 0, so that the capture time meets the lead while the port
time is still being selected and one subtraction follows the select. Laid out
as the same ECO on the release 1.2 top (16:20 to 16:32), it missed by 601.6
ps after repair. The worst path left the routed select at 1,160 ps, 595 ps
after the launch, and the new cells added some 1,090 ps more, a ripple of
AO21 and full-adder cells on weak drivers with slews up to 325 ps. The patch
was returned to the first form, and the ECO rebuilt from it (16:37).

On the release 1.1 top, the first stitch of the new flops moved the
functional loads of a repair buffer at the end of chain 34 onto the new
flops, because the buffer also drove the scan output. The equivalence
proof of that netlist failed, with 10,199 points apart, first at ``u_lane0.beat_data[7]``, which is the bad
input on which the proof was seen to fail. The stitch now stops at the first
net towards the port that has other loads.

3.1 Two further forms
---------------------

Two more forms were laid out on the release 1.2 top on 2026-12-26 from
18:49. Each is exact: with each, the bench of the ECO passed every run, the
LEAD cases included (16 of 16 items, both runs between 18:49 and 19:30), and
neither is committed. Both follow from the fact that ``LEAD`` is below 2^18, so D >
``LEAD`` holds when D[62:18] is not zero or when D[17:0] exceeds it.

*Sum in the time base.* Beside each port's ingress copy, the time base
registers the copy's low 18 bits plus the ``LEAD`` register's next value (19
bits), so that the sum stands for the same cycle as the copy, and each
ingress unit compares {a < b, a} with the selected sum (a = C[17:0], b =
Q[17:0]). The patch added 170 flops (152 sums and the 18 LEAD flops) and
2,358 gates, and removed 1,150, with 431 changed endpoints. The sums sit
among the crossbar's registers at mid-height, each read by all four ingress
units, and the incremental detailed route did not converge: from its 14th
to its 41st iteration (some 16 minutes, ending 26 minutes into the route)
it held between 97 and 318 violations, shorts and spacing on M2, M3 and
M5. The run was stopped there, without a
timing figure.

*Bounds from the capture time.* The low bits are compared through two
bounds that come from the capture time and the register alone, ahead of the
select: D[17:0] exceeds ``LEAD`` exactly when b lies below a - ``LEAD``, or
below 2^18 + a - ``LEAD`` when a < b, taken as signed. In the RTL:

::

   wire [19:0] bound_same = {2'b00, low_time} - {2'b00, lead};
   wire [19:0] bound_wrap = {2'b01, low_time} - {2'b00, lead};
   wire        low_wrap   = low_time < low_port;
   wire        ahead_same = ~bound_same[19] & ({2'b00, low_port} < bound_same);
   wire        ahead_wrap = {2'b00, low_port} < bound_wrap;
   wire        low_ahead  = low_wrap ? ahead_wrap : ahead_same;
   wire        ahead      = ~difference[63] & ((|difference[62:18]) | low_ahead);

A one-port copy of this form was proved equal to D > ``LEAD``, with the
register as written, by the equivalence checker with registers free, and
two broken copies (a <= b for the borrow; the bound's sign not looked at)
were refused; those scratch files are not committed. Synthesis estimated
the hold path at +38.9 ps. The patch added 18 flops and 1,882 gates and
removed 1,151; setup was -758.8 ps after the patch and -562.0 ps after
repair (``make eco`` 19:28 to 19:41), worse than the released form's
-537.6 ps in the same flow. The worst path:

::

     562.0 ^ u_time_base.port_adder[7].ingress_copy[0]$_DFF_P_/CLK
    1064.4 ^ _40476_/Y (AND3x2_ASAP7_75t_L)        routed select
    1189.9 v _53385_/Y (INVx1_ASAP7_75t_L)         6 loads, 173 ps slew
    1870.9 v eco_55976/SN (FAx1_ASAP7_75t_R)       carry and sum, new cells
    2072.7 v eco_56010/Y (OR5x1_ASAP7_75t_L)       OR of D[62:18], new cells
    2191.8 ^ u_ingress0.slot_store[1].eligible$_SDFFE_PP0P_/D
    1629.8   data required time
    -562.0   slack (VIOLATED)

The bounds leave the low comparison off this path, but the OR of
D[62:18] needs the bits of the subtraction, which the base's netlist never
formed: its comparison with the constant was built as one operator with
the subtraction. Synthesis therefore rebuilt the subtraction's carry and
sum cells for the ECO (26 of its 42 operators were built as in the base's
run), and these new cells, placed at the centres of their nets among
locked ones, took 1,002 ps after the select where the base's own cells
take some 520 ps. The base cell ``_53385_`` that ends the select gained
the new loads, which it cannot be resized for.

*Release 1.2 comparison kept.* Two more forms (21:17 to 21:38) keep the
release 1.2 comparison B = D > 180,750 as it was, so that its routed cells
can stay: up to 180,750 ps, D > ``LEAD`` is B, or D of at least 0 with its
low bits above ``LEAD``; above it, B and either D[62:18] not zero or the low
bits above ``LEAD``, with the low bits compared through the bounds above.
With D[62:18] as an OR of the difference's bits, synthesis built 34 of its
47 operators as in the base's run; the patch added 1,630 gates and removed
966, and setup was -557.3 ps after repair: the OR needed the subtraction's
sum bits, rebuilt as new cells after the select, and the select's last
base cells slowed under their new loads (150 ps at one AND3 with a 273 ps
slew). Written instead as an equality, D[62:18] is not zero for a D of at
least 0 exactly when C[63:18] differs from Q[63:18] plus the low part's
borrow, with no carry after the select. Synthesis built 30 of 51 operators
as before; the patch added 2,392 gates and removed 932, and setup was
-521.7 ps after repair (``make eco`` 21:29 to 21:38). The worst path now
runs through the base's own carry cells of the subtraction to 1,591.5 ps,
against 1,699.0 ps of clock arrival at the capture, and then through
578 ps of new cells that rebuild the tail of the release 1.2 comparison,
among them three full adders in a row (282 ps). Both forms were proved
equal to D > ``LEAD`` on a one-port copy by the equivalence checker, and the
bench passed on each; neither is committed.

3.2 A new layout from the patched RTL
-------------------------------------

To tell a limit of the RTL from one of the ECO, the top was laid out anew
from the patched RTL (the released form), in a scratch clone of commit
529e8a9 with ``eco/lead_rtl.patch`` applied to ``rtl/`` and the lane's
build of release 1.2 copied in: ``make final-top`` from 20:56 to 21:03
(33,892 synthesized and 56,549 placed cells), then ``signoff run
signoff/replay_top.toml --only slack`` from 21:04 to 21:08:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 250 s
   figures: period_ns=1.205 setup_slack_ns=0.062742 hold_slack_ns=0.007889

Setup holds by 62.7 ps at SS, on the input path from ``ing0_ifc[3]``, and
the hold check is no longer the worst path; the flow's functional setup was
+43.2 ps. The patched RTL therefore meets timing when its cells are placed
with the rest, and the miss is one of the ECO's placement among locked
cells. This layout is not an ECO: every cell of the top moved, so it cannot
be judged against the ``[frozen]`` table, and it was not signed off whole.

3.3 What limits the ECO
-----------------------

Every exact form must tell D in (180,750, ``LEAD``] from D of 2^18 or
more when ``LEAD`` exceeds 180,750, so it reads C and Q over their whole
width after the port-time select. The base's routed netlist holds that
reading only inside its comparison with the constant 180,750, which
synthesis builds as one operator with the subtraction; once the hold's
function changes, synthesis rebuilds at least the tail of that operator,
and new cells placed among locked ones take about twice the time of the
base's. Eight forms have been tried in layout: -506.5 ps at sign-off and
-537.6 ps in the flow (released form), -394.0 ps (OR form), -601.6 ps
(C - LEAD - 1 - Q), no route (sum in the time base), -562.0 ps (bounds),
-557.3 ps (release 1.2 comparison kept, OR of the high bits) and -521.7 ps
(the same with an equality) and -721.5 ps (the next state kept whole,
below). Closing it needs the comparison out of the
select's cycle, which changes when the released design checks a frame, or
a new layout of the top with the patched RTL rather than an ECO, which
meets setup by 62.7 ps (section 3.2).

An eighth form (21:51 to 21:59) kept each ``eligible`` register's whole next
state with the release 1.2 comparison as a kept net, and added the LEAD
terms after it: for a lead up to 180,750 ps a further hold where the low
bits exceed LEAD, above it a release where neither the high nor the low
test holds. A one-port copy was proved equal to D > ``LEAD`` and the bench
passed, but the routed top's next-state nets were not taken by the patch,
synthesis rebuilt the comparison's tail once more, and setup was -721.5 ps
after repair (2,349 gates added, 787 removed).

4 Sign-off
==========

``signoff run signoff/replay_top_eco.toml --only`` with the groups below ran
on the final ECO (15:35 to 15:51 UTC). The following table gives the
verdicts.

============ ========= ====================================================
Check        Verdict   Figures
============ ========= ====================================================
lock         PASS
design       PASS      the patched sources in ``build/eco/src``
size         PASS      33,556 synthesized cells
structure    PASS
equiv        PASS      final netlist against the ECO's synthesis
frozen       PASS      1,550 cells added, 983 removed, none moved or
                       resized, 5,887 nets rerouted
placement    PASS
macros       PASS
grid         PASS
routing      PASS      0 router violations
electrical   PASS
parasitics   PASS
corners      PASS
slack        FAIL      setup, func, SS: -506.5 ps, 27 of 25,994 endpoints,
                       -4.65 ns in all; hold +0.93 ps at FF
goals        ERROR     the ECO's five goals pass; the four bench goals of
                       the limits have no figure without the bench
============ ========= ====================================================

The hold figure at FF is that of ``time_now[3]`` into
``u_time_base.time_pin[3]``, a path of the base outside the ECO's logic.

An earlier run of the same groups (14:57) found the ECO's AHB decode on
nine ``ahb_haddr`` port nets ahead of their port buffers (electrical,
``port_buffers``). The netlist patch now takes a port behind its buffer.
In that run the existing bench failed its registers run, which expects an
ERROR response from 0x010, the address that LEAD now takes. The bench of the
ECO (``eco/lead_bench.patch``) changes that test.

4.1 Whole sign-off on the release build
---------------------------------------

The ECO was then rebuilt with ``make eco equiv-top-eco scan-shift-top-eco``
on the build of the release 1.2 run (17:13 to 17:24; the proof is
EQUIVALENT and the flow's setup -537.6 ps, as before), and the whole
``signoff run signoff/replay_top_eco.toml`` ran on it from 17:24 to 18:07,
with the ECO's bench of twelve runs, the LEAD cases included.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 495 s
   PASS  frozen       7 of 7 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 706 s
   OPEN  slack        41 of 42 items passed, 418 s
           fail setup/func/SS: -0.50654 ns (at least 0), u_ingress1.check_lane[7]$_DFFE_PP_/QN
           to u_ingress1.slot_store[2].eligible$_SDFFE_PP0P_/D; 27 of 25994 endpoints miss
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for replay_top_eco
   SIGNOFF FAIL replay_top_eco (not signed off): 29 passed; failed: record; open: slack

Every check but slack and record passes, among them lvs, ir, power,
routing, clocks and the timing audit. Slack stands open under its pending
row, and the record check fails because no run of the ECO has recorded its
figures; ``make signoff`` records them with ``--record``. The ECO's hold is
+0.93 ps at FF, on the base's path from ``time_now[3]``. Power is 557.5 mW
against the base's 557.1 mW.

4.2 Recording run
-----------------

With the released form back in ``eco/lead_rtl.patch``, ``make eco
equiv-top-eco scan-shift-top-eco`` rebuilt the ECO on the same release 1.2
build (19:44 to 19:52). The layout came out as at 17:24, -537.6 ps and
58,391 cells, and the proof and scan-shift stamps found their inputs
unchanged. ``signoff run signoff/replay_top_eco.toml --record`` then ran from
19:55 to 20:52:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 620 s
           fail setup/func/SS: -0.50654 ns (at least 0), u_ingress1.check_lane[7]$_DFFE_PP_/QN
           to u_ingress1.slot_store[2].eligible$_SDFFE_PP0P_/D; 27 of 25994 endpoints miss
   PASS  frozen       7 of 7 items passed, 866 s
   PASS  drc          3 of 3 items passed, 3349 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       52 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN replay_top_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

The ECO's 52 figures are now in ``runs/signoff.csv``, so a later run
compares with them. Setup is the only open item.

5 Not checked
=============

Release 1.3 is not declared: the ECO misses setup. No clean ``make
signoff`` of the base and the ECO together, nor a release run of them, was
made, and the hand-off still takes the base's top.
