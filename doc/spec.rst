.. ==========================================================================
.. spec.rst  Structure, floorplan, clocking and budgets of the block
.. ==========================================================================

=====================================
Replay Distributor Specification
=====================================

1 Design
========

The replay distributor (``replay_top``) sends recorded frames on eight 200GbE
egress client interfaces with the timing at which they were captured. Frames
arrive from the capture-store reader on four 256-bit ingress streams, each
tagged with its recorded interface and a 64-bit capture time. A 32-entry map
assigns each interface an egress port. A 4 x 8 crossbar with a round-robin
allocator steers the frames to eight lanes, one for each port, and each lane
sends a frame when the port's time reaches the frame's capture time. The
network test appliance ASIC carries four of these blocks, one for each group
of eight front-panel ports.

The block is built on ASAP7 under the new memory release, with the core clock
at 830.08 MHz. What is seen at the ports and registers is specified in the
Replay Distributor Interface, which is the contract for the block's edge.

The following table gives the planned size of each level beside the sizes
that were built. The planned figures were estimates until the first
synthesis, and the ceilings are the specification's limits on synthesized
cells. The built figures come from the clean ``make signoff`` of commit
89c88bd (release 1.7): synthesized cells as the sign-off's size check counts
them, and placed cells with the port, clock, hold and repair buffers and the
spare cells, without taps and fill.

============ ====== ========= =========== ======== =========== =======
Level        Copies Planned   Synthesized Placed   SRAM macros Ceiling
============ ====== ========= =========== ======== =========== =======
replay_top   1      18,000    35,216      58,932   0           36,000
replay_lane  8      19,000    15,486      21,234   10          38,000
Block               170,000   159,104     228,804  80
============ ====== ========= =========== ======== =========== =======

The named registers of the top come to about 7,000 flops, so the top may
synthesize above its estimate. A level that is off its estimate at the first
synthesis has its planned size corrected. No logic is added or removed to meet
a size.

2 Levels and partitions
=======================

The top level holds the common logic as flat cells in a strip along the west
edge: ingress stages, the interface map, the allocator and crossbar, the time
base, the register block, and reset and scan distribution. The lane,
``replay_lane``, is a hardened partition. Eight copies, ``u_lane0`` to
``u_lane7``, are stacked on the east edge from south to north. Lane K drives the
egress interface ``egrK_``. Each copy is made by one instantiation statement,
with no parameter override.

The parameter ``WINDOW_DEPTH`` sets the depth of the lane's sorted window and
moves the lane size most. It is 12 at the first synthesis, and is then set,
between 8 and 16, to the value that brings the lane nearest 19,000 cells.

The lane bus from the top to each lane is given one whole cycle of wire. Every
lane input except ``core_clk`` and ``scan_*`` is registered at the lane's west
pins, ``core_rst_n`` included as one stage of the reset pipeline, and each lane
output is driven from a flop. The top launches ``beat_*``, ``port_time`` and
``reg_*`` from flops, and registers ``credit``, ``reg_rdata`` and
``late_event`` on arrival. The following table lists the lane's ports.

=============== ===== ===== ==== =====================================================
Port            Dir   Width Side Description
=============== ===== ===== ==== =====================================================
core_clk        in    1     west core clock, at the middle of the west edge
core_rst_n      in    1     west synchronous reset, active low, from the top's reset pipeline
beat_valid      in    1     west a lane beat is present, at most one a cycle
beat_data       in    256   west frame bytes
beat_time       in    64    west capture time as the ingress stage left it, read at sop
beat_sop        in    1     west first beat of a frame
beat_eop        in    1     west last beat of a frame
beat_empty      in    5     west unused bytes at the top of the eop beat
beat_flags      in    3     west [0] error, read at sop and at eop (set by ingress on the 128th beat of a cut frame); [1] mark, [2] immediate, read at sop
credit          out   2     west FIFO beats reclaimed in this cycle, 0 to 2
port_time       in    48    west low 48 bits of ``time_now + OFFSET[K]``
reg_read        in    1     west one cycle for each AHB read of the lane's registers
reg_addr        in    2     west 0 FRAMES, 1 LATE, 2 MARK_LO, 3 MARK_HI
reg_rdata       out   32    west register that reg_addr selected at the lane's pins two cycles earlier
late_event      out   1     west one cycle for each late frame
egr_valid       out   1     east as ``egrK_valid``
egr_data        out   256   east as ``egrK_data``
egr_sop         out   4     east as ``egrK_sop``
egr_eop         out   4     east as ``egrK_eop``
egr_empty       out   12    east as ``egrK_empty``
egr_error       out   4     east as ``egrK_error``
scan_en         in    1     west scan shift enable
scan_in         in    4     west chain inputs
scan_out        out   4     west chain outputs, 0 in the RTL
=============== ===== ===== ==== =====================================================

A read with ``reg_addr`` 2 also captures the MARK_HI snapshot. The ``egr_*``
outputs of ``u_laneK`` are wired to the top's ``egrK_*`` ports with no logic
between them.

3 Clocks, resets and modes
==========================

The following table lists the clocks.

========== ======== ========================== ==================================
Port       Period   Relation                   Notes
========== ======== ========================== ==================================
core_clk   1.205 ns main clock                 830.08 MHz, 256 bits a cycle is 212.5 Gb/s
fab_clk    2.5 ns   asynchronous to core_clk   AHB-Lite fabric clock, 400 MHz
========== ======== ========================== ==================================

Two modes are timed. The following table gives the values that define them.

===== ============== ================ ==============================
Mode  scan_en        scan_mode        Clocks
===== ============== ================ ==============================
func  0              0                as in the table above
shift 1              1                both clock ports at 10 ns (100 MHz)
===== ============== ================ ==============================

Clock uncertainty is 36 ps for setup and 8 ps for hold in both modes, with 5%
OCV on cells and nets. Setup is signed off at SS (0.63 V, 100 C), and hold at
SS and FF.

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
synchronously, each through a reset synchronizer (``rpd_reset_sync``) in the
top. ``scan_mode`` bypasses both synchronizers in test. The released core reset
reaches the lanes through the same number of register stages, so all lanes
leave reset in the same cycle. Inside the lanes and most of the top the reset
is synchronous, because no ASAP7 scan flop has an asynchronous reset. In the
lanes only control state is reset, and data registers are not. What each reset
clears, its minimum length and the behaviour of the ports during reset are
given in the Replay Distributor Interface, section 5.

4 Top-level units
=================

The following table lists the top units in data-flow order. The stage column
gives the register stages that each unit adds on the path of a beat or a time.

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - Unit
     - Function
     - Stages
   * - ingress (x4)
     - Registered ready and a three-entry buffer. A sop beat spends one
       cycle in the 64-bit time check before it can be granted, so two
       entries behind a registered ready could not take a beat every cycle.
       At sop the map gives the destination lane, which is held to eop. The capture-time rules, the
       drop of unmapped frames and the cut at 128 beats are applied here
       (Replay Distributor Interface, section 3.2).
     - 1
   * - allocator
     - For each lane an owner lock, a round-robin pointer over the four
       streams and a credit count of free FIFO beats. At most one grant a cycle
       for each lane and for each stream. The granted heads are popped.
     - 1
   * - crossbar
     - Granted heads are copied to four stream stage registers. In the next
       cycle each lane's registered one-hot select picks its 330-bit beat into
       a launch register.
     - 1
   * - lane bus
     - One whole cycle of wire from the launch register to the lane's input
       register.
     - 1
   * - time base
     - ``time_now`` is registered at the north pins, one 64-bit bus register
       runs the strip, and beside each lane an adder adds that port's offset
       and launches the 48-bit ``port_time``.
     - 3
   * - register block
     - AHB-Lite slave on ``fab_clk``. ID and the interrupt registers live in
       the fabric domain. Every other register lives once, on ``core_clk``,
       and is reached through a request and acknowledge handshake.
     -

