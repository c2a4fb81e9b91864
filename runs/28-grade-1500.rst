1.5 GHz grade
=============

The grade's RTL adds three register stages to the datapath and takes every
handshake and fill input of the core clock off the clock-gate enables, behind
the package parameter ``DEEP_PIPELINE`` (specification, "Speed grades"). With
the parameter clear the synthesized netlist of the other grades was compared
after every change and stayed equal to release 1.4's. The grade keeps the
1.188 GHz macro's floorplan, settings and thread count; only its starting
utilization is stated as 54%.

Pipeline decisions
------------------

Each change was judged by the worst setup slack at SS by unit in a placed
layout (``scripts/unit_slack.tcl``, estimated wires, ideal clocks), against
the same flow on release 1.4's RTL (run 27):

============================================= ============ ============ ==================================
change                                        before       after        placed path that decided it
============================================= ============ ============ ==================================
vertical sum in two registered halves         -101.3 ps    +41.2 ps     column 1, products to vertical sum
(+1 cycle)                                                              (halves then -13.7 ps)
horizontal sum in two registered partial      -20.4 ps     above +50    column 0, products to horizontal
sums (+1 cycle)                                                         sum
coefficient magnitude in registered pair      -46.3 ps     above +50    accumulators to magnitude (pair
sums (+1 cycle)                                                         sums then -3.6 ps)
vertical taps 2 and 3 as radix-4 digits       -50.7 ps     -25.0 ps     coefficient to vertical product,
(0 cycles, 33 cells)                                                    once the sums were split
original read two cycles after its request    fails the    passes       the 3-column bench, where the next
(0 cycles)                                    bench        (bench)      original replaced the current one a
                                                                        cycle before its last row
fill beats in port registers (0 cycles)       -80.2,       +88.5,       ``org_fill_data`` to ``fill_beat``,
                                              -69.3 ps     +39.6 ps     ``ref_fill_data`` to ``fill_armed``
candidate gates on registered state           -34.5 ps     +27.0 ps     ``cand_data[159]`` to the estimate
(0 cycles)                                    (tree)                    gate, then to a slot register
``vector_ready``, ``result_ready`` in the D   -40.1,       +39.8,       the beat gates (after the tree),
(0 cycles)                                    -0.9 ps      +69.9 ps     then the registers' D (placed)
============================================= ============ ============ ==================================

Recoding all six vertical taps gained the same 25 ps for 1,750 cells, so only
the two wide taps were recoded. A second register for the original (160
flip-flops) was weighed against the delayed read (10 flip-flops) and not
taken. The candidate port kept its timing without a port register, which
would have cost a cycle of the latency table, because its gates now open on
the port's registered ready. The grade adds three cycles between the last row
read and the result beat, and the bench measures an 8x8 candidate at 136
cycles (174 at three columns), against 133 (171) before.

Layouts
-------

Run 28a took the two halves of the change (the datapath stages before the
radix-4 taps, ``f1b9724``, and the port side, ``90060a0``, merged on a trial
branch) through the flow with the Makefile's eight
threads. Global route read +8.9 ps with 8 edges over the derated capacity,
and the ECO closed the routed -1.0 ps to +1.3 ps in one round:

::

  global route: 8 edges over the derated capacity, setup slack 8.9 ps
  round 1: eco slow: setup -1.0 ps, hold 19.1 ps
  round 2: eco slow: setup 1.3 ps, hold 32.8 ps
  round 2: eco fast: setup 98.4 ps, hold 8.7 ps

Its worst units were the residual's pair sums (+3.2 ps), the reference fill's
port ready (+3.9 ps) and column 2's vertical halves (+6.0 ps), too little to
sign off with. The radix-4 taps and the rest of the port side followed, and
run 28 (``927dd23``, ``make signoff GRADE=1500``) closed with margin:

::

  global route: 8 edges over the derated capacity, setup slack 8.7 ps
  final slow: setup 14.6 ps, setup tns 0.0 ps, hold 28.6 ps
  final fast: setup 112.9 ps, setup tns 0.0 ps, hold 5.5 ps
  [INFO DRT-9903] check_drc: 0 violations.
  SIGNOFF FAIL ame_1500 (not signed off): 28 passed; failed: record

