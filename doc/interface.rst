.. ==========================================================================
.. interface.rst  Ports, registers and behaviour at the block's edge
.. ==========================================================================

=====================================
Replay Distributor Interface
=====================================

1 Overview
==========

The replay distributor (``replay_top``) accepts recorded frames on four
256-bit ingress streams and sends each one on one of eight 200GbE egress client
interfaces at the time at which it was captured, shifted by a per-port offset.
This document gives everything that is seen at the block's ports and registers,
fully enough for a testbench to be written from it. Times are unsigned
picoseconds. A byte at 200 Gb/s takes 40 ps.

The core clock ``core_clk`` runs at 830.08 MHz. The block models its period as
exactly 1,205 ps (``PERIOD_PS``), and ``time_now`` is expected to advance by
1,205 ps in every core cycle.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

============== ===== ======== ==========================================================
Port           Dir   Width    Description
============== ===== ======== ==========================================================
core_clk       in    1        core clock, 830.08 MHz
fab_clk        in    1        AHB-Lite fabric clock, 400 MHz, asynchronous to core_clk
core_rst_n     in    1        core reset, active low, asynchronous assertion
fab_rst_n      in    1        fabric reset, active low, asynchronous assertion
scan_en        in    1        scan shift enable; 0 in functional mode
scan_mode      in    1        scan test mode, bypasses the reset synchronizers; 0 in functional mode
scan_in        in    40       scan chain inputs
scan_out       out   40       scan chain outputs; 0 in the RTL, connected when scan is inserted
============== ===== ======== ==========================================================

2.2 Ingress streams
-------------------

Each of the four streams ``ing0_`` to ``ing3_`` is a valid/ready interface on
``core_clk``. A beat is transferred on a rising edge at which both
``ingN_valid`` and ``ingN_ready`` are 1. The following table lists the ports of
one stream.

============== ===== ======== ==========================================================
Port           Dir   Width    Description
============== ===== ======== ==========================================================
ingN_valid     in    1        beat valid
ingN_ready     out   1        beat accepted when valid is also 1; driven from a flop, gated by the core reset
ingN_data      in    256      frame bytes; byte i of the beat in bits [8i+7:8i]
ingN_sop       in    1        first beat of a frame
ingN_eop       in    1        last beat of a frame
ingN_empty     in    5        unused bytes at the top of the eop beat (0 to 31)
ingN_flags     in    3        [0] error, [1] mark, [2] immediate; read at sop
ingN_ifc       in    5        recorded interface (0 to 31); read at sop
ingN_time      in    64       capture time of the frame's first byte; read at sop
============== ===== ======== ==========================================================

The data of a frame fills every beat but the last. ``empty``, ``flags``,
``ifc`` and ``time`` are only read where the description says so. A frame is one
or more beats, the first with ``sop`` and the last with ``eop`` (both on a
single-beat frame). Its length in bytes is 32 times its beats less ``empty``.
Frames of 64 to 4,096 bytes are normal. A shorter frame is sent unchanged and
holds the line as a 64-byte frame does. The ready output may fall while valid is
1. The source must hold a beat until it is accepted.

2.3 Egress interfaces
---------------------

Each of the eight interfaces ``egr0_`` to ``egr7_`` is an output-only client
interface on ``core_clk``, driven from flops. The receiving MAC accepts every
beat, so there is no ready. A beat holds four 64-bit segments, segment j in
``egrK_data[64j+63:64j]``. The following table lists the ports of one interface.

============== ===== ======== ==========================================================
Port           Dir   Width    Description
============== ===== ======== ==========================================================
egrK_valid     out   1        at least one segment carries frame bytes
egrK_data      out   256      four segments; byte i of segment j in bits [64j+8i+7:64j+8i]
egrK_sop       out   4        bit j: a frame starts in segment j
egrK_eop       out   4        bit j: a frame ends in segment j
egrK_empty     out   12       bits [3j+2:3j]: unused bytes at the top of segment j when eop[j] is 1
egrK_error     out   4        bit j: the frame that ends in segment j carries the error flag
============== ===== ======== ==========================================================

The bytes of a frame follow each other in segment order and then in beat order
with no gap. A frame starts in any segment. A frame can end and the next one
start in the same beat, in a later segment. Segments that carry no frame byte,
and the unused bytes of an eop segment, hold undefined data. ``sop``, ``eop``,
``empty`` and ``error`` are 0 where no frame starts or ends.