The only single-cycle loop in the top is head state, grant, pop and next head.
The 330-bit data path lies outside it, so the select fan-out does not load the
allocator. The credit count of each lane starts at 128, falls with each grant
and rises by the count that the lane returns. The descriptor queue needs no
credit, because a frame has at least one beat and the queue has as many entries
as the FIFO has beats.

Either reset clears both ends of each handshake between the clocks. While the
core domain is in reset the register block answers core-domain addresses with
an ERROR response at once, so no AHB access waits on a domain that cannot
answer. The crossings are ``rpd_sync_bit`` synchronizers on the request and
acknowledge, with the address and data held stable in registers while they
cross.

5 Lane units
============

The following table lists the lane units in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - input stage
     - Registers the beat, the port time, the register port and the reset at
       the west pins.
   * - write side
     - Writes beats to the data FIFO. At sop it keeps the capture time and
       flags. At eop it writes the descriptor to the descriptor queue.
   * - descriptor queue
     - 128 x 64 in two macros. The FIFO start address of a frame is not
       stored. It is kept as a running pointer at the queue's output.
   * - window
     - ``WINDOW_DEPTH`` descriptors in flops, sorted by release time. A
       descriptor from the queue is inserted in one cycle by comparing it with
       every entry. Far-ahead descriptors (section 7) lead, in the order in
       which they were found so; a far-ahead head marks every entry. Behind
       them the earliest leads, the older of two equal times
       first. The pop comes in the cycle after a release and removes the
       released entry, which is entry 1 when a new entry went in at the head
       in the release cycle, and entry 0 otherwise.
   * - release
     - Sends the head when the line is free and the port time has reached its
       release time, or at once for an immediate or far-ahead head (section
       7), also in a cycle in which a new descriptor goes in ahead of it.
   * - read side
     - Reads the first two beats of a released frame together, one from each
       bank, and every later beat one a cycle, so the packer always has the
       next beat a cycle early. The bank select is in the read-data cycle. It
       marks the beats read and reclaims FIFO space in order, up to two beats
       a cycle.
   * - packer
     - Places frames on the four 64-bit segments with a start in any segment,
       so short frames keep line rate.
   * - egress register
     - Drives each ``egr_`` output from a flop.
   * - credit and status
     - Returns 0 to 2 credits a cycle as FIFO space is reclaimed. Holds the
       FRAMES, LATE and MARK registers on ``core_clk``.

The following table gives the layout of a descriptor.

======== ====== =====================================================
Bits     Field  Meaning
======== ====== =====================================================
[63:16]  time   release time, capture time [47:0] less ``PATH_LATENCY_PS``, modulo 2^48
[15:3]   length frame length in bytes, 1 to 4,096
[2:0]    flags  [0] error, [1] mark, [2] immediate
======== ====== =====================================================

The wide data registers of the lane (window entries, packer and egress data)
are clocked through ``rpd_clock_gate``, whose enable is forced open by
``scan_en``. The lane has one clock and no synchronizers.

6 Memories
==========

The memory release withdraws the two-clock 1R1W fakeregfile_128x64 that the
architecture first assumed. The lanes are rebanked onto the 1R1W
fakeregfile_64x64 at the same read latency of one cycle. The following table
gives the old and new bank maps of one lane.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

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

The data FIFO is written one beat a cycle, into the four slices of one bank.
The first two beats of a frame are read together, one from each bank, and
every later beat one a cycle from the bank that holds it, so a frame of a
beats (a of 2 or more) is read in a - 1 cycles. This keeps line rate for all
frame sizes (section 14.5). The start bit, registered beside the first read,
steers the word of the bank that holds the frame's first beat to the first
word and the other bank's word to the second. The FIFO never reads an entry in
the cycle in which it is written, because a frame is read only after its
descriptor has passed the queue and the window.

Each macro sits behind the wrapper ``rpd_sram_64x64``, with its write mask
tied high. From release 1.4 the wrapper gates the read clock by the read
enable and the write clock by the write enable, each through the clock-gate
wrapper ``rpd_clock_gate`` with ``scan_en`` as its test enable, so a macro's
clock pins switch only in the cycles in which it reads or writes, and in
shift mode every macro sees ``core_clk``. The macro reads and writes only at
an edge with its enable high, so the function is unchanged. The instances are named
``u_fifo_b<bank>_s<slice>`` (bank 0 to 1, slice 0 to 3) and
``u_desc_b<bank>``, and the layout flow finds them by these names. The kit's
Verilog model of fakeregfile_64x64 has other ports than its LEF and Liberty,
so the project simulates the macro with a model written from its LEF pins. The
macro is 8.36 x 28.0 um, and its 208 signal pins lie on its west edge on M4.

The flow's set-up step builds the memory views from the installed kit without
fakeregfile_128x64 and fails if any view that it wrote names it. No view of the
design may name the withdrawn macro. The Memory Rebank Note gives the
measured results of the rebank.

7 Lane pipeline
===============

A frame's scheduled start, its lateness and the segment in which it starts are
defined in the Replay Distributor Interface, section 3.4. Inside the lane the
release time is the capture time less ``PATH_LATENCY_PS``, and the line-free
time is kept as a countdown of the time left. The release comparison in
cycle 0 uses the port time that the time base launched from the ``time_now``
of cycle -4. A frame can be released from the sixth cycle after the one in
which its eop beat is at the lane's west pins.

A descriptor whose release time is 2^18 ps (262,144 ps) or more ahead of
the port time, modulo 2^48 and less than 2^47 ps ahead, is far ahead. The
window tests each descriptor as it goes in and the head in every cycle, and
a far-ahead head marks every entry behind it, which lies later in release
order. A far-ahead frame is released as an immediate frame (Replay
Distributor Interface, section 3.5).

The following table gives the lane's stages from release to pin. The stage
numbers are those of the Replay Distributor Interface, section 3.6, and no
stage is added beyond them.

===== ================ =========================================================================
Cycle Unit             Work
===== ================ =========================================================================
0     release          comparison of the head with port time and line-free time, registered
1     read side        read address and enable to the macros, of both banks for the first two beats
2     read side        macro read data, bank select by the start bit, registered
3     packer           alignment to the start segment, registered
4     packer           merge into the egress register
5     egress register  first byte at the east pins
===== ================ =========================================================================

The release-to-pin latency is 5 cycles on all lanes. The requirement is at
most 6 cycles, equal on all lanes. The macro read data arrives about 218 ps
after the clock in cycle 2 (a typical-corner figure, so an estimate). The bank
select and the read-data register share that cycle, which makes it the memory
path to watch at the slow corner.

8 Floorplan
===========

The lanes are stacked eight high on the east edge, ``u_lane0`` at the south,
with channels of at most 10 um between them. The top's cells form a strip
along the west edge. The allocator, crossbar and launch registers sit at the
strip's mid-height, between ``u_lane3`` and ``u_lane4``, so no lane bus is
longer than half the stack. The ingress pins are centred at that height. The
time base input and the register block sit at the north end of the strip,
near their pins. Each lane's egress pins lie on the east edge beside it.

