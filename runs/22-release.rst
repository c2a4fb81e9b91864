Release 1.3
===========

Release 1.3 is commit ``63bc503``, which adds the records of both grades
(``signoff.csv``, ``base_digest.csv``) to ``fd97838``. Against release 1.2 it
takes the clear-event change into the RTL, gates each memory's clock in its
wrapper (``20-power.rst``), builds the ``scan_en`` tree to a budget
(``21-scan-enable.rst``), and acts on the review of those changes
(``doc/design_review.rst``, T1 to T8).

Record runs
-----------

Two clean checkouts of ``fd97838``, beside the lock and each with an empty
build folder at the Makefile's thread count, ran side by side:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` and ``make signoff
GRADE=1300 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``. Each rebuilt its grade
from the sources, signed it off and ran the project's checks on the same
layout; the grade's run also built the 1.188 GHz views and compared the two
abstracts. The 1.188 GHz run took about 46 minutes and the grade's 52:

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks and sign-off: passed

  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  compare_lef: PASS size 211.815 BY 141.21, 760 pins, 778 pin shapes and 1117 obstructions (1103 on M7) equal, 4 slice rectangles equal
  project checks and sign-off: passed

``make base-digest`` then wrote each routed layout's digest into
``base_digest.csv``, for the next metal-only revision. Each grade's abstract and
slice table were compared with those of release 1.2, built in a clean clone of
``1bf900b`` (``scripts/compare_lef``): equal in both grades.

Release runs
------------

The release runs were made on another machine of the same kind, with the same
tool versions (``tools/README.rst``), in two further clean checkouts of
``63bc503`` beside the lock, each with an empty build folder. In each,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` (with ``GRADE=1300`` for
the grade) first rebuilt the grade from nothing: the routed layouts' digests
equal those of ``base_digest.csv`` (``scripts/layout_digest --record``, as
``make check-base`` runs it), the rows that the
record wrote into ``signoff.csv`` equal the committed ones to the digit, and
sign-off and the project's checks passed as in the record runs (about 26
minutes for the 1.188 GHz grade and 32 for the grade, which also built the
1.188 GHz views). Then ``signoff run -j 5 signoff/NAME.toml --release --out
build/release/NAME`` ran on each build, side by side:

::

  SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed
  PASS  record       20 of 20 items passed

  SIGNOFF PASS ame_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed
  PASS  record       20 of 20 items passed

Each took about 21 minutes beside the other. Both release runs signed off
their grade, with the lock and the records passing.

Figures
-------

================================== ============ ============ ============ ============
figure                             ``ame``      ``ame``      ``ame_1300`` ``ame_1300``
                                   release 1.2  release 1.3  release 1.2  release 1.3
================================== ============ ============ ============ ============
setup WNS, SS, functional          +33.1 ps     +36.5 ps     +25.6 ps     +20.7 ps
hold WNS, FF                       +11.0 ps     +11.5 ps     +10.9 ps     +10.6 ps
scan shift setup, SS               +660.7 ps    +667.8 ps    +556.9 ps    +567.3 ps
cells placed                       39,720       38,641       40,204       40,336
cells in ``files.synth``           33,063       32,260       33,192       33,167
cell area, utilization             6,262 um2,   6,185 um2,   6,322 um2,   6,343 um2,
                                   56.8%        56.5%        57.0%        57.1%
power at the workload, TT          60.13 mW     41.31 mW     65.82 mW     45.37 mW
static drop, VDD and VSS           2.54%, 1.70% 1.38%, 0.84% 2.77%, 1.85% 1.44%, 0.85%
clock insertion and skew, ``clk``  266.6, 29.5  277.4, 34.8  262.9, 27.5  273.3, 30.8
                                   ps           ps           ps           ps
clock slew at a register, TT       34.1 ps      27.8 ps      33.3 ps      34.5 ps
SLVT share                         8.48%        4.38%        5.23%        9.01%
``scan_en`` settling, ``clk``      1,857.7 ps   1,101.0 ps   1,407.4 ps   931.7 ps
``scan_en`` change before edge, FF 2.9 ps       56.8 ps      59.7 ps      59.6 ps
wire length                        299,722 um   301,401 um   310,696 um   306,507 um
mutants, all and control           29/30, 20/20 29/30, 20/20 29/30, 20/20 29/30, 20/20
================================== ============ ============ ============ ============

The cells went down by 1,079 at 1.188 GHz: synthesis gives 803 fewer, and the
ECO no longer inserts the fractional-drive hold buffers that the other stages
bar (``doc/design_review.rst``, T8). The SLVT share moved with the new
placements, within the specification's 28%. At 1.3 GHz the worst setup path is
an input from ``cand_data`` to the sequencer's candidate slots.

Mutant 14 (a write stuck on in vector memory 1) survives in both grades, as in
every release, and ``make formal-store`` passed all fifteen of its tasks on the
RTL with the memory gates (about 15 minutes). Mutant 105 (``fill_arm`` stuck at
1) was set aside by sign-off's own rule in both record runs, as on release
1.2's bases, and ``make formal-queue`` in CI proves that it changes no port.

What was not run
----------------

Sign-off's deck ran on 66 of the die's 330 windows in each run, and its ``rtl``
check rests some 700 to 800 of its 25,171 compare points on random simulation
rather than a proof. The project's ``scripts/check_sdc`` reads the hold at FF
from ``scan_in[16]`` to the first flip-flop of the ring chain at -0.37 ps in
the 1.3 GHz grade's delivered constraints, in both modes, and passes, since it
holds the delivered constraints to the project's own, which read the same in
its session; sign-off's session of the same layout reads every hold at
+10.6 ps or more (``doc/integration.rst``, section "Scan").

CI (``.ci/run``) on a fresh clone of ``fd97838`` with an empty ``HOME``, with
the record runs beside it, passed 14 steps and failed none in 13 min 55 s. On
the machine of the release runs, CI on a fresh clone of ``136420e`` (which
changes only documents and pictures after ``63bc503``), with the two rebuilds
beside it, passed 14 steps and failed none in 7 min 28 s.