2.4 Time base
-------------

============== ===== ======== ==========================================================
Port           Dir   Width    Description
============== ===== ======== ==========================================================
time_now       in    64       chip time in ps, sampled on core_clk
============== ===== ======== ==========================================================

2.5 Register port
-----------------

The register port is an AHB-Lite slave on ``fab_clk``. The following table lists
its ports.

============== ===== ======== ==========================================================
Port           Dir   Width    Description
============== ===== ======== ==========================================================
ahb_hsel       in    1        slave select
ahb_haddr      in    12       byte address
ahb_htrans     in    2        transfer type; NONSEQ and SEQ start an access
ahb_hwrite     in    1        1 for a write
ahb_hsize      in    3        must be 2 (32 bits)
ahb_hwdata     in    32       write data, in the data phase
ahb_hready     in    1        previous transfer complete on the bus
ahb_hreadyout  out   1        this slave's data phase is complete; driven from a flop, gated by the fabric reset
ahb_hrdata     out   32       read data
ahb_hresp      out   1        1 for an ERROR response
ahb_irq        out   1        interrupt, active high, driven from a flop
============== ===== ======== ==========================================================

3 Frame timing
==============

3.1 Port time
-------------

Each egress port K has a 64-bit offset ``OFFSET[K]``. Its port time is
``time_now + OFFSET[K]``, modulo 2^64. The lanes work with the low 48 bits and
compare times modulo 2^48: time A has reached time B when
``(A - B) mod 2^48 < 2^47``.

3.2 Ingress rules
-----------------

At the sop beat of a frame the ingress stage reads ``MAP[ifc]``. If the entry
is not valid, the whole frame is dropped, ``DROP_UNMAPPED`` counts it and
``IRQ_STATUS.unmapped`` is set. Otherwise the frame goes to port
``MAP[ifc].port``, and the destination is held to the frame's eop.

The ingress stage then compares the frame's capture time C with the port time Q
of its destination, both 64 bits, as the signed difference ``D = C - Q``.
Q is the port time from the ``time_now`` of four cycles before the check.
Each stream has one time check, which checks the oldest sop in the stream's
buffer that has not yet passed. A frame is first checked in the cycle after
its sop beat is transferred or, when an earlier frame of its stream is held,
in the cycle after that frame passes.

* A frame with the immediate flag has C replaced by Q.
* Otherwise, while D is above the lead, the frame is held at its sop beat,
  and its stream sends nothing else to the lanes. A held frame is checked
  again in every core cycle, and passes at the first check with D at or
  below the lead. Meanwhile the port goes on taking beats until its buffer
  holds two more beats of mapped frames. The frames of unmapped interfaces
  among them are taken and dropped, and do not delay its checks.
* Otherwise, if D is below -2^46 ps, C is replaced by ``Q - 2^46``, so that the
  lane sends the frame at once and counts it late. The new capture time is
  written in the cycle after the check, so a clamped frame spends one more
  cycle at ingress.

The lead is the value of the ``LEAD`` register (4.2), which resets to
180,750 ps (150 cycles) and applies to all four streams. A held frame is
checked against the value in use in the cycle of each check, and a frame
that has passed the hold is not affected by a later write.

The hold bounds the time for which a frame can take FIFO space before it is
due, so one early frame cannot block the other streams that feed its lane for
long. Across offset writes a frame that a step back of port time leaves
2^18 ps or more ahead is sent at once when the lane finds it so (3.5); a frame
behind a head that is not that far ahead keeps its FIFO space until it reaches
the head. A lead of 150 cycles covers the longest frame
(128 beats at one beat a cycle), the stages from ingress to the lane's window
and the 5 cycles from release to the pins. A shorter lead suits a recording
whose frames and bursts are known to be shorter. Below the lead that a
recording needs, frames are sent late and counted. The rule for choosing
``LEAD`` is given in the Replay Distributor Specification, section 14.6.

A frame longer than 128 beats is cut at its 128th beat. That beat is sent with
eop, empty 0 and the error flag set, the rest of the frame is accepted and
discarded, ``TRUNCATED`` counts the frame and ``IRQ_STATUS.truncated`` is set.
An unmapped frame longer than 128 beats is dropped whole and counted by
``DROP_UNMAPPED`` only, not by ``TRUNCATED``.

