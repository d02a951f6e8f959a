.. ==========================================================================
.. design_review.rst  Faults found in the architecture and their fixes
.. ==========================================================================

=====================================
Design Review
=====================================

1 Architecture review
=====================

The architecture of the replay distributor was reviewed before any design
work by readers who had no part in it and were given only the requirements and
the architecture. They worked concrete cases through it, recomputed its
budgets, and reported only faults that they could show with a failing case.
The architecture was then fixed. No requirement was eased. The following table
gives the faults, the fix now in the design and the test or run that covers
each one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With the FIFO read one beat a cycle, a 65-byte frame takes 3,615 ps to
       read but holds the line for 3,400 ps. Back-to-back frames of 65 to 70,
       97 to 100 and 129 to 130 bytes fall 215 ps a frame behind (188 Gb/s),
       and release-to-pin grows past 6 cycles. The first line-rate figure used
       only frame sizes that hid this.
     - high
     - The FIFO is banked on address bit 0 and read two beats a cycle, one
       from each bank. The line-rate burst mixes 64, 65, 70, 97, 100, 129 and
       1,518-byte frames.
     - workload run, ``line_rate_gbps`` and ``release_latency_cycles``. The
       Memory Rebank Note records the bank map.
   * - R2
     - A frame over 128 beats (4,200 bytes, for example) takes the lane's
       credit to 0 before its eop. No descriptor is written, nothing is read,
       no credit returns, and the lane and its stream stop.
     - high
     - Frames are at most 4,096 bytes. Ingress ends a longer frame at its
       128th beat with the error flag, discards the rest and counts it.
     - long_frames run, 4,097 and 9,000-byte frames in mid-traffic
   * - R3
     - A late or immediate frame kept its past scheduled start, so the next
       line-free time had already passed. 64 late 64-byte frames left one every
       2 cycles, 18 more than the line carries in 154 ns.
     - high
     - A frame sent after its start takes the port time at which it is sent as
       its start. On-time frames keep the exact schedule. The rule was refined
       by C4.
     - late_immediate run, an offset stepped forward by 1 us and immediate
       frames, with frame starts on a lane no closer than the line time
   * - R4
     - Two interfaces on different streams map to one port. Frame B, captured
       50 ns before frame A (1,518 bytes), queues behind A and leaves 111 ns
       late, because release looked only at the head.
     - high
     - The window is sorted by release time and releases from its head. The
       allocator stays round-robin. Frames more than ``WINDOW_DEPTH`` out of
       order are sent late and counted.
     - reorder run, four streams merged on one port, and one frame past
       ``WINDOW_DEPTH`` counted late
   * - R5
     - Configuration kept in both clock domains diverged under one reset, a
       cut handshake could tear a word, and an AHB read of lane status during
       a core reset held ``hreadyout`` low for the whole reset.
     - medium
     - One copy of configuration on ``core_clk``, reached by handshake. Either
       reset clears both ends of each handshake. Core-domain addresses get
       ERROR at once while the core domain is in reset.
     - core_reset, fab_reset and registers runs, each reset alone in
       mid-traffic, at minimum length and in each cycle of a transfer
   * - R6
     - 48-bit times wrap every 281 s. An unsigned compare sent a frame 5.3 ns
       early at the wrap or held a lane for 281 s, and a frame over 140 s
       ahead looked late.
     - medium
     - Times are compared modulo 2^48 (due when the difference is below
       2^47), in the due test, the line-free test and the window order.
       Ingress holds frames that are far ahead (now by ``LEAD_PS``, see C2).
     - wrap run, ``time_now`` started 1 us before a 2^48 ps boundary and a
       frame 100 s ahead
   * - R7
     - ``ingress_beats_per_cycle`` of 4.0 cannot be reached when lanes contend
       or drain fewer than 4 beats a cycle in all. One stream a lane at
       1,518 bytes gives 3.76.
     - medium
     - The workload is fixed so that stream i feeds lanes i and i + 4, and each
       lane drains at least 0.5 beats a cycle.
     - workload run, ``ingress_beats_per_cycle``
   * - R8
     - The grid was sized for the average of 3 W/mm2, but a lane draws
       4.1 W/mm2, its macro group 6.4 and the lane column 3.7. Shares sized on
       the average give 1.37% + 2.47% = 3.85%.
     - medium
     - Each grid is sized for the local density under it.
     - static IR drop at sign-off, lane at 1% and top at 2%, with the sum
       given for each rail
   * - R9
     - The top's named registers come to about 7,000 flops. Three core chains
       would hold about 2,360 flops each against 1,000 in a lane chain, 2.4
       times the shift time, and the top will likely exceed its 18,000-cell
       estimate.
     - medium
     - ``scan_in`` and ``scan_out`` are 40 bits, and the top has 8 chains
       (7 core, 1 fabric). The planned size is corrected at the first
       synthesis, with nothing added or cut.
     - scan shift simulation of each chain with its length, and the cell
       count of the first synthesis in the run records

