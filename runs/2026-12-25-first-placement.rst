.. ==========================================================================
.. 2026-12-25-first-placement.rst  First placement of lane and top
.. ==========================================================================

=======================================
Run record: first placement
=======================================

1 Runs
======

``make place-lane`` (19:02) and ``make place-top`` (19:18) placed both levels
from the synthesized netlists of commit 829c677, with scan flops swapped in
and chains stitched by location. Timing is at SS with ideal clocks. The
placement stage ran repair_design but no setup repair.

2 Lane
======

The lane outline came to 138.78 x 69.12 um of core from (2,336.0 um2 of cells
+ 302.8 um2 of scan swap + 2,340.8 um2 of macros) / 0.52. Placement ended at
53.9% utilization and 16,300 cells with setup WNS +67.5 ps and no failing
endpoint. The worst path runs from the port-time input register through the
48-bit start-time adder of the release unit (1,061 ps of arrival). The four
chains hold 1,038 to 1,039 flops. Global routing overflowed on 30 edges of M6
only. A first try with 17.28 um logic channels between the macro columns left
row pieces under 14 um that lost their taps and stayed empty; 18.36 um
channels hold logic.

3 Top
=====

The die is 212.22 x 587.52 um with a 66.96 um strip. The strip width is set by
the vertical lane-bus wires (1,708 wires at 40% of the tracks), not by cells,
whose rows are only 18.5% used. A 53.46 um strip overflowed on 35,956 edges in
the band 100 um either side of mid-height; at 66.96 um 163 edges remain.

Functional setup failed by 222.1 ps (TNS -10.6 ns, 171 endpoints):

.. code-block:: text

   u_lane7 (clock core_clk)  -> scan_out[30] (output port)                      -222.1
   u_time_base.port_adder[1].sum[16] -> u_ingress0.slot_store[0].eligible       -182.0
   u_time_base.time_bus -> u_time_base.port_adder[*].sum                        -111

The scan outputs on the south edge are up to 500 um from the northern lanes,
and no setup repair buffered them yet. The port times are made beside each
lane and cross up to 290 um to the ingress time check in the same cycle as
a 64-bit subtract. One time-bus register fans out over the strip into eight
adders. The flow-mode figure (-1,242 ps) is not a real path: the flow's
constraints left ``scan_mode`` free, which timed the reset bypass into
``ahb_hreadyout``.

4 Fixes that follow
===================

The port times get a registered copy beside the ingress stages, the time bus
a register beside each adder, and both placement scripts a setup repair. The
flow's constraints hold ``scan_mode`` at 0.