Each lane has a wide outline of about 2:1, which keeps the stack short. Its
pins lie on the west edge (lane bus, credit, port time, register port, reset,
scan and clock) and on the east edge (egress). The ten macros form a group
near the lane's middle with their pin edges toward the logic that uses them,
and with pin-access channels along the pin edges.

The following table gives the pin sides of the top. Sizes are derived in
section 14.

============================ ======= =============================================
Ports                        Edge    Placement
============================ ======= =============================================
``ing0_`` .. ``ing3_``       west    centred at mid-height
``core_clk``, ``core_rst_n`` west    at mid-height
``egr0_`` .. ``egr7_``       east    beside the lane that drives them
``time_``                    north   near the north end of the strip
``ahb_``                     north   near the north end of the strip
``fab_clk``, ``fab_rst_n``   north   near the north end of the strip
``scan_``                    south   under the strip
============================ ======= =============================================

9 Clock structure
=================

``core_clk`` enters on the west edge at mid-height. One tree from that pin
feeds the strip's registers and the eight lane clock pins, which sit at the
middle of each lane's west edge. The tree is built against the lane insertion
delay that the lane's timing views give, so it reaches a lane pin earlier than
the strip's registers by that delay, and the launch register and the lane's
input register of each lane bus see nearly the same clock arrival. The
egress ports' hold at FF rests on the lane's clock arriving late enough,
since the egress nets take no repair, and the tree builder follows the
lanes' insertion delay only loosely. So each lane whose egress ports miss
the 10 ps hold margin at FF gets delay buffers (BUFx4) ahead of its clock
pin, one at a time and up to six, at the tree stage on the placement
estimate and again on global routes. A lane with its margin gets none,
because each buffer moves the lane about 50 ps later at SS, which its
outputs lose against their port budgets. A designed trunk down the strip was
laid out against this tree and did no better. The skew between the two ends of any lane bus is budgeted at 60 ps (5%
of the period). The cycle of 1,205 ps less 36 ps of uncertainty and the 60 ps
of skew leaves 1,109 ps for the launch flop, the wire and the capture flop's
setup.

Port budgets count from the clock edge at a reference register, not at the
clock pin. The reference register of each clock is the top register whose
clock arrival is nearest the mean arrival over the top's own rising-edge
registers of that clock, found at each corner. The lanes' registers are left
out, because the lanes are macros at the top. Flat timing of the block, with
the lanes' registers read too, names the same register, so that it counts the
budgets as the top's sign-off does. A setup check takes that register's late
clock arrival, for the launch at an input and for the capture at an output,
as the static timer of the sign-off reads a reference register. A timer that
takes the early arrival on the capture side of an output reads the outputs
stricter by the spread of that arrival (69.3 ps at SS in releases 1.0 and
1.1); the block's outputs are also timed so, as a second reading.

Inside the lane, clock gates drive the wide data registers. From release 1.4
each register-file clock pin has a gate of its own, opened by that macro's
read or write enable, with a leaf-size buffer between gate and pin. The gate
is placed at the pin and fed from the leaf net nearest to it, so the macros
hang on the register tree as leaves. ``fab_clk`` has a small tree at the north end of the
strip. The slew at the pins of both trees is measured on the final layout.

10 Scan
=======

Scan is full, except the flops of the reset synchronizers, which need an
asynchronous reset, and the spare flops (section 16), which are on no chain. Chains are stitched in the layout flow, so ``scan_out`` is
0 in the RTL. No chain mixes clock domains, and no chain ends on the first stage
of a synchronizer. The following table gives the chains. Chain j of
``u_laneK`` uses index 4K + j.

============ ====== ============== ==========
Level        Chains Scan indices   Clock
============ ====== ============== ==========
``u_laneK``  4      4K to 4K + 3   core_clk
replay_top   7      32 to 38       core_clk
replay_top   1      39             fab_clk
============ ====== ============== ==========

Each chain runs from ``scan_in`` to ``scan_out`` at the same index.

In functional mode the scan ports keep the specification's 600 ps budget at
the top's south pins. A lane's scan pins lie up to 550 um of wire from them,
so the lane keeps its scan chain paths 300 ps inside that budget (900 ps at
its own scan pins), and the top routes the lanes' scan port paths on M6 and
M7. In shift mode no path between ``core_clk`` and ``fab_clk`` is used: every
scan flop takes its chain input and no chain crosses between the clocks, so
those paths keep a bound of one shift period and no hold check. The tester
holds both resets released while it shifts.

11 Power grid and IR drop
=========================

The lane has M1 and M2 rails and M5 and M6 straps over its whole area, macros
included. Its supply pins are the pieces of its M6 straps that lie under the
top's M7 straps, the landing sites, and the rest of each strap is wiring
inside the lane. The top adds M7 straps over the strip and the lanes, one of
each net every 10.8 um over the strip and every 5.4 um over the lanes, which
land on the lane pins, and an M8 and M9 mesh that carries power only. Each
lane then has 234 sites a net, at 3.78 + 5.4j um (VSS) and 4.868 + 5.4j um
(VDD) from its west edge to the straps' centres. Power enters the top at bump
sites on M9, one VDD and one VSS site in each 50 x 50 um tile.

The boundary between the two levels' drops is at the landing sites. The
lane's drop is counted from its sites, so it includes the M6 strap between
landings, and the top's from the bump sites to the sites, with each lane's
current shared over them. With sites every 10.8 um, a register file's 2.1
mA ran up to 5 um along a 0.288 um M6 strap, and the lane dropped 1.34%, so
the landing pitch over the lanes is half the top's core pitch.

The static drop limit of 3% of the supply on each rail is split as 1% in the
lane and 2% in the top, because the drops of the two levels add. Each SRAM is
taken at 1.5 mW. Each grid is sized for the local density under it, not for
the block average (section 14.8).

12 Routing layers
=================

The following table gives the layers of each level.

=========== ============= ===========================================================
Level       Signal layers Power layers
=========== ============= ===========================================================
replay_lane M1 to M6      M1, M2 rails, M5 and M6 straps, pins on M6 under the top's M7
replay_top  M1 to M7      M7 straps, M8 and M9 mesh, pins on M9
=========== ============= ===========================================================

M8 and M9 carry no signal.

13 Verification
===============

The specification and a reference model come before the RTL. The self-checking
testbench of ``replay_top`` is written from the Replay Distributor Interface by
an author other than the RTL's. Its reference model predicts, for each frame,
the lane, the scheduled start, the first egress cycle and segment, the bytes
and flags, and whether the frame is late. A late frame's exact cycle depends on
when it reached the lane, so for it the testbench checks the rules instead
(sent at once, counted, spaced by line time).

