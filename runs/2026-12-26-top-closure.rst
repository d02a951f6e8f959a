.. ==========================================================================
.. 2026-12-26-top-closure.rst  Closing the top's sign-off misses
.. ==========================================================================

==============================================
Run record: closing the top's sign-off misses
==============================================

1 Starting point
================

The whole top run of 2026-12-25 (started 22:27 UTC) and the partial run of
22:53 left these items open (record 2026-12-25-top-route):

.. code-block:: text

   FAIL  crossings   reset/core_rst_n: fab_rst_n to u_ahb.core_busy ... and 34 more
   FAIL  slack       setup/func/SS: -0.025111 ns, scan_in[25] to u_lane6/scan_in[1]; 5 endpoints
                     output_setup/func/SS: -0.012684 ns, u_lane7/scan_out[2] to scan_out[30]
                     removal/shift/SS: -0.36036 ns, fab_rst_n to u_reset.u_fabric_core_sync
                     hold/shift/SS: -0.32707 ns, u_ahb.request to u_registers.u_request_sync; 49 endpoints
                     output_hold/shift/SS: -0.025617 ns, u_ahb.rdata[12] to scan_out[39]
   FAIL  electrical  port_buffers: 2300 ports meet logic with no buffer or pad between
   ERROR power, ir   power.macro_mw: fakeregfile_64x64 must be a macro of the layout

All runs below are on 2026-12-26 (UTC).

2 Diagnoses and fixes
=====================

Reset crossing
--------------

In the routed netlist ``fab_rst_n`` reached the register port's flops
through an OA222 gate that synthesis had made of the reset synchronizer's
scan bypass and the logic behind it: (~scan_mode | rst) & (scan_mode | q) &
(rst | q), with rst the inverted pin and q the synchronizer's output. With
``scan_mode`` at 0 the gate gives q, but its redundant third term still
joins the pin to the flops, which is what the check traces. The bypass is now
an inverter and an AO22 instance in ``rpd_reset_sync`` (an RTL change after
the freeze, recorded in the specification, section 15). The bench passed
all 12 runs on the changed RTL (``signoff --only lock,design,bench``, 00:14),
and the next partial run on the top passed crossings (00:40).

Shift mode
----------

Three constraints were wrong in shift mode. Chain 39's ports were timed on
``core_clk`` (the output hold miss at ``scan_out[39]``); they are now on
``fab_clk``, as in functional mode. Paths between ``core_clk`` and
``fab_clk`` were timed as synchronous; in shift every scan flop takes its
chain input and no chain crosses between the clocks, so those paths now keep
a one-period bound without a hold check (the 49 hold misses and the removal
misses on the fabric resets). The raw resets had input delays on the shift
clock; the tester holds them released while it shifts, so they are now
unclocked, bounded and without a removal check, as in functional mode (the
port buffer at ``core_rst_n`` had left its synchronizer 72 ps short of
removal in the run of 00:40, and sign-off keeps a hold check on every clocked port).

Port buffers
------------

The placement stage now gives every port a buffer (``buffer_ports``, and
``insert_buffer`` for ``scan_mode``, which is under case analysis), holds them
with ``dont_touch`` and fixes them beside their pins. Without the fixing, an
output buffer stood 30 um from its pin at global route and cost lane 7's scan
output 95 ps; without ``dont_touch``, setup repair turned 17 port buffers into
inverter pairs. The ECO round buffers again any input that lost its buffer.
The egress ports stay as they are: each runs about 1 um from its lane's pin to
the die edge, where no row lies, and the lane's own output buffer drives it.
Sign-off's check takes the lane's pin for logic, so those 2,248 ports stay in
``signoff/pending`` as a ``tool:`` row, and ``scripts/egress_buffers.py``
stands in for them.

Router cures and repair price
-----------------------------

At the top's global route of 2026-12-25 the repair found 9,472 nets "into or
over blocks that need sharper edges" and inserted 8,921 buffers in that step;
these cures answer no limit. Turned off in the top's hook, the top had 62,088
cells at global route (00:33) against 73,351. The routed round of setup repair
then stopped after resizing four cells, because area was priced too high for
the strip's free room; the top's hook lowers that price.

