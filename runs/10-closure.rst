Closure of the remaining classes
================================

The release run of ``b8bad81`` (run 09) passed every check but the slew of one
net and the record. This run record covers the changes from ``58c8c07`` to
``4f6ec80``, each class with its diagnosis, and the layouts that judged them.
The closing sign-off is run 12 (``runs/12-release.rst``), made from a clean
checkout at ``4f6ec80``; its layout is the same, stage for stage, as the last
working layout below (the ECO and final report lines match to the digit).

Layouts
-------

====== ============================================================== ========== ================ ====== ============
layout added                                                          GR edges   flow setup, hold cells  hold buffers
====== ============================================================== ========== ================ ====== ============
old    run 09's scripts (``b8bad81``, old die)                        190 to 223 +19.7, +16.1     44,347 8,450
die    3:2 die only                                                   286        +28.8, +15.7     45,032 9,316
int1   scan_en free, LVT gates, memory leaves, re-stitch, 5 ps margin 190        +19.3, +11.0     39,762 3,950
int2   slice stages                                                   5          +22.5, +10.7     37,839 2,985
int3   sign-off's extractor in the ECO                                5          +29.8, +11.2     37,817 2,974
int4   one memory a leaf (run 12)                                     3          +34.3, +11.1     37,879 3,042
====== ============================================================== ========== ================ ====== ============

Each layout adds its change to the one above. GR edges are gcell edges over the
derated capacity at global route. Cells are standard cells without taps,
fillers and decaps, counted in the final DEF; hold buffers are the cells that
repair names ``hold``. The flow's
WNS is its final report, which from int3 on reads sign-off's parasitics. The
"old" layout is ``b8bad81`` rebuilt in the working copy, not the clean
checkout of run 09, whose layout was not kept.

Slew
----

Run 09 failed eleven pins of one net at 342 ps against 320 ps, where the layout
tool read 21 ps. The same structure stood in the old layout: ``rebuffer1499``,
an ``INVx1_ASAP7_75t_R`` driving eleven inverters (18.5 fF) of the scan-enable
tree. With sign-off's parasitics and Liberty, OpenROAD read 282.3 ps at its
output and the layout tool 0.0 ps::

  layout tool:  rebuffer1499/Y ^ 0.00:0.00 v 0.00:0.00
  after unset_case_analysis [get_ports scan_en]:  rebuffer1530/A 284.2533

Both modes hold ``scan_en`` by case analysis. The layout tool gives a net held
constant no slew, so its repair and the ECO never saw the scan-enable tree,
while sign-off checks slew on every net. The layout flow now reads the
functional constraints with ``scan_en`` left free (``109731a``). With the case
analysis lifted the layout tool read 284.3 ps there, 0.6% above sign-off.

The next layout showed a second difference: the layout tool's own extraction
gave up to 10% more wire capacitance than the open extractor that sign-off runs
(``net951``: 10.05 against 9.12 fF), and its slews read up to 24% above
sign-off's (``_49490_/B``: 201.9 against 162.2 ps). The flow was pessimistic
there, but the ECO judged a different layout than sign-off. From ``c2196c0`` the
ECO exports the routed layout, extracts it in OpenROAD with the platform's rules
and via resistances as sign-off does, and repairs and checks on those
parasitics for up to three rounds; the final report, the exported SPEF and the
views use the last extraction. Sign-off's parasitics check (every loaded net
carries extracted parasitics) judges the same layout in run 12.

