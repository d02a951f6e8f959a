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
read latency of one cycle. The following table compares the two releases for
one lane.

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

A lane therefore holds 10 macros in place of 5, and the block 80 in place of
40. Each macro sits behind the wrapper ``rpd_sram_64x64``, with the write
mask tied high. From release 1.4 the wrapper gates the macro's read clock by
its read enable and its write clock by its write enable (section 6).

2 Bank maps
===========

2.1 Old map
-----------

The old map was never built, so its instances are named here in the scheme of
the new one. A 7-bit FIFO address ``a`` or queue address ``q`` selects the word
directly. The following table gives the old map of one lane.

=============== ================ ====== ======= ==================
Instance        Store            Bank   Address Data bits
=============== ================ ====== ======= ==================
``u_fifo_s0``   data FIFO        none   a[6:0]  beat [63:0]
``u_fifo_s1``   data FIFO        none   a[6:0]  beat [127:64]
``u_fifo_s2``   data FIFO        none   a[6:0]  beat [191:128]
``u_fifo_s3``   data FIFO        none   a[6:0]  beat [255:192]
``u_desc``      descriptor queue none   q[6:0]  descriptor [63:0]
=============== ================ ====== ======= ==================

2.2 New map
-----------

Bit 0 of the address selects the bank and bits 6 to 1 the word in it. The
following table gives the new map of one lane, with the instance names that
the RTL and the layout flow use.

================= ================ ==== ============== ==================
Instance          Store            Bank Address        Data bits
================= ================ ==== ============== ==================
``u_fifo_b0_s0``  data FIFO        0    a[6:1], a[0]=0 beat [63:0]
``u_fifo_b0_s1``  data FIFO        0    a[6:1], a[0]=0 beat [127:64]
``u_fifo_b0_s2``  data FIFO        0    a[6:1], a[0]=0 beat [191:128]
``u_fifo_b0_s3``  data FIFO        0    a[6:1], a[0]=0 beat [255:192]
``u_fifo_b1_s0``  data FIFO        1    a[6:1], a[0]=1 beat [63:0]
``u_fifo_b1_s1``  data FIFO        1    a[6:1], a[0]=1 beat [127:64]
``u_fifo_b1_s2``  data FIFO        1    a[6:1], a[0]=1 beat [191:128]
``u_fifo_b1_s3``  data FIFO        1    a[6:1], a[0]=1 beat [255:192]
``u_desc_b0``     descriptor queue 0    q[6:1], q[0]=0 descriptor [63:0]
``u_desc_b1``     descriptor queue 1    q[6:1], q[0]=1 descriptor [63:0]
================= ================ ==== ============== ==================

3 Read and write cycles
=======================

The write side writes one beat a cycle, at word ``a[6:1]`` of the four slices
in bank ``a[0]``. A descriptor is written once a frame, in the cycle after
eop, at word ``q[6:1]`` of bank ``q[0]``. The FIFO never reads an entry in
the cycle in which it is written, because a frame is read only after its
descriptor has passed the queue and the window.

The read side reads the first two beats of a frame together, one from each
bank, and every later beat one a cycle, so the packer always has the next beat
a cycle early. For a frame that starts at ``a``, bank 1 receives word
``a[6:1]`` and bank 0 receives word ``a[6:1] + a[0]``, which holds beat ``a``
or ``a + 1``. The following table gives the read cycles, numbered as in the
lane's stage table of the specification (section 7).

===== ================================================================= =========================================================
Cycle Read side                                                         Bank select
===== ================================================================= =========================================================
0     release decision, start address ``a`` of the head frame           ``a[0]`` is known
1     word addresses and read enables of both banks at the macros       ``a[0]`` registered beside them as the start bit
2     both banks return their words, which are registered at the end    the start bit steers the bank of ``a`` to the first word
                                                                        and the other bank to the next word
===== ================================================================= =========================================================

The bank select is one AND-OR gate a bit between the macro's read data and
the read-data register that cycle 2 already had in the architecture. The
macro's read latency is one cycle, as it was for fakeregfile_128x64, so no
stage is added and the release-to-pin latency stays at 5 cycles. The cost is
the gate's delay in the read-data cycle, after a read access of about 218 ps
(typical corner, an estimate).

The descriptor queue is read at most once a cycle into the window, in the
order of its address, so it alternates between its two banks. Its start bit
is registered beside the read and selects the bank's word in the same way.

4 Memory views
==============

The flow's set-up step builds the memory views from the installed ASAP7 kit.
It takes the technology LEF, the standard-cell LEFs and the macro LEFs and
Liberty files into the build tree, leaving fakeregfile_128x64 out, and fails
if any file that it wrote names that macro. No netlist, LEF, Liberty, DEF,
SPEF or GDS of the design may name the withdrawn macro, which is a condition
of acceptance. The check ``scripts/no_withdrawn_macro.sh`` reads every view
of the build and every file of the hand-off folder.

The kit's Verilog model of fakeregfile_64x64 does not have the ports of its
LEF and Liberty, so the design is simulated with a model written from the LEF
pins, with one cycle of read latency.

