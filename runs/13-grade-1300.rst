The 1.3 GHz grade
=================

The 1.3 GHz grade (``ame_1300``) is the same RTL, floorplan and flow as the
1.188 GHz macro, run with the core clock at 769.2 ps (``make final
GRADE=1300``). Its constraints differ from the 1.188 GHz ones in the one line
``set core_period``; the port budgets, uncertainties, derates and the ring and
shift clocks are the same. The grade met timing in the flow at its first run,
so no RTL was retimed and no cell was swapped by hand. The work went into what
made it a drop-in and what sign-off and the project's checks found on the way.
Figures are from the working layouts of ``fbc10a2`` to ``8fcf875``; the
release layouts are in ``runs/14-release.rst``.

Worst paths by unit
-------------------

The worst setup slack at SS by unit (``scripts/unit_slack.tcl``) on the
layouts of ``bde261f``, with the vector queue's full mark at eight. The
synthesized netlist is timed in the floorplan with no wires and ideal clocks,
the placed one with estimated wires and ideal clocks, and the routed one with
the extracted parasitics and the built tree:

========================= ============ ============ ============
unit                      synthesis    placement    routed
========================= ============ ============ ============
``u_estimator``           -15.9 ps     above 20     +27.8 ps
``u_datapath.u_column``   +6.3 ps (3)  -7.5 ps (3)  +31.2 ps (1)
``u_sequencer``           +9.2 ps      above 20     +35.8 ps
``u_datapath.u_residual`` +18.9 ps     +13.1 ps     +36.7 ps
========================= ============ ============ ============

The estimator's worst paths run from the sequencer's predictor and vector
registers into the MVD differences, and the columns' from the horizontal and
vertical products into their sums, as in the 1.188 GHz macro; the number in
parentheses is the column of the worst one, and "above 20" means no
endpoint of the unit within 20 ps. Synthesis estimated the layout at
17 ps to spare at 769 ps (33,200 cells, 14,730 um2, against 33,071 cells and
29 ps at 842 ps). Placement left the sums of columns 3 and 1 below zero with
ideal clocks (-7.5 and -2.2 ps), and the repair after the tree and the ECO
closed them:

::

  round 2: eco slow: setup 27.7 ps, hold 29.7 ps
  round 2: eco fast: setup 160.9 ps, hold 9.7 ps
  final slow: setup 27.7 ps, setup tns 0.0 ps, hold 29.7 ps

Repair spent SLVT on 2,006 of 39,066 cells (5.1%, against 5.9% in the
1.188 GHz macro), far below the 28% cap, so no SLVT was placed by hand.

Pins
----

The first layout (``fbc10a2``) closed at +22.1 ps, but the pin placer had
placed the pins for its own netlist, and ``scripts/compare_lef`` found 397
pins apart from the 1.188 GHz abstract. ``scripts/pin_table`` now writes the
pins of the release 1.0 layout as ``place_pin`` commands
(``flow/pin_placement.tcl``), and the placement hook places every grade's pins
from it before the pin placer runs. With the pins fixed the grade closed at
+13.9 ps, and its abstract and slice table equal the 1.188 GHz macro's.

Clock slew at TT
----------------

Sign-off of that layout failed one item::

  FAIL  clocks       14 of 16 items passed, 1740 s
        fail slew/func/TT: 67.365 ps (at most 60), u_datapath.u_column[3].u_interpolation.window_extra$_DFF_P_/CLK; 1 of 7975 pins over

The leaf ``clknet_leaf_43_clk`` drove nine flip-flops and the clock pin of
fetch memory bank 0, 42.9 um away, whose wire slowed the edge at the
flip-flops (79.4 ps at SS). Release 1.0 had met the same limit at 54.1 ps on
the same register after taking a second memory off its leaf. The cause is the
wire to the memory, so ``flow/scripts/cts_finish.tcl`` now clocks each memory
through a BUFx12 of its own placed at the leaf's driver, and the leaf keeps
only a stub. The memories' clock arrives one buffer later. Setup at 1.3 GHz
went from +13.9 to +18.7 ps.

Timing views
------------

``scripts/compare_liberty`` failed on the views of that layout::

  DIFF SS vector_ready setup rise: the Liberty figure is 12.2 ps optimistic
  DIFF SS vector_ready setup fall: the Liberty figure is 12.0 ps optimistic
  DIFF FF vector_ready setup fall: the Liberty figure is 6.3 ps optimistic

The worst path from ``vector_ready`` (to ``u_store.waiting_count[0]``) runs
through a full adder from ``CON`` to ``SN``. The view held the figure of the
next endpoint, and with that endpoint made false the writer wrote the same
figure again, so the writer leaves out the arcs between two outputs of a cell,
which its own timer keeps. Barring the full adder took the synthesis to
37,057 cells and 15,199 um2, which breaks the 52% starting utilization, so the
views are corrected instead: ``scripts/align_liberty`` times every input and
output of each view in the same timer and moves each arc that reads the block
faster by the difference, leaving out the resets, which only ``set_max_delay``
times. On the release layouts it moved 62 arcs of the 1.188 GHz SS view and 99
of the 1.3 GHz one, by 0.4 ps at most: no worst path there runs through an
adder's ``CON`` to ``SN``.

Power
-----

Sign-off first refused the grade's power and drop, since the workload ran at
the 1.188 GHz period; the grade's configuration now passes the bench
``+period_ns=0.7692``. On the layout with fixed pins the workload drew
65.5 mW, 53.6 mW of it in the memories with the specification's 3.3 and
2.2 mW, and the static drop was 2.77% against 3%.

Summary
-------

============ ================================== ========= ======= ==========================
commit       change                             setup SS  hold FF found by
============ ================================== ========= ======= ==========================
``fbc10a2``  the grade, pins by the pin placer  +22.1 ps  +10.2   ``compare_lef``
``2bf7e47``  pins of release 1.0                +13.9 ps  +10.7   sign-off ``clocks``
``7899993``  a buffer for each memory's clock   +18.7 ps  +10.6   ``compare_liberty``
``bde261f``  vector queue full at eight         +27.7 ps  +9.7
============ ================================== ========= ======= ==========================

Slacks are the flow's final figures, which agree with sign-off's within
0.1 ps. The full mark of the vector queue is an RTL change for the review
finding that its eighth entry was never loaded, not for timing. With the new
synthesis netlist the worst routed unit moved from the residual rows
(+18.7 ps) to the estimator (+27.8 ps).