3.3 Streams and lanes
---------------------

Each stream sends at most one beat a cycle to one lane, and each lane takes at
most one beat a cycle. A dropped beat, of an unmapped frame or of the discarded
tail of a cut frame, takes a cycle of its stream as a sent beat does, and no
cycle of a lane. A lane is held by one stream from a frame's sop beat to its
eop beat. When more than one stream has a frame for a free lane, the lane takes
them in round-robin order, starting with the stream after the one that it
served last. The frames of one stream keep their order. Frames from different
streams reach a lane in grant order, and the lane restores release-time order
over ``WINDOW_DEPTH`` (16) frames (3.5).

Each lane holds 128 beats of frame data. A stream that has a beat for a lane
whose buffer is full waits, and so do the beats behind it. Space is freed in
the order in which the beats were written, as frames are read, so a frame
written early keeps the space of every beat written after it until it has been
sent.

A lane takes one beat a cycle, however many streams feed it, so it keeps line
rate only for frames that hold the line at least as long as their beats take to
arrive. Frames of 65 to 70, 97 to 100 and 129 to 130 bytes do not: a 65-byte
frame takes 3 cycles (3,615 ps) to arrive and holds the line for 3,400 ps. A
sustained run of such frames due back to back on one port is on time only while
the lane's buffer and the lead last. In a run of 65-byte frames that starts as
its first frame passes the hold, with the lead at 150 cycles, 639 frames
leave on time and the 640th is late.

3.4 Release and line time
-------------------------

A frame of L bytes holds its line for ``(max(L, 64) + 20) x 40`` ps, counting
preamble and the minimum inter-packet gap. Each lane keeps a line-free time F,
the end of the line time of the last frame it sent.

A frame's scheduled start is ``S = max(C, F)``, with C the capture time as
the ingress stage left it. The lane sends the frame from the head of its window
(3.5) when the port time has reached S. The first byte of the frame is then on
the egress pins in the first cycle in which ``time_now + OFFSET[K]``, as
applied at the pins in that cycle, has reached S.

In that cycle, with T that port time, the frame starts in segment
``floor(4 x (S - T + 1204) / 1205)``, so its first byte falls into the
quarter of the cycle that S lies in.

A frame that is sent one whole cycle (1,205 ps) or more after its scheduled
start is late. It is sent at once, ``LATE[K]`` counts it, ``IRQ_STATUS.late`` is
set, and its start S is then the port time T of its first beat (segment 3). A
frame with the immediate flag waits only for F, takes S = T in the same way, and
is not counted late.

The line-free time is kept as the time left until the line is free, which falls
by 1,205 ps a cycle. A change of an offset, and wrap of the 48-bit port time, do
not move it, and a lane that has been idle for any length of time sends its next
frame at once when it is due.

Frame bytes reach the pins one 256-bit beat a cycle at most, which is 212.5
Gb/s. Because the line time is longer than the beats, frames never overlap in
the segment stream.

3.5 Window
----------

Each lane keeps up to ``WINDOW_DEPTH`` frames that are complete in its buffer,
sorted by release time in a window. The head is the frame with the earliest
release time, and of two equal times the one that arrived first leads. The
lane releases the head whenever it is due and its line is free, also in a
cycle in which a new frame enters the window ahead of it.

A frame enters the window when there is room. A frame that waits for room is
in time for release 5 cycles after the release that made room. If frames
arrive more than ``WINDOW_DEPTH`` frames out of release order, a frame can be
due before it enters the window. It is then sent when it reaches the head and
its line is free, and is late by the rule of 3.4.

A frame whose release time R is far ahead of the port time T of the release
comparison (3.6), with ``(R - T) mod 2^48`` at least 2^18 ps (262,144 ps) and
less than 2^47 ps, is sent at once as an immediate frame. It waits only for
the line, starts with S = T, is counted in ``FRAMES[K]`` and not in
``LATE[K]``, and goes ahead of every frame in the window that is not so far
ahead. A far-ahead head marks every frame in the window, and these keep
release order. Far-ahead frames leave in the order in which the lane found
them so. The lane tests a frame for this when it enters the window and, at
the head, in every cycle.

