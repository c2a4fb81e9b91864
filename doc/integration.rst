Kimberlite-AME integration notes
================================

Kimberlite-AME is delivered as one flat hard macro, ``ame``, for each of the
eight encoder cores, in two speed grades from one RTL: the 1.188 GHz macro and
the 1.3 GHz grade. ``make views`` writes the 1.188 GHz macro's hand-off views
to ``build/ame/views/`` and ``make views GRADE=1300`` the grade's to
``build/ame_1300/views/``; ``make signoff`` rebuilds them from a clean checkout
together with the sign-off run that judges them. Both macros have the same
outline, pins, supply straps, M7 reservation and bit slices, and the cell in
each view is ``ame``, so either fills the same instance. Each grade also has a
metal-only revision, whose views ``make eco-views`` writes to
``build/ame_eco/views/`` and ``build/ame_1300_eco/views/`` under the same file
names. Figures below come from the base layouts of release 1.2 in the release
runs recorded in ``runs/19-release.rst`` unless another run is named, and are
the 1.188 GHz macro's unless the grade is named; the last sections give what
differs in the grade and in the revisions.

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
grades of releases 1.1 and 1.2, revisions included, coincide. ``scripts/compare_lef`` compares the grade's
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
``clk``, 1.188 GHz    266.6 ps  199.9 ps  161.8 ps
``ring``, 1.188 GHz   114.6 ps  83.1 ps   65.6 ps
``clk``, 1.3 GHz      262.9 ps  197.3 ps  159.6 ps
``ring``, 1.3 GHz     165.8 ps  121.2 ps  96.6 ps
===================== ========= ========= =========

Each memory takes its clock through a clock gate of its own, which passes an
edge only in a cycle that reads or writes the memory. The gate is a sink of the
register tree, so the memory's clock pin sees the arrival of the registers plus
one gate.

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
hold slack at FF, and the slack at each of the 25,777 ports and register data
pins, equal those of the project's own constraints within 0.001 ps, in both
grades and their revisions (``runs/19-release.rst``). Setup at FF and hold at SS do not match, because
the file holds one number for each side.

