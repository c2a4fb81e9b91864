Power at the workload
=====================

Sign-off's power check of the release layout (run 12, ``4f6ec80``): the final netlist with its
extracted parasitics, at the typical corner, with the activity of the
testbench's workload run (``test=workload``, 9.000 cycles a subblock) at the
signed-off period of 841.7 ps. The memories' figure adds the specification's
3 mW for each 256x128 memory and 2 mW for each 256x64 memory (22 mW) to what
their typical-only views give, so it is an estimate.

=============== ========= =========
group           power     share
=============== ========= =========
memories        48.94 mW  82.1%
clock           2.23 mW   3.7%
sequential      4.47 mW   7.5%
combinational   3.98 mW   6.7%
total           59.61 mW
of it leakage   1.08 mW
=============== ========= =========

The figures are those of sign-off's report (``macro_power_mw``,
``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``,
``leakage_power_mw``, ``power_mw``). Clock counts the tree's buffers and the
131 clock gates. Nearly all the leakage lies in the memories' views; the
standard cells leak 45.7 uW at TT.

``scripts/power_split.py`` reads sign-off's per-instance report
(``power/instances.tsv``) and counts the standard cells and their leakage by
Vt:

::

  Vt       cells  share  leakage uW  share
  L        13473  35.6%       29.32  64.2%
  R        22426  59.2%        1.95   4.3%
  SL        1972   5.2%       14.41  31.6%

SLVT cells are 5.2% of the standard cells against the specification's 28%, and
leak 32% of the cells' leakage. The LVT share holds the flip-flops, the clock
buffers and the clock gates.

Run 09 read 61.4 mW at the same workload, 49.1 mW of it in the memories. The
other cells went from 12.3 mW to 10.7 mW, with 6,600 fewer cells, most of
them hold buffers.

The static drop at this power, with every M9 strap fed from above, is 17.7 mV
(2.53% of 0.7 V) on ``VDD`` and 11.9 mV (1.70%) on ``VSS``, against 3% for
each rail.
