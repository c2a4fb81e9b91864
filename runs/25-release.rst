Release 1.4
===========

Release 1.4 is commit ``6bb6eb8``, which adds the compact derivative's
sign-off record (``signoff.csv``) and layout digest (``base_digest.csv``) to
the sources of ``786f333``; the commits between them change only documents.
Against release 1.3 it adds the compact derivative (run 24), writes the
delivered constraints with the driving cells (run 23), counts only free
spares in the spare check, checks the pin order on every edge, and runs the
floorplan check on the routed layout in ``make signoff``.

Record runs
-----------

Three clean checkouts of ``786f333``, beside the lock and each with an empty
build folder at the Makefile's thread count, ran side by side: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` with no level, with ``GRADE=1300``
and with ``GRADE=compact``. Each rebuilt its level from the sources, signed it
off and ran the project's checks on the same layout (28, 34 and 27 minutes):

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks and sign-off: passed

  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  compare_lef: PASS size 211.815 BY 141.21, 760 pins, 778 pin shapes and 1117 obstructions (1103 on M7) equal, 4 slice rectangles equal
  project checks and sign-off: passed

  SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check_floorplan: PASS 10 of 10 checks passed
  check-spares: PASS 41 clusters, 41 free, 697 spares, 0 in use, reach 22.6 of 30 um
  project checks and sign-off: passed

The grades' runs left ``signoff.csv`` as release 1.3 committed it, and their
routed layouts equal release 1.3's digests (``make check-base``: ``PASS,
build/ame/final.def is the recorded base ame``, and the same for
``ame_1300``), so the changes to the shared floorplan, pin and spare scripts
and to the flow settings left both layouts as they were. Their delivered
constraints now carry the driving cells, with the reference arrivals of run
23. The derivative's figures equal those of run 24b to the digit, and ``make
base-digest GRADE=compact`` wrote its digest.

======================================= ============ ============ ============
figure                                  ``ame``      ``ame_1300`` compact
======================================= ============ ============ ============
setup at SS                             +36.5 ps     +20.7 ps     +23.0 ps
hold at FF                              +11.5 ps     +10.6 ps     +8.9 ps
power at the workload, TT               41.31 mW     45.37 mW     41.35 mW
die                                     29,910 um2   29,910 um2   24,053 um2
cell area                               6,185 um2    6,343 um2    6,217 um2
wire length                             301.4 mm     306.5 mm     311.8 mm
``scan_en`` settled before ``clk``      1,101.0 ps   931.7 ps     969.1 ps
``scan_en`` settled before ``ring_clk`` 1,167.2 ps   953.4 ps     1,145.5 ps
======================================= ============ ============ ============

Release runs
------------

Three further clean checkouts of ``6bb6eb8`` beside the lock, each with an
empty build folder, first ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=5`` for their level (29, 34 and 26 minutes). Each rebuilt its
level from nothing: the routed layouts' digests equal ``base_digest.csv``
(``make check-base``), the rows that the record wrote into ``signoff.csv``
equal the committed ones to the digit, and sign-off and the project's checks
passed as in the record runs. Then ``signoff run -j 5 signoff/NAME.toml
--release --out build/release/NAME`` ran on each build, side by side (19, 20
and 16 minutes):

::

  SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` (3 of 3 items) and ``record`` (20 of 20 items) passing in each.

Not run in these records: a metal-only revision of any base (none has a
recipe), and ``make formal-store`` (outside CI, as in release 1.3).
