Compact derivative
==================

The compact derivative (``ame_compact``) is the 1.188 GHz macro at 65%
starting utilization: a core of 185.058 x 123.390 um and a die of 189.945 x
126.630 um (24,053 um2, the limit 24,200 um2). Its floorplan is derived in the
specification (section "Floorplan", "Compact derivative", ``c4e977f``): one
memory row, the south pins moved into the channel before the vector memories
because the row has no width for both, and the original pair two row halos
after the reference pairs. The derivation was committed while the first
layout (24a) ran, not before it. The same memory, pin, slice, grid and spare
scripts serve every level, with the outline, the memory gap, the pin spans
and the spare grid taken from the level's settings in ``flow/config.mk``.

Runs
----

Run 24a (``c78e504``) had the 8 x 6 spare grid of the 1.188 GHz macro, and
run 24b (``04615cb``) the 9 x 7 grid. Both reached a routed layout at the
first try, with the Makefile's eight threads. Run 24a was signed off with
every item but the record passing, which needs a ``--record`` run, and every
project check passing, but it placed only 34 spare clusters (578 cells,
0.95% of its 6,245 um2 of cells, below the plan's 1%), since 16 grid targets
fell on memories. Run 24b places 41 clusters (697 cells, 1.14%) and was signed
off the same way with the delivered constraints of run 23.

======================================= ============ ============ ============
figure                                  ``ame``, 22  24a          24b
======================================= ============ ============ ============
placed WNS at SS (ideal clocks)         0.00 ps      0.00 ps      -0.92 ps
global placement overflow               0.099        0.099        0.099
global route, edges over derated cap.   6            17           10
setup at global route                   +24.5 ps     +11.9 ps     +10.2 ps
router violations                       0            0            0
sign-off setup at SS                    +36.5 ps     +27.7 ps     +23.0 ps
sign-off hold at FF                     +11.5 ps     +9.7 ps      +8.9 ps
power at the workload, TT               41.31 mW     41.32 mW     41.35 mW
static drop, ``VDD``                    1.38%        1.45%        1.40%
placed cells                            38,641       39,320       39,015
cell area                               6,185 um2    6,245 um2    6,217 um2
wire length                             301.4 mm     310.5 mm     311.8 mm
spare clusters, share, reach            40, 1.1%,    34, 0.95%,   41, 1.14%,
                                        25.2 um      21.4 um      22.6 um
======================================= ============ ============ ============

The placed WNS of run 24b is one endpoint; the clock tree and repair leave
+22.6 ps in the flow's own timing at SS and +8.2 ps of hold at FF.

Placement and congestion
------------------------

The placed layout holds 4,004 um2 of cells in the band's 7,020 um2 of rows
(57%) and 1,792 um2 in the channels, 33 to 44% of their rows, where the
1.188 GHz macro holds 18% of its cells in the channels, at 3 to 23%. The
ring node, which the plan leaves without a place, stands in the first
reference channel (its registers' centroid at x 34.6, y 78.1 um), 120 um from
its pins, which lengthens its 73 port nets from 2.3 to 3.0 mm. The cells in
the channels reach the band over the memories, so M5 to M7 carry 12.1 mm more
than in the 1.188 GHz macro and M2 to M4 2.9 mm less, 3% more wire in all, at
no measurable power (41.35 against 41.31 mW).

Global route of run 24b leaves ten gcell edges over the derated capacity,
each with a free track:

- six at x 33.1 um, y 6.8 to 16.5 um, and one at x 31.4 um: the lowest pins of
  the second reference memory, which face west into the first channel and
  escape on M4 beside the fetch logic and hold buffers at the channel's
  foot. The 1.188 GHz macro has four of these edges (run 22).
- three at x 52.4 um, y 95.8 to 121.4 um: the register stacks of the filter's
  fifth vertical tap (``vertical_tap[4]``) of all four slices stand one above
  the other at this x, a wall of flip-flop pins that the slices' east-west
  wires cross. The 1.188 GHz macro has two such edges at x 57.0 um; the
  compact slices are 29 rows (7.83 um) tall against 39 (10.53 um), so each
  stage takes more stacks side by side.

Neither needed a change: the router ends with no violation. Staggering the
stacks from slice to slice would remove the wall, and was not tried, because
it would also move the 1.188 GHz macro's slices, whose layout stays release
1.3's.

Timing
------

The worst setup paths of run 24b end at the horizontal filters' products in
the slices (``u_column[2].u_interpolation.horizontal[3].product[15]`` from
its coefficient register, +23.0 ps), where the 1.188 GHz macro leaves +36.5
ps: the shorter slices put the same logic between the stacks at a higher
density. Hold at FF is +8.9 ps at its worst.

Pictures: ``ame_compact-routed.png`` (run 24b) and ``ame_compact-placed.png``
(the released placement of run 25c).