The timing views are written without the driving cells of the constraints,
which would otherwise count into every arc. The model writer leaves out arcs
between two outputs of a cell (the full adder's ``CON`` to ``SN``), which on
one working layout made an input's setup 12 ps optimistic, so every arc of
every view is then compared with the block's own timing in the same timer and
raised wherever the view reads the block faster (``scripts/align_liberty``).
In the release runs that moved 37 arcs of the 1.188 GHz SS view and 87 of the
grade's, by 0.43 ps at most. ``scripts/compare_liberty`` then compares each
view's setup and hold at sample inputs of every interface and its
clock-to-output at the result and vector ports with the block's own timing in
OpenSTA. No arc is more than 1 ps optimistic. Some setup and hold arcs of the
input interfaces are up to 6.0 ps pessimistic at SS (3.5 ps at TT, 2.9 ps at
FF; 11.8, 7.5 and 5.4 ps in the grade), where the layout tool's timer reads
some cells slower than OpenSTA. No sampled path starts or ends at a memory.

Scan
----

The block has seventeen scan chains: ``scan_in[15:0]`` to ``scan_out[15:0]``
on ``clk``, 483 to 485 flip-flops each (up to 487 in the grade), and
``scan_in[16]`` to ``scan_out[16]`` on ``ring_clk``, 239 flip-flops. The 40
spare flip-flops stand off the chains. The scan flip-flop of the kit has only an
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
``clk``             1,857.7 ps     1,407.4 ps     none (2.9 and 59.7 ps to spare)
``ring_clk``        1,291.0 ps     1,230.9 ps     none (25.7 and 103.4 ps to spare)
=================== ============== ============== ================================

The figures are at SS for the settling time and at FF for the hold, and count
from the clock at the reference register, as the port budgets do. The
``scan_en`` tree reaches 7,864 flip-flop and clock-gate enables in the core
domain and 242 in the ring domain, and the flow builds it for slew and load
only, so the test controller must drop ``scan_en`` three core cycles ahead of
the capture edge at 1.188 GHz and two in the grade. In release 1.1 the
1.188 GHz macro needed 1,702.0 ps; the base of release 1.2 was placed anew
with its spares, and its need came out 155.7 ps longer.

Power and drop
--------------

At the workload of the testbench (``test=workload``), sign-off reports
60.1 mW for the block at TT, of which 48.9 mW are the memories, with 3 mW for
each 256x128 memory and 2 mW for each 256x64 memory added to what their views
give (``runs/14-release.rst`` gives the split by group for release 1.1). The
block's static drop at that power, with every M9 strap fed from above, is
17.7 mV (2.54% of 0.7 V) on ``VDD`` and 11.9 mV (1.70%) on ``VSS``. The
specification allows 3% on each rail for the block and the chip together, so
the chip grid down to the M9 straps has 0.46% of the supply (3.2 mV) left on
``VDD`` and 1.30% (9.1 mV) on ``VSS``.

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
interface path is 72.5 ps shorter. Everything above holds for it, with these
differences, all from the release runs of ``runs/19-release.rst``:

================================== ====================== ======================
figure                             1.188 GHz              1.3 GHz
================================== ====================== ======================
views                              ``ame_*``              ``ame_1300_*``
setup slack, SS, at its period     +33.1 ps               +25.6 ps
clock insertion, ``clk``, SS       266.6 ps               262.9 ps
reference arrival, SS late         278.5 ps               275.6 ps
reference arrival, FF early        146.1 ps               145.7 ps
power at the workload, TT          60.1 mW                65.8 mW
memories' power, specification     22.0 mW                24.2 mW
static drop, ``VDD`` and ``VSS``   2.54%, 1.70%           2.77%, 1.85%
chip's share of 3%                 0.46%, 1.30%           0.23%, 1.15%
SLVT share                         8.5%                   5.2%
``scan_en`` before capture         1,857.7 ps             1,407.4 ps
================================== ====================== ======================

The reference arrivals are those that the delivered constraints write into
their port budgets. The grade's timing views hold the grade's own arcs; those
of the two grades differ by a few picoseconds at each port, since each comes
from its own layout. The grade drops 0.23 points more on ``VDD``, which leaves
the chip grid 1.6 mV where the 1.188 GHz macro leaves it 3.2 mV.

The metal-only revision
-----------------------

Release 1.2 has a metal-only revision of each grade, which counts an event in
the cycle of a ring clear as the first event after it
(``doc/specification.rst``, section "Counts and clears"). It was made
from nine spare cells of the base by rewiring on M1 to M4, and sign-off's
``frozen`` check found no change to any cell, pin, the outline or any layer
from V4 up (``runs/18-metal-eco.rst``). For the chip this means:

- New masks M1, V1, M2, V2, M3, V3 and M4. The others are those of the base.
- The abstract (``ame.lef``), the pins and the slice table are unchanged:
  ``make eco-checks`` compares the revision's abstract and slices with the
  base's, and they are equal. The chip's floorplan, routing and M7 tracks
  stay.
- The chip must take again the GDS, the netlist, the parasitics, the three
  timing views and both delivered constraint files. The netlist has the same
  cells and 21 changed nets. The reference arrivals in the delivered
  constraints moved by at most 1.3 ps on ``clk`` and 4.4 ps on ``ring_clk``,
  whose budget is 5 ns, because the register nearest the mean arrival is
  chosen again on each layout.

Every figure of the base above holds for the revision to the digit given,
except these:

==================================== ====================== ======================
figure                               1.188 GHz revision     1.3 GHz revision
==================================== ====================== ======================
reference arrival, ``clk``, SS late  278.1 ps               275.6 ps
reference arrival, ``clk``, FF early 147.4 ps               145.6 ps
``ring`` arrival at SS, TT, FF       114.9, 83.3, 65.7 ps   166.0, 121.3, 96.7 ps
``scan_en`` before capture, ``clk``  1,857.3 ps             1,407.4 ps
``scan_en`` before capture, ring     1,295.3 ps             1,233.4 ps
``scan_en`` hold to spare, ``clk``   4.1 ps                 59.7 ps
==================================== ====================== ======================

Setup and hold at the changed endpoints lie far from the block's worst, which
did not move: +33.1 and +11.0 ps at 1.188 GHz, +25.6 and +10.9 ps in the grade.
