First sign-off
==============

``make signoff`` at commit ``743adac``: every stage from an empty build folder,
then sign-off and the layout checks. The RTL was that of the working tree when
synthesis ran, and it changed again while sign-off ran.

Layout
------

::

  global route: 186 edges over the derated capacity, setup slack 9.8 ps
  [INFO CTS-0901]  Latency 291.4 - 317.2 ps, skew 25.8 ps, largest slew at a register 37.2 ps
  eco fast: setup 194.5 ps, hold -4.3 ps
  [INFO RSZ-0032] Inserted 1691 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.
  final slow: setup 13.8 ps, setup tns 0.0 ps, hold 36.8 ps
  final fast: setup 194.5 ps, setup tns 0.0 ps, hold 16.2 ps
  [INFO DRT-9903] check_drc: 0 violations.
  M7 reservation: 1122 blockages, 0 shapes on reserved tracks

The ECO found 83 ends below zero hold at the fast corner and padded every end
under the 15 ps margin, which took 1,691 buffers. Its detailed route closed
clean.

=============================== ====================
figure                          value
=============================== ====================
standard cells                  45,146 (no fillers, 4,397 taps apart)
cell area                       6,757 um2 with taps
utilization                     56%
clock insertion, clk            291 to 317 ps (tree), 26 ps skew
clock insertion, ring_clk       124 to 132 ps, 9 ps skew
router violations               0
=============================== ====================

Sign-off timing
---------------

Setup and hold were met in both modes at every corner.

====== ====== ============ ===========
mode   corner setup WNS    hold WNS
====== ====== ============ ===========
func   SS     +20.0 ps     +32.7 ps
func   TT     +142.4 ps    +24.1 ps
func   FF     +195.7 ps    +15.5 ps
shift  SS     +692.1 ps    +32.7 ps
shift  TT     +740.7 ps    +24.1 ps
shift  FF     +767.6 ps    +15.5 ps
====== ====== ============ ===========

Placement, macros, grid, routing, antenna, LVS, equivalence with the
synthesized netlist, parasitics, corners, electrical limits and slack passed.
They show as failures only because the pending list still names them.

Open
----

- The RTL check found 313 registers whose next state differs from the RTL, in
  the pass sequencer (288) and the reference fetch (25), and the workload on
  the final netlist gave wrong costs. Those two RTL files were the ones that
  changed between synthesis and sign-off, so the layout was judged against
  newer RTL. Power and drop depend on that workload and stayed open.
- Structure and crossings stayed open on ``[[allow]]`` and ``[[crossing]]``
  entries that no longer match the design.
- The run was stopped during the DRC deck, which cuts the GDS into 66 windows
  and had finished 13 after 33 minutes, so clocks, gate simulation, mutants and
  the record were not reached. Each finished window held 490 to 1,050 markers.
  In the first window:

  ============== ===== ==============================================================
  rule           count shapes
  ============== ===== ==============================================================
  V5.M6.AUX.2    198   V5 cuts of 24 x 32 nm not as wide as the M6 they land on
  V4.M5.AUX.2    160   V4 cuts of 24 x 24 nm, likewise on M5
  M4.S.5         84    short parallel runs of M4 on adjacent tracks
  GATE.S.1       84    gate pitch inside the cell rows
  V2.M3.AUX.2    80    V2 cuts, likewise on M3
  V7.M8.AUX.2    16    V7 cuts under the M8 supply straps
  M5.S.5         6     short parallel runs of M5
  M8.S.6, M8.S.8 2, 2  the M8 supply straps, 0.096 um apart over the core's width
  ============== ===== ==============================================================

  The M8 straps now stand 1 um apart (run 07). The via and gate rules were not
  traced to their cause.
