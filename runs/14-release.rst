Release 1.1
===========

Two clean checkouts of ``8fcf875``, one for each grade, each with an empty
build folder at the Makefile's thread count:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, the 1.188 GHz macro,
- ``make signoff GRADE=1300 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, the
  1.3 GHz grade.

Each rebuilt every stage, the hand-off views and the pictures, ran the whole
sign-off in both modes at SS, TT and FF, and then the layout check, the scan
shift, the four-state run, the checks of the delivered constraints and timing
views and the scan-enable timing; the grade's run then built the 1.188 GHz
views in its own checkout and compared the abstracts and slice tables. Both
ended in SIGNOFF PASS with every project check passing. Their records went into
``runs/signoff.csv`` (``3ef9d28``), and ``signoff run --release`` then judged
each build at ``3ef9d28`` from a checkout beside the lock. Both runs built the
same layouts as the working runs at six threads (setup, hold and cell counts
equal).

What moved since release 1.0
----------------------------

The 1.188 GHz macro was rebuilt with three changes. The RTL raises the vector
queue's full mark from seven to eight (``47ea14b``). The pins are placed from
the release 1.0 layout's table, so they have not moved. Each memory takes its
clock through a buffer of its own at its leaf's driver. The views are aligned
to the block's own timing after they are written.

=============================== ===================== =====================
figure, 1.188 GHz               release 1.0 (run 12)  this run
=============================== ===================== =====================
setup WNS, SS, func             +34.4 ps              +28.9 ps
setup WNS, SS, shift            +663.1 ps             +664.5 ps
hold WNS, worst corner          +11.1 ps (FF)         +10.7 ps (FF)
cells after synthesis           32,356                33,063
placed standard cells           37,871                39,092
cell area, utilization          6,099 um2, 56.2%      6,200 um2, 56.6%
clock insertion and skew, clk   239.5 ps, 35.0 ps     261.1 ps, 27.2 ps
port skew                       13.6 ps               14.0 ps
worst clock slew at a register  54.1 ps (TT)          33.8 ps (TT)
power, workload                 59.6 mW               59.9 mW
static drop                     2.53% VDD, 1.70% VSS  2.53% VDD, 1.70% VSS
SLVT share                      5.2%                  5.9%
mutants, all and control        28 of 30, 20 of 20    28 of 30, 19 of 20
=============================== ===================== =====================

The worst clock slew fell from 54.1 to 33.8 ps, since no leaf now carries a
memory's wire. The insertion delay rose by 21.6 ps and the setup slack fell by
5.5 ps with the new synthesis netlist, whose worst paths are the MVD
estimator's, as before. The control mutants caught fell from 20 to 19: the
survivor is a stuck condition in the reference fetch (``fill_arm`` at
``rtl/reference_fetch.sv`` line 304), which the bench does not tell apart. It
survives on ``bde261f`` too, whose RTL differs from release 1.0 only in the
full mark, and the bench is locked. The two survivors of release 1.0 remain;
the eighth queue entry is now loaded, but the bench does not read out what it
held.

1.3 GHz grade
-------------

=============================== =====================
figure, 1.3 GHz                 this run
=============================== =====================
setup WNS, SS, func             +27.8 ps at 769.2 ps
setup WNS, SS, shift            +563.3 ps
hold WNS, worst corner          +10.8 ps (FF)
cells after synthesis           33,192
placed standard cells           39,066
cell area, utilization          6,218 um2, 56.7%
clock insertion and skew, clk   260.5 ps, 32.4 ps
port skew                       12.3 ps
worst clock slew at a register  33.5 ps (TT)
power, workload                 65.4 mW
static drop                     2.77% VDD, 1.85% VSS
SLVT share                      5.1%
mutants, all and control        28 of 30, 20 of 20
=============================== =====================

Layout
------

::

  1.188 GHz
  [INFO CTS-0901]  Latency 273.3 - 300.5 ps, skew 27.2 ps, largest slew at a register 43.9 ps, wire 15797 um
  scan hops between leaves: 659, were 4783
  global route: 1 edges over the derated capacity, setup slack 14.1 ps
  final slow: setup 28.8 ps, setup tns 0.0 ps, hold 31.9 ps
  final fast: setup 197.4 ps, setup tns 0.0 ps, hold 10.7 ps

  1.3 GHz
  [INFO CTS-0901]  Latency 266.5 - 292.4 ps, skew 25.9 ps, largest slew at a register 44.7 ps, wire 16161 um
  scan hops between leaves: 689, were 4830
  global route: 6 edges over the derated capacity, setup slack 18.1 ps
  final slow: setup 27.7 ps, setup tns 0.0 ps, hold 29.7 ps
  final fast: setup 160.9 ps, setup tns 0.0 ps, hold 9.7 ps

Every memory is clocked through its own buffer, from leaves 6.4 to 52.5 um
away. The gcell edges over the derated capacity have free tracks, and the
router reported no overflow; detailed routing is clean in both.

Sign-off
--------

::

  1.188 GHz
  PASS  slack        36 of 36 items passed, 992 s
  PASS  clocks       16 of 16 items passed, 1815 s
  PASS  ir           2 of 2 items passed, 1881 s
  PASS  drc          3 of 3 items passed, 2342 s
  PASS  mutants      2 of 2 items passed, 2435 s
  SIGNOFF PASS ame: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  1.3 GHz
  PASS  slack        36 of 36 items passed, 974 s
  PASS  ir           2 of 2 items passed, 1714 s
  PASS  clocks       16 of 16 items passed, 1860 s
  SIGNOFF PASS ame_1300: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checkouts lay outside the folder of the lock, so ``lock`` had nothing to