The following table lists the testbench runs. The last column names the rows
of the Design Review that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review rows
   * - workload
     - All four streams busy, stream i feeding lanes i and i + 4. Prints the
       figures below and gives the activity for power.
     - R1, R7
   * - long_frames
     - Frames of 4,097 and 9,000 bytes in mid-traffic are cut at 128 beats
       with error and counted, and the stream goes on.
     - R2
   * - late_immediate
     - A port offset stepped forward by 1 us, immediate frames, a frame 180 s
       late, and a queued burst of 64-byte frames with one capture time.
     - R3, C3, C4, C5
   * - reorder
     - Four interfaces on four streams merged on one port, and one frame past
       ``WINDOW_DEPTH``, which is counted late.
     - R4
   * - wrap
     - ``time_now`` started 1 us before a 2^48 ps boundary, a frame 100 s
       ahead, a lane idle for 150 s and an offset moved back by 60 s. Then
       steps of ``time_now`` leave a frame waiting in every lane 903 to
       2,409 ps behind its scheduled start, on each side of the late limit
       of one cycle, and 2^11 to 2^46 ps late. Each is released in the
       cycle of the step's first comparison, on time in segment 0 up to
       1,204 ps and late in segment 3 from 1,205 ps.
     - R6, C1
   * - sparse_early
     - A frame due 1 ms ahead on one stream and frames due every 1 us on
       another, into one lane.
     - C2
   * - offset_halves
     - An offset written low word then high word steps the port time once.
     - C6
   * - registers
     - Map, offsets, counters, interrupts and error responses over AHB.
     - R5
   * - core_reset
     - The core reset alone in mid-traffic with readback, an AHB access
       during it, and an access and a beat in the first cycle after it, at
       minimum length.
     - R5
   * - fab_reset
     - The fabric reset alone in mid-traffic, both resets together at
       minimum length, from a random start state and in each cycle of a
       register transfer.
     - R5
   * - short_frames
     - One stream sends 65-byte frames back to back into one port from the
       cycle in which its first frame passes the hold. The model predicts
       each late frame, and the run prints ``short_run_on_time_frames``.
     - C9
   * - merged_reclaim
     - A 1,518-byte frame passes the hold early on a port merged from two
       streams, and 65-byte frames from the other stream that are due before
       it fill the FIFO. The model predicts which frames wait, when each
       starts and whether it is late.
     - C8
   * - core_reset_phases
     - The core reset falls at 24 points across a core cycle in mid-traffic.
       ``ingN_ready`` is 0 from the fall and at every edge after it, and
       every source keeps its beat.
     - R5
   * - held_recheck
     - One-beat frames held by less than a cycle at ``LEAD`` 0, with up to
       two frames behind them, pass in the first cycle at or below the lead.
       A held frame followed by up to 300 unmapped frames passes as alone,
       and at the reset lead leaves on time.
     -
   * - window_entry_release
     - A due frame at the head of a lane is released in the cycle in which
       an earlier frame enters the window ahead of it, on every lane, with
       the later frame's eop swept over five cycles.
     -
   * - offset_step_back
     - An offset stepped back 20 us with two frames queued in the lane. The
       queued frames leave at once and are not counted late, and a pass of
       100 frames behind them is on time. Also a frame in flight over the
       step and steps just under and over 2^18 ps.
     - C2, C8
   * - random
     - A random mix of the cases above, for further seeds.
     -

The bench runs these as 11 simulations: long_frames with reorder and
window_entry_release, sparse_early with offset_halves and offset_step_back,
core_reset with core_reset_phases and short_frames with merged_reclaim share
one each, and random runs with two seeds. The twelfth runs the cases of the
``LEAD`` register below, and held_recheck after them.

Release 1.3 adds the cases below for the ``LEAD`` register; release 1.3
carried them as a patch of the testbench, and from release 1.4 they are part
of it. Each writes ``LEAD``, has the model predict every frame and the end
of each hold, and writes the reset value back at its end. The short lead is
70 cycles (84,350 ps), and ``+lead_ps=`` gives another. Both levels run all
of them in one simulation, the twelfth, and short_frames and merged_reclaim
share another, so that the bench keeps 12. The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review rows
   * - lead_registers
     - ``LEAD`` read after reset, after writes with bits above 17, after a
       fabric reset alone and after a core reset alone, error responses, and
       a write refused during a core reset.
     - E7, E8
   * - lead_hold_write
     - ``LEAD`` raised and lowered while a frame is held, and set to 0 behind
       a frame that has passed the hold, which keeps its time.
     -
   * - lead_burst
     - Two 1,518-byte frames for two ports, captured 10 cycles apart on one
       stream, at the reset lead and at the short lead. The second is late
       at the short lead, by the cycles that the model predicts.
     - P1, E4
   * - lead_merged, lead_merged_largest
     - merged_reclaim at the short lead and at 262,143 ps.
     - C8, E5
   * - lead_short
     - short_frames at the short lead, with the on-time count predicted.
     - P1, C9, E6
   * - lead_long
     - A 4,096-byte frame at the short lead, late and counted.
     - C7
   * - lead_zero
     - ``LEAD`` at 0: every timed frame is held until it is due and is late,
       and an immediate frame is not held.
     -
   * - lead_back_to_back
     - Eight back-to-back 1,518-byte frames on one port at the short lead,
       all on time.
     - E1
   * - lead_offset
     - Frames for two ports whose offsets differ by 1 us, due in one cycle
       from one stream at the short lead. The second is late.
     - E2
   * - lead_cut
     - A 64-byte frame behind a 9,000-byte frame cut at 128 beats, late at
       the largest lead.
     - E3

The following table gives the figures that the workload run prints, with the
goals that the limits hold.

=========================== ======= ======================================================
Figure                      Goal    Meaning
=========================== ======= ======================================================
ingress_beats_per_cycle     >= 4.0  beats accepted by the four streams together, steady part of the run
line_rate_gbps              >= 200  slowest lane in a back-to-back burst of 64, 65, 70, 97, 100, 129 and 1,518-byte frames
release_latency_cycles      <= 6    release to first byte at the east pins, worst lane
release_latency_spread      0       largest minus smallest release latency over the eight lanes
=========================== ======= ======================================================

The line-rate burst is 11 frames of 64, 65, 70, 97, 100, 129, 1,518, 129, 129,
65 and 65 bytes, whose 2,651 line bytes take exactly 88 cycles, and in
the workload each lane drains at least 0.5 beats a cycle. The run also prints
the release latency of each lane (``release_latency_lane0`` to
``release_latency_lane7``) for the Memory Rebank Note. The testbench also
runs on the netlists, from random start states. A short four-state simulation
checks that no control output is unknown after reset, and a scan shift
simulation passes a pattern through each chain and reports its length. The
equivalence checker proves the last netlist of the flow equal to the RTL.
Timing is checked at both levels and flat across the hierarchy.

14 Sizes and margins
====================

14.1 Lane outline
-----------------

The lane outline is fixed at RTL freeze at 52% utilization:

   outline area = (synthesized cell area with scan flops + macro area) / 0.52

The netlist from synthesis holds plain flops, so each flop adds the difference
between its scan twin and itself (SDFHx1 is 1.35 um wide against 1.08 um for
DFFHQNx1, so 0.073 um2 at the 0.27 um row height). The ten macros take
10 x 8.36 x 28.0 = 2,340.8 um2. With the first estimate of about 2,700 um2 of
cells, the outline is (2,700 + 2,340.8) / 0.52 = 9,694 um2, about 9,700 um2
(estimate). At 2:1 this is about 139 x 70 um (estimate), and the macros take
24% of it.

The outline was frozen with the RTL of commit 73c57a5 (section 15). Synthesis
of that RTL gave 2,336.0 um2 of cells, and the scan swap of its 4,153 flops
adds 302.8 um2, so the outline is (2,336.0 + 302.8 + 2,340.8) / 0.52 =
9,576 um2. On the row grid (0.27 um rows, 0.054 um sites) the core is
138.78 x 69.12 um (9,592 um2), and a 1.08 um margin on each side gives a die
of 140.94 x 71.28 um, 10,046.2 um2. This die area is a goal of the lane's
sign-off.

14.2 Block outline
------------------

Eight lanes of about 69.6 um make 557 um, and seven channels of at most 10 um
add at most 70 um, so the stack is between 557 and 627 um tall. With channels
of about 8 um and the core margins the block is about 620 um tall (estimate).