No frame that has passed the hold is that far ahead, because the largest
lead is 262,143 ps and the release time is 10,845 ps before the capture time
(3.6). A frame gets there only when the port time steps back, by an offset
write or by ``time_now`` stepping back. A recording replayed again with its
offset moved back therefore sends the frames still queued from the previous
pass at once, and the new pass on time.

3.6 Latency
-----------

Inside the lane a frame is released in cycle 0 and its first byte is at the
east pins in cycle 5 (``release_latency_cycles`` = 5 on every lane). The release
comparison in cycle 0 uses the port time from the ``time_now`` value applied
four cycles earlier. The lane subtracts ``PATH_LATENCY_PS`` = 9 x 1,205 =
10,845 ps from the capture time to find the release time, which covers both.
The following table gives the stages.

===== =========================================================
Cycle Stage
===== =========================================================
-4    time_now registered at the north pins
-3    time bus along the strip
-2    offset added beside the lane, 48-bit port time launched
-1    port time registered at the lane's input
0     release comparison, registered
1     FIFO read address and enable to the macros
2     macro read data, bank select, registered
3     packer alignment, registered
4     packer merge into the egress register
5     first byte at the east pins
===== =========================================================

A testbench can find the release cycle of a frame from its pins: it is the
first cycle r at which the port time from the ``time_now`` of cycle r - 4 has
reached S - 10,845 ps.

A frame whose eop beat is transferred in cycle 0 is in the window in time for
release in cycle 10, provided that its lane's buffer has room for its beats and
no other stream holds the lane. In steady flow every beat behind a sop waits
the cycle that the sop spends in the time check. A source that holds valid at
0 for a cycle between a frame's sop and eop beats lets the ingress buffer
catch up, and the frame is then in the window in time for release in cycle 9.
A late or immediate frame reaches the pins 5 cycles after its release, so the
first byte of a frame is on the pins in cycle 14 at the earliest.

A frame whose capture time is clamped (3.2) spends one more cycle at ingress.
A clamped frame of 1 to 3 beats whose eop beat is transferred in cycle 0 is
released from cycle 11. A longer one holds its stream's ready at 0 for one
cycle, and is released from cycle 10.

The beats of a held frame that follow its sop can be taken before it passes
the hold, so its release is counted from its check. A held frame of B beats
whose check passes in cycle k is in time for release in cycle k + B + 8, or 10
cycles after its eop beat is transferred if that is later.

4 Registers
===========

4.1 Access
----------

Registers are 32 bits wide at word addresses. An access with ``ahb_hsize``
other than 2, or with ``ahb_haddr[1:0]`` not 0, or to an address that the map
does not list, gets an ERROR response and changes nothing. ERROR takes two
cycles, the first with ``hreadyout`` 0, as AHB-Lite requires.

The ID and interrupt registers are answered in the fabric domain with no wait
state. Every other register lives in the core domain. An access to one of them
is passed to the core domain with a handshake and takes 4 to 9 wait states at
the rated clocks. While the core domain is in reset it is answered at once
with ERROR and nothing is changed. The fabric side learns through a
synchronizer that the core domain has left reset, so such an access also gets
ERROR for up to 3 ``fab_clk`` cycles after that.

A write takes effect at the end of the core cycle in which it is performed. A
frame, a counter or a read in the same core cycle sees the old value. A counter
that counts in the cycle in which it is read returns the value from before the
count, and the count is not lost.

4.2 Map
-------

The following table lists the registers. R is read-only, RW read and write,
W1C write 1 to clear. Every register resets to 0 except ID and ``LEAD``.

========= ================= ===== ========================================================================
Address   Name              Type  Fields
========= ================= ===== ========================================================================
0x000     ID                R     0x52504401
0x004     IRQ_STATUS        W1C   [0] late, [1] unmapped, [2] truncated
0x008     IRQ_ENABLE        RW    [2:0] enables the bits of IRQ_STATUS
0x010     LEAD              RW    [17:0] ingress lead in ps (reset 180,750)
0x020     DROP_UNMAPPED     R     frames dropped because their interface had no map entry
0x024     TRUNCATED         R     frames cut at 128 beats
0x100+4i  MAP[i], i<32      RW    [2:0] port, [3] valid
0x200+8K  OFFSET_LO[K]      RW    low word of OFFSET[K]
0x204+8K  OFFSET_HI[K]      RW    high word of OFFSET[K]
0x300+16K FRAMES[K]         R     frames sent on port K
0x304+16K LATE[K]           R     late frames on port K
0x308+16K MARK_LO[K]        R     bits 31:0 of the start time S of the last frame sent with the mark flag
0x30C+16K MARK_HI[K]        R     bits 47:32 of that time, as captured by the last read of MARK_LO[K]
========= ================= ===== ========================================================================

