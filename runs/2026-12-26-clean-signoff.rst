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