The strip's width is set by its vertical wiring, not by its cells. Above or
below mid-height the strip carries the lane buses of four lanes with their
credits (4 x 332), the register ports of the four lanes on the far side of the
register block (4 x 36) and the 64-bit time bus, about 1,540 wires. A strip
about 55 um wide offers about 3,500 vertical tracks on M3, M5 and M7 (pitches
36, 48 and 64 nm), so the buses take about 43% of them. The strip's cells,
about 4,000 um2 with 7,000 scan flops among them (estimate), fill a small part
of its 34,000 um2. With the 139 um lane the block is about 200 x 620 um
(estimate).

At RTL freeze the block was laid out as eight lanes of 71.28 um with 2.16 um
channels, 589.68 um tall, with the stack started on a row that is also an M4
track so that the lanes' pins line up with the top's routing tracks. The strip is 66.96 um wide,
because the lane buses need 1,708 vertical wires at 40% of the 64.2 tracks
per um that M3, M5 and M7 offer together, while its cells would fill only
26.4 um at 40%. Every egress port is driven by a buffer of the top placed
beside its pin, in a column of rows between the lane stack and the east edge.
The column is 3.24 um wide, the lanes' 1.08 um keep-out and 2.16 um of rows,
which take about one buffer per row beside each lane (281 pins on 264 rows)
with a tap at either end. With the 140.94 um lane the die is 215.46 x
589.68 um, 127,052.5 um2, within the top's outline goal of 127,500 um2.

14.3 Pins per edge
------------------

Pins are counted at one pin on every second track, 96 nm apart on M4 (48 nm
pitch) and M5, which is also the spacing of the macro's pins. The following
table compares the pins of each edge with the edge length.

================= ===== ============ ========== ==========
Edge              Pins  Length used  Edge       Share
================= ===== ============ ========== ==========
lane west         428   41.1 um      69.6 um    59%
lane east         281   27.0 um      69.6 um    39%
top west          1,350 129.6 um     620 um     21%
top east          2,248 215.8 um     620 um     35%
top north         153   14.7 um      55 um      27%
top south         82    7.9 um       55 um      14%
================= ===== ============ ========== ==========

The top's north and south pins are counted against the strip's width alone.
Each group of 281 egress pins fits beside its 69.6 um lane. The lane's west
pins can also use M6 (64 nm pitch) between the supply pins if the M4 share
proves too dense.

14.4 Release-time constants
---------------------------

The following table derives the constants of the release path.

================= =========== ===========================================================
Constant          Value       Derivation
================= =========== ===========================================================
PERIOD_PS         1,205 ps    830.08 MHz is 1,204.7 ps, and ``time_now`` advances 1,205 ps a cycle
PATH_LATENCY_PS   10,845 ps   4 time-base cycles and 5 release-to-pin cycles, 9 x 1,205 ps
LEAD_PS           180,750 ps  150 cycles: 128 beats, 17 cycles from ingress to window, 5 to the pins
LEAD, largest     262,143 ps  217.5 cycles, the largest value of the 18-bit register of release 1.3
Far ahead         262,144 ps  2^18 ps, above the release time of any frame that has passed the hold
Late clamp        2^46 ps     70.4 s, a quarter of the 2^48 ps (281.5 s) wrap of the lane's times
================= =========== ===========================================================

In release 1.2 the ingress hold compares with the constant ``LEAD_PS``.
Release 1.3 adds the ``LEAD`` register (Replay Distributor Interface, section
4.2), which resets to ``LEAD_PS``, and the hold compares with the register's
value in its place. The register is 18 bits wide and zero-extended to the
63-bit compare. A compare with a register is not built as the compare with
a constant is, which synthesis makes one operator with the subtraction, and
in the routed top of release 1.2 its new cells missed setup after the
port-time select while every start cell was held (Design Review, row P5).
The ECO of release 1.3 therefore also placed again and resized the cells of
the hold check's cone, a list fixed on the released top (Design Review, rows
Q2 and Q3); the check's cycle and function are those of release 1.2. From
release 1.4 the register is part of the RTL and the top is laid out anew
from it (section 15).

The lane compares times modulo 2^48, so a time is ahead when it leads by less
than 2^47 ps (140.7 s). The ingress hold keeps each frame in a lane within
the lead, at most 262,143 ps, ahead of port time, and the clamp keeps it
within 2^46 ps behind. All times in a lane therefore lie within one half of
the modulo range, and the window order and the due test agree.

A frame that has passed the hold has a release time at most 262,143 -
10,845 = 251,298 ps ahead of port time, and port time only moves on. Only a
step back of port time, by an offset write or by ``time_now`` stepping
back, can leave a queued frame 2^18 ps or more ahead, and the lane sends it
at once as an immediate frame when it finds it so (section 7).

14.5 Line rate
--------------

A beat of 32 bytes holds the line for 32 x 40 = 1,280 ps, which is 1.06 cycles.
A frame of a full beats therefore holds the line for at least 1.06 a cycles.
Its first two beats are read together and every later beat one a cycle, so
the frame is read in a - 1 cycles and its reads end before the next frame is
released. One beat a cycle would not do. A 65-byte frame fills 3 beats, which
would take 3,615 ps to read at one a cycle, but it holds the line for
(65 + 20) x 40 = 3,400 ps. With the first two beats read together the same
frame reads in 2,410 ps. The worst case is a frame of a beats with one byte
in its last beat, which holds the line for 1,280 a - 440 ps against
1,205 (a - 1) ps of reads, so reads keep up for all a of 2 or more. A
one-beat frame holds the line as a 64-byte frame, 3,360 ps.

On the pins a beat a cycle is 212.5 Gb/s, 6% above the line, so the packer
always has room for the next frame in the segment stream.

14.6 FIFO depth
---------------

Each lane takes at most one beat a cycle, 212.5 Gb/s, and drains at most at
the line rate of 200 Gb/s. In bits a lane's FIFO therefore refills faster than
it drains, but not in beats for every frame size. A frame of a beats takes a
cycles to enter its lane, and frames of 65 to 70, 97 to 100 and 129 to 130
bytes hold the line for less than that. A 65-byte frame fills 3 beats, which
take 3,615 ps to enter, but holds the line for 3,400 ps (2.82 cycles), so
such frames due back to back on one port arrive 215 ps later with every
frame. The four streams together refill four beats a cycle, but a lane takes
one beat a cycle however many streams feed it, so the limit holds for a port.

The lead sets how early a frame may enter its lane. At the reset value of
150 cycles a frame passes the hold at most 150 cycles before its first byte
is due, and is released 5 cycles before that. Its beats pass ingress at one a
cycle, so the longest frame (128 beats) is in the FIFO, and its descriptor in
the window, with up to 17 cycles to spare for the stages between them. A
shorter lead makes long frames late (Design Review, row C7). After a step
back of port time a queued frame keeps its FIFO space, and the space of
every beat written after it, until it reaches the head of its window, and
from then only while its release time is less than 2^18 ps ahead, because
the lane tests the head in every cycle and sends a frame that it finds
further ahead at once (section 14.4). A head that is less than 2^18 ps ahead
is due within 218 cycles, the frame before it holds the line for at most
164,640 ps (128 beats), and the next frame is the head two cycles after the
release. Across offset writes the hold's bound on the time for which an
early frame keeps FIFO space (Design Review, rows C2 and C8) is therefore
replaced, from the last step back, by 220 cycles for each frame that leaves
ahead of it and 218 cycles once it is the head: 3,520 cycles (4.24 us) for
the last of ``WINDOW_DEPTH`` = 16 frames when no other frame enters ahead of
it. A frame that waits for room enters the window as the frames ahead of it
leave.

