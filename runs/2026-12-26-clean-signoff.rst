.. ==========================================================================
.. 2026-12-26-clean-signoff.rst  make signoff from clean checkouts
.. ==========================================================================

=============================================
Run record: make signoff from clean checkouts
=============================================

1 First run
===========

``make signoff`` ran in a fresh clone of commit 79573c4 with an empty build
folder, from 01:17 to 02:27 UTC on 2026-12-26. It rebuilt the lane to GDS and
its views (01:17 to 01:19), judged it (01:19 to 01:33), rebuilt the top to GDS
(01:33 to 01:39), judged it (01:39 to 02:27) and ran the own checks.

The lane's run gave SIGNOFF PASS: setup +83.0 ps (SS), hold +10.7 ps (FF),
IR drop 0.533%, 20,163 placed cells, die 10,046.2 um2. The top's layout came
out the same as the working tree's of 00:56 (functional setup +7.8 ps and
hold +7.3 ps in the flow, 60,797 cells). Its run ended:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 363 s
   PASS  slack        42 of 42 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 629 s
   OPEN  power        0 of 1 items passed, 738 s
   OPEN  ir           0 of 1 items passed, 738 s
   PASS  lvs          7 of 7 items passed, 877 s
   PASS  drc          3 of 3 items passed, 2078 s
   FAIL  exceptions   2 of 3 items passed, 2555 s
           fail paths: 1 of 16 exceptions match no path in any mode: set_max_delay at constraints/replay_top/func.sdc:144
   PASS  clocks       16 of 16 items passed, 2556 s
   SIGNOFF FAIL replay_top (not signed off): 25 passed; failed: exceptions; open: power, ir, electrical

The top's figures: functional setup +7.2 ps at SS (``scan_in[28]`` to
``u_lane7/scan_in[0]``), +165.0 ps at TT and +231.5 ps at FF; hold +12.8 ps at
SS and +7.1 ps at FF in both modes; shift setup +6.26 ns; port skew 21.6 ps
against 60.25 ps; clock slew 33.4 ps at TT; 33,394 logic cells from
synthesis and 60,797 placed; die 125,141.9 um2; 1,027,330 um of signal wire;
no router, DRC or LVS fault; coverage 100% of 675 lines and 292 branches;
mutants 29 of 30 and 20 of 20 of the control set.

Own checks: all passed but two, whose scripts were older than their fixes:
the four-state run did not elaborate the reset bypass without the AND-OR and
buffer cell models (fixed in 0275be0), and the summed IR drop had no top drop
to add (the estimate of 52afa86 came after 79573c4).

Diagnoses and fixes:

- The exception bounded ``fab_rst_n`` to ``ahb_hreadyout``. With the reset
  bypass built from cells, ``scan_mode`` at 0 holds the pin itself off that
  port, which then falls through the synchronizer's asynchronous clear, an
  arc that timing does not follow. The bound is removed (ff45ab3).
- The surviving mutant held ``u_reset.u_core_fabric_sync.stage2_n`` at 1 at
  the bypass gate, so that the fabric side never saw the core reset's
  synchronizer assert. The bench asked for ERROR at once only six fabric
  cycles into a core reset, by which time the released-reset register of the
  core domain had also reached the fabric side and hid the fault. The core
  reset test now also reads a core register in the first fabric cycle after
  the assertion, and asks for ERROR at once there too, as the Replay
  Distributor Interface, section 4.1, states.

With the new read, ``signoff run --only mutants`` (02:32 to 02:39) caught 30
of 30 mutants, the former survivor among them, and 20 of 20 of the control
set; the bench passed all 12 runs on the RTL (02:31).

2 Second run
============

``make signoff`` ran again in a fresh clone of commit f50d02c, from 02:39 UTC.
The lane was rebuilt and signed off again (SIGNOFF PASS, same figures). Of
the top's layout inputs only the functional constraints had changed, by the
removed bound, yet the top came out otherwise than in the first run: 64,149
cells, and in the flow functional setup +13.3 ps and hold +2.3 ps after
routing, which left the ECO round idle. The top's run was stopped at 03:33, during DRC,
once slack had failed:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 476 s
   FAIL  slack        38 of 42 items passed, 488 s
           fail hold/func/FF: -0.002627 ns (at least 0), scan_in[36] to
                u_allocator.lane_arbiter[0].credit[3]$_SDFF_PP0_/SI; 1 of 25948 endpoints miss
           (the same end failed hold/func/TT by 0.2 ps, and shift mode alike)
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 698 s
   OPEN  power        0 of 1 items passed, 1102 s
   OPEN  ir           0 of 1 items passed, 1102 s
   PASS  lvs          7 of 7 items passed, 1116 s
   PASS  routing      6 of 6 items passed, 1619 s

