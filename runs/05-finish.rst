Finish, ECO and views
=====================

The first run through every stage to the hand-off views (commit ``66c6788``),
on the RTL with the datapath fix. Extracted parasitics were read by each corner
on its own in the ECO and in the final report.

Report lines
------------

::

  global route: 176 edges over the derated capacity, setup slack 18.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  eco fast: setup 201.8 ps, hold -1.4 ps
  eco: repairing hold at fast
  eco fast: setup 201.8 ps, hold 16.1 ps
  final slow: setup 25.2 ps, setup tns 0.0 ps, hold 38.1 ps
  final fast: setup 201.8 ps, setup tns 0.0 ps, hold 16.1 ps
  [INFO DRT-9903] check_drc: 0 violations.
  M7 reservation: 1122 blockages, 0 shapes on reserved tracks

Diagnosis
---------

Hold repair at global route aims at 15 ps on estimated wires. On extracted
wires a few ends at the fast corner came out below zero, which the ECO stage
repaired in one round on the routed layout. Its detailed route closed clean.

The M7 check reads the exported DEF, not the final report's, because that one
is written after the report deletes every blockage. The exported DEF keeps all
1,122 blockages, and no signal wire, M7 via or fill lies on them.

========================== ============ ============
figure                     routed       after ECO
========================== ============ ============
setup WNS, SS              +25.2 ps     +25.2 ps
hold WNS, FF               -1.4 ps      +16.1 ps
router violations          0            0
utilization                56%          56%
========================== ============ ============

Not checked here: timing in shift mode, which only sign-off reads.