compare in these runs; the release runs, from checkouts beside it, judged it.
The other checks that do not apply: ``frozen`` (no ECO configuration),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view),
``levels`` (no hardened block inside), ``faults`` (no project fault listed) and
``record`` (written, not compared, in a recording run).

``signoff run signoff/ame.toml --release`` and ``signoff run
signoff/ame_1300.toml --release`` at ``3ef9d28``, on the same builds, from
checkouts beside the lock::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ame_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
--------------

Both layouts::

  check_floorplan: PASS 9 of 9 checks passed
  check_layout: PASS
  SCAN PASS 17 chains, 239 to 485 flip-flops, every bit of the pattern and the walking one arrived   (1.188 GHz)
  SCAN PASS 17 chains, 239 to 487 flip-flops, every bit of the pattern and the walking one arrived   (1.3 GHz)
  FOUR-STATE PASS 1917 core and 155 ring cycles judged, every control output known
  compare_liberty: PASS no arc more than 1.0 ps optimistic

``scripts/check_sdc`` on the delivered constraints, against the project's own
(both without driving cells, as the views are written)::

  1.188 GHz
  mode   lib check     delivered      project     diff  endpoints worst_diff
  func   SS  setup        28.875       28.875    0.000      25657      0.001
  func   FF  hold          5.798        5.799    0.000      25657      0.000
  shift  SS  setup       668.473      668.473    0.000      25657      0.001
  shift  FF  hold          5.798        5.799    0.000      25657      0.000

  1.3 GHz
  func   SS  setup        27.788       27.788    0.000      25657      0.000
  func   FF  hold          3.079        3.080    0.000      25657      0.000
  shift  SS  setup       568.686      568.686    0.000      25657      0.001
  shift  FF  hold          3.079        3.080    0.000      25657      0.000

The timing views were aligned before the comparison: 62 arcs of the
1.188 GHz SS view and 99 of the 1.3 GHz one were moved, by 0.40 ps at most.
``scripts/compare_liberty`` then found no arc more than 1 ps optimistic; the
most pessimistic are 11.8, 7.6 and 5.4 ps at SS, TT and FF for the 1.188 GHz
views and 9.8, 7.0 and 5.1 ps for the 1.3 GHz ones, where the layout tool's
timer reads some cells slower than OpenSTA.

Scan enable, from ``scripts/scan_enable_budget``::

  scan_enable_budget: ame clk: scan_en must settle 1702.0 ps before a capture edge (2.02 periods of 841.7 ps) at the slow corner, and may change up to 32.7 ps before the last edge that must see its old value at the fast corner
  scan_enable_budget: ame ring_clk: scan_en must settle 1192.5 ps before a capture edge (0.12 periods of 10000.0 ps) at the slow corner, and may change up to 43.9 ps before the last edge that must see its old value at the fast corner
  scan_enable_budget: ame_1300 clk: scan_en must settle 1499.5 ps before a capture edge (1.95 periods of 769.2 ps) at the slow corner, and may change up to 49.7 ps before the last edge that must see its old value at the fast corner
  scan_enable_budget: ame_1300 ring_clk: scan_en must settle 1227.0 ps before a capture edge (0.12 periods of 10000.0 ps) at the slow corner, and may change up to 87.4 ps before the last edge that must see its old value at the fast corner

The grade's abstract and slice table against the 1.188 GHz macro's, the latter
built in the grade's own checkout::

  compare_lef: slice registers, reference/grade, by column 0: 540/540, 1: 540/540, 2: 540/540, 3: 550/550
  compare_lef: PASS size 211.815 BY 141.21, 760 pins, 778 pin shapes and 1117 obstructions (1103 on M7) equal, 4 slice rectangles equal

Power by group
--------------

``scripts/power_split.py`` on each run's power report, at TT and the
workload; the totals leave out the memory power that the specification adds
(22 mW at 1.188 GHz, 24.2 mW at 1.3 GHz)::

  1.188 GHz
  group             cells  internal mW  switching mW  leakage uW  total mW  share
  memories              8        25.59          0.33     1031.20     26.95  71.1%
  clock               599         1.09          1.20        3.00      2.29   6.0%
  sequential         7975         3.79          0.66       22.76      4.47  11.8%
  combinational     30518         1.54          2.65       22.95      4.21  11.1%

  1.3 GHz
  memories              8        27.98          0.37     1031.20     29.38  71.2%
  clock               603         1.02          1.28        3.08      2.31   5.6%
  sequential         7975         4.15          0.70       22.77      4.88  11.8%
  combinational     30488         1.74          2.91       22.13      4.67  11.3%

Views written
-------------

Each grade writes the same files under its own name (``ame_*`` in
``build/ame/views``, ``ame_1300_*`` in ``build/ame_1300/views``): the GDS
(52.6 and 53.1 MB), the abstract (170 kB each, 1,103 M7 strips, ``VDD`` and
``VSS`` on 10 M9 straps each), the Liberty views at SS, TT and FF (1.8 MB
each), the netlist, the SPEF, both modes' constraints and the slice table with
its check.
