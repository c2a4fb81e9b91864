Kimberlite-AME integration notes
================================

Kimberlite-AME is delivered as one flat hard macro, ``ame``, for each of the
eight encoder cores. ``make views`` writes the hand-off views to
``build/ame/views/``, and ``make signoff`` rebuilds them from a clean checkout
together with the sign-off run that judges them.

Views
-----

====================== ====================================================================
file                   contents
====================== ====================================================================
``ame.gds``            the layout, with the memories merged
``ame.lef``            abstract: outline, pins, obstructions, the M9 supply pins
``ame_SS.lib``         timing view at 0.63 V, 100 C, written in a session of its own
``ame_TT.lib``         timing view at the typical corner
``ame_FF.lib``         timing view at the fast corner
``ame.v``              final netlist, with scan stitched
``ame_SS.spef`` ...    extracted parasitics for each corner
``ame.sdc``            the functional constraints, without the driving cells of the slow library
====================== ====================================================================

The scan-shift constraints are ``constraints/shift.sdc``. The timing views are
written from the functional constraints. The memories have typical views only,
so every figure that rests on their timing or power is an estimate.

Placement of the macro
----------------------

The pins lie on the edges the chip floorplan expects: candidates on the north
edge, both fills on the west edge, results and vectors on the east edge, and
the clocks, resets, ring and scan on the south edge, in the gap of the memory
row. The outline is a 3:2 rectangle, and the core was sized so that cells and
memories filled 52% of it at the synthesis of the frozen RTL.

The macro uses M1 to M7 for signals. Every third M7 track, counted from the
track grid of the platform, carries a routing blockage over the whole block and
is free for nets of the chip that cross it. The other M7 tracks are used by the
block. M8 and M9 carry power only, and the supply pins ``VDD`` and ``VSS`` are
the M9 straps (1.6 um wide at a pitch of 21.6 um). The chip grid must connect
to every M9 strap.

The registers of the interpolation, residual and Hadamard pipelines are placed
in one horizontal slice per filter column. ``flow/scripts/slices.tcl`` places
them, and the slice rectangles of the delivered layout are those that the flow
writes to ``build/ame/slices.csv``. A change to the macro's layout must keep
every slice register inside its slice. The project's layout check
(``make check-layout``) measures this after routing and final repair.

Clocks and resets
-----------------

``clk`` must reach the pin with the period of 841.7 ps and at most 25 ps of
setup uncertainty. The block's own tree starts at the ``clk`` pin and carries
about 300 ps of insertion delay at the slow corner, which the timing views
include. ``ring_clk`` runs at 10 ns and is asynchronous to ``clk``. Both resets
may be asserted at any time and must stay low for at least two edges of their
clock. Each is synchronized inside the block.

Port timing counts from the mean arrival of the clock at the block's registers.
The budgets of the interfaces are those of the constraints: 340 ps for
candidates and results, 380 ps for the original fill and the vectors, 420 ps
for the reference fill, and 5 ns for the ring. ``ring_node_id`` is a strap, tied
to each core's own ring address at the chip level.

Scan
----

The block has seventeen scan chains: ``scan_in[15:0]`` to ``scan_out[15:0]``
on ``clk`` and ``scan_in[16]`` to ``scan_out[16]`` on ``ring_clk``. The scan
flip-flop of the kit has only an inverted output, so a chain inverts at every
stage; the flow writes the chain lengths to ``build/ame/scan_chains.csv``. In shift mode
both clocks run at 10 ns with ``scan_en`` high.

Power
-----

The block's own static drop is held to 3% of the supply on each rail, with 3 mW
for each 256x128 memory and 2 mW for each 256x64 memory added to the cells'
power. The drops of the chip grid and of the block add, so the chip must keep
its own share of the drop to what its budget leaves after the block's figure in
the sign-off report.