5 Release-to-pin latency
========================

The testbench's workload test prints the latency of each lane as
``release_latency_lane0`` to ``release_latency_lane7``. The design value
comes from the stage table of the specification, section 7. The measured
values come from the clean run of release 1.6, the ``make signoff`` in a
fresh clone of commit 9464b1e on 2026-12-28 (releases 1.0 to 1.5 gave the
same values). The RTL column comes from the testbench run of the top's
sign-off. The final-netlist columns come from two gate-level runs, each from
all ones and from three random start states: the lane's sign-off runs eight
copies of the lane's final netlist under the top's RTL, and the top's
sign-off runs the top's final netlist with the lanes' RTL.

.. table:: Release-to-pin latency per lane

   ===== ========= ========= ================= =================
   Lane  Design    RTL       Lane final        Top final
   ===== ========= ========= ================= =================
   0     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   1     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   2     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   3     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   4     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   5     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   6     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   7     5 cycles  5 cycles  5 cycles (4 of 4) 5 cycles (4 of 4)
   ===== ========= ========= ================= =================

6 Bank-select slack
===================

``make bank-select`` times the routed lane in functional mode with propagated
clocks and the flow's extraction of the final layout, in one session at the
slow corner (SS, 0.63 V, 100 C) for setup and one at the fast corner (FF) for
hold. The register file has a typical Liberty view only, so the constraints
derate its delays by 1.10 late and 0.90 early, as sign-off reads them, and
every figure below is an estimate. The paths through the bank selects come in
three kinds: the word addresses and read enables into the macros, the start
bit through the select multiplexer, and the read data through it. The
bank-select figure is the worst path that passes through a select cell, one
of the 512 cells after the FIFO's read data or the 64 after the queue's.

From release 1.4 each macro's clock pins sit behind their own clock gates and
a leaf buffer, which clock the macros later than the flops. At SS the macro
clock pins arrive +31.7 to +63.8 ps after the mean over the 4,208 flop clock
pins, the 38 spare flops included (release 1.3: +24.2 to +38.6 ps), and at
FF +15.1 to +31.8 ps (release 1.3: +11.1 to +24.4 ps). The later clock gives
the paths into the macros more setup time and less hold margin, which the
hold repair restores, and gives the read data less time.

The following table gives the worst path of each group at SS, from the own
checks of the clean run of release 1.6 on its routed lane, with release 1.3's
figure beside it. The report
``build/checks/bank_select/bank_select_paths.rpt`` lists the two worst paths
of every group.

=========================== ================================== ================================ ========================================= ========= ===========
Path                        Startpoint                         Bank-select cell                 Endpoint                                  Slack     Release 1.3
=========================== ================================== ================================ ========================================= ========= ===========
FIFO address and enable     ``u_read.fifo_read_address_bank1`` the address register             ``u_fifo_b1_s0.u_macro/raddr_in[0]``      +702.6 ps +692.5 ps
Queue address and enable    ``u_queue.queue_count[7]``         AND2 of the bank-0 enable        ``u_desc_b0.u_macro/ren_in``              +696.6 ps +649.7 ps
FIFO start bit              ``u_read.select_stream_bank``      AO32 of ``stream_word[121]``     ``u_read.stream_word[121]``               +313.0 ps +357.2 ps
Queue start bit             ``u_queue.read_bank``              AO33 of ``entry_release[33]``    ``u_queue.entry_release[33]``             +237.5 ps +238.3 ps
FIFO read data              ``u_fifo_b1_s0`` read data [46]    AO32 of ``first_word[46]``       ``u_read.first_word[46]``                 +715.7 ps +722.9 ps
Queue read data             ``u_desc_b0`` read data [2]        AO32 of ``entry_flags[2]``       ``u_queue.entry_flags[2]``                +660.6 ps +704.6 ps
=========================== ================================== ================================ ========================================= ========= ===========

The start bits drive 256 and 64 multiplexer gates through several stages of
buffers and inverters, which makes the queue's start bit the closest
bank-select path and the bank-select figure (+237.5 ps, release
1.3 +238.3 ps). The read data reaches its register with more than 660 ps to
spare. The report also lists the paths into the start-bit registers, which
load on the release decision. Their worst, +192.8 ps into
``u_read.stream_bank`` (release 1.3: +89.4 ps), runs through the release
comparison of cycle 0 and not through a bank select, so it is not the
bank-select figure.

The following table gives the worst hold at FF into the 780 macro input pins
that have a hold check. The 640 ``wmask_in`` pins are tied high and have
none.

=========== ========== ============= =============
Pins        Count      Worst hold    Release 1.3
=========== ========== ============= =============
raddr_in    60         +20.2 ps      +24.7 ps
ren_in      10         +24.4 ps      +16.5 ps
waddr_in    60         +20.0 ps      +20.8 ps
wen_in      10         +17.8 ps      +19.9 ps
wdata_in    640        +18.8 ps      +20.8 ps
=========== ========== ============= =============