Every item of sign-off passed but the record, which only a ``--record`` run
writes, and every project check passed on the same layout (layout,
floorplan, spares, unit places, scan shift, four-state, delivered
constraints, timing views, ``scan_en`` budget, the abstract and slices
against the 1.188 GHz macro's, and ``make check-gate-enables``, which fails
on run 27's layout with 11 of 139 enables reached from ports).

===================================== ====================== ====================================
figure                                ``ame_1300``, run 25g   ``ame_1500``, run 28
===================================== ====================== ====================================
setup at SS, at its period            +20.7 ps               +12.0 ps
hold, worst (FF)                      +10.6 ps               +9.8 ps
clock insertion, skew, port skew      273.3, 30.8, 15.7 ps   280.6, 35.5, 13.5 ps
power at the workload, TT             45.37 mW               53.63 mW
static drop, VDD and VSS              1.44%, 0.85%           1.74%, 1.09%
cells, synthesized and placed         33,167, 40,336         37,261, 43,994
registers                             7,975                  8,652
slice registers by column             540, 540, 540, 550     675, 675, 675, 688
SLVT share                            9.0%                   11.9%
wire                                  306.5 mm               315.3 mm
spares                                40 clusters, 25.2 um   40 clusters, 27.2 um
``scan_en`` before capture            931.7 ps               807.1 ps (clk), 953.5 ps (ring_clk)
mutants, all and control              29 of 30, 20 of 20     29 of 30, 19 of 20
===================================== ====================== ====================================

Power is within the grade's goal of 55.6 mW: 38.05 mW in the memories
(27.78 mW of the specification's figure scaled to 1.5 GHz, and the rest from
their views) and 15.59 mW in the standard cells. Mutant 105 (``fill_arm``
stuck at 1) counted here as a control survivor (19 of 20, above the 70%
bar); mutant 14 survives as in every level.

Where the SLVT went
-------------------

``make unit-places`` counts the SLVT cells of each unit. Against the 1.3 GHz
grade's release layout, the grade's SLVT grew from 3,636 to 5,233 cells, most
of it in the port side, the estimator and the sequencer, whose paths the
shorter period left with the least room:

========================= ================ ================
unit                      ``ame_1300``     ``ame_1500``
========================= ================ ================
columns 0 to 3            2,004 (55.1%)    2,416 (46.2%)
``u_estimator``           441 (12.1%)      775 (14.8%)
``u_datapath.u_fetch``    250 (6.9%)       664 (12.7%)
``u_sequencer``           287 (7.9%)       586 (11.2%)
``u_vectors``             212 (5.8%)       281 (5.4%)
``u_datapath.u_residual`` 248 (6.8%)       272 (5.2%)
other units               194 (5.3%)       239 (4.6%)
all                       3,636, 9.0%      5,233, 11.9%
========================= ================ ================

Worst units after routing
-------------------------

With the extracted parasitics of run 28, the worst paths are the port
registers behind the 420 ps fill and 340 ps ready budgets, then the datapath:

========================= ========== ==============================================================
unit                      slack      worst path
========================= ========== ==============================================================
``u_datapath.u_fetch``    +8.2 ps    ``ref_fill_data[54]`` to the port register ``beat[54]``
``u_compare``             +8.9 ps    ``result_ready`` to ``beat_data[41]``
``u_sequencer``           +10.2 ps   ``cand_data[159]`` to ``tail[0]``
``u_datapath.u_residual`` +17.7 ps   difference to the row transform
``u_datapath.u_column``   +18.8 ps   column 3, vertical coefficient to product
``u_estimator``           +26.7 ps   predictors to the MVD differences
========================= ========== ==============================================================

Not checked here: the grade's 3-column bench ran on the RTL
(``make bench-columns3 GRADE=1500`` and the formal tasks) but sign-off's
bench runs at four columns only, as for every level.