The flow timed that path at +6.2 ps. Against sign-off's report, the flow's
capture clock came 4.3 ps earlier, and the rest lay in the wire into the
scan input and the hold time. The ECO round now runs whenever the flow's
routed hold is under 12 ps and pads only the ends that miss that margin,
leaving out the egress ends, which take no repair. On the same routed top it
added 14 buffers, and ``signoff run --only slack,electrical`` (03:23 to 03:33)
passed all 42 slack items, with setup +40.6 ps and hold +7.0 ps; padding
every end near the margin had cost 3,434 buffers.

3 Third run
===========

``make signoff`` ran in a fresh clone of commit 6aff081 with an empty build
folder, from 03:34 to 04:45 UTC: the lane to GDS (03:34 to 03:36), its
sign-off (03:36 to 03:50), the top to GDS (03:50 to 03:57), its sign-off
(03:57 to 04:38) and the own checks. The top's routed ECO round added 14 hold
buffers (64,164 cells). The lane's run gave SIGNOFF PASS with the figures of
the first run. The top's run ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 69 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  crossings    6 of 6 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 234 s
   OPEN  electrical   12 of 13 items passed, 433 s
   PASS  slack        42 of 42 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 573 s
   PASS  mutants      2 of 2 items passed, 581 s
   OPEN  power        0 of 1 items passed, 714 s
   OPEN  ir           0 of 1 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 722 s
   PASS  routing      6 of 6 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1791 s
   PASS  exceptions   3 of 3 items passed, 2396 s
   PASS  clocks       16 of 16 items passed, 2396 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN replay_top (not signed off): 26 passed; open: power, ir, electrical

Top figures: functional setup +40.6 ps at SS (``ing3_eop`` to an ingress
flop), +167.3 ps at TT, +237.8 ps at FF; hold +15.5 ps at SS and +7.0 ps at FF
(``scan_in[33]`` to its first flop); scan outputs +49.4 ps at worst
(``scan_out[28]``); egress output hold +40.6 ps at FF; shift setup +6.09 ns;
clock latency 575 ps, port skew 14.2 ps against 60.25 ps, clock slew 32.4 ps
at TT; 33,483 cells from synthesis (buffers and ties aside), 64,164 placed;
die 125,141.9 um2; 1,063,718 um of signal wire; no router, DRC or LVS fault;
coverage 100% of 675 lines and 292 branches; mutants 30 of 30 and 20 of 20.
The lane's mutants were 29 of 30 and 16 of 20, with the five survivors of all
three runs (listed in ``signoff/pending``).

Own checks (04:38 to 04:45): scan shift of all 40 chains, the four-state run
(650 core cycles, no unknown control output), clock skew across levels
(149.3 ps at SS, 111.9 ps at TT, 92.7 ps at FF; the lanes' registers 13.7 ps
before the top's at SS), SLVT 0%, lane utilization 52.6% and 2.16 um
channels, no withdrawn macro in 165 views, egress buffers and bank-select
slack (+722.9 ps, typical-only macro model, an estimate) passed. Three
failed, and stand in ``signoff/pending``:

.. code-block:: text

   flat_timing func ss: FAIL, setup -2.1 ps, hold 9.7 ps, top from 6_final
   top_ir: FAIL, VDD 1.653%, VSS 2.031% (estimate; lanes at 65.5 mW each, top inputs at 10% activity), over the top's share of 2.0%
   ir_total: PASS, worst rail VSS 2.55% of the supply (lane plus the top's own estimate), limit 3%

The flat miss is at ``scan_out[27]`` from lane 6: the flat session counts the
port budget from the mean clock arrival over every register, the lanes'
included (525.1 ps at SS), where the top's sign-off counts it from the top's
registers (575.2 ps) and meets every scan output. The IR estimate rose from
1.965% on the routed top of 00:56 to 2.031% on this one, which has 3,367 more
cells; it is not yet diagnosed further.
