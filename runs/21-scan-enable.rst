Scan-enable budget
==================

Both functional and shift constraints hold ``scan_en`` by case analysis, so
sign-off does not time it, and up to release 1.2 the layout flow read it as a
free input with no delay. Global placement's repair then buffered its 7,872
enables on ``clk`` and 242 on ``ring_clk`` for slew and load only. The
1.188 GHz base of release 1.2 needs ``scan_en`` settled 1,857.7 ps before a
capture edge, against 1,702.0 ps in release 1.1, and holds only 2.9 ps past an
edge at FF (``scripts/scan_enable_budget``, run 19's layout).

Cause
-----

The tree that placement left is a chain of 15 to 22 levels of RVT x1 to x5
buffers and inverters with slews of 100 to 180 ps, each level 70 to 110 ps at
SS. No net of the tree spans more than 90 um, so the wires are not the cause.
The worst path of release 1.2 runs from the port buffer through 20 stages to
``u_datapath.u_fetch.edge_offset[4]/SE``, and about 1.74 ns of its 1.86 ns is
the tree. The depth follows the placement, which is why the figure moved
between releases: the deepest pin lay 15 levels down on a working 1.188 GHz
layout of this release, 19 on the 1.3 GHz one and 22 in release 1.2. The 2.9 ps
of hold came from pins only three levels from the port, behind late branches of
the clock gates.

Fix
---

The layout constraints (``flow/scan_enable.sdc``, appended to the functional
constraints with their case analysis on ``scan_en`` taken out) give ``scan_en``
its budget: settled two core cycles before a capture edge of either clock, and
free to change as early as 8 ps before the last edge that must see its old
value at FF, each with 20 ps to spare, counted from the reference register of
each clock as the port budgets are. On ``clk`` the two cycles are a multicycle
path from the port, since an input delay of minus one period lies below the
``-min`` delay and the layout tool swaps the two. On ``ring_clk`` the input
delay takes up the rest of the 10 ns period. The paths between the clocks
through the port are false. No sign-off constraint changes, since both modes
still hold ``scan_en`` constant. The budget applies from the clock tree on, so
the repair after the tree and the ECO's hold repair build the tree to it.
``scripts/scan_enable_budget`` now fails a layout over the budget.

The clock tree stage now counts the layout constraints among its inputs, and
the global placement stage too. Before, a change to the layout constraints
reran the floorplan, whose layout came out the same, so no later stage ran.

Results
-------

Trial layouts at four threads (``make final``), with the memory clock gates of
this release in both columns and the budget of two cycles of each clock, which
the review of this release then changed to two core cycles for ``ring_clk`` too
(``doc/design_review.rst``, T3):

====================================== ============= ============= ============= =============
figure                                 1.188 GHz     1.188 GHz     1.3 GHz       1.3 GHz
                                       before        after         before        after
====================================== ============= ============= ============= =============
``clk``: settle before capture, SS     1,509.1 ps    1,051.6 ps    1,766.8 ps    1,244.8 ps
``clk``: hold to spare, FF             89.2 ps       59.1 ps       57.9 ps       55.2 ps
``ring_clk``: settle, SS               1,540.4 ps    1,179.5 ps    1,857.1 ps    1,297.3 ps
``ring_clk``: hold to spare, FF        123.8 ps      100.7 ps      85.0 ps       82.0 ps
buffers and inverters of the tree      506           524           502           491
setup WNS, SS (flow)                   +38.3 ps      +34.2 ps      +10.9 ps      +18.0 ps
hold WNS, FF (flow)                    +6.4 ps       +6.7 ps       +10.2 ps      +9.2 ps
====================================== ============= ============= ============= =============

The budget is 1,683.4 ps at 1.188 GHz and 1,538.4 ps at 1.3 GHz, so the
1.3 GHz layout before the fix missed it, while the 1.188 GHz one happened to
meet it. Placement is the same with and without the budget, and the block's
setup and hold stay met. The release layouts' figures are in
``22-release.rst``.

Tried and dropped
-----------------

The budget applied in global placement as well reached 900 ps and 834 ps, but
placement's repair then added 899 and 690 instances, mostly buffers on
functional multiplexer selects, and the final layouts 1,065 and 297 more cells.
A scripted tree (enables clustered by place under LVT buffers) was written but
not run, since the repair reached the budget.

Not checked: the trials ran once per grade at four threads, and the tree is
still the one that placement built, with its critical branches repaired, so
its margin (632 ps at 1.188 GHz, 294 ps at 1.3 GHz) follows the placement.
