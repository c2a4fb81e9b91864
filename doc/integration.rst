Kimberlite-AME integration notes
================================

Kimberlite-AME is delivered as one flat hard macro, ``ame``, for each of the
eight encoder cores, in two speed grades from one RTL, the 1.188 GHz macro
and the 1.3 GHz grade, and in a compact derivative of the 1.188 GHz macro for
a smaller slot. ``make views`` writes the 1.188 GHz macro's hand-off views to
``build/ame/views/``, ``make views GRADE=1300`` the grade's to
``build/ame_1300/views/`` and ``make views GRADE=compact`` the derivative's to
``build/ame_compact/views/``; ``make signoff`` rebuilds them from a clean
checkout together with the sign-off run that judges them. The two grades have
the same outline, pins, supply straps, M7 reservation and bit slices, and the
cell in each view is ``ame``, so either fills the same instance. Figures below
come from the layouts of the record runs of run 37 (``runs/37-queue.rst``,
commit ``765d3b0``) and are the 1.188 GHz macro's unless another level is
named. The last sections give what differs in the grade and in the
derivative, and what each release changes for the chip.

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
``ame_func_*.sdc``      functional constraints, one file for each corner (``SS``, ``TT``, ``FF``),
                        standing alone
``ame_shift_*.sdc``     scan-shift constraints, one file for each corner, standing alone
``ame_slices.csv``      slice rectangles, register counts and register name prefixes
``ame_slices.tcl``      check of a layout of the macro against ``ame_slices.csv``
======================= =====================================================================

The grade's files carry ``ame_1300`` and the derivative's ``ame_compact`` in
place of ``ame`` in their names. The memories have typical views only, so
every figure that rests on their timing or power is an estimate.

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
written from the layout of release 1.0, so the pins of every release and grade
since, revisions included, coincide. ``scripts/compare_lef`` compares the grade's
abstract and slice table with the 1.188 GHz macro's and fails on any
difference (``make compare-lef``).

The supply pins ``VDD`` and ``VSS`` are the M9 straps: ten of each, 1.6 um wide,
running north to south over the core at a pitch of 21.6 um for each net
(``VDD`` from x = 8.96 um, ``VSS`` 2.6 um west of each ``VDD`` strap). The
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
``clk``, 1.188 GHz    256.7 ps  191.1 ps  153.8 ps
``ring``, 1.188 GHz   160.7 ps  118.1 ps  94.6 ps
``clk``, 1.3 GHz      265.5 ps  199.2 ps  161.5 ps
``ring``, 1.3 GHz     164.8 ps  120.8 ps  96.3 ps
===================== ========= ========= =========

Each memory takes its clock through a clock gate of its own, which passes an
edge only in a cycle that reads or writes the memory. The gate is a sink of the
register tree, and the tree builder drives the memory's clock pin from a buffer
behind the gate, so that the pin's arrival lies among the registers'.

The timing views include these insertion delays, and the chip balances its own
clock against them. Both resets may be asserted at any time and must stay low
for at least two edges of their clock. Each is synchronized inside the block.

Timing views and constraints
----------------------------

The port budgets of the interfaces are those of the specification: 340 ps for
candidates and results, 380 ps for the original fill and the vectors, 420 ps for
the reference fill, and 5 ns for the ring. ``ring_node_id`` is a strap, tied to
each core's own ring address at the chip level.

The delivered constraints are one file for each mode and corner. Each holds
the clocks, uncertainties, derates, case analysis, the driving cell of every
input and the load of every output (``BUFx4_ASAP7_75t_R`` and 5 fF, those that
sign-off uses), the timing exceptions with their reasons, and the port budgets
with their reference arrival at that corner written out as numbers: the late
arrival for ``-max`` and the early arrival for ``-min``. They source nothing.
A file holds only at its own corner, so the chip must time each corner with
that corner's file, timing view and parasitics. The reference arrivals include
the driving cell's delay on the clock ports, so the budgets hold only together
with the drive lines of the same file.