The twenty worst slews at SS of the run 12 layout, in ps, from the flow's final
report and from ``scripts/slew_pins.tcl`` on sign-off's own SS parasitics of
that layout (sign-off's report gives only its worst pin):

=================================================== ======== ========== ======
pin                                                     flow   sign-off   diff
=================================================== ======== ========== ======
``hold3382/Y``                                         270.6      270.8  -0.1%
``hold4670/Y``                                         268.6      268.8  -0.1%
``hold4704/Y``                                         267.1      267.2  -0.0%
``hold2960/Y``                                         256.4      256.5  -0.0%
``u_datapath.u_fetch.write_samples[42]$_DFF_P_/SI``    252.9      253.1  -0.1%
``input693/Y``                                         251.6      251.8  -0.1%
``hold3169/Y``                                         224.6      224.8  -0.1%
``hold3232/Y``                                         214.8      215.0  -0.1%
``hold3203/Y``                                         213.9      214.1  -0.1%
``hold3179/Y``                                         213.8      214.0  -0.1%
``hold3194/Y``                                         213.8      214.0  -0.1%
``hold2898/Y``                                         211.5      211.7  -0.1%
``hold3217/Y``                                         211.3      211.5  -0.1%
``hold3215/Y``                                         211.2      211.4  -0.1%
``hold3230/Y``                                         210.4      210.6  -0.1%
``hold3172/Y``                                         208.7      208.9  -0.1%
``hold3251/Y``                                         187.1      187.2  -0.1%
``hold3340/Y``                                         187.1      187.2  -0.1%
``hold3328/Y``                                         185.8      185.9  -0.1%
``hold3265/Y``                                         183.9      184.0  -0.1%
=================================================== ======== ========== ======

Hold
----

The flow repaired hold to a 15 ps margin after the tree and again in the ECO.
On the old layout 5,440 of the 8,450 hold buffers fed only scan inputs, and
4,874 of those sat on a hop between flip-flops on different leaves of the tree:
the chains were stitched by location before the tree existed, and 4,641 of
7,988 hops crossed leaves. The skew between two leaves is the hold need of such
a hop. Three changes followed (``2a5bea9``):

- after the tree each chain keeps its flip-flops and ports and is stitched
  again leaf by leaf, the leaves in order of location; 679 of 7,958 hops now
  cross leaves (4,775 before),
- a memory takes its clock from the nearest leaf that drives flip-flops only.
  Six of the eight had hung on leaves that drive clock gates, where their 25 fF
  pins raised the slew into the gates from 13 to 57 to 74 ps and delayed every
  gated branch behind them,
- the repair margin is 5 ps, which covers the 0.7 ps by which sign-off read
  hold below the flow in run 06, in place of 15 ps.

Hold buffers inserted after the tree fell from 5,944 to 1,607, at global route
from 1,687 to 1,239, and in the ECO from 1,685 to 196 (die layout against
run 12).

================================ ====================== ======================
figure                           run 09                 run 12
================================ ====================== ======================
hold buffers in the final layout 8,450 (old layout)     3,042
standard cells                   44,505 (sign-off)      37,871 (sign-off)
hold WNS at FF, sign-off         +15.2 ps               +11.1 ps
power at the workload, TT        61.4 mW                59.6 mW
================================ ====================== ======================

The tree builder reported 28.3 ps of skew in run 09 and sign-off 67 ps. The
two figures measure different things. The tree builder's is taken before
routing, on estimated wires, without derates, over flip-flops and clock gates,
and before the memory clock pins are put back on the tree. Sign-off's is taken
on the routed layout's parasitics with the 5% derates, over the registers. On
the old layout the spread of clock arrival at the flip-flops at SS read 25.5 ps
on estimated wires with the memory pins off (the tree builder's own figure
there), 33.8 ps with routed parasitics and the derate, 56.5 ps once the
memories hung on the gate-driving leaves, and 97.8 ps from earliest early to
latest late. Sign-off's skew on the layout of run 12 is 35.0 ps, with an
insertion of 239.5 ps at the register nearest the mean.

Outline
-------

The die was 211.248 x 142.290 um (1.4846 to 1) around a 3:2 core. It is now
211.815 x 141.210 um, exactly 3:2 and 29,911 um2 against the goal of 30,100
um2 (``a40d0fc``). The core keeps its size, 206.928 x 137.970 um for 52% at the
synthesis of the frozen RTL, and its offset of 2.16 um from the south-west
corner. A first try with an offset of 1.08 um left 1,696 memory pins without an
access point (``DRT-0073``), because the memories' M4 pins then fell off the
track grid. The floorplan check now measures the die's ratio within 0.1%; on the
old placed layout it printed ``FAIL outline: die 211.248 x 142.290 um, 1.4846
to 1 against 1.5 within 0.1%``.

Clock gates
-----------

The 131 clock gates were ``ICGx1_ASAP7_75t_R``, where the plan chose LVT clock
cells. Each master was swapped in one timing session of the old layout:

========== ================= ============== ================ ======== ===============
master     gating setup, SS  gating hold,FF gated leaves, SS WNS, SS  leakage of gates
========== ================= ============== ================ ======== ===============
R x1       49.2 ps           61.7 ps        309.9 ps         19.68 ps 0.52 uW
R x2       56.6 ps           61.7 ps        304.6 ps         19.89 ps 0.63 uW
L x1       78.2 ps           57.8 ps        299.9 ps         21.14 ps 3.55 uW
L x2       83.4 ps           56.7 ps        295.7 ps         17.87 ps 4.30 uW
SL x1      92.6 ps           56.0 ps        294.3 ps         17.20 ps 22.7 uW
========== ================= ============== ================ ======== ===============

``ICGx1_ASAP7_75t_L`` was chosen (``05ec107``): it adds 29 ps to the worst
gating check (``u_fetch.u_gate_fill``) and takes 10 ps off the gated branches
for 3 uW of leakage at SS, in the same footprint. The larger sizes and SLVT
lowered the design's WNS. The flow swaps the master after reading the netlist,
and the RTL wrapper keeps naming the RVT cell, which the kit models for
simulation.

Congestion
----------

All the edges over the derated capacity lay on M2, M4 and M6, 186 of 190 of
them in one column at x = 38 to 41 um across all four slices. The slice script
gave a register the stage of the first predecessor it found, so the vertical
products stood at stage 1 beside the horizontal products: seven abutted stacks
at x = 30 to 40 um, 86% full against 56% in the slice bands, while the vertical
taps they read were spread over x = 72 to 163 um. Stages now count from the
latest predecessor, coefficients and registers loaded from outside the slice sit
just before their first reader, a register array keeps one stage, and each
stage's spare width is shared around its stacks (``10c1ff6``):

======================================== =========== ===========
figure (placement and global route)      before      after
======================================== =========== ===========
edges over the derated capacity          226         5 to 7
edges in the column at x = 35 to 40 um   213         0
placed wire length                       321,623 um  263,429 um
routed wire length at global route       436,859 um  369,222 um
setup repair at global route             29 ends     none
======================================== =========== ===========

The "before" and "after" columns are two runs of one trial layout on the old
die. Run 12 ends global route with three such edges, each one track over, all
at x = 33 um in the channel between the fetch memories, outside the slices.
Each has free tracks, the router reports no overflow, and detailed routing
ends with no violation.

Not checked
-----------

The skew figures of the old layout were not reproduced on run 09's own layout,
which was not kept. The leaf-order re-stitch orders leaves by location, not by
clock arrival, and 527 crossings still need hold buffers.