On one port the FIFO, not the lead, then limits how far ahead data is held.
Short frames put the most beats into a given line time. A 65-byte frame puts 3
beats into 3,400 ps, so within the lead up to 53 such frames, 159 beats, can be
due. The 128 beats of the FIFO hold the first 42 of them, and the stream waits
for space as the lane sends.

A sustained run of 65-byte frames due back to back at line rate is therefore
on time only while the FIFO and the lead last. Once the stream has waited for
space, the FIFO holds 42 frames, 142.8 ns of line, and the run uses 215 ps of
it with every frame. The testbench run ``short_frames`` starts such a run as
its first frame passes the hold. The first 639 frames leave on time and the
640th is late, 2.17 us of line after the first. From then on about one frame
in six is late (27 of the 800 frames of the run), because each late frame
restarts the line from its own start. Frames of the other sizes listed above
fall behind more slowly, by 140 ps a frame for 97 bytes and 65 ps for 129
bytes. These figures are for a lead of 150 cycles.

Space is reclaimed in order, so on a port merged from several streams a frame
written early keeps the space of every beat written after it until it is read.
Frames of the other streams that are due before it and do not fit wait at
ingress until it has been released, and then leave behind it at its line-free
time. Their scheduled start is then that line-free time, so they are not
counted late, although they leave after their capture time (Design Review, row
C8, open). Few frames are caught, because the other streams can send only
after the long frame's own beats have entered the lane, one a cycle. In the
testbench run ``merged_reclaim`` a 1,518-byte frame passes the hold 150 cycles
before it is due. Behind its last beat the other stream sends 27 frames of 65
bytes, due every 3 cycles up to the long frame's capture time. The first 26
fill the other 80 beats of the FIFO, and the last leaves behind the long frame,
65.1 ns after its capture time, with none counted late.

From release 1.3 the software sets the lead for each recording. The hold
stops the whole stream, so the lead must cover every beat that one stream
carries ahead of a frame, not only the frame's own beats. While its lane
has FIFO space and takes the stream's beats at one a cycle, a frame is on
time if, for it (k) and every earlier frame j on the same stream,

   ``LEAD`` >= (B(j, k) + 22) x 1,205 ps - (T(k) - T(j))

where B(j, k) counts every beat that the stream accepts from the sop of j to
the eop of k, the dropped beats of unmapped frames and the discarded tail of
a frame cut at 128 beats included, and T is a frame's due time in chip time,
its capture time less the offset of its port. The 22 cycles are the 17 from
ingress to the window and the 5 from release to the pins. Due times move
with an offset write, so the rule is worked again after one. A frame behind
a cut or dropped frame of the same stream can be late at any lead.

Two simple forms of the rule are sufficient:

- at least (B + 22) x 1,205 ps, where B is the number of beats that one
  stream carries for frames captured within one lead of each other (a
  sliding window of one lead).
- for a line-rate run of N short frames on one port, at least 25 + 0.18 N
  cycles, which is 3 beats and the 22 cycles of stages for the first frame
  and the 215 ps (0.18 cycles) that the run falls behind with each frame.

The second form holds up to the FIFO's limit, which a run of 65-byte frames
reaches at 639 frames and a lead of about 139 cycles. Once the stream has
waited for space, the FIFO and not the lead bounds the run, so a longer lead
does not add on-time frames beyond it. A single 1,518-byte frame (48 beats)
needs 70 cycles, but two of them for two ports, captured 10 cycles apart on
one stream, need 96 + 22 = 118 cycles (142,190 ps) by the first form. With a
smaller ``LEAD``, frames are sent late and counted, as in Design Review, row
C7. Back-to-back frames on one port are on time at a lead that covers one
of them, because their due times move apart as fast as their beats arrive.

A lead above 150 cycles absorbs longer bursts on a stream, but lets an early
frame keep FIFO space for longer, which widens the merged-port case of row
C8. The frames that wait behind such a frame leave at its line-free time and
are not counted by ``LATE``, so the counter shows a lead that is too short,
never one that is too long.

A shorter lead narrows C8 and ends the on-time part of C9 sooner, and a longer
one widens C8. The figures below come from the reference model, which
predicts every frame of the runs from the cycle of its last beat at ingress,
and the design of release 1.3 matched each prediction in the testbench runs
``+test=lead_merged+lead_short +seed=1 +lead_ps=N`` (N = 84,350, 180,750 and
262,143). These runs write ``LEAD``, which exists from release 1.3, and then
repeat the ``merged_reclaim`` and ``short_frames`` cases. The following table
gives both rows at leads of 70, 150 and 217.5 cycles.

==== ============================================ ========== =========== ===========
Row  Figure                                       84,350 ps  180,750 ps  262,143 ps
==== ============================================ ========== =========== ===========
C8   short frames due before the long frame       0          27          49
C8   short frames that wait for its space         0          1           23
C8   latest start after the capture time          none       65.1 ns     144.7 ns
C8   frames counted late                          0          0           0
C9   65-byte frames on time before the first late 286        639         637
C9   late frames of the 800                       86         27          28
==== ============================================ ========== =========== ===========

At 70 cycles the long frame's last beat passes ingress less than 20 ns before
it is due, so no short frame of the run falls between them and none waits. At
217.5 cycles the FIFO, not the lead, ends the on-time part of C9, as at 150
cycles. In the testbench cases ``lead_burst`` and ``lead_long`` the pair of
1,518-byte frames captured 10 cycles apart on one stream leaves its second
frame 33 cycles late at 70 cycles and with 47 cycles to spare at 150, and a
4,096-byte frame leaves 75 cycles late at 70 cycles, each as the model
predicts.

14.7 Scan chains and shift time
-------------------------------

A lane has about 4,000 flops in 4 chains of about 1,000 (estimate). The top
has at least 7,000 flops, which give 7 core chains of about 1,000, and a
fabric chain of a few hundred (estimate). The longest chain sets the shift
time. At 100 MHz a load of 1,000 flops takes 10 us. Scan ports have 3 ns of
the 10 ns shift period for input and output delay.

14.8 IR drop shares
-------------------

The first estimate is about 15 mW of SRAM (10 x 1.5 mW) and 25 mW of logic in
each lane and 30 mW in the top, 350 mW in all (estimate). The following table
gives the densities for which the grids are sized.

================ ======== ============= ===========
Region           Power    Area          Density
================ ======== ============= ===========
macro group      15 mW    2,341 um2     6.4 W/mm2
lane             40 mW    9,700 um2     4.1 W/mm2
lane column      320 mW   139 x 620 um  3.7 W/mm2
block average    350 mW   200 x 620 um  2.8 W/mm2
================ ======== ============= ===========

A grid sized for the block average would drop about 1.37% in the lane and
2.47% in the top, 3.85% in all. Sized for its local density, the lane's grid
keeps to 1% and the top's to 2%, which is the 3% limit.

14.9 Register-file clock gating power
-------------------------------------

Release 1.4 gates the clocks of the register files. The read clock of
each fakeregfile_64x64 passes an ICGx1_ASAP7_75t_R opened by the macro's read
enable, and its write clock one opened by its write enable, with ``scan_en``
on the test enable of both. Each gate drives a BUFx12_ASAP7_75t_R leaf buffer,
the size that release 1.3 places beside each macro, so a lane has 20 gates and
20 gated leaf buffers. They replace the 10 leaf buffers of release 1.3, each of
which drives both clock pins of one macro from the free core clock.

