.. ==========================================================================
.. 2026-12-26-top-size.rst  Placed cells of the top by kind
.. ==========================================================================

==================================================
Run 2026-12-26: top size accounted for
==================================================

1 Breakdown
===========

Synthesis gives the top 33,501 cells, and the routed top of the clean
``make signoff`` of commit 74dae3f (built 06:39 to 06:49) holds 55,537,
besides the eight lanes, taps and fill. ``scripts/cell_classes.py`` sorts the
cells of the final DEF by the step that made them, from their instance names.
The following table gives the result beside that of the first clean run
(commit 6aff081).

=========================== ============ ============ ========================================
Kind                        6aff081      74dae3f      Made by
=========================== ============ ============ ========================================
synthesized logic           32,379       32,732       synthesis, less the gates that setup
                                                      repair rebuilt
port buffers                1,590        3,838        placement: 1,502 inputs, 2,327 outputs
                                                      (2,248 of them egress), 8 scan, 1 more
clock tree                  667          797          the tree builder (789) and the lanes'
                                                      clock delay buffers (8)
hold buffers                18,972       8,977        hold rounds: tree stage 7,919, global
                                                      route 489, routed round 574
setup repair                8,722        7,733        4,860 buffers, 2,394 inverters and 479
                                                      rebuilt gates
slew, load and wire repair  1,834        1,460        slew and load repair
ties                        0            0
placed cells                64,164       55,537
=========================== ============ ============ ========================================

2 What each kind answers
========================

Port buffers
    Every port that switches meets a buffer of its own (electrical check).
    The egress column added 2,248.

Clock tree
    Both trees, and one delay buffer ahead of each lane's clock pin, which
    lines the lanes' egress registers up with the hold of the egress ports.

Hold buffers
    The tree stage's round serves the ingress registers behind input ports
    whose minimum input delay is 0 ps from the reference register. With 5%
    OCV on a tree of about 500 ps, those registers missed hold by up to
    69 ps before repair, and about 4,100 of the 6,000 ends under the margin
    were theirs (clock-structure study of the same day). The global-route
    round had padded 5,206 buffers onto 447 ends that met hold and missed
    only its margin; it now pads only the ends that miss (489 buffers), which
    removed that class.

Setup repair
    Of the repair's buffers and inverters, 77 lie on the lane buses next to a
    lane pin. The rest split the fan-out of nets whose heads are logic gates
    (3,964), the crossbar's registers (1,279), the ingress port buffers (738),
    the time base (429) and the register block (170), as traced back from each
    buffer through the chains of buffers and inverters on the final netlist.

Slew, load and wire repair
    Slew and capacitance limits, with 10% kept in hand on routed nets.

3 Not checked
=============

The classes follow the instance names that each step gives its cells; a cell
that a later step resized keeps its first class. The trace of setup repair's
buffers was run once by hand on the final netlist and is not part of the
build.
