1.5 GHz grade, starting timing
==============================

Before any RTL change, the RTL of release 1.4 was built as the 1.5 GHz grade
(``GRADE=1500``, ``4093f85``): synthesized against ``constraints/func_1500.sdc``
(666.6 ps), placed in the 1.188 GHz macro's floorplan, and taken through the
clock tree and global route with the Makefile's eight threads. Scan flip-flops,
clock gates, 5% OCV and the 25 ps setup uncertainty are in every figure.

Synthesis estimated the layout 43 ps short (35,369 cells, 14,905 um2, against
32,260 cells at 841.7 ps), and the floorplan check read 52.9% starting
utilization. Global route stopped the flow, as the route settings ask when
setup misses by more than 15 ps:

::

  global route: 2 edges over the derated capacity, setup slack -79.5 ps
  worst slack max -79.49
  tns max -3339.58

Worst setup slack by unit
-------------------------

``scripts/unit_slack.tcl`` on the floorplan (the synthesized netlist, no
wires, ideal clocks), the placed layout (estimated wires, ideal clocks) and the
layout with its clock tree (``UNIT_TREE=1``, estimated wires, propagated
clocks, before routing). The number beside the slack is the count of endpoints
of the unit within 150 ps:

========================= ============== ============== ==============
unit                      synthesis      placement      clock tree
========================= ============== ============== ==============
``u_datapath.u_original`` +47.1 (22)     -80.2 (106)    -112.0 (129)
``u_datapath.u_fetch``    -12.1 (183)    -69.3 (211)    -80.0 (323)
ports (outputs)           +89.2 (3)      -17.9 (113)    -60.6 (200)
``u_datapath.u_residual`` -16.3 (271)    -46.3 (275)    -45.3 (301)
``u_store``               -0.4 (37)      +13.0 (83)     -40.1 (295)
``u_datapath.u_column``   -60.9 (152)    -101.3 (154)   -36.5 (177)
``u_sequencer``           -51.5 (96)     +26.5 (118)    -34.5 (824)
``u_compare``             -19.8 (144)    +5.0 (165)     -2.0 (166)
``u_estimator``           -35.8 (224)    +3.6 (219)     +6.1 (230)
``u_vectors``             -62.1 (438)    +10.9 (351)    +9.3 (489)
``u_ring``                +29.9 (107)    +48.3 (38)     +29.4 (69)
========================= ============== ============== ==============

The column row gives the worst of the four columns. The figures before the
tree come before placement's repair, so the control units read worse there
than after it.

Path groups
-----------

Two families fail, and neither can be closed by Vt and sizing within the 28%
SLVT limit.

The filter and Hadamard trees are too long for a stage. In the placed layout
the vertical sum of column 1 takes 720 ps from its product registers through
six carry-save levels, the final adder and the rounding, against 618 ps of
required time. The horizontal sums and the residual's coefficient magnitude
(four complemented accumulators added with their sign carries, 664 ps) follow
with 20 to 50 ps to find.

The handshake and fill inputs reach clock-gate enables through logic. A
gate's clock pin sits at the top of its branch, about 145 ps earlier than the
registers that the port budgets count from, so its enable has that much less
time than a register's D:

====================================================== ============== ==================================
clock-gate enable, after the clock tree                 slack          from
====================================================== ============== ==================================
``u_datapath.u_original.u_gate_hold``                   -112.0 ps      ``org_fill_data``
``u_datapath.u_fetch.u_gate_fill``                      -80.0 ps       ``ref_fill_data``
``u_store.u_beat_gate``                                 -40.1 ps       ``vector_ready``
``u_sequencer.u_estimate_gate``                         -34.5 ps       ``cand_data[159]``
``u_sequencer`` slot, intake and predictor gates        -20 to -30 ps  ``cand_valid``, ``cand_data[159]``
``u_compare.u_beat_gate``                               -0.9 ps        ``result_ready``
the original memories' clock gates                      +40.7 ps       address registers
====================================================== ============== ==================================

The reference fill's tag compare also reaches ``fill_armed`` (-69.3 ps
placed), and the original fill reaches ``fill_beat`` (-80.2 ps placed). The
memories' own clock gates, which at 841.7 ps had 111.2 ps, keep 40 ps after
the tree, because their enables start at registers.

The outputs fail on three scan chain ends (``scan_out[2]``, -60.6 ps, whose
last flip-flop drives four functional loads and the port from 393 ps into the
tree) and on ``ref_fill_ready`` from the port reset register (-32.9 ps).

Bench
-----

The locked bench ran on this RTL at 0.6666 ns (``make bench GRADE=1500``, and
the 3-column design file of the grade): 16 of 16 items passed at both column
counts, with 9 and 12 cycles a subblock and 133 and 171 cycles of latency. The
ring checks and the clear event passed with the clocks at 666.6 ps and 10 ns.

Decision
--------

The trees get a register stage each (the horizontal and vertical sums of
every column and the coefficient magnitude), and the port inputs are taken off
the clock-gate enables by port registers for the candidate and the two fills
and by moving ``vector_ready`` and ``result_ready`` into the beat registers'
D. The specification's section "Speed grades" states these stages and the
grade's latency table. The scan chain ends and the ready outputs are left to
the layout's repair and judged on the next layout.