The budgets are written as numbers for each corner rather than counted from
the reference register with ``-reference_pin``, which would hold at every
corner in one file. Numbers read the same in every timer that reads SDC, they
are those that sign-off read at the corner, and the chip's own clock drivers
and derates cannot move them. Each corner's file is picked together
with that corner's timing view, as sign-off times each corner in a session of
its own.

The figures of the delivered files here and in section "Scan" come from those
that ``make views`` wrote from the layouts of run 37.
``scripts/check_sdc`` reads the SS, TT and FF files in a timing session of
the delivered netlist and parasitics with nothing else loaded. At each of the
three corners the worst setup and hold slack, and the slack at each of the
26,548 ports and register data pins (26,551 in the compact derivative, 28,579
in the 1.5 GHz grade), equal those of the project's own constraints within
0.01 ps (0.001 ps at most on these layouts), in every level. Sign-off times
only SS and FF, so at TT the project's constraints are read in the check's
own session, as sign-off would read them at that corner.

Up to release 1.4 each mode had a single file, ``ame_func.sdc`` or
``ame_shift.sdc``, with the late arrival at SS for ``-max`` and the early
arrival at FF for ``-min``. Those files read setup at SS and hold at FF
correctly and nothing else. On release 1.4's 1.188 GHz layout they read hold
at SS down to -52.9 ps, where sign-off read +30.8 ps, and up to 99.6 ps
optimistic at the outputs. At FF they read setup at the outputs up to 115.5 ps
optimistic. They must be replaced by the files of each corner.

