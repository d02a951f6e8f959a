.. ==========================================================================
.. integration.rst  Hand-off of the block to chip integration
.. ==========================================================================

=====================================
Integration Notes
=====================================

1 Block
=======

The replay distributor (``replay_top``) is a hard block of about 200 x 620 um
(estimate) on ASAP7, with eight copies of the hardened lane partition
(``replay_lane``) stacked on its east edge. The ASIC carries four of these
blocks. The block's behaviour at its ports and registers is specified in the
Replay Distributor Interface, and its structure, floorplan and budgets in the
Replay Distributor Specification.

The following table lists the views that chip integration receives. Each view
is built by make from a clean checkout of the repository and the installed
tools, and none is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - View
     - Level
     - Notes
   * - GDS
     - block, lane
     - The block's GDS has the eight lanes merged in.
   * - netlists
     - block, lane
     - Final Verilog netlists after scan stitching and the last ECO.
   * - constraints
     - block, lane
     - One SDC for each mode, ``func`` and ``shift``, in
       ``constraints/replay_top/`` and ``constraints/replay_lane/``.
   * - partition abstract
     - lane
     - LEF of ``replay_lane``, and one Liberty timing model for each corner
       (SS, TT and FF).
   * - parasitics
     - block, lane
     - SPEF for each corner, extracted from the routed layout.
   * - documentation
     - block
     - Replay Distributor Specification, Replay Distributor Interface, Memory
       Rebank Note, Design Review and these notes.

2 Pins and interfaces
=====================

Every port name starts with the prefix of its interface. The ports and their
behaviour are listed in the Replay Distributor Interface, section 2. The
following table gives the edge of each interface and the external delays
that the block is built for, in functional mode.

====================== ===== ========== ===================================
Ports                  Edge  Clock      External delay
====================== ===== ========== ===================================
``ing0_`` .. ``ing3_`` west  core_clk   540 ps in and out
``egr0_`` .. ``egr7_`` east  core_clk   480 ps out
``time_``              north core_clk   660 ps in
``ahb_``               north fab_clk    1,250 ps in and out
``scan_``              south both       3 ns in and out of 10 ns (shift)
====================== ===== ========== ===================================

The ingress pins are centred at the block's mid-height, and the egress pins of
port K lie beside lane K, with ``egr0_`` at the south. ``core_clk`` and
``core_rst_n`` are on the west edge at mid-height, and ``fab_clk`` and
``fab_rst_n`` on the north edge near the ``ahb_`` pins. Signal pins are on M7
or below.

Every input and output of the top meets a buffer of its own beside its pin,
except the clock ports, which meet the roots of their clock trees, and the
egress ports: each ``egrK_`` pin is wired straight to the same pin of lane K,
about 1 um away, where the lane's own output buffer drives it. In functional
mode the scan ports are also held to a 600 ps budget in and out.

3 Clocks
========

The following table lists the clocks.

========== ======== ========= ==============================================
Port       Period   Edge      Relation
========== ======== ========= ==============================================
core_clk   1.205 ns west      main clock, 830.08 MHz
fab_clk    2.5 ns   north     asynchronous to ``core_clk``, 400 MHz
========== ======== ========= ==============================================

The two clocks have no phase relation, and the chip need not relate them,
because each crossing inside the block is synchronized. In shift mode both
clock ports carry the tester's 100 MHz shift clock. The external delays of
section 2 are counted from the mean clock arrival at the block's registers.

4 Resets
========

The following table lists the resets.

============== ========== ===================================================
Port           Domain     Behaviour
============== ========== ===================================================
core_rst_n     core_clk   active low, asserted asynchronously, released through a synchronizer in the block
fab_rst_n      fab_clk    active low, asserted asynchronously, released through a synchronizer in the block
============== ========== ===================================================

The chip may assert either reset alone. What each one clears, its minimum
length and the time after release at which the block accepts traffic are given
in the Replay Distributor Interface, section 5. ``scan_mode`` bypasses both
synchronizers, so the resets are controlled from their ports in test.

5 Scan
======

The block has 40 scan chains, which are stitched in the layout. The following
table gives their numbering. Chain j of ``u_laneK`` uses index 4K + j, and each
chain runs from ``scan_in`` to ``scan_out`` at the same index.

============ ====== ============== ==========
Level        Chains Scan indices   Clock
============ ====== ============== ==========
``u_laneK``  4      4K to 4K + 3   core_clk
replay_top   7      32 to 38       core_clk
replay_top   1      39             fab_clk
============ ====== ============== ==========

``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in shift mode.
``scan_en`` also opens the clock gates. The flops of the reset
synchronizers are not on any chain. While it shifts, the tester holds
``core_rst_n`` and ``fab_rst_n`` released. Chain lengths are given by the scan shift
simulation in the run records.

6 Power
=======

The following table gives the supply pins and layers of each level.

=========== =========================== ========================= ===========
Level       Supply pins                 Power layers              IR share
=========== =========================== ========================= ===========
replay_lane VDD and VSS on M6           M1, M2 rails, M5, M6      1%
replay_top  VDD and VSS on M9           M7 straps, M8, M9 mesh    2%
=========== =========================== ========================= ===========

The top carries signals up to M7, and M8 and M9 carry no signal. Power enters
at bump sites on M9, one VDD and one VSS site in each 50 x 50 um tile. The
block's static drop limit of 3% of the supply on each rail is counted from
those sites and split between the levels as the table gives. The drop in the
chip above the bump sites is not included. Each SRAM is taken at 1.5 mW. The
power estimates and the local densities are derived in the Replay Distributor
Specification, section 14.8.

7 Memories
==========

Each lane holds ten fakeregfile_64x64 macros of the new memory release. The
withdrawn fakeregfile_128x64 is not used, and no GDS, netlist, LEF, Liberty or
DEF of the block names it. The chip's memory views must come from the new
release. The bank maps are given in the Memory Rebank Note.

8 Sign-off state
================

The block is not signed off yet. The project README gives the current state,
the targets against the measured results, and the open items with their best
figures. The run records hold the measured cell counts, timing and drop.

Two faults of the design are open (Design Review, section 3). A frame of more
than about 100 beats that the source presents well ahead of its time is sent
late and counted, and a short-frame port merged from several streams can send
frames late when another stream's large frame arrives early. Both affect only
replay timing, never the ports' protocols.
