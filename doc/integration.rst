Kimberlite-AME integration notes
================================

Kimberlite-AME is delivered as one flat hard macro, ``ame``, for each of the
eight encoder cores, in two speed grades from one RTL: the 1.188 GHz macro and
the 1.3 GHz grade. ``make views`` writes the 1.188 GHz macro's hand-off views
to ``build/ame/views/`` and ``make views GRADE=1300`` the grade's to
``build/ame_1300/views/``; ``make signoff`` rebuilds them from a clean checkout
together with the sign-off run that judges them. Both macros have the same
outline, pins, supply straps, M7 reservation and bit slices, and the cell in
each view is ``ame``, so either fills the same instance. Figures below come
from the release runs recorded in ``runs/14-release.rst`` unless another run
is named, and are the 1.188 GHz macro's unless the grade is named; the last
section gives what differs in the grade.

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

The grade's files carry ``ame_1300`` in place of ``ame`` in their names. The
memories have typical views only, so every figure that rests on their timing
or power is an estimate.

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

Every grade places its pins from one table (``flow/pin_placement.tcl``),
written from the layout of release 1.0, so the pins of release 1.0 and of both
grades of release 1.1 coincide. ``scripts/compare_lef`` compares the grade's
abstract and slice table with the 1.188 GHz macro's and fails on any
difference (``make compare-lef``).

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

``clk`` must reach the pin with the period of 841.7 ps (769.2 ps for the
grade) and at most 25 ps of setup uncertainty, and ``ring_clk`` runs at 10 ns,
asynchronous to ``clk``. The block's own trees start at the pins. The clock
arrival at the register nearest the mean arrival, which the port budgets count
from, midway between its early and late arrival, is:

===================== ========= ========= =========
clock                 SS        TT        FF
===================== ========= ========= =========
``clk``, 1.188 GHz    261.1 ps  195.8 ps  158.8 ps
``ring``, 1.188 GHz   115.2 ps  84.1 ps   66.7 ps
``clk``, 1.3 GHz      260.5 ps  195.2 ps  158.0 ps
``ring``, 1.3 GHz     165.1 ps  120.7 ps  96.1 ps
===================== ========= ========= =========

Each memory takes its clock through a buffer of its own beside the driver of
its leaf, so its clock pin sees the arrival of the leaf's flip-flops plus one
buffer.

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
pins, equal those of the project's own constraints within 0.001 ps, in both
grades (``runs/14-release.rst``). Setup at FF and hold at SS do not match, because
the file holds one number for each side.

The timing views are written without the driving cells of the constraints,
which would otherwise count into every arc. The model writer leaves out arcs
between two outputs of a cell (the full adder's ``CON`` to ``SN``), which on
one working layout made an input's setup 12 ps optimistic, so every arc of
every view is then compared with the block's own timing in the same timer and
raised wherever the view reads the block faster (``scripts/align_liberty``).
In the release runs that moved 62 arcs of the 1.188 GHz SS view and 99 of the
grade's, by 0.4 ps at most. ``scripts/compare_liberty`` then compares each
view's setup and hold at sample inputs of every interface and its
clock-to-output at the result and vector ports with the block's own timing in
OpenSTA. No arc is more than 1 ps optimistic. Some setup and hold arcs of the
input interfaces are up to 11.8 ps pessimistic at SS (7.6 ps at TT, 5.4 ps at
FF; 9.8, 7.0 and 5.1 ps in the grade), where the layout tool's timer reads
some cells slower than OpenSTA. No sampled path starts or ends at a memory.

Scan
----

The block has seventeen scan chains: ``scan_in[15:0]`` to ``scan_out[15:0]``
on ``clk``, 483 to 485 flip-flops each, and ``scan_in[16]`` to ``scan_out[16]``
on ``ring_clk``, 239 flip-flops. The scan flip-flop of the kit has only an
inverted output, so a chain inverts at every stage. The flow writes each
chain's length and end registers to ``build/ame/scan_chains.csv``; the chains are
stitched again after the clock tree in the order of its leaves. In shift mode
both clocks run at 10 ns with ``scan_en`` high.

Both modes hold ``scan_en`` by case analysis, so sign-off does not time it.
``scripts/scan_enable_budget`` times it on the routed layout with the case
analysis lifted, from the same reference register as the port budgets. Before
a capture edge, ``scan_en`` must have settled at the pin for:

=================== ============== ============== ================================
clock               1.188 GHz      1.3 GHz        hold after the last shift edge
=================== ============== ============== ================================
``clk``             1,702.0 ps     1,499.5 ps     none (32.7 and 49.7 ps to spare)
``ring_clk``        1,192.5 ps     1,227.0 ps     none (43.9 and 87.4 ps to spare)
=================== ============== ============== ================================

The figures are at SS for the settling time and at FF for the hold, and count
from the clock at the reference register, as the port budgets do. The
``scan_en`` tree reaches 7,864 flip-flop and clock-gate enables in the core
domain and 242 in the ring domain, and the flow builds it for slew and load
only, so the test controller must drop ``scan_en`` two core cycles ahead of
the capture edge in either grade.

Power and drop
--------------

At the workload of the testbench (``test=workload``), sign-off reports
59.9 mW for the block at TT, of which 49.0 mW are the memories, with 3 mW for
each 256x128 memory and 2 mW for each 256x64 memory added to what their views
give (``runs/14-release.rst`` gives the split by group). The block's static
drop at that power, with every M9 strap fed from above, is 17.7 mV (2.53% of
0.7 V) on ``VDD`` and 11.9 mV (1.70%) on ``VSS``. The specification allows 3%
on each rail for the block and the chip together, so the chip grid down to the
M9 straps has 0.47% of the supply (3.3 mV) left on ``VDD`` and 1.30% (9.1 mV)
on ``VSS``.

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

The 1.3 GHz grade
-----------------

The grade is the same RTL, floorplan and flow closed with ``clk`` at 769.2 ps.
Its constraints differ from the 1.188 GHz ones only in that period, and the
port budgets are the same absolute times, so the block's part of each
interface path is 72.5 ps shorter. Everything above holds for it, with these differences, all
from the release run of ``runs/14-release.rst``:

================================== ====================== ======================
figure                             1.188 GHz              1.3 GHz
================================== ====================== ======================
views                              ``ame_*``              ``ame_1300_*``
setup slack, SS, at its period     +28.9 ps               +27.8 ps
clock insertion, ``clk``, SS       261.1 ps               260.5 ps
reference arrival, SS late         274.0 ps               272.0 ps
reference arrival, FF early        144.8 ps               143.8 ps
power at the workload, TT          59.9 mW                65.4 mW
memories' power, specification     22.0 mW                24.2 mW
static drop, ``VDD`` and ``VSS``   2.53%, 1.70%           2.77%, 1.85%
chip's share of 3%                 0.47%, 1.30%           0.23%, 1.15%
SLVT share                         5.9%                   5.1%
``scan_en`` before capture         1,702.0 ps             1,499.5 ps
================================== ====================== ======================

The reference arrivals are those that the delivered constraints write into
their port budgets. The grade's timing views hold the grade's own arcs; those
of the two grades differ by a few picoseconds at each port, since each comes
from its own layout. The grade drops 0.24 points more on ``VDD``, which leaves
the chip grid 1.6 mV where the 1.188 GHz macro leaves it 3.3 mV.