Bits that a register does not list read as 0 and are ignored on a write.
Counters are 32 bits and wrap. A write to a read-only register gets an OKAY
response and changes nothing. The largest lead is 262,143 ps (217.5 cycles).

A write to ``OFFSET_LO[K]`` only stores the value. A write to ``OFFSET_HI[K]``
applies the stored low word and the written high word together, so the port
time steps once. A read of either half returns the offset in use.

``ahb_irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. An event sets its
status bit within 8 ``fab_clk`` cycles of the sop transfer of an unmapped
frame, the transfer of the 128th beat of a cut frame, or the first byte of a
late frame at the egress pins. If a write of 1 to a bit and a new event meet,
the bit stays set.

5 Resets
========

Both resets are asserted asynchronously and released synchronously inside the
block. The following table gives what each reset does alone.

============ ==================== ==========================================================
Reset        Minimum length       Clears
============ ==================== ==========================================================
core_rst_n   16 core_clk cycles   map, offsets and their stored low words, counters, every
                                  lane's buffers, windows and line time, the allocator and
                                  ingress stages, and the core end of the register handshake
fab_rst_n    8 fab_clk cycles     IRQ_STATUS, IRQ_ENABLE, the AHB state and the fabric end of
                                  the register handshake
============ ==================== ==========================================================

A core reset also returns ``LEAD`` to its reset value. A core reset alone
leaves ``IRQ_STATUS`` and ``IRQ_ENABLE`` as they are. An access whose data
phase has ``hreadyout`` 0 when ``core_rst_n`` falls ends with ERROR. A fabric
reset alone leaves traffic and configuration as they are, and an access that
was passed to the core domain is abandoned, whether or not the core performed
it. Event levels are stretched over 8 ``core_clk`` cycles, so an event during
a fabric reset, or just before its release, may or may not set its status bit
afterwards.

No port accepts a transfer while the logic behind it is in reset:

* ``ingN_ready`` is 0 from the assertion of ``core_rst_n`` until the core
  domain has left reset, and frames in flight are lost. ``egrK_valid`` is 0
  from the third rising edge of ``core_clk`` after the assertion.
* ``ahb_hreadyout`` is 0 from the assertion of ``fab_rst_n`` until the fabric
  domain has left reset, so an address phase presented then waits and is taken
  in the first cycle after.

The core domain leaves reset within 8 ``core_clk`` cycles after ``core_rst_n``
rises, and the fabric domain within 4 ``fab_clk`` cycles after ``fab_rst_n``
rises. All lanes leave reset in the same cycle. Exactly, with the release away
from a clock edge, ``ingN_ready`` first rises at the third rising edge of
``core_clk`` after ``core_rst_n`` rises, and ``ahb_hreadyout`` returns to 1
after the second rising edge of ``fab_clk`` after ``fab_rst_n`` rises.

6 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on one
resource.

================================================ =================================================
Case                                             Outcome
================================================ =================================================
Two streams with a frame for one lane            round-robin from the stream after the last served
A stream's head and a lane lock by another       the head waits for that frame's eop
Two frames of one stream                         kept in order
More than WINDOW_DEPTH frames out of order       each that is due before it enters is sent when it
                                                 reaches the head, late by the rule of 3.4
Two frames due in one cycle on a lane            the earlier release time first, then arrival order
AHB access during a core reset                   ERROR at once, nothing changed
AHB write and core update of one register        the write wins for RW registers
Counter read in the cycle of a count             the old value is read, the count is kept
Map write during a frame                         the frame keeps the entry read at its sop
Offset write during traffic                      port time steps once and queued frames are due at the new
                                                 times, but a frame that the lane finds 262,144 ps or
                                                 more ahead (3.5) is sent at once, ahead of the others,
                                                 as an immediate frame
LEAD write and a held frame                      checked against the new value from the next core cycle
LEAD write and a frame past the hold             the frame is not affected
IRQ_STATUS clear and an event together           the bit stays set
================================================ =================================================
