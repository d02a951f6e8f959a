.. ==========================================================================
.. 2026-12-28-interface-repairs.rst  Interface repairs, release 1.6
.. ==========================================================================

================================================
Run 2026-12-28: interface repairs, release 1.6
================================================

Release 1.5 broke four rules of the Replay Distributor Interface at the
block's edge, and the paths from the reset pins to the ports that they gate
had no bound. Release 1.6 mends the top's ingress stage and the lane's
window and release, adds a test of each fault to the testbench, adds an own
check of the reset-pin paths, and lays both levels out anew with the
outlines, pins, grid, macro placement, clock structure and spare-cell rules
of release 1.5. The runs start on 2026-12-27 at 23:00 and end on 2026-12-28
(UTC), at four threads, on a machine whose build folder was empty at the
start.

1 Faults and fixes
==================

The following table gives each fault, its fix and the test that shows it.
Each test failed on the RTL of release 1.5 (commit d00a822) and passes on the
mended RTL, alone and in the bench lists of both levels, and each turned to
PASS at the commit that mends its fault.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault in release 1.5
     - Fix
     - Test, verdict on release 1.5
   * - ``ingN_ready`` stayed 1 up to the first core edge after
       ``core_rst_n`` fell, and a beat taken at that edge was lost.
     - Ready is gated by the ingress stage's reset (commit f7069b9).
     - core_reset_phases, 24 phases: FAIL, 48 errors
   * - A held frame was checked every other cycle at best, and not at all
       while one-beat unmapped frames followed it. Its first byte reached the
       pins at sop + 35, + 66 and + 318 behind 0, 50 and 300 of them.
     - The check takes the oldest unpassed start of frame in every cycle
       (a022e7d, 4f0dd41).
     - held_recheck: FAIL, 56 errors
   * - No frame was released in the cycle in which an earlier frame entered
       the window ahead of the due head.
     - The window pops entry 1 when the released entry moved there
       (bd578c1).
     - window_entry_release: FAIL
   * - An offset stepped back with frames queued left them due up to the
       step later, holding the FIFO's space, and the new pass stalled.
     - Frames 2^18 ps or more ahead are flagged and sent at once (bd578c1).
     - offset_step_back: FAIL, 11 errors

With the test of ready at every rising edge, the existing core_reset,
fab_reset and ``LEAD`` entries fail on release 1.5 too, which is the first
fault. A random probe of the window alone against a sorted list, 600,000
cycles with 2,566 pops of entry 1 and 16,000 far-ahead inserts, found no
difference, and found thousands on two edited copies of the window (pop of
entry 0 only, far flags ignored). It is not part of the project's checks.

2 Synthesis of the top
======================

The first form of the time check chose its next slot from the hold result
of the current check. Synthesis of the top, whose target is 5% short of the
core cycle, missed that target by 3.5 ps on the path from the checked slot
through the 64-bit subtractor and the choice, and gave 36,367 cells against
the ceiling of 36,000 (release 1.5: 33,944):

.. code-block:: text

   Endpoint u_ingress3.check_lane[7]$_DFFE_PP_/D, slack -3.4922
   Startpoint u_ingress3.check_slot[1]$_DFFE_PP_/CLK, rising edge of core_clk

Choosing the slot from registered state alone, with the hold result only
keeping the checked slot, gave 35,947 cells at -24.4 ps into a slot's
``eligible`` flag, since the three-way select of the slot's capture time
still led the subtractor. With the checked capture time registered when the
check starts, synthesis met its target by 3.6 ps with 35,224 cells, and
the sign-off's count is 35,216. The order of checks is the same in all three
forms.

3 Layout
========

The first layouts (23:11 to 23:17) used the first form of the time check.
The lane met setup by 56.3 ps and hold by 6.3 ps in the flow, and its
logic and timing groups passed in the sign-off (+67.7 ps, +6.5 ps). The
lane's worst path is the one of release 1.5, the capture time into the
descriptor, and the window's new insert paths have 60 ps or more. The
top's logic and timing groups passed at +37.3 ps and +10.6 ps.

The layout of the final RTL (00:03) met the flow's functional setup by
9.0 ps. No lane clock pin needed a delay buffer at global route, since every
lane's egress hold was 14.0 ps or more at FF. Its worst paths in the
sign-off are the scan chains of lane 7:

.. code-block:: text

   setup/func/SS        0.006039 ns, scan_in[30] to u_lane7/scan_in[2]
   output_setup/func/SS 0.0397 ns,   u_lane7/scan_out[2] to scan_out[30]

The chain's first flop inside lane 7 sees the clock at 546.5 ps at SS and
its last at 624.0 ps, and each path crosses about 500 um of the strip to the
south edge. The early-capture reading of flat timing misses on three such
outputs (section 5).

