Release 1.2
===========

Release 1.2 is commit ``1bf900b``. It holds the base of each grade, which adds
spare cells to release 1.1 (``17-spares.rst``), and each base's metal-only
revision (``18-metal-eco.rst``).

Record runs
-----------

Two clean checkouts of ``24621e7``, beside the lock and each with an empty
build folder at the Makefile's thread count, ran side by side:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, the 1.188 GHz base
  and its revision,
- ``make signoff GRADE=1300 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, the
  1.3 GHz base and its revision.

Each rebuilt its base from the sources, signed it off, ran the project's checks
on it, compared it with its digest in ``base_digest.csv``, made the revision,
signed that off with its own configuration and ran the same checks on it. The
1.188 GHz run took 2 h 5 min and the grade's, which also builds the 1.188 GHz
views for the comparison of abstracts, 2 h 19 min:

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  base: project checks and sign-off passed
  layout-digest: PASS, /work/rel-188/build/ame/final.def is the recorded base ame
  SIGNOFF PASS ame_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  metal-only revision checks: passed
  base and metal-only revision, project checks and sign-off: passed

  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  base: project checks and sign-off passed
  layout-digest: PASS, /work/rel-1300/build/ame_1300/final.def is the recorded base ame_1300
  SIGNOFF PASS ame_1300_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  metal-only revision checks: passed
  base and metal-only revision, project checks and sign-off: passed

The bases' rows of ``signoff.csv`` came out as recorded at ``d6d185f``, and the
rows of the two revisions were added in ``1bf900b``. Each base matched its
digest, so the release rebuilt exactly the layouts that were signed off as the
base of release 1.2.

Release runs
------------

In the same checkouts, brought to ``1bf900b`` (which changes only
``signoff.csv``, so the builds stood as they were), ``signoff run -j 3
signoff/NAME.toml --release --out build/release/NAME`` ran for each of the
four configurations, four at a time:

::

  SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_1300_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed ``lock`` and ``record`` (20 of 20 items, the figures within the
bars of ``signoff.csv``), and the revisions ``frozen`` again. The four runs
took 76 to 80 minutes side by side.

Figures
-------

================================== ============ ============ ============ ============
figure                             ``ame``      ``ame_eco``  ``ame_1300`` ``ame_1300_eco``
================================== ============ ============ ============ ============
setup WNS, SS, functional          +33.1 ps     +33.1 ps     +25.6 ps     +25.6 ps
hold WNS, FF                       +11.0 ps     +11.0 ps     +10.9 ps     +10.9 ps
cells placed                       39,720       39,720       40,204       40,204
cells in ``files.synth``           33,063       32,575       33,192       33,236
cell area, utilization             6,262 um2,   same         6,322 um2,   same
                                   56.8%                     57.0%
power at the workload, TT          60.13 mW     60.13 mW     65.82 mW     65.82 mW
static drop, VDD and VSS           2.54%, 1.70% same         2.77%, 1.85% same
clock insertion and skew, ``clk``  266.6, 29.5  same         262.9, 27.5  same
                                   ps                        ps
SLVT share                         8.48%        same         5.23%        same
wire length                        299,722 um   299,926 um   310,696 um   310,913 um
mutants, all and control           29/30, 20/20 29/30, 20/20 29/30, 20/20 29/30, 19/20
coverage, lines                    1121/1121    1124/1124    1121/1121    1124/1124
================================== ============ ============ ============ ============

The revisions' syntheses differ from the bases' because synthesis reads the
patched copy afresh; they serve only as the reference of ``equiv``, and the
revisions' layouts hold the bases' cells. The 1.3 GHz revision's draw counts
mutant 105, which sign-off sets aside by its own rule in the other three
configurations; it is proven to change no port (``tb/README.rst``). In the
release runs both revisions counted it (19 of 20), while the bases set it
aside again, so the rule that sets it aside does not hold the same on the
patched copy from run to run.

What was not run
----------------

The 3-column bench (``make bench-columns3``) ran in CI on the base's sources,
not on the revision's. Sign-off's deck ran on 66 of the die's 330 windows in
each run; ``18-metal-eco.rst`` says how the patch windows were checked. In
every configuration sign-off's ``rtl`` check rests 708 to 800 of its 25,171
compare points (multiplier products and a memory address) on 20,000 random
cycles rather than a proof, and says so in a note.

CI (``.ci/run``) on a fresh clone of ``c762025`` with an empty ``HOME``, with
other runs using about six cores beside it, passed
15 steps and failed none in 18 min 4 s, of which ``eco-bench`` took 61 s.