The register file's Liberty model exists for the typical corner only. It
charges 1.345 pJ on each edge of each clock pin whatever the enables are, and
the macro's other pins add only microwatts. The sign-off's workload activity
has 1.658 x 10^9 core clock edges per second (a period of 1.206 ns, because
the testbench's half period is rounded to its 1 ps step), so an ungated clock
pin takes 1.345 pJ x 1.658 x 10^9 /s = 2.230 mW and a macro 4.461 mW. A gated
pin sees one rising and one falling edge in each cycle whose enable is high at
the clock edge, and takes 2.230 mW times its enable rate.

The rates are measured by ``make enable-rates``. It runs the workload test
(``+test=workload +seed=1``) on the RTL in the project's simulator and counts
the core cycles with ``ren_in`` and with ``wen_in`` high at the rising edge in
every register file, from the release of ``core_rst_n`` to the end of the run,
3,380 cycles in all. In every register file the reads equal the writes,
because every beat and descriptor written in the run is read before its end.
The following table gives the cycles and rates of each lane. The four slices
of a FIFO bank share their enables.

====== ============== ============== ============== ==============
Lane   FIFO bank 0    FIFO bank 1    Descriptor 0   Descriptor 1
====== ============== ============== ============== ==============
0      629 (18.61%)   629 (18.61%)   38 (1.124%)    38 (1.124%)
1      582 (17.22%)   581 (17.19%)   38 (1.124%)    38 (1.124%)
2      562 (16.63%)   561 (16.60%)   35 (1.036%)    35 (1.036%)
3      610 (18.05%)   609 (18.02%)   37 (1.095%)    36 (1.065%)
4      500 (14.79%)   499 (14.76%)   38 (1.124%)    37 (1.095%)
5      514 (15.21%)   513 (15.18%)   38 (1.124%)    38 (1.124%)
6      564 (16.69%)   564 (16.69%)   35 (1.036%)    35 (1.036%)
7      521 (15.41%)   520 (15.38%)   36 (1.065%)    36 (1.065%)
====== ============== ============== ============== ==============

Release 1.3's lane sign-off takes its activity from a gate-level workload run
of ``u_lane0`` in the sign-off's own simulator. Over that run of 4,113 ns it
gives ``ren_in`` and ``wen_in`` a duty of 16.74% on the FIFO slices and
1.085% on the descriptor banks, which is 571 and 37 cycles of 1.206 ns against
the 629 and 38 counted here. The same count made in the sign-off's simulator
gives exactly 571 and 37 (in 3,386 cycles). The testbench's frame sizes
follow the order in which the simulator schedules its processes, and that
run checks 608 frames in 3,410 cycles against 588 frames in 3,404 cycles here.
The difference therefore lies in the workload, not in the count. The rates
measured here are the higher of the two, so the prediction below is the more
cautious one.

The prediction keeps release 1.3's signed-off figures for everything that the
gating leaves unchanged. A macro with read rate r_r and write rate r_w then
takes

   P = P(release 1.3) - 2.230 mW x ((1 - r_r) + (1 - r_w))

where P(release 1.3) is the macro's power in that sign-off with the 1.5 mW
that the sign-off adds for each macro. A FIFO slice of ``u_lane0`` comes to
6.1038 - 2.2303 x 2 x 0.8139 = 2.4733 mW, and a descriptor bank to
6.0901 - 2.2303 x 2 x 0.9888 = 1.6796 mW.

The gates and buffers were evaluated once from their TT Liberty tables in
a session of the sign-off's static timer that the project does not keep, so
these small figures are estimates too. Each gate's clock input toggles in every cycle, and
its output, its buffer and the macro's clock pin twice in each enabled cycle.
The input slew is 35 ps (27 to 50 ps at the leaf buffers of release 1.3), and
each gated net carries 1.4 fF of wire, the mean of release 1.3's leaf nets,
besides the 25 fF clock pin. The two gates' clock inputs (2 x 2.139 fF) load
the clock tree by 3.07 fF more than the buffer that they replace (1.204 fF),
which adds 0.5 x 3.07 fF x (0.7 V)^2 x 1.658 x 10^9 /s = 1.25 uW for each
macro. The following table gives the power of one gate and one buffer.

============================= ========== ==========
Enable rate                   ICGx1      BUFx12
============================= ========== ==========
18.61% (FIFO, ``u_lane0``)    0.813 uW   2.797 uW
1.124% (descriptor)           0.320 uW   0.170 uW
0 (gate closed)               0.286 uW   0.001 uW
============================= ========== ==========

The lane's sign-off measures ``u_lane0``, and the top takes each lane at the
lane's sign-off power, so the prediction uses the rates of ``u_lane0``. The
top's own logic is that of release 1.3's top, which carries the ``LEAD``
register as the next release does, 557.47 - 8 x 65.49 = 33.54 mW. The
following table gives the prediction at TT in the workload. Figures that rest
on the register file's typical-only model are marked as estimates.

============================ ======== ======= =========== ===================
Part                         Count    Rate    Release 1.3 Predicted
============================ ======== ======= =========== ===================
FIFO bank 0 slices           4        18.61%  24.41 mW    9.89 mW (estimate)
FIFO bank 1 slices           4        18.61%  24.41 mW    9.89 mW (estimate)
Descriptor banks             2        1.124%  12.18 mW    3.36 mW (estimate)
Register files               10               61.00 mW    23.13 mW (estimate)
Macro leaf buffers           10 to 20         0.253 mW    0.045 mW
Clock gates                  20                           0.014 mW
Added load on the clock tree                              0.012 mW
Rest of the lane                              4.24 mW     4.24 mW
Lane                                          65.49 mW    27.45 mW (estimate)
Top's own logic                               33.54 mW    33.54 mW
Block, top and 8 lanes                        557.47 mW   253.11 mW (estimate)
============================ ======== ======= =========== ===================

The lane comes to 65.492 - 60.999 + 23.134 - 0.2525 + 0.0454 + 0.0143 +
0.0125 = 27.447 mW, and the block to 33.540 + 8 x 27.4466 = 253.113 mW. Of
the register files' 23.13 mW, 15 mW is the sign-off's 1.5 mW for each macro.
The gating saves 38.0 mW in a lane, 58% of its power.

``u_lane0`` is the busiest lane of the run. Each lane with its own rates would
come to 26.07 to 27.45 mW (26.71 mW on average), and the block to 247.2 mW.
With the counts of the sign-off's simulator (571 and 37 of 3,386 cycles) the
lane comes to about 26.8 mW. The power goals of the lane's and the top's
sign-off are set at most 10% above the predicted lane and block.


15 RTL freeze
=============

The RTL is frozen at commit 73c57a5. The lane and top outlines of section 14
are derived from it. A later change of the RTL needs a reason from a report,
a review or a failing test, and is recorded in the run records with that
reason.

Changes after the freeze:

- The reset synchronizer's test bypass (``rpd_reset_sync``) is built from two
  library cells, an inverter and an AND-OR gate, in place of a conditional
  assignment. Reason: the top's clock-domain crossing check of the sign-off
  found ``fab_rst_n`` reaching 37 registers of the register port besides its
  synchronizer in functional mode. Synthesis had merged the bypass into an
  OA222 gate with a redundant term through which the pin still reached that
  logic with ``scan_mode`` held at 0. The function is unchanged; the bench
  passes all 12 runs on the changed RTL. The lane has no reset synchronizer
  and does not change.
- Release 1.3 adds the ``LEAD`` register at 0x010 as a functional ECO on the
  released top. The released RTL stays as it is, and the change is kept as a
  patch that is applied to a copy of it. It adds 18 core-domain flops with
  the synchronous reset of the other core registers, a decode of the new
  word at both ends of the register handshake and one read-data term, and
  makes the operand of each stream's hold compare the register's value.
  The lanes and their views do not change. Reason: a fixed lead of 150
  cycles holds FIFO space for longer than a recording with shorter frames
  needs (Design Review, rows C7 and C8).
- Release 1.4 folds release 1.3's functional ECO into the RTL. Its RTL and
  testbench patches are applied unchanged to the RTL, the testbench and the
  test inputs, so the ``LEAD`` register is in the RTL exactly as the
  interface gives it, and both levels run the twelve simulations of the
  ECO's design. The ECO's patches, cone list, flow, configuration and
  targets are retired from the head, and both levels are laid out anew.
  Release 1.3 (commit d76cc67) stays the signed-off release, rebuilt from
  its own commit, until release 1.4 is declared. Reason: release 1.4 gates
  the register files' clocks, which changes the lane and lays both levels
  out anew, and a new layout must carry release 1.3's function in its own
  RTL rather than as a patch on a routed database (Design Review, rows G3
  and S2).
- Release 1.4 gates each register file's read clock by its read enable and
  its write clock by its write enable (section 6), 20 clock gates a lane in
  the wrapper ``rpd_sram_64x64``, with ``scan_en`` as their test enable. The
  wrapper gains a ``scan_enable`` port, and the lane connects it to
  ``scan_en``. The function and the reference model do not change. Reason:
  the register files' clock pins switch on every edge of ``core_clk``
  whatever their enables, and in release 1.3 they take most of each lane's
  power in the workload (section 14.9).
- Each stream's ``ingN_ready`` is gated by the core domain's reset, as
  ``ahb_hreadyout`` is by the fabric reset, so it falls at the assertion of
  ``core_rst_n``. Reason: the ready flop clears only at the next core edge,
  and a beat taken at that edge was lost as the ingress stage reset, while no
  port may accept a transfer with the logic behind it in reset (Replay
  Distributor Interface, section 5).
- Each stream's time check takes the oldest sop in the stream's buffer that
  has not passed, so a held frame is checked again in every core cycle and a
  sop behind it waits until it passes. Reason: a held frame was checked at
  most every second cycle, and the transfer of any sop behind it, of an
  unmapped frame too, put its next check off, which delayed its release
  (Replay Distributor Interface, section 3.2).
- The lane releases a due head with a free line also in a cycle in which a
  new descriptor goes in ahead of it, and the window's pop removes entry 1
  when that happened in the release cycle and entry 0 otherwise. Reason: the
  release was held off for that cycle, which kept a due frame from its line
  (Replay Distributor Interface, section 3.5).
- The window marks a descriptor whose release time is 2^18 ps or more ahead
  of port time, as it goes in and at the head in every cycle, and the lane
  sends a marked frame at once as an immediate frame, ahead of the others
  (section 7). Reason: after port time stepped back, by an offset write or by
  ``time_now``, a queued frame could lie far ahead and keep its FIFO space,
  and the space of every beat written after it, until it was due, which the
  hold bounds for every other frame (section 14.4, Design Review, rows C2 and
  C8).

16 Spare cells
==============

Both levels carry spare clusters, so that a small fix after the base layers
are made needs new masks for the metal layers only. A cluster holds the cells
that such a fix most often needs, in RVT, the threshold voltage of most of
the logic at both levels. The following table gives one cluster, which is
14 cells and 1.589 um2.

================== ===== =========================================
Cell               Count Inputs
================== ===== =========================================
NAND2xp5           2     tied high
NOR2xp33           2     tied low
INVx2              2     tied low
AOI22xp5           1     tied high
OAI22xp5           1     tied low
XOR2xp5            1     tied low
BUFx4f             1     tied low
SDFHx1             2     D, SI and SE tied low, CLK on ``core_clk``
TIELOx1            1     none
TIEHIx1            1     none
================== ===== =========================================

Every input of a spare is tied to its own cluster's tie cells, so a change
reconnects it with local metal, and every output is left open. The spare
flops are the scan flop that the scan step uses. They are sinks of the free
``core_clk`` tree, so a flop taken into use needs no clock wiring, and they
are on no scan chain. Instances are named ``spare_<cluster>_<cell>_<index>``
(``spare_7_NAND2xp5_1``), and the tie nets ``spare_<cluster>_tie_lo`` and
``spare_<cluster>_tie_hi``.

The clusters lie on a regular grid over the standard-cell rows, one each
20 x 20 um in the lane and one each 30 x 30 um over the top's west strip.
Each grid point is moved to the nearest place, within a third of the pitch,
where the cluster and a margin of 1 um around it lie on rows and clear of
every macro halo and pin-access channel, and a point with no such place is
dropped. At the top the clusters keep to the strip, clear of the lane access
channel and the central region, so none lies in the egress port-buffer
column or a channel between lanes. They also keep between the southmost and
northmost of the strip's ``core_clk`` registers (y = 104.45 to 497.96 um),
because spare flops beyond that span, at the strip's south end and beside
the ``fab_clk`` logic at its north end, stretched the ``core_clk`` tree by
over 100 um and made every strip register 40 ps later at SS.

The clusters are created in the placement step after global placement and
after the chains are stitched, legalized by the detailed placer and then
fixed. The spare gates, tie cells and tie nets are dont-touch. The spare
flops are fixed but free, because the tree builder must connect their clock
pins. In the lane they are sinks of the tree as it is built. At the top
they are taken off ``core_clk`` before the tree is built and hung on the
nearest leaf net after it, so that the tree has the sinks of release 1.4.
Built with them, the tree put the lane clock pins so far ahead of the
strip's registers that the lanes needed four to six more delay buffers
(section 9), and the scan outputs of ``u_lane7`` then missed setup by
4.3 ps. Every saved stage from placement on checks that each spare is still
there, in its place and unresized. The following table gives the counts.

============ ======== ===== ===== ===========================================
Level        Clusters Cells Flops Utilization
============ ======== ===== ===== ===========================================
``u_laneK``  19       266   38    52.7% without spares, 53.0% with them
replay_top   24       336   48    west strip only
Block        176      2,464 352   eight lanes and the top
============ ======== ===== ===== ===========================================

The lane's utilization is that of its floorplan report, in the frozen
outline of section 14.1. The spare flops add 38 sinks to the lane's
``core_clk`` tree, 0.9% of its 4,170 scan flops, and 48 to the top's.

16.1 Metal-only change
----------------------

A fix that the spares can carry is made on the routed database of the
signed-off release, as follows.

1. A change list names each spare pin and the net that it joins, and each
   logic pin that leaves its net. A spare input leaves its tie net, and a
   spare flop keeps its clock.
2. The pins are reconnected on the routed database, with the dont-touch of
   the spares and tie nets in the change lifted for it. Every cell keeps its
   master, its place and its orientation, and the fill stays.
3. The wires of the touched nets alone are removed, and those nets are
   routed again by an incremental global route and a detailed route.
4. Both levels' sign-off runs whole on the changed layout, with a
   ``[frozen]`` entry that names the released database as the start and
   ``keep = ["base_layers", "pins", "outline"]``, so that the check shows
   the same cells in the same places, fill included, and unchanged pins
   and outline. The equivalence of the changed netlist is proved against
   the changed RTL.

Release 1.6 carries no change, so this procedure is written down and not
applied.
