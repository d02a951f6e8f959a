.. ==========================================================================
.. 2026-12-25-first-synthesis.rst  First synthesis and window sizing
.. ==========================================================================

==========================================
Run record: first synthesis and sizing
==========================================

1 Runs
======

Both levels were synthesized at the slow corner (RVT and LVT, SS, 0.63 V,
100 C) at 1,205 ps on 2026-12-25, before scan insertion, from the RTL of
commits 526b05e (lane) and af8bec9 (top), with a working constraint file of
the same clock. The tool, its command and options are listed in tools/.
The lane was run at three window depths by parameter. The top was run with
the lane as a black box.

2 Results
=========

The following table gives the cell counts.

============ ============ ======== ========= ============ =================
Level        WINDOW_DEPTH Cells    Registers Area (um2)   Estimate, ceiling
============ ============ ======== ========= ============ =================
replay_lane  8            12,508                          19,000, 38,000
replay_lane  12           14,879   3,856     4,327        19,000, 38,000
replay_lane  16           17,079                          19,000, 38,000
replay_top   (n/a)        34,302   10,757    5,538        18,000, 36,000
============ ============ ======== ========= ============ =================

The lane area includes its ten macros (2,293 um2 in the Liberty view). The
synthesis estimate of timing met 1,205 ps at both levels, with no OCV and no
scan flops. Before buffering, the lane's worst paths were the window insert
and the line-free countdown, and the top's the ingress time check (port-time
select, 64-bit subtract and lead compare).

3 Decisions
===========

``WINDOW_DEPTH`` is set to 16, the depth within 8 to 16 nearest the lane's
estimate of 19,000 cells. The lane then stays below its estimate by about
10%, and the planned size of the lane is corrected to about 17,000 cells
before scan.

The top synthesized at 34,302 cells against its estimate of 18,000, just
under its ceiling. About 9,300 of its cells are inverters on the outputs of
flops that the kit offers only with an inverted output, and 10,757 are
registers, so the named registers alone come to well above the 7,000 flops
of the plan. The first version came to 42,419 cells; gating the clocks of
the ingress slots and offset registers and removing a duplicated time
register brought it down without removing any function. The planned size of
the top is corrected to about 34,000 cells. The block total becomes about
8 x 17,000 + 34,000 = 170,000 cells, as planned.

The ingress stage holds three beats, not two, because a start-of-frame beat
spends one cycle in the 64-bit time check before it can be granted, and two
slots behind a registered ready cannot keep one beat a cycle on every stream.
