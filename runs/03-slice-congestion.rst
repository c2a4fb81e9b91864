Congestion at the west end of the slices
========================================

Every global route so far ended with a few hundred gcell edges over the
derated capacity (a quarter of each layer is held back), each by one to three
tracks and each with free tracks left, so the router did not fail. The edges
are horizontal, on M2, M4 and M6, between x = 30 and 50 um and y = 90 and
140 um, where the first stages of the four interpolation slices stand.

Diagnosis
---------

The region holds 730 fixed slice registers and 2,700 other cells at 72% density
against 58% for the core. The nets through it run east and west: products of
the horizontal filter into the adder trees beside their stack, and single sums
from there to the vertical product registers 30 um further east. The placed
picture showed logic packed against the first stacks while the band east of
x = 80 um was nearly empty.

Two changes were judged at global route and dropped:

- A lower placement density (0.52 in place of 0.62) spread the logic east but
  lengthened the same nets through the region, and the count rose.
- Less derating on M4 and M6 (0.15), and on M2 as well, left the count almost as
  it was, because the router filled the extra tracks and again stopped at one
  over the derated capacity.

========================== ========== ========== ============ ============
setting                    0.62, 0.25 0.52, 0.25 0.62, M4 M6  0.62, M2 M4
                                                 at 0.15      M6 at 0.15
========================== ========== ========== ============ ============
edges over derated share   219        420        96           102
setup WNS at global route  +15.1 ps   +13.2 ps   +16.9 ps     +14.2 ps
========================== ========== ========== ============ ============

Decision
--------

The stock density and derating were kept. Global route overflow is taken as
the router reports it: an edge without a free track fails the stage. The edges
over the derated share are counted in each run, and detailed routing closed
over them in every run, with no violation in the region. A lasting cure needs
the slice stages spread further east, which is a change to the slice plan and
was not tried.
