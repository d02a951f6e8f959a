.. ==========================================================================
.. rebank.rst  Lane memories moved from 128x64 to 64x64 macros
.. ==========================================================================

=====================================
Memory Rebank Note
=====================================

1 Rebank
========

Each lane of the replay distributor keeps a data FIFO of 128 x 256 bits and a
descriptor queue of 128 x 64 bits. The architecture built both from the
two-clock 1R1W fakeregfile_128x64. The new memory release withdraws that
macro, so the lanes are rebanked onto the 1R1W fakeregfile_64x64 at the same
read latency of one cycle. The following table gives the old and new bank maps
of one lane.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - Store
     - Old release
     - New release
     - Bank select
   * - data FIFO, 128 x 256
     - 4 x fakeregfile_128x64, one for each 64-bit slice
     - 8 x fakeregfile_64x64, 2 banks of 4 slices
     - address bit 0, even beats in bank 0 and odd beats in bank 1
   * - descriptor queue, 128 x 64
     - 1 x fakeregfile_128x64
     - 2 x fakeregfile_64x64
     - address bit 0

A lane therefore holds 10 macros in place of 5, and the block 80 in place of 40.
The following table gives the new instances of one lane. A 7-bit store address
``a`` selects the bank with ``a[0]`` and the word with ``a[6:1]``.

=================== ================= ====== ================
Instance            Store             Bank   Bits
=================== ================= ====== ================
``u_fifo_b0_s0``    data FIFO         0      beat [63:0]
``u_fifo_b0_s1``    data FIFO         0      beat [127:64]
``u_fifo_b0_s2``    data FIFO         0      beat [191:128]
``u_fifo_b0_s3``    data FIFO         0      beat [255:192]
``u_fifo_b1_s0``    data FIFO         1      beat [63:0]
``u_fifo_b1_s1``    data FIFO         1      beat [127:64]
``u_fifo_b1_s2``    data FIFO         1      beat [191:128]
``u_fifo_b1_s3``    data FIFO         1      beat [255:192]
``u_desc_b0``       descriptor queue  0      descriptor [63:0]
``u_desc_b1``       descriptor queue  1      descriptor [63:0]
=================== ================= ====== ================

Each instance is the wrapper ``rpd_sram_64x64`` around one macro, with both
macro clocks on ``core_clk`` and the write mask tied high.

2 Read and write cycles
=======================

The write side writes one beat a cycle into the four slices of the bank that
its address selects. The read side reads two beats a cycle, ``a`` and
``a + 1``, which always lie in different banks. In cycle 1 after release each
bank receives a separate word address, ``a[6:1]`` for the bank of ``a`` and
``(a + 1)[6:1]`` for the other, and the start bit ``a[0]`` is registered beside
the addresses. In cycle 2 both banks return their words, and the registered
start bit selects which bank's word is the first beat of the pair. The two
ordered beats are registered at the end of that cycle. The read latency of the
macros stays at one cycle, so the release-to-pin latency of 5 cycles is
unchanged from the architecture.

The bank select sits in the macro read-data cycle, after a read access of
about 218 ps (typical corner, an estimate). It is the path of the rebank that
needs the closest watch at the slow corner.

The descriptor queue is written once a frame, at eop, and read at most once a
cycle into the window, alternating between its two banks by address bit 0.

3 Memory views
==============

The flow's set-up step builds the memory views from the installed ASAP7 kit.
It takes the technology LEF, the standard-cell LEFs and the macro LEFs and
Liberty files into the build tree, leaving fakeregfile_128x64 out. It then
reads every file that it wrote and fails if any of them names
fakeregfile_128x64. No netlist, LEF, Liberty, DEF or GDS of the design may name
the withdrawn macro, which is a condition of acceptance.

The kit's Verilog model of fakeregfile_64x64 does not have the ports of its
LEF and Liberty, so the design is simulated with a model written from the LEF
pins, with one cycle of read latency.

4 Results
=========

The following table gives the release-to-pin latency per lane. The design
value comes from the stage table of the Replay Distributor Specification,
section 7. The measured values come from the testbench's workload run, which prints
them as ``release_latency_lane0`` to ``release_latency_lane7``, in the whole
sign-off run of the lane on 2026-12-25 (started 21:32 UTC) on the frozen RTL.

.. table:: Release-to-pin latency per lane

   ===== ============== ================
   Lane  Design         Measured
   ===== ============== ================
   0     5 cycles       5 cycles
   1     5 cycles       5 cycles
   2     5 cycles       5 cycles
   3     5 cycles       5 cycles
   4     5 cycles       5 cycles
   5     5 cycles       5 cycles
   6     5 cycles       5 cycles
   7     5 cycles       5 cycles
   ===== ============== ================

The following table gives the timing result of the rebank, from the routed
lane partition (final stage of 2026-12-25, 20:59 UTC) at the slow corner (SS,
0.63 V, 100 C) in functional mode with propagated clocks and routed
parasitics, on the paths from the macros' read data through the bank select
to the read-data registers (``make bank-select``, 2026-12-25 21:55 UTC). The
macro's read delay comes from its typical-only Liberty with a 10% derate, so
the figure is an estimate. The worst path runs from ``u_fifo_b0_s1``
through one AO32 gate to ``u_read.stream_word[117]``.

=============================================================================== ========
Figure                                                                          Value
=============================================================================== ========
Worst slow-corner setup slack through the bank selects in the routed partition  +716.2 ps
=============================================================================== ========
