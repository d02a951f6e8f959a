.. ==========================================================================
.. 2026-12-28-late-limit.rst  Bench test of the late limit at its edge
.. ==========================================================================

=====================================================
Run 2026-12-28: the late limit at its edge, bench
=====================================================

A one-line fault in the lane's release stage passed every bench run. The
testbench now has the test that it lacked. The RTL, the constraints and
the layout flow are those of release 1.7. The runs are of 2026-12-28
(UTC), from 14:45 on.

1 The fault
===========

.. code-block:: text

   rtl/lane/lane_release.v, line 63
   as built:  wire lag_big = (|lag[46:11]) | (lag[10:0] >= 11'd1205);
   fault:     wire lag_big = (|lag[46:11]) | (lag[10:0] >  11'd1205);

The fault changes the design only for a frame whose first release
comparison finds it exactly 1,205 ps behind its release time while the line
has been free for a whole cycle or more. The design sends such a frame late,
at once, in segment 3, and counts it in ``LATE[K]`` (Replay Distributor
Interface, section 3.4: a frame sent one whole cycle or more after its
scheduled start is late). With the fault, it is sent in segment 0, 1,205 ps
before the port time of its first beat, and is not counted.

No bench run reached that lag. A frame that waits in the window is released
in the cycle in which it falls due, so at a lag of 0 to 1,204 ps. Frames
that reach the lane late at ingress are later than that by their path
through the ingress stage. The time steps of the wrap run left frames
2^11 ps or more behind at their first comparison.

2 The test
==========

The wrap run's time-step test (``late_by_steps`` in ``tb/replay_tb.sv``)
now begins with two steps of ``time_now``. Before each, a frame waits in
every lane, not yet due. The step leaves the frames 903, 1,203, 1,204,
1,204, 1,205, 1,205, 1,206 and 2,409 ps behind their release times at the
first comparison after it, lanes 0 to 7 in the first step and lanes 4 to
7, then 0 to 3, in the second. So the lag of 1,205 ps is on lanes 4 and 5,
then on lanes 0 and 1. The bench asks of each frame that it be released in
the step's comparison cycle, on time in segment 0 up to 1,204 ps and late
in segment 3 from 1,205 ps. The reference model checks each start segment,
each frame's lateness and the ``LATE[K]`` counters besides.

3 Runs
======

Each bench run is the sign-off's ``lock``, ``design`` and ``bench``
groups of the top, in a folder of its own.

============= ==================================== ============================================
Time (UTC)    RTL                                  Result
============= ==================================== ============================================
14:55-14:56   as built, commit e739bf8             PASS, 16 of 16 bench items
14:55-14:56   with the fault planted               FAIL, wrap run, 12 errors
============= ==================================== ============================================

The 12 errors with the fault planted are these. Each of the four frames that
the step left 1,205 ps behind is reported twice: by the model, for a first
byte in segment 0 where it expected segment 3, and by the test, for the
frame's segment. The ``LATE[K]`` counters of ports 0, 1, 4 and 5 then read
36, one short of the model's 37.

.. code-block:: text

   BENCH ERROR cycle 2834: frame 57 on port 4: expected first byte in cycle 2833 segment 3 (late), seen cycle 2834 segment 0
   BENCH ERROR cycle 2849: port 4: frame 57, 1205 ps behind its start, released in cycle 2829 in segment 0 (late 1), expected cycle 2829 in segment 3 (late 1)
   BENCH ERROR cycle 5558: counter 304 reads 36, expected 37 to 37
   BENCH FAIL 12 errors

The model's "late 1" in the second line is its own reading of the lag,
which it keeps when the start seen does not match.

Two neighbouring faults on the line side of the same test were planted one
at a time and run the same way (15:00):

- ``free_next = line_left < 20'sd1205`` for ``<=`` (line 126) fails the
  late_immediate run with 1 error: a frame that was in its lane in time
  left a cycle late.
- ``big_next = line_left < 20'sd0`` for ``<=`` (line 127) passes all 16
  bench items. It changes the design only for a frame at least 1,205 ps
  behind its release time whose release comes exactly 1,205 ps after the
  line fell free. The bench has no test that releases such a frame in that
  cycle, so this fault is not caught (section 5).

4 Clean run
===========

``make signoff`` (``--record``) in a fresh clone of commit e739bf8 with an
empty build folder, 14:55 to 15:34, ended with status 0:

- ``replay_lane``: SIGNOFF PASS, setup +67.7 ps at SS, hold +6.5 ps at FF,
  26.86 mW, 15,486 synthesized cells; mutants 29 of 30 and 18 of 20
  (the same three survivors as release 1.7: ``u_read.select_stream`` stuck
  at 1, and ``u_packer.next_valid`` and ``u_read.stream_word_valid`` stuck
  at 1 in the packer's reset branch); coverage 100% of lines and branches.
- ``replay_top``: SIGNOFF PASS, setup +55.5 ps at SS, hold +9.9 ps at FF,
  248.52 mW, 35,216 synthesized cells; mutants 30 of 30 and 20 of 20;
  coverage 100% of lines and 99.7% of branches (``top_ingress.v`` line
  279 uncovered); bench 16 of 16 items.
- Own checks: PASS, with the figures of release 1.7's clean run (flat
  timing +50.9 ps SS and +9.8 ps FF, early-capture reading +31.7 ps SS,
  summed IR 1.29% VSS, reset ports 628.7 ps, bank-select +237.5 ps, RF hold
  +17.8 ps).

Every recorded figure equals release 1.7's, so ``runs/signoff.csv`` is
unchanged. The layouts were rebuilt from the committed files and are those
of release 1.7.

The landing checks (``env HOME= bash .ci/run``) on a fresh clone of commit
820de16 with an empty build folder, 15:36 to 15:45, passed: bench 16 of 16
items at the top, mutants and coverage of both levels.

5 Open
======

- The fault ``big_next = line_left < 20'sd0`` in ``lane_release.v`` passes
  the bench. No test was added for it in this run.
