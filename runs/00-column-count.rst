Column count against the planned size
=====================================

The planned size is about 50,000 standard cells, and ``COLUMNS`` may be 3 or 4.
Cells were counted after synthesis, without buffers and ties, with the
synthesis script of ``tools/`` (slow-corner Liberty, aim at 92% of the period)
and ``make core-size``.

================================= ============ ============ ===================
RTL                               4 columns    3 columns    cells of 4 columns
                                                            against the plan
================================= ============ ============ ===================
first full RTL (``fc70b38``)      36,805       not built    -26%
frozen RTL (``bdc5153``)          32,364       32,258       -35%
================================= ============ ============ ===================

At 3 columns the unit loses a filter column but gains the buffer of output
column 3's samples and the selects that share column 2, so the two counts lie
within 0.4% of each other. Four columns is the larger and so the nearer to the
plan, and it is the planned value, so ``COLUMNS`` stays at 4.

The design is about a third under the planned size at either setting. The
clean-up before the freeze removed constant register bits and narrowed the
filter taps to their coefficients' widths, which took the count from 36,805 to
32,364. Nothing was added to make up the difference. After scan, the clock
tree and repair the layout holds about 47,000 standard cells with taps.