4 Reset pins to gated ports
===========================

``make reset-ports`` runs ``scripts/reset_ports.tcl`` in the static timer
with its preset and clear arcs on, one session a corner, on the routed top
with its parasitics. It failed on a bound of 10 ps, on a copy of the routed
netlist with the gate of ``ing1_ready`` bypassed (path not found) and on a
missing SPEF. With a bound of half a core cycle, the first layouts measured
616.1 ps and 635.7 ps at SS on ``fab_rst_n`` to ``ahb_hreadyout``, most of it
the fabric reset tree behind the synchronizer, so the bound is one core
cycle, as from each pin to its synchronizers. The clean run gave:

.. code-block:: text

   Pin        Port                SS       TT       FF
   core_rst_n ing0_ready       562.3    398.9    299.9
   core_rst_n ing1_ready       652.9    463.0    349.1
   core_rst_n ing2_ready       641.0    456.2    346.4
   core_rst_n ing3_ready       743.2    540.0    419.0
   fab_rst_n  ahb_hreadyout    596.6    412.8    306.7

5 Sign-off
==========

The trial ``make signoff`` without ``--record`` on the build of commit
4f0dd41 (23:52 to 00:50) passed every check of both levels but ``record``,
against release 1.5's figures, and the top's ``levels``, which follows the
lane's verdict. The clean run, ``make signoff`` (``--record``) in a fresh
clone of commit 9464b1e with an empty build folder (00:38 to 01:30), gave
the same layouts and figures:

.. code-block:: text

   SIGNOFF PASS replay_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv.sh: replay_top 6_final.v exit 0
   SIGNOFF PASS replay_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing_early func ss: FAIL, setup -11.6 ps, hold 15.8 ps, top from 6_final
   own-checks: FAIL, flat-timing-early

The sign-off's gate-level runs passed all twelve bench entries, the new
tests among them, on the synthesized and final netlists of both levels from
three random starts and from all ones. Every other own check passed. The
early-capture misses are at
``scan_out[30]`` (11.6 ps) and ``scan_out[29]`` (10.1 ps) from lane 7 and
``scan_out[25]`` (1.3 ps) from lane 6. The ends of lane 7's chain lie too far
apart in clock arrival for a shift of the lane's clock to mend both, and no
layout change was tried for them in this release, so they stand in the
pending list. Four lane mutants survive within the limits (28 of 30, 18 of
20 control). One is new: ``u_window.pop_second`` reset to 1, which is
equivalent at every output, because the window reads the register only with
a pop and no pop comes in the first cycle after reset.

The release run, ``make signoff SIGNOFF_RUN=--release`` on the same build
with the checkout at commit 4eac297 (01:35 to 02:27), judged both levels by
the release bars against the recorded figures:

.. code-block:: text

   PASS  record       53 of 53 items passed, 0 s
   SIGNOFF PASS replay_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS replay_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: FAIL, flat-timing-early

``make handoff`` on that build (02:27 to 02:28) wrote the 23 hand-off files
with the withdrawn macro in none of its 22 views, and ``make
own-checks-bad`` after it (02:28 to 02:33) passed: every own check failed on
its bad input, the three of the reset-pin check among them.

6 Before and after
==================

The following table compares the clean runs of release 1.5 and release 1.6.

=============================== ================ ================
Figure                          Release 1.5      Release 1.6
=============================== ================ ================
Lane setup, SS / hold, FF       +67.1 / +10.1 ps +67.7 / +6.5 ps
Top setup, SS / hold, FF        +27.2 / +9.9 ps  +6.0 / +10.0 ps
Flat setup, SS, sign-off        +26.3 ps         +2.6 ps
Flat setup, SS, early capture   +25.6 ps         -11.6 ps
Lane power / block power, TT    26.91 / 248.72   26.86 / 249.29
                                mW               mW
Top IR drop, VDD / VSS          0.812 / 1.072%   0.762 / 1.042%
Lane cells, synthesis / placed  14,729 / 21,330  15,486 / 21,234
Top cells, synthesis / placed   33,944 / 57,249  35,216 / 61,268
Skew across levels, SS          236.3 ps         190.8 ps
Bank-select slack, SS           +263.6 ps        +237.5 ps
Register-file input hold, FF    +15.4 ps         +17.8 ps
Lane mutants, all / control     29 / 16 of 20    28 / 18 of 20
Reset pin to gated port, SS     not measured     743.2 ps
=============================== ================ ================

7 Not checked
=============

No layout change
was tried for the early-capture misses. The spare cells were not used, since
the repairs change the RTL and both levels were laid out anew, and the
metal-only change procedure of the specification, section 16.1, stays
unapplied. ``make enable-rates`` was not run, so the register files' enable
rates quoted in the specification, section 14.9, are those of release 1.5.
