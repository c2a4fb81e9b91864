Kimberlite-AME integration notes
================================

Kimberlite-AME is delivered as one flat hard macro, ``ame``, for each of the
eight encoder cores. ``make views`` writes the hand-off views to
``build/ame/views/``, and ``make signoff`` rebuilds them from a clean checkout
together with the sign-off run that judges them. Figures below come from the
release run recorded in ``runs/12-release.rst`` unless another run is named.

Views
-----

======================= =====================================================================
file                    contents
======================= =====================================================================
``ame.gds``             the layout, with the memories merged
``ame.lef``             abstract: outline, pins, obstructions with the reserved M7 tracks open,
                        ``VDD`` and ``VSS`` as the M9 straps
``ame_SS.lib``          timing view at 0.63 V, 100 C, written in a session of its own
``ame_TT.lib``          timing view at the typical corner
``ame_FF.lib``          timing view at the fast corner
``ame.v``               final netlist, with scan stitched
``ame_SS.spef`` ...     parasitics of the final layout (one extraction, the same for each corner)
``ame_func.sdc``        functional constraints, standing alone
``ame_shift.sdc``       scan-shift constraints, standing alone
``ame_slices.csv``      slice rectangles, register counts and register name prefixes
``ame_slices.tcl``      check of a layout of the macro against ``ame_slices.csv``
======================= =====================================================================

The memories have typical views only, so every figure that rests on their
timing or power is an estimate.

Outline and pins
----------------

The die is 211.815 x 141.210 um (29,911 um2), a 3:2 rectangle, and the
abstract gives it as the macro's size. The core inside it, 206.928 x 137.970 um,
was sized so that cells and memories filled 52% of it at the synthesis of the
frozen RTL. It starts 2.16 um from the south and west edges, which keeps the
rows and the memories' M4 pins on the platform's track grid.

Signal pins lie on the die edges as the chip floorplan expects:

======= ===== ===========================================================================
edge    layer pins
======= ===== ===========================================================================
north   M5    ``cand_valid``, ``cand_data[159:0]``, ``cand_ready`` (east half of the edge)
west    M4    ``ref_fill_*`` and ``org_fill_*`` (128 data bits each), above the memory row
east    M4    ``result_*`` (160 data bits) and ``vector_*`` (64), above the vector memories
south   M5    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
              ``ring_node_id[2:0]``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``,
              in the gap of the memory row
======= ===== ===========================================================================

The supply pins ``VDD`` and ``VSS`` are the M9 straps: ten of each, 1.6 um wide,
running north to south over the core at a pitch of 21.6 um for each net
(``VDD`` from x = 8.96 um, ``VSS`` 2.6 um east of each ``VDD`` strap). The
chip grid must connect to every strap. M8 carries the block's own grid under
them, and nothing of the chip may cross the block on M8 or M9.

M7 reservation
--------------

Signals use M1 to M7. Every third M7 track, counted from the origin of the
block's M7 track grid (first track at x = 0.016 um, pitch 0.064 um), is free
over the whole block for nets of the chip that cross it: 1,104 of the 3,310 M7
tracks, at x = 0.016 + 0.192 k um in the macro's coordinates. The macro must be
placed so that the chip's M7 tracks fall on these. The abstract covers M7 only
between the reserved tracks, each strip
ending 0.048 um from the reserved track's centre (half the M7 width and the
minimum spacing), with a design-rule width of 0.032 um so that the chip's router
applies the spacing of a minimum-width wire rather than the wide-metal spacing.
The project's layout check reads the delivered LEF and fails when any reserved
track is covered. Every other layer from M1 to M9 is covered over the block.

Clocks and resets
-----------------

``clk`` must reach the pin with the period of 841.7 ps and at most 25 ps of
setup uncertainty, and ``ring_clk`` runs at 10 ns, asynchronous to ``clk``.
The block's own trees start at the pins. The clock arrival at the register
nearest the mean arrival, which the port budgets count from, midway between
its early and late arrival, is:

