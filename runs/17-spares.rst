Base of release 1.2: spare cells in both grades
===============================================

Both grades were laid out again with 40 spare-cell clusters each
(``doc/microarchitecture.rst``, section on spare cells) and signed off as the
base of release 1.2. Two clean checkouts of ``445e3c6``, each with an empty
build folder at the Makefile's thread count, ran:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, the 1.188 GHz macro,
- ``make signoff GRADE=1300 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, the
  1.3 GHz grade.

Both ended in SIGNOFF PASS, with every project check passing: the layout check
(floorplan, pins, M7 reservation, slices, SLVT share, abstract, clock figures),
the spare check, the scan shift through all 17 chains, the four-state run, the
delivered constraints, the timing views, the scan-enable timing and, for the
grade, the abstract and slice table against the 1.188 GHz macro's::

    SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-spares: PASS 40 clusters, 680 spares, 0 in use, reach 25.2 of 30 um
    SCAN PASS 17 chains, 239 to 485 flip-flops, every bit of the pattern and the walking one arrived
    project checks and sign-off: passed

    SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-spares: PASS 40 clusters, 680 spares, 0 in use, reach 25.0 of 30 um

The records are the rows of ``runs/signoff.csv`` at the commit after
``445e3c6``, and ``runs/base_digest.csv`` holds the digest of each routed base
(cells and places, pins, supply wiring and signal wiring), which the metal-only
ECO compares with its start before it changes anything. Working builds at the
same commit gave the same digests.

Where the spares went
---------------------

The flow places the clusters after the full global placement, so that the two
unit clusters land at the centres of the ring node and the sequencer as placed.
Of the 48 grid targets, six fell inside the second and fourth
reference memories with no room within half a pitch, and four inside the
vector memories found room only within half a pitch of the cluster beside
them and were dropped; with the two unit clusters, 40 clusters of 17 cells
stand in each grade. The ring node sits in
the gap of the memory row at 1.188 GHz, so its cluster is at (110, 17) um; at
1.3 GHz most of the ring node's core-side logic sits beside the result port,
and its cluster is at (173, 92) um. A first run of the insertion took the
units' centres from the placement that ignores the pins, which put the
1.3 GHz ring cluster on a grid cluster and failed detailed placement; the
clusters now go in after the pins are placed, and each one blocks the sites of
the next.

What the spares cost
--------------------

================================= ===================== =====================
figure, 1.188 GHz                 release 1.1 (run 14)  this base
================================= ===================== =====================
setup WNS, SS, func               +28.9 ps              +33.1 ps
hold WNS, worst corner            +10.7 ps (FF)         +11.0 ps (FF)
placed standard cells             39,092                39,720 (680 spares)
cell area, utilization            6,200 um2, 56.6%      6,262 um2, 56.8%
leakage at TT                     1.080 mW              1.091 mW
power at the workload, TT         59.9 mW               60.1 mW
static drop, VDD                  2.53%                 2.54%
clock insertion and skew, clk     261.1 ps, 27.2 ps     266.6 ps, 29.5 ps
SLVT share                        5.9%                  8.5%
global route, edges over derated  1                     4
================================= ===================== =====================

================================= ===================== =====================
figure, 1.3 GHz                   release 1.1 (run 14g) this base
================================= ===================== =====================
setup WNS, SS, func               +27.8 ps              +25.6 ps
hold WNS, worst corner            +10.8 ps (FF)         +10.9 ps (FF)
placed standard cells             39,066                40,204 (680 spares)
cell area, utilization            6,218 um2, 56.7%      6,322 um2, 57.0%
leakage at TT                     1.079 mW              1.081 mW
power at the workload, TT         65.4 mW               65.8 mW
static drop, VDD                  2.77%                 2.77%
clock insertion and skew, clk     260.5 ps, 32.4 ps     262.9 ps, 27.5 ps
SLVT share                        5.1%                  5.2%
global route, edges over derated  6                     5
================================= ===================== =====================

The spares take 69.4 um2 in each grade, 1.1% of the cell area. The 1.188 GHz
macro's other cells came out 8 um2 smaller, and the grade's 35 um2 larger,
since each placement and its repair differ a little. The flip-flops of the
clusters add 40 sinks to the clock tree (2.56 against 2.48 mW of clock power
at 1.188 GHz), and the leakage rises by 1% or less, since the spares are LVT
and most of the leakage lies in the memories' views. Slack moved by +4.2 and
-2.2 ps, within the spread between placements of one netlist. The 1.188 GHz
macro's SLVT share rose from 5.9% to 8.5% (3,367 cells), which repair chose
on the new placement; the limit is 28%.

The layout check counted the 40 spare flip-flops of each grade as off the
chains, where it had required every flip-flop on a chain; the check now lets
spares alone stand off the chains and still fails on any other flip-flop off a
chain.