2 Second review
===============

The fixed architecture was reviewed again. The following table gives the
faults found and their fixes, which the Replay Distributor Interface now
states.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - The line-free time, kept as an absolute time, goes stale. After an idle
       period of more than 2^47 ps (141 s) it looks ahead of port time, and
       after a replay with the offset moved back it is far ahead. Either way
       the lane is blocked for minutes.
     - high
     - The line-free time is kept as a countdown of the time left until the
       line is free, which falls by 1,205 ps a cycle. Neither wrap nor an
       offset step moves it.
     - wrap run, a lane idle for 150 s and an offset moved back by 60 s
   * - C2
     - One early frame from a sparse stream takes FIFO space far ahead of its
       time. Space is reclaimed in order, so the other streams into its lane
       are blocked until it is due.
     - high
     - Ingress holds a frame at sop until its capture time is within
       ``LEAD_PS`` (150 cycles, 180,750 ps) of its port time, which bounds the
       time for which an early frame holds FIFO space. See also C8.
     - sparse_early run, a frame due 1 ms ahead on one stream and frames
       every 1 us on another
   * - C3
     - A frame more than 2^47 ps late looks like a future frame under the
       modulo compare and blocks its lane.
     - medium
     - Lateness is clamped at ingress. The capture time is replaced by the
       port time less 2^46 ps.
     - late_immediate run, a frame 180 s late sent at once and counted
   * - C4
     - The late-start rule of R3, read as "the port time of the release
       cycle" for all queued frames, rounds each start to a cycle. A queued
       burst of 64-byte frames then leaves at 186 Gb/s.
     - high
     - The start is the later of the release time and the line-free time. The
       port time of the release cycle is used only for a frame sent a whole
       cycle or more after that start.
     - late_immediate run, a burst of 64-byte frames with one capture time,
       and ``line_rate_gbps``
   * - C5
     - Immediate frames wait behind timed frames in the window, and one with
       a capture time far ahead can push the line-free time far ahead.
     - medium
     - Immediate frames are exempt from the ingress hold and take the current
       port time as their capture time. They sort ahead of frames not yet due,
       take their start from the release cycle and are not counted late.
     - late_immediate run, an immediate frame with a capture time far
       ahead
   * - C6
     - An offset written in two 32-bit halves moves the port time by 4.29 ms
       between the two writes.
     - medium
     - A write of the low word only stores it. A write of the high word
       applies all 64 bits in one core cycle.
     - offset_halves run, low word then high word, one step of port time

3 Faults found while specifying
===============================