========== ========= ========= =========
clock      SS        TT        FF
========== ========= ========= =========
``clk``    239.5 ps  179.0 ps  144.8 ps
``ring``   160.6 ps  118.0 ps  94.4 ps
========== ========= ========= =========

The timing views include these insertion delays, and the chip balances its own
clock against them. Both resets may be asserted at any time and must stay low
for at least two edges of their clock. Each is synchronized inside the block.

Timing views and constraints
----------------------------

The port budgets of the interfaces are those of the specification: 340 ps for
candidates and results, 380 ps for the original fill and the vectors, 420 ps for
the reference fill, and 5 ns for the ring. ``ring_node_id`` is a strap, tied to
each core's own ring address at the chip level.

``ame_func.sdc`` and ``ame_shift.sdc`` hold the clocks, uncertainties, derates,
case analysis, the timing exceptions with their reasons, and the port budgets
with their reference arrival written out as numbers: the late arrival at SS
for ``-max`` and the early arrival at FF for ``-min``. They source nothing.
``scripts/check_sdc`` reads each in a timing session of the delivered netlist
and parasitics with nothing else loaded, and the worst setup slack at SS and
hold slack at FF, and the slack at each of the 25,657 ports and register data
pins, equal those of the project's own constraints within 0.001 ps
(``runs/12-release.rst``). Setup at FF and hold at SS do not match, because
the file holds one number for each side.

The timing views are written without the driving cells of the constraints,
which would otherwise count into every arc. ``scripts/compare_liberty``
compares each view's setup and hold at sample inputs of every interface and
its clock-to-output at the result and vector ports with the block's own timing
at that corner; ``runs/12-release.rst`` holds the tables. No arc is more than
1 ps optimistic. Some setup and hold arcs of the input interfaces are up to
7.1 ps pessimistic at SS (5.0 ps at TT, 4.0 ps at FF), where the model writer's
timer reads some cells slower than the block's. No sampled path starts or ends
at a memory.

Scan
----

The block has seventeen scan chains: ``scan_in[15:0]`` to ``scan_out[15:0]``
on ``clk``, 483 to 485 flip-flops each, and ``scan_in[16]`` to ``scan_out[16]``
on ``ring_clk``, 239 flip-flops. The scan flip-flop of the kit has only an
inverted output, so a chain inverts at every stage. The flow writes each
chain's length and end registers to ``build/ame/scan_chains.csv``; the chains are
stitched again after the clock tree in the order of its leaves. In shift mode
both clocks run at 10 ns with ``scan_en`` high.

Power and drop
--------------

At the workload of the testbench (``test=workload``), sign-off reports
59.6 mW for the block at TT, of which 48.9 mW are the memories, with 3 mW for
each 256x128 memory and 2 mW for each 256x64 memory added to what their views
give (``runs/11-power.rst`` gives the split). The block's static drop at that
power, with every M9 strap fed from above, is 17.7 mV (2.53% of 0.7 V) on
``VDD`` and 11.9 mV (1.70%) on ``VSS``. The specification allows 3% on each rail
for the block and the chip together, so the chip grid down to the M9 straps
has 0.47% of the supply (3.3 mV) left on ``VDD`` and 1.30% (9.1 mV) on ``VSS``.

Bit slices
----------

The registers of the interpolation, residual and Hadamard pipelines stand in
one horizontal slice per filter column, above the memory row. ``ame_slices.csv``
gives each slice's rectangle in the macro's own coordinates (from the lower
left corner of the die), its register count and the name prefixes of its
registers. ``ame_slices.tcl`` checks a layout of the macro against that table.
It runs in OpenROAD on the macro's DEF or database::

    SLICE_DEF=ame.def SLICE_LEFS="TECH.lef CELLS.lef ... fakeram_256x64.lef" openroad -exit ame_slices.tcl
    SLICE_DB=ame.odb openroad -exit ame_slices.tcl

It lists every slice register outside its slice and exits non-zero when one is
outside, when a prefix matches no register, or when a count differs from the
table. A change to the macro's layout must keep every slice register inside its
slice.