Scan paths of the northern lanes
--------------------------------

Global route at 00:33 left lane 7's scan outputs 78.5 ps short:

.. code-block:: text

   u_lane7/core_clk            381.0
   u_lane7/scan_out[2]         905.8   (524.8 ps inside the lane)
   9 repeaters and the port
   buffer to scan_out[30]     1212.7
   required                   1134.2   slack -78.5 ps

The lane had taken the top's 600 ps scan budget for its own scan pins, which
lie up to 550 um of wire from the south pins. The lane's constraints now keep
its scan chain paths 300 ps inside it (900 ps at the lane pins), and the top's
hook puts the lanes' scan port paths on M6 and M7. The rebuilt lane (00:37)
brought ``scan_out[2]`` from 562.8 to 450.6 ps after the lane's clock edge.

Slew
----

Sign-off's extraction put one routed net at 373 ps against the 320 ps limit
(00:40) where the flow's saw none over. The top's slew repair after global
route and in the ECO now keeps 10% of each limit in hand.

3 Runs
======

================ ========================================== ========= ================= ======
Time             Run                                        Func WNS  Hold (ps)         Cells
================ ========================================== ========= ================= ======
00:29 to 00:37   top, all stages, port buffers fixed        -104.4    +2.6              62,088
00:40 to 00:48   signoff --only on that top, new lane views -26.8     -72.5 (removal)   62,088
00:34 to 00:37   lane, scan budget 900 ps                   +60.7     +9.8              20,163
00:41 to 00:54   lane, whole sign-off                       +83.0     +10.7 (FF)        20,163
00:50 to 00:58   top, all stages                            +7.8      +7.3              60,797
00:58 to 01:12   signoff --only on that top, stopped        met       met               60,797
================ ========================================== ========= ================= ======

Figures of the flow are at SS with ``scan_en`` held at 0; sign-off figures are
its own. The lane's whole run gave SIGNOFF PASS: setup +83.0 ps (SS), hold
+10.7 ps (FF), IR drop 0.533%, 20,163 placed cells, die 10,046.2 um2.

The partial run of 00:58 (placement, structure, crossings, grid, routing,
slack, electrical) passed every item but one:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2248 ports meet logic with no buffer or pad between: egr0_data[0], ...
   PASS  routing      6 of 6 items passed

and slack passed all its items, leaving its pending row to be removed. The
run was stopped before its clock, constraint, exception and goal checks
ended, once the rule that a clocked port keeps its hold check showed the
resets' shift-mode exception to be wrong; a partial run of those checks
followed on the changed constraints (section 5).

4 Own checks on the rebuilt top
===============================

- Flat timing of the top with its lanes (``make flat-timing``, 00:59): func
  setup +4.6 ps and hold +19.2 ps at SS, setup +242.3 ps and hold +10.2 ps at
  FF; shift hold +19.2 ps (SS) and +10.2 ps (FF). All pass; at 23:00 the day
  before functional setup was -64.4 ps and shift hold -366.9 ps.
- Clock insertion and skew (``scripts/clock_skew.tcl``, 00:58): ``core_clk``
  reaches the top's registers after 527 to 629 ps at SS and the lanes' after
  a pin arrival near 330 ps and 196 to 326 ps inside the lane; the skew across
  levels is 141.4 ps at SS, 107.4 ps at TT and 90.6 ps at FF, with the lanes'
  registers 1.7, 5.6 and 7.5 ps after the top's on average. ``fab_clk`` skew
  29.5 ps at SS.
- Egress buffers (``scripts/egress_buffers.py``, 00:59): all 2,248 egress
  ports meet one lane pin, and the lane's 281 egress outputs each come from a
  buffer of their own.
- Summed IR drop (``make ir-total``, 01:18): the own estimate of the top's
  grid gives VDD 1.648% and VSS 1.965%; with the lane's 0.533% and 0.519% the
  worst rail is VSS at 2.48% of the supply, within 3%.
- Each new check failed on its bad input (``make own-checks-bad``, 00:59 and
  01:19): a lane copy with one clock pin tied off, a lane copy whose egress
  buffer is an inverter, and a lane report with ten times the power.