Deriving the sizes and margins of the Replay Distributor Specification,
section 14.6, showed faults that follow from a FIFO one longest frame deep and
a lane that takes one beat a cycle. The following table gives them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C7
     - With the lead of the first fix of C2 at 2^17 ps, a 4,096-byte frame
       presented early to an idle lane waits at the ingress hold. From the
       hold to its release it has at most 103.8 cycles, but its last beat
       passes ingress 127 cycles after its first, and the descriptor is
       written only then. It is sent at least 28 ns late and counted late.
       Any frame of 105 beats or more that waits at the hold is late, in the
       normal case of a source that runs ahead.
     - high
     - Fixed. ``LEAD_PS`` is 150 cycles (180,750 ps). It covers the 128
       beats of the longest frame, up to 17 cycles from ingress to the
       window and the 5 cycles from release to the pins. The longer lead
       widens C8, which stays open.
     - long_frames run (frames held at the lead); the workload run
   * - C8
     - The fix of C2 bounds the time that an early frame holds FIFO space,
       not the space. On a port merged from two streams, a 1,518-byte frame
       (48 beats) that passes the hold 150 cycles before it is due keeps the
       space of every beat written after it. Back-to-back 65-byte frames from
       the other stream, due before it, fill the remaining 80 beats after
       26 frames (88 ns), and the frames due in the last 93 ns before it are
       sent late.
     - medium
     - Open. The lead cannot be shorter than the longest frame (C7), and a
       larger FIFO is not available in the macro budget. Reclaiming FIFO
       space out of order would cure it and changes the read side. The
       limit stands in the specification. The frames that wait leave behind
       the long frame at its line-free time, so LATE does not count them.
       Because the other stream can only send after the long frame's 48
       beats, fewer frames are caught than estimated here.
     - merged_reclaim run. The model predicts from the in-order reclaim
       which frames wait, when each one starts and whether it is late. In
       the run 1 of 27 frames waits and leaves 65.1 ns after its capture
       time, and none is counted late.
   * - C9
     - One stream sends 65-byte frames back to back at line rate into one
       port. Each frame fills 3 beats, which take 3,615 ps to reach the lane
       at a beat a cycle, but holds the line for only 3,400 ps, so the
       frames arrive 215 ps later with every frame. Frames of 65 to 70, 97
       to 100 and 129 to 130 bytes do the same. Once the FIFO and the lead
       are used up, frames leave late.
     - medium
     - Open. A lane takes one beat a cycle from any number of streams. The
       limit stands in the specification and the interface: from a run that
       starts as its first frame passes the hold, 639 frames of 65 bytes
       leave on time before the first late one.
     - short_frames run. The model predicts each late frame from the cycle
       of its last beat at ingress, and the run prints
       ``short_run_on_time_frames``.

4 Review of the changes after release 1.1
=========================================

