.. ==========================================================================
.. 2026-12-26-egress-hold.rst  Whether empty egress segments hold their data
.. ==========================================================================

==================================================
Run 2026-12-26: empty egress segments
==================================================

1 Question
==========

Four lane mutants survive the bench: u_read.select_stream stuck at 1,
u_read.stream_word_valid stuck at 1 on the read side and where it loads the
packer's next_valid, and u_packer.next_valid stuck at 1 where it loads
current_valid. Each only opens a clock gate of a data register on the read
side or in the packer more often, and the pending list records that each,
simulated beside the design, changed only egress segments that carry no frame
byte. Replay Distributor Interface, section 2.3, leaves the data of such
segments undefined. A bench check that an empty segment keeps its value from
the cycle before could tell them from the design, provided that the design
itself keeps it on every path. The lane's egress path was read for that, and
the check was tried on the bench.

2 Paths
=======

The egress register takes all four segments in every cycle in which one of
them carries a frame byte, and a segment with no select then takes the held
register. The following table gives each path with its lines in
``rtl/lane/lane_packer.v`` and what an empty segment shows. A frame starts in
segment g and its last byte lies in segment e of its last cycle.

=================================================== =================== ======================================================= =====
Path                                                Lines               Empty segments                                          Holds
=================================================== =================== ======================================================= =====
Idle cycle, gap between frames                      262, 282-287, 293   egress clock gated, every segment kept                  yes
Beat inside a frame                                 194-196             none empty                                              n/a
First cycle, g = 0, frame goes on                   201, 247            none empty                                              n/a
First cycle, g > 0                                  201, 247-249, 269   below g, the held register                              no
Frame of one cycle (up to 32 bytes), any g          201-202, 269        below g and above e, the held register                  no
Last cycle, e >= g                                  194-196, 269, 289   above e, the held register, same beat as before         yes
Last cycle, e = g - 1                               194-196, 269, 289   from g up, the held register, same beat as before       yes
Last cycle, e <= g - 2                              194-196, 269, 289   between e and g, the held register                      no
End of one frame and start of the next              194-202, 269        between them, the held register                         no
Truncated frame (full eop beat), error flag         253-256, 269        as a last cycle with e = g - 1, or full                 yes
Core reset, and each lane's copy of it              238-245, 282-287    merge selects cleared, egress clock gated               yes
First frame after reset                             269, 289-291        as any first cycle, the held register as it was         no
=================================================== =================== ======================================================= =====

Every path runs with ``scan_en`` at 0, where each gate follows its enable. The
lane's reset is the core reset, registered per lane (``lane_reset_n`` of the
top and the lane's input stage), so no path of its own is added.

3 Cause
=======

The held register is loaded whenever a new beat is used (lines 277 and
289-291), so after a frame's last cycle it holds that last beat, turned up by
g, in all four segments. The pins show that beat only in the segments that
took it that cycle.

* In the first cycle of the next frame, the segments below its start, and
  those above its end if it ends there, switch to the held register. Where
  the previous frame showed an older beat there (below its own start segment,
  or above its last byte), the data changes.
* A frame with e <= g - 2 has a last cycle of held segments only. The
  segments between e and g take the words of the last ingress beat that
  follow the frame, which the source sent as unused bytes.

After a random start the held register keeps its start value until the first
frame loads it, so the first frame after reset can change its empty segments
too.

Two cases from the workload test (port 0) show both paths. Frame 399 (48
beats) starts in segment 3 and ends in segment 0 at cycle 2187, and segments
1 and 2 change from its words 186 and 187 to words 190 and 191, which lie
past its end. Frame 506 (three beats) starts in segment 0, and its last
cycle leaves word 5 in segment 1. When frame 513 starts in segment 2 at
cycle 2757, segment 1 changes to word 9 of frame 506, from its last beat.

4 Trial
=======

The check was added to a copy of the bench that was not committed. Once per
cycle on every lane, a segment that the egress monitor finds with no frame
byte must equal, by case equality, its value in the cycle before. The value
is also taken in reset cycles, so the first cycle after reset compares with
the last reset cycle, in which the egress clock is gated. The bench was
built in Verilator from the unchanged RTL and ran the twelve tests of the
top's bench, with its limit of 60 errors lifted so that every miss is
counted. The following table gives the misses.

============================== ====== ============ ======
Test                           Misses First cycle  Result
============================== ====== ============ ======
workload                       79     2187         fail
long_frames+reorder            415    335          fail
late_immediate                 700    213          fail
wrap                           453    560          fail
sparse_early+offset_halves     15     2340         fail
registers                      23     5426         fail
core_reset                     0      n/a          pass
fab_reset                      0      n/a          pass
random, seed 1                 120    950          fail
random, seed 2                 122    934          fail
short_frames                   864    343          fail
merged_reclaim                 80     278          fail
============================== ====== ============ ======

The following table sorts the 2,871 misses by where the segment lies. Every
miss lies in a cycle with a start or an end, and none in an idle cycle or
inside a frame.

============================================ ======
Segment                                      Misses
============================================ ======
below the start of a frame                   1,982
between e and g in a last cycle              829
above the end of a one-cycle frame           49
between an end and the next start            11
============================================ ======

5 Decision
==========

The design does not hold an empty segment in the first cycle of a frame,
below its start or above the end of a one-cycle frame, nor between e and g
in the last cycle of a frame with e <= g - 2. The interface keeps such data
undefined, and the bench gets no hold check, since it would fail on the
design. The four mutants stay survivors, with the reason in the lane's
mutants row of the pending list. A mutants run of the lane (13:25 to 13:27,
four jobs) drew the same 29 of 30 and 16 of 20, with the same five
survivors.

The four mutants were not run against the check, since it already fails on
the unchanged design. The first-frame path after a random start follows from
the RTL and was not simulated on a netlist.