The timing views, unlike the delivered constraints, are written without the
driving cells, which would otherwise count into every arc, since the chip's
own drivers reach the view's pins. The model writer leaves out arcs
between two outputs of a cell (the full adder's ``CON`` to ``SN``), which on
one working layout made an input's setup 12 ps optimistic, so every arc of
every view is then compared with the block's own timing in the same timer and
raised wherever the view reads the block faster (``scripts/align_liberty``).
In run 37 that moved 122 arcs of the 1.188 GHz SS view and 101 of the grade's,
by 0.63 ps at most. ``scripts/compare_liberty`` then compares each
view's setup and hold at sample inputs of every interface and its
clock-to-output at the result and vector ports with the block's own timing in
OpenSTA. No arc is more than 1 ps optimistic. Some setup and hold arcs of the
input interfaces are pessimistic, up to 8.3 ps at SS in the 1.188 GHz macro
(3.4 ps at TT, 2.1 ps at FF) and 11.7 ps at SS in the grade (7.7 ps at TT,
6.0 ps at FF), where the layout tool's timer reads some cells slower than
OpenSTA. No sampled path starts or ends at a memory.

Scan
----

The block has seventeen scan chains: ``scan_in[15:0]`` to ``scan_out[15:0]``
on ``clk``, 499 to 501 flip-flops each in both grades, and
``scan_in[16]`` to ``scan_out[16]`` on ``ring_clk``, 239 flip-flops. The 40
spare flip-flops stand off the chains. The scan flip-flop of the kit has only an
inverted output, so a chain inverts at every stage. The flow writes each
chain's length and end registers to ``build/ame/scan_chains.csv``; the chains are
stitched again after the clock tree in the order of its leaves. In shift mode
both clocks run at 10 ns with ``scan_en`` high.

Both modes hold ``scan_en`` by case analysis, so sign-off does not time it.
The test controller must keep to this budget in both grades:

- ``scan_en`` changes only after the last edge of either clock that must see
  its old value, and may change as early as 8 ps before that edge (at FF);
- no edge of either clock comes until ``scan_en`` has settled, which takes at
  most two core cycles (1,683.4 ps at 1.188 GHz, 1,538.4 ps at 1.3 GHz) at SS.

A capture at the core clock's speed therefore needs the clocks stopped for two
core cycles after ``scan_en`` falls, while a capture at the 10 ns shift clock
needs nothing more. Both times count from the clock at the reference register
of each clock, as the port budgets do. The layout flow builds the ``scan_en``
tree to this budget with 20 ps to spare, and ``scripts/scan_enable_budget``
measures it on the routed layout and fails a layout outside it
(``make scan-enable-budget``). The tree reaches 8,133 flip-flop and clock-gate
enables in the core domain and 242 in the ring domain. On the layouts of run 37
``scan_en`` must settle for:

=================== ============== ============== ====================================
clock               1.188 GHz      1.3 GHz        may change before the last old edge
=================== ============== ============== ====================================
``clk``             880.0 ps       955.9 ps       56.0 and 53.9 ps
``ring_clk``        998.4 ps       949.6 ps       71.9 and 70.2 ps
=================== ============== ============== ====================================

Release 1.2 needed 1,857.7 ps at 1.188 GHz with 2.9 ps to spare at FF, because
the flow built the tree for slew and load only (``runs/21-scan-enable.rst``).

These figures read the project's constraints, as sign-off does. The
delivered constraints state the same driving cells and count every budget
from the same register and arrival at each corner, so the figures hold for
them unchanged.

A timing session of the delivered files alone (the netlist, the parasitics
and the delivered SDC of the corner) reads what sign-off reads, to 0.001 ps:

================================== ====================== ======================
figure, ``func`` and ``shift``     1.188 GHz              1.3 GHz
================================== ====================== ======================
hold at FF from ``scan_in[16]``    +20.8 ps               +30.4 ps
worst hold at FF                   +11.0 ps               +10.9 ps
worst hold at SS                   +31.3 ps               +30.4 ps
worst setup at SS, ``func``        +22.0 ps               +18.0 ps
worst setup at SS, ``shift``       +691.3 ps              +565.1 ps
worst setup at FF, ``func``        +205.4 ps              +161.0 ps
================================== ====================== ======================

The path from ``scan_in[16]`` ends at the first flip-flop of the ring chain
(``u_ring.copy[3][25]`` at 1.188 GHz, ``u_ring.copy[2][30]`` in the grade), so
the chip needs no hold on ``scan_in[16]`` beyond its 0 ps budget. In ``shift``
the session must hold the test enables of the clock gates (pin ``SE`` of every
``ICG`` cell) at 0, as ``scripts/check_sdc`` does, because OpenSTA passes no
rising edge through a clock gate whose test enable is held at 1, and the
gated registers, the ring chain's among them, would otherwise go untimed.

Power and drop
--------------

At the workload of the testbench (``test=workload``), sign-off reports
41.7 mW for the block at TT, of which 30.3 mW are the memories, with 3 mW for
each 256x128 memory and 2 mW for each 256x64 memory added to what their views
give, and 11.4 mW the standard cells (``runs/20-power.rst`` gives release
1.2's split by group and unit). Each memory's clock runs only in the cycles
that read or write it, so the memories' power follows their activity, and a
workload that uses them more draws more. The block's static drop at that power, with every
M9 strap fed from above, is 9.8 mV (1.40% of 0.7 V) on ``VDD`` and 6.8 mV
(0.98%) on ``VSS``. The specification allows 3% on each rail for the block and
the chip together, so the chip grid down to the M9 straps has 1.60% of the
supply (11.2 mV) left on ``VDD`` and 2.02% (14.2 mV) on ``VSS``.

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
differences, all from the record runs of run 37:

================================== ====================== ======================
figure                             1.188 GHz              1.3 GHz
================================== ====================== ======================
views                              ``ame_*``              ``ame_1300_*``
setup slack, SS, at its period     +22.0 ps               +18.0 ps
clock insertion, ``clk``, SS       256.7 ps               265.5 ps
reference arrival, SS late         276.9 ps               285.6 ps
reference arrival, FF early        142.7 ps               149.8 ps
power at the workload, TT          41.7 mW                45.3 mW
memories' power, specification     22.0 mW                24.2 mW
static drop, ``VDD`` and ``VSS``   1.40%, 0.98%           1.46%, 0.90%
chip's share of 3%                 1.60%, 2.02%           1.54%, 2.10%
SLVT share                         3.8%                   5.8%
``scan_en`` before capture         880.0 ps               955.9 ps
================================== ====================== ======================

The reference arrivals are those that the delivered SS and FF files write
into their port budgets. The grade's timing views hold the grade's own arcs;
those of the two grades differ by a few picoseconds at each port, since each
comes from its own layout. The grade drops 0.07 points more on ``VDD``, which
leaves the chip grid 10.8 mV where the 1.188 GHz macro leaves it 11.2 mV.

The compact derivative
----------------------

``ame_compact`` is the 1.188 GHz macro for the smaller slot of the
cost-reduced chip: the same RTL, constraints, clocks, port budgets, scan
chains and supply scheme, in a 3:2 die of 189.945 x 126.630 um (24,053 um2,
80% of the 1.188 GHz macro's 29,910 um2). ``make views GRADE=compact`` writes
its views to ``build/ame_compact/views/`` under the names ``ame_compact_*``,
and the cell in each is ``ame``. It is no drop-in for the other two: its
abstract, pin places and slice table are its own. Figures below are from its
layout of run 37.

Every pin keeps its edge, layer and order along the edge, so the chip's
wiring to one outline keeps its order in the other. The positions move:

======= ====== ====================== ======================
edge    layer  1.188 GHz macro (um)   compact derivative (um)
======= ====== ====================== ======================
north   M5     106.0 to 209.7         95.1 to 188.0
west    M4     88.2 to 139.1          88.2 to 124.5
east    M4     90.3 to 139.1          90.3 to 124.5
south   M5     103.2 to 119.1         153.0 to 169.0
======= ====== ====================== ======================

The south pins stand in the channel between the original memories and the
vector memories, 50 um further east than in the 1.188 GHz macro, and ``clk``
is at 167.4 um. The M7 reservation keeps every third track free over the
whole die (990 reserved tracks of 2,968), the supply pins are nine ``VDD``
and nine ``VSS`` straps on M9, and the slices are 29 rows (7.83 um) tall
from 94.23 to 125.55 um, against 39 rows from 98.01 to 140.13 um.

================================== ====================== ======================
figure                             1.188 GHz macro        compact derivative
================================== ====================== ======================
views                              ``ame_*``              ``ame_compact_*``
die                                211.815 x 141.210 um   189.945 x 126.630 um
setup slack, SS                    +22.0 ps               +29.6 ps
hold slack, FF                     +11.0 ps               +6.8 ps
clock insertion, ``clk``, SS       256.7 ps               280.2 ps
reference arrival, ``clk``, SS     276.9 ps               301.5 ps
reference arrival, ``clk``, FF     142.7 ps               158.3 ps
reference arrival, ``ring_clk``,   173.3 ps               190.1 ps
SS
power at the workload, TT          41.7 mW                41.4 mW
static drop, ``VDD`` and ``VSS``   1.40%, 0.98%           1.41%, 0.91%
chip's share of 3%                 1.60%, 2.02%           1.59%, 2.09%
SLVT share                         3.8%                   4.3%
``scan_en`` before capture,        880.0 ps               824.8 ps
``clk``
``scan_en`` before capture,        998.4 ps               1,017.9 ps
``ring_clk``
spare clusters                     40                     41
================================== ====================== ======================

The reference arrivals are those written into the delivered SS and FF files.
The ring node's centre stands 89.6 um from the centre of its pins, against
110.8 um in the 1.188 GHz macro, and ``ring_clk`` reaches its reference
register 16.9 ps later than there, well inside the ring's 5 ns budgets.
``scan_en`` may change up to 54.0 ps (``clk``) and 80.6 ps (``ring_clk``)
before the last edge that must see its old value, at FF.

The 1.5 GHz grade
-----------------

``ame_1500`` closes with ``clk`` at 666.6 ps in the 1.188 GHz macro's die,
pins, supply straps, M7 reservation and slice rectangles
(``scripts/compare_lef`` finds its abstract and slice rectangles equal, with
675 to 688 registers a slice where the 1.188 GHz macro has 540 to 550). Its
RTL adds three register stages to the datapath, so a result beat comes three
cycles later on an idle unit, and it keeps every handshake and fill input of
``clk`` off the clock gates. At the ports it differs only in when some readies
are high (interface description, "Fill sizes"): ``ref_fill_ready`` falls in
the cycle after a beat that can be a fill's last, and the original port takes
at most one beat in three cycles. A fill source that holds its beats while ready is
low, as the interface requires, sees no other change.

Its constraints differ from the 1.188 GHz ones only in the period, and the
port budgets are the same absolute times, so the block's part of each
interface path is 175.1 ps shorter: 246.6 ps of the period after the
reference fill's 420 ps, 326.6 ps after the candidates' and results' 340 ps,
before the 25 ps uncertainty. From the record runs of run 37:

================================== ====================== ======================
figure                             1.188 GHz              1.5 GHz
================================== ====================== ======================
views                              ``ame_*``              ``ame_1500_*``
setup slack, SS, at its period     +22.0 ps               +0.2 ps
hold slack, FF                     +11.0 ps               +9.2 ps
clock insertion, ``clk``, SS       256.7 ps               265.1 ps
reference arrival, SS late         276.9 ps               287.3 ps
reference arrival, FF early        142.7 ps               147.7 ps
latency, 8x8 candidate             133 cycles             136 cycles
power at the workload, TT          41.7 mW                54.0 mW
memories' power, specification     22.0 mW                27.8 mW
static drop, ``VDD`` and ``VSS``   1.40%, 0.98%           1.88%, 1.29%
chip's share of 3%                 1.60%, 2.02%           1.12%, 1.71%
SLVT share                         3.8%                   12.8%
``scan_en`` before capture         880.0 ps               832.1 ps
================================== ====================== ======================

The grade drops 0.48 points more on ``VDD`` than the 1.188 GHz macro, which
leaves the chip grid 7.9 mV where the 1.188 GHz macro leaves it 11.2 mV. Its
power includes the memories at the specification's figures scaled to
1.5 GHz (3.79 mW for each 256x128 and 2.53 mW for each 256x64 memory), so it
is an estimate like every figure that rests on the memories' typical views.
``scan_en`` must settle two core cycles (1,333.2 ps) before a capture edge,
as in the other grades, and the layout needs 832.1 ps on ``clk`` and
1,016.3 ps on ``ring_clk``.

Release 1.3
-----------

Release 1.3 is a full-layer revision of both grades: the RTL changed (the
count event at a clear, and a clock gate in front of each memory), and each
grade was synthesized, placed and routed again, so every mask changes. The
abstract (``ame.lef``), the pins, the supply straps, the M7 reservation and
the slice table are those of release 1.2: ``scripts/compare_lef`` found each
grade's abstract and slice table equal to those built from the release 1.2
commit. For the chip this means:

- The chip's floorplan, routing, M7 tracks and supply connections stay.
- The chip must take every view again: the GDS, the netlist, the parasitics,
  the three timing views and both delivered constraint files. The reference
  arrivals in the delivered constraints moved later by up to 11.1 ps on
  ``clk`` and by up to 62.0 ps on ``ring_clk``, whose budget is 5 ns, with
  the new layouts. The files written again with the driving cells move them
  a further 2.7 to 9.8 ps later, and replace those first delivered with
  release 1.3, which left the driving cells out and read the hold from
  ``scan_in[16]`` at -0.37 ps in the 1.3 GHz grade.
- The power at the workload fell from 60.1 to 41.3 mW at 1.188 GHz and from
  65.8 to 45.4 mW at 1.3 GHz, and the static drop with it, so the chip grid
  has more of the 3% to use.
- ``scan_en`` has a budget that the layout holds (section "Scan").

Release 1.2's metal-only revisions, which counted the event at a clear by
rewiring spares, have no successor: release 1.3 has the change in its RTL, and
its spares are all free for the next metal-only revision.

Release 1.4
-----------

Release 1.4 keeps the layouts of both grades of release 1.3 and adds the
compact derivative. For the chip this means:

- The grades' GDS, netlists, parasitics, abstracts, slice tables and timing
  views are those of release 1.3.
- Their delivered constraint files are written again with the driving cells
  and loads that sign-off uses (``BUFx4_ASAP7_75t_R`` on every input, 5 fF
  on every output). The reference arrivals move 2.7 to 9.8 ps later, and a
  session of these files alone reads sign-off's slacks, so the chip no longer
  needs to hold ``scan_in[16]`` past its budget (``runs/23-delivered-sdc.rst``).
- The compact derivative is a new macro with its own abstract and pin places
  (section "The compact derivative"), built from the same RTL as the
  1.188 GHz macro.

Release 1.5
-----------

Release 1.5 adds the 1.5 GHz grade and keeps the layouts of release 1.4's
three levels (their digests are equal). For the chip this means:

- ``ame``, ``ame_1300`` and ``ame_compact`` keep their GDS, netlists,
  parasitics, abstracts, slice tables and timing views.
- Every level's delivered constraints come as one file for each mode and
  corner (``*_func_SS.sdc``, ``_TT``, ``_FF`` and the same for ``shift``),
  each with that corner's early and late reference arrivals, and the chip
  must time each corner with its own file. Release 1.4's single files held
  the SS late arrival for ``-max`` and the FF early one for ``-min``, so they
  read hold at SS down to -52.9 ps where sign-off reads +30.8 ps, and setup at
  FF up to 115.5 ps wrong (``runs/26-delivered-sdc-corners.rst``).
- ``ame_1500`` drops into the slot of the 1.188 GHz macro with the same
  abstract, and needs its own views and the ready rules above.


Release 1.6
-----------

Release 1.6 keeps the layouts of release 1.5's four levels (their digests are
equal), so every hand-off view is release 1.5's. For the chip this means:

- no change to the GDS, netlists, parasitics, abstracts, slice tables,
  timing views or delivered constraints of any level: release 1.5's scripts
  write them from layouts equal to release 1.5's (``runs/35-release.rst``).
- the interface description now states every size that each fill port
  accepts and what each port does at the edges of that range in each grade,
  the 1.5 GHz grade's one-word guess included (``doc/interface.rst``, "Fill
  sizes"). The behaviour is release 1.5's; the bench now runs those edges on
  every level (``runs/30-fill-sizes.rst``).

Layouts of run 36
-----------------

The RTL of every level changed in the vector read-out, so every level has a
new layout (``runs/36-readout.rst``, commit ``f7a45d9``). For the chip this
means:

- new GDS, netlists, parasitics, timing views and delivered constraints for
  every level, written by ``make views`` from the new layouts.
- the outline, pins, supply straps, M7 reservation and slice rectangles are
  release 1.6's (the layout digests of outline, pins and supply are equal, and
  the grades' abstracts and slices equal ``ame``'s), so each macro drops into
  the same slot and the chip's wiring to it is unchanged.
- at the ports: a CU's vectors may now come while its last result is still
  presented and held, so a consumer may hold that result until it has the
  vectors; the result and vector beats, their order and the latency table are
  unchanged (``doc/interface.rst``, "Vector port").

Layouts of run 37
-----------------

The RTL of every level changed in the vector store, with a queue of twelve
vectors and a written flag for each vector area, so every level has a new
layout again (``runs/37-queue.rst``, commit ``765d3b0``). For the chip this
means:

- new GDS, netlists, parasitics, timing views and delivered constraints for
  every level, written by ``make views`` from the new layouts; the figures in
  this document are theirs.
- the outline, pins, supply straps, M7 reservation and slice rectangles are
  those of run 36 and of release 1.6 (the layout digests of outline, pins and
  supply are equal, and the grades' abstracts and slices equal ``ame``'s), so
  each macro drops into the same slot and the chip's wiring to it is
  unchanged.
- at the ports: a CU's read-out starts only once its best pass has written its
  last vector, which comes later than the CU's last result only while the
  vector port is held (``doc/interface.rst``, "Vector port"). The result and
  vector beats, their order and the latency table are unchanged.