Two changes follow release 1.1: the boundary of the static drop between lane
and top is put at the top's M7 landing sites, and the ingress lead becomes a
register, added to the released top as a functional ECO. The architecture's
description of both was read by a reader who had no part in it, given only
the requirements, the architecture with the two changes and the released
specification (rows P1 to P3). Before the RTL patch of the lead, a second
reader who had no part in the change was given only the requirements, the
released specification and interface and the change, and worked ordinary
traffic, limits and resets, and budgets through it (rows E1 to E11). Row P4
was found by the lane's sign-off once the pins were drawn at the sites, and
row P5 by the ECO's layout and sign-off. The plan for closing P5 (Replay
Distributor Architecture, section 12.3) was then read by a reader who had
no part in it, given only the requirements, that plan and, for facts, the
released RTL, specification, ECO patch and run record, who worked its three
steps through (rows Q1 to Q3). The following table gives the faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - The rule "lead at least the longest frame plus 22 cycles" covers one
       frame, but the hold stops the whole stream. At 70 cycles, stream 0
       carries a 1,518-byte frame for port 0 and then one for port 4,
       captured 10 cycles later, and the second is sent about 33 cycles
       late, where 150 cycles leaves 47 to spare. A 65-byte recording under
       the one-frame rule (25 cycles) leaves no frame of the C9 run on time.
     - high
     - The rule counts the beats that one stream carries for all frames
       captured within one lead of each other, plus 22 cycles, and for a
       line-rate run of N short frames asks at least 25 + 0.18 N cycles
       (Replay Distributor Specification, section 14.6).
     - Two-port burst on one stream at a short lead, predicted by the model
       and counted late; short_frames at a short lead with the on-time
       count predicted.
   * - P2
     - The lanes sit at x = 70.20 um, 6.5 M7 pitches from the top's first
       strap. Sites drawn from the lane's own core offset (3.78 + 10.8j um)
       fall between the top's strap pairs, no V6 array is made, and the
       top's macros, grid and ir checks fail on every lane pin.
     - high
     - The M7 width, spacing, pitch and offsets and the lanes' x origin are
       one definition, read by the lane's final stage, which draws the
       pins, and by the top's floorplan and grid. The sites lie where the
       top's straps cross the lane. In the top's grid the VSS strap of each
       pair comes first, so its crossings are at 9.18 + 10.8j um and the VDD
       ones at 10.27 + 10.8j um.
     - Floorplan check lanes/landing on every placed top, and its bad input
       with the M7 straps moved by half a landing pitch, which fails on
       every site.
   * - P3
     - The ECO was to start from the released routed top with the lane
       views unchanged. With the pins of P2 the lane's abstract changes, so
       the released top no longer matches it, and routed databases are not
       kept.
     - medium
     - The power boundary is released first (release 1.2). The ECO starts
       from the top that make rebuilds with the lane views of release 1.2,
       which is also the start of its frozen table.
     - The ECO's own sign-off run, with its frozen table against that top.
   * - P4
     - With sites every 10.8 um, the lane's own static drop rose from 0.53%
       to 1.30% (VDD) and 1.34% (VSS), over its 1% share. A register file
       draws 2.1 mA near its middle, and that current ran up to 5 um along
       the lane's 0.288 um M6 straps to a site (9.07 mV at
       ``u_fifo_b1_s1``).
     - high
     - Over each lane the top's M7 straps are drawn at 5.4 um, half the core
       pitch and in line with it, so each lane has 234 sites a net. Nothing
       else of either grid changes.
     - ir check of the lane's sign-off, and lanes/landing.
   * - P5
     - The hold compares D with ``LEAD`` after the port-time select, which
       takes 534 to 595 ps in the routed top. The base meets timing there
       because its comparison with a constant is one operator with the
       subtraction. For a ``LEAD`` above 180,750 any exact form must compare
       C and Q over their whole width after the select, and the ECO's new
       cells for that, placed among locked ones, take about twice the base's
       time: setup misses by 506.5 ps at SS on the ``eligible`` registers.
     - high
     - Eight forms of the comparison with every start cell held missed,
       from -394.0 to -721.5 ps, one without a converged route (run record
       of the LEAD ECO, section 3). Closed by the first step of the
       architecture's section 12.3, the cone ECO (rows Q2 and Q3): the
       committed cone of the hold check is placed again and repaired, every
       other cell and its drivers held, and setup holds by 5.6 ps at SS
       (run record of the cone ECO, section 5).
     - slack check of the ECO's sign-off.
   * - E1
     - The rule of P1 is sufficient but not necessary, and for sustained
       traffic no value meets it: back-to-back 1,518-byte frames on one
       port from one stream need 118 cycles at a lead of 70, 166 at 118 and
       so on, yet at 70 every frame is on time. "Within one lead of each
       other" can be read as a sliding window or a chain of gaps.
     - high
     - The specification gives the exact condition as the rule: for every
       frame j and later frame k on one stream, the lead is at least (the
       beats of j to k + 22) x 1,205 ps less the time between their due
       times. The two bounds of P1 follow from it as simple sufficient forms.
     - Two-port burst and short_frames at short leads, and lead_back_to_back
       with eight back-to-back long frames at 70 cycles.
   * - E2
     - The rule ignores port offsets. With ``OFFSET[1]`` 1 us ahead, frames
       for ports 0 and 1 captured 830 cycles apart are due in the same
       cycle, and the second is about 48 cycles late at a lead of 70.
     - medium
     - Due times in the rule of E1 are in chip time (capture time less the
       port's offset), and the rule is worked again after an offset write.
     - lead_offset, whose second frame is 43 cycles late at a lead of 70.
   * - E3
     - The rule does not say whether dropped beats and the discarded tail of
       a frame cut at 128 beats count. A 64-byte frame behind a 9,000-byte
       frame can be late at any lead.
     - low
     - Every beat that the stream accepts counts, dropped and discarded
       beats included, and a frame behind a cut or dropped frame can be
       late at any lead.
     - long_frames covers the cut frame, and lead_cut the late frame behind
       it.
   * - E4
     - The stage allowance is given as 17 cycles in one place and 22 in
       another, and the example figures of P1 use one and the rule the
       other.
     - medium
     - The specification gives the allowance once, 22 cycles with its
       derivation, as a sufficient margin, and the figures of its examples
       from the reference model. In the model the pair of P1 breaks even at
       a lead of 103 cycles, where the exact rule asks 108.
     - lead_burst, the pair at 70 and 150 cycles, 33 cycles late and 47 to
       spare as the model predicts.
   * - E5
     - No upper bound: at the largest lead, about 23 frames of the
       merged_reclaim case leave behind the long frame, the first about
       141 ns after its capture time, and ``LATE`` stays 0, because frames
       that leave behind a late frame at its line-free time are not counted.
     - high
     - None in hardware: counting them needs a lane change, and the lanes
       are not touched by the ECO. The specification states that a lead
       above 150 cycles widens row C8 and that such frames are not counted.
     - lead_merged at 70 cycles, and lead_merged_largest at the largest
       lead, where 23 frames wait and leave up to 144.7 ns after their
       capture times.
   * - E6
     - "Up to the FIFO's limit" and "short frames" are not defined.
     - low
     - The specification gives the limit: at most 639 frames of 65 bytes,
       reached at a lead of about 139 cycles.
     - short_frames at a short lead.
   * - E7
     - A write above the field's range is not defined.
     - medium
     - Bits [31:18] are ignored on a write and read as 0 (Replay
       Distributor Interface, section 4.2).
     - LEAD written with all ones reads 262,143.
   * - E8
     - The interface, the testbench's contract, did not yet define
       ``LEAD``.
     - medium
     - ``LEAD`` is in the interface's ingress rules, register map, reset
       table and "Where requests meet", and the figures that depend on the
       lead state the lead they assume.
     - LEAD read after reset, after a core reset alone and after a write.
   * - E9
     - The change does not say how the new flops are scanned.
     - medium
     - The new flops are scan flops and join the end of a ``core_clk``
       chain, named with its new length in the ECO's run record, and the
       frozen table lists the change.
     - Scan shift simulation of the ECO netlist.
   * - E10
     - No run was named for the change, and short_frames and
       merged_reclaim were missing from the specification's table of runs.
     - medium
     - The table of runs in the Replay Distributor Specification, section
       13, lists them and the runs of the lead.
     - The table itself, against the runs that the bench reports.
   * - E11
     - The ECO's base is not named.
     - low
     - As P3.
     - As P3.
   * - Q1
     - With the comparison one cycle after the select, a frame whose sop is
       accepted in cycle t is eligible at the end of t + 2 and popped at
       t + 3. ``ready`` is a flop set from three entries, so with 2-beat
       frames a stream accepts 4 beats in 5 cycles (0.8 a cycle), with
       3-beat frames 0.75, and four streams fall to 3.0 to 3.9 beats a
       cycle against the 4.0 goal. The lead rule's beat count at one beat a
       cycle no longer holds either.
     - high
     - The pipelined check, if it is needed, adds a fourth slot a stream
       (3-bit occupancy, ``ready`` from four entries, a 4:1 head select),
       about 3,000 cells with the 256 port-time flops, with the ECO's goals
       and frozen exceptions set for it before its run; the specification
       and the model give any stage count that moves.
     - Bench: each stream at one beat a cycle with 2-beat and 3-beat
       frames, four streams at 4.0 beats a cycle, lead_burst and lead_short
       at the model's figures.
   * - Q2
     - The cone's exceptions and the goals on cells moved and resized were
       to come from the query's list and from counts made in the run, so
       the frozen check would pass whatever the run touched. A bound to the
       west strip excludes nothing, since every top cell lies there. With
       the netlist not kept, a resized launch register
       (``check_lane[7]``) passes unnoticed.
     - medium
     - The cone is queried once, on the released routed top, from the 12
       ``eligible`` and 4 ``late_valid`` endpoints back to registers, port
       buffers and map flops. The list and counts are committed and fix the
       goals before the run; the frozen table also keeps the netlist, with
       the patch's cells and the list excepted; a displacement limit
       replaces the strip bound.
     - The ECO's frozen and goals checks, and the frozen check seen to fail
       once on a copy with a register off the list resized.
   * - Q3
     - The new layout that met setup by 62.7 ps moved every register and
       rebuilt the clock tree, which the cone ECO may not. On the failing
       path 71 ps of adverse skew (launch 565.1 ps, capture 1,699.0 ps less
       the period) and the wire between the fixed time-base copies,
       ``check_lane`` and ``eligible`` stay as they are.
     - low
     - Before the cone run, the path is read in the new layout and in the
       start, and the locked skew and wire are set against the 1,080 ps
       window.
     - The path budget in the ECO's run record, before the cone run.

The second reader also questioned the line-rate burst's whole number of
cycles. The burst is 11 frames whose line bytes add up to 88 cycles, and the
specification now lists them.

5 Review of the changes for release 1.4
=======================================

A first plan for release 1.4 moved the lanes west to x = 59.40 um, for a
strip of 56.16 um and a die of 120,684 um2. It was reviewed against the
requirements and, for facts, the released project (rows S1 to S5). Row S1
showed that its premise was false, so the change was withdrawn. Release 1.4
instead gates the clocks of the register files, on a new base that carries
the function of release 1.3 in its RTL (Replay Distributor Architecture,
section 13). The gating and the fold of the ECO into the base were reviewed
against the requirements and, for facts, the released RTL, flow, kit views
and run records (rows G1 to G5). The architecture was then fixed. No
requirement was eased. The following table gives the faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - The strip's width was to follow from a vertical usage of 40%, but the
       40% and 39% figures are whole-layer averages of the placed congestion
       map, not the load at the worst cut. At the first placement a strip of
       53.46 um overflowed on 35,956 edges within 100 um of mid-height. At
       66.96 um the placed estimates still overflowed on 136 to 256 edges,
       and the one new layout of the ECO's patched RTL left 2 overflowing
       edges. A rule of 80% at the cut, scaled from the averages, would have
       accepted a strip of 34.56 um.
     - high
     - Withdrawn. The strip stays at 66.96 um, which the lane buses at
       mid-height set. A later change of outline is sized by trial layouts
       through global route with no overflow, and the usage at the cut is
       only reported.
     - First-placement and new-layout records of the top in the run
       records. No new outline was laid out.
   * - S2
     - The hand-off was to take the new top by default whether or not it
       had signed off, although release 1.3 was to stay current if the new
       top missed.
     - medium
     - The hand-off's default top moves only in the commit that declares a
       release, after its release run, or in the commit that retires the
       ECO (row G3).
     - ``make handoff`` of each release from its signed-off views.
   * - S3
     - A die 204.66 um wide leaves an east tile 4.66 um wide. Its bump sites
       move west onto the straps at or below x = 196.66 um, so its VDD pad
       overlaps the VSS pad of the next tile by 12.8 x 3.5 um in all twelve
       rows.
     - medium
     - Withdrawn with the outline. In any new outline, a partial tile that
       cannot hold a pad at the bump spacing is counted with its neighbour.
     - None. The outline is unchanged.
   * - S4
     - Settings of its own for the new top and byte-identical inputs for
       releases 1.2 and 1.3 could not both hold. Every top stage sources the
       base setup by its path, the floorplan stops with "strip needs
       66.960 um" unless the bus share is raised to 0.474, and any file
       added under flow/lib changes the key of every lane stage.
     - medium
     - Withdrawn. A derivative level gets a flow folder of its own, whose
       setup sources the base setup and then sets its own values.
     - None. The change was withdrawn.
   * - S5
     - The plan described a strip tree with a trunk to the lanes, but that
       trunk was tried and dropped. The release has one tree, with a delay
       buffer ahead of each lane clock pin that gives the egress ports their
       hold at FF.
     - low
     - The Replay Distributor Specification, section 9, describes the tree
       as built.
     - ``make clock-skew``, the clock skew across levels.
   * - G1
     - A gate that drives one macro clock pin (25 fF) gets no buffer,
       because the tree builder skips a net with one sink and does not
       upsize ICG cells. An ICGx1 gives 228 ps of slew at TT and 371 ps at
       SS on that pin, against 60 ps at TT for clock pins and 227 ps for the
       macro, and 186 ps of delay at SS, which worsens hold at FF on the 780
       macro input pins. One gate for the four pins of a bank would load
       100 fF, where an ICGx1 is limited to 46 fF.
     - high
     - Each gate is followed by a leaf buffer of the size that release 1.3
       hangs beside each macro, or is sized for one pin. The slew at the 20
       macro clock pins and the delay of each gate and buffer are reported
       at TT, SS and FF.
     - Clocks and electrical checks of the lane's sign-off, and the table
       of the 20 macro clock-pin slews and the gate and buffer delays at
       TT, SS and FF from ``make macro-clocks`` in the run record of
       release 1.4.
   * - G2
     - The lane's clock-tree step of release 1.3 takes ``rclk`` and
       ``wclk`` of every macro off their nets and joins them to a new buffer
       on the nearest leaf net. On the gated netlist it would leave the 20
       gates driving nothing and the lane at 65.5 mW again, and CI, which
       stops before the clock tree, would not show it.
     - medium
     - Each macro clock pin stays on its own gate. The gate, with its
       buffer, is placed at the pin and hung on the leaf net that fed the
       macro's buffer in release 1.3.
     - ``make macro-gates``, run by the layout flow after the lane's clock
       tree, which traces every ``rclk`` and ``wclk`` through buffers to a
       gate enabled by that macro's ``ren_in`` or ``wen_in`` and was seen to
       fail on the lane of release 1.3. The lane's power goal
       (``power_mw``).
   * - G3
     - The eleven LEAD tests run only in the ECO's twelfth run. With the ECO
       retired, no run at the head writes ``LEAD``, a thirteenth run would
       exceed the bench's limit of twelve, and ``make handoff`` still names
       the retired ECO's top.
     - medium
     - Both levels take the ECO's list of runs, with short_frames and
       merged_reclaim in one run and the LEAD run twelfth. The hand-off
       takes the base top again in the commit that retires the ECO.
     - ``signoff run --only design,bench`` at both levels, each carrying
       the twelve runs, with the LEAD run passing. ``make handoff`` on the
       build of release 1.4, which takes the top of the new base.
   * - G4
     - The lane's floorplan derives the core from the netlist's cell area at
       every build. With 8.5 um2 more of cells and scan swap the core steps
       up a row, to a die of 10,122 um2 against the locked 10,046.21 um2 and
       a top of 127,983 um2 against the locked 127,500 um2. Twenty ICGx1
       take 5.25 um2, and twenty buffers beside them would cross the step.
     - low
     - The lane's floorplan takes the frozen outline of 140.94 x 71.28 um as
       fixed values and reports the utilization that it gives.
     - Die-area goals of both levels, and the utilization line of the
       lane's floorplan report.
   * - G5
     - The plan watched the +89.4 ps path into ``u_read.stream_bank``,
       which runs through the release comparison and through neither a
       macro nor a bank select, so the gates cannot move it. The paths that
       they move are the read data (+722.9 and +704.6 ps) and the addresses
       and enables into the macros (+692.5 and +649.7 ps). The bank-select
       row of the status table (Mackay-RPD Replay Distributor, section 1)
       gives the +89.4 ps path too.
     - low
     - The run record gives each group of the bank-select report
       separately, with the macros' clock arrival. The bank-select figure
       is the worst path through a bank select.
     - ``make bank-select`` on the lane of release 1.4, which reports each
       group and takes the worst path through a bank select as the figure.
       The bank-select row of the status table.

6 Review of the spare cells (release 1.5)
=========================================

Release 1.5 adds spare clusters to both levels of the released design
(Replay Distributor Architecture, section 14). The plan was read by a reader
who had no part in it, given only the requirements, the plan and, for
facts, the released flow, checks, run records and kit views, who worked the
clusters through every stage of the flow and every check. The plan was then
fixed. No requirement was eased. The following table gives the faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - Clusters created at the floorplan stage would be scan flops by the
       time the placement step stitches the chains, and the scan step takes
       every SDF* instance, so the lane's and the top's spare flops would
       join chains. With dont-touch the stitch stops. Without it a spare
       with its scan enable tied low loads its tied data on every shift
       clock, and its chain shifts zeros. The lane's placement runs in CI,
       so the first landing would fail.
     - high
     - The clusters are created in the placement step after global
       placement and after the chains are stitched, and the scan step's
       list of flops leaves out ``spare_*``.
     - The placement check's chain and coverage counts, the lane's
       placement in CI, and the scan shift simulation through all 40
       chains.
   * - P2
     - Dont-touch on every cluster cell would include the spare flops, and
       the tree builder must connect each sink's clock pin, which fails on
       a dont-touch instance.
     - high
     - Dont-touch is set on the spare gates, tie cells and tie nets only.
       The spare flops are fixed but free, and are sinks of the free
       ``core_clk`` tree.
     - The clock-tree stage of both levels, and the spare count that every
       saved stage from placement on writes to the flow's log, which stops
       the flow if a spare is missing, added, moved or resized.
   * - P3
     - The placement check requires every scan flop on a chain and every
       scan enable traced to ``scan_en``. Spare flops on no chain with the
       enable tied low fail both.
     - medium
     - The check leaves ``spare_*`` out of both counts and checks instead
       that each spare flop is on no chain and has its scan enable, scan
       input and data on its own cluster's low tie net.
     - The placement check's ``scan/spares`` row, seen to fail on a lane
       with one spare flop joined to a chain (``make own-checks-bad``).
   * - P4
     - The fallback of building the clusters in the RTL adds 560 cells to
       the top's synthesis, 36,326 against the ceiling of 36,000, and it
       changes the RTL.
     - medium
     - Dropped. The sign-off needs no entry for spares. If the project's
       own equivalence run refused them, its netlist copy would drop only
       the spares whose outputs drive no net.
     - A trial on the placed lane with spares before any routing: the
       sign-off's logic group passed (size, structure, equiv, rtl and
       crossings) and the project's equivalence run reported the placed
       netlist equivalent, so no netlist copy drops anything.
   * - P5
     - A cluster holds 14 cells, not 15, and takes 1.589 um2 with SDFHx1,
       not about 2 um2, so the counts and the lane's utilization in the
       plan were too high.
     - low
     - Counts and area corrected.
     - The utilization with and without spares in the lane's floorplan
       report and in ``make floorplan-targets``, and the placed-cell table
       of the release 1.5 run record.
