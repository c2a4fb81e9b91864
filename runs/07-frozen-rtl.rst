Frozen RTL, M8 spacing and the ECO's hold limit
===============================================

The layout rebuilt on the frozen RTL with the core sized for it
(206.928 x 137.970 um), the M8 supply straps 1 um apart (commit ``3e90a24``)
and the ECO repairing hold under 5 ps (commit ``02477f0``).

Report lines
------------

::

  global route: 220 edges over the derated capacity, setup slack 12.7 ps
  eco slow: setup 14.1 ps, hold 13.2 ps
  eco fast: setup 198.8 ps, hold 0.5 ps
  eco: repairing hold at fast
  [INFO RSZ-0032] Inserted 1680 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.
  final slow: setup 13.4 ps, setup tns 0.0 ps, hold 35.3 ps
  final fast: setup 198.7 ps, setup tns 0.0 ps, hold 16.3 ps
  [INFO DRT-9903] check_drc: 0 violations.
  M7 reservation: 1101 blockages, 0 shapes on reserved tracks

Diagnosis and fix
-----------------

Without the limit, the routed layout kept 0.5 ps of hold at the fast corner,
which passed the ECO's old test of zero. In run 06 sign-off read hold 0.7 ps
below the flow, so such a layout could fail there. The ECO now repairs any end
under 5 ps, and then pads every end under the 15 ps margin.

========================== ============ ============
figure                     routed       after ECO
========================== ============ ============
setup WNS, SS              +14.1 ps     +13.4 ps
hold WNS, FF               +0.5 ps      +16.3 ps
router violations          0            0
standard cells             n/a          44,633
utilization                58%          58%
========================== ============ ============

The clock tree of clk had 296 to 321 ps of insertion and 24 ps of skew, ring_clk
193 to 202 ps and 8 ps. Placement overflow was 0.098.
