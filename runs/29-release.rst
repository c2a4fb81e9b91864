Release 1.5
===========

Record runs
-----------

Four clean checkouts of ``c0d222c`` beside the lock ran ``make signoff
SIGNOFF_FLAGS=--record`` for ``ame``, ``GRADE=1300``, ``GRADE=compact`` and
``GRADE=1500`` side by side, each with the Makefile's eight threads and two
sign-off jobs. Each rebuilt its level from nothing, signed it off and ran
every project check on the same layout:

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks and sign-off: passed    (each of the four)

======================= ========== ========= ========= ========== ======== ========= ===============
level                   setup, SS  hold, FF  power     drop, VDD  SLVT     spares    ``scan_en``, clk
======================= ========== ========= ========= ========== ======== ========= ===============
``ame``                 +36.5 ps   +11.5 ps  41.31 mW  1.38%      4.4%     25.2 um   1,101.0 ps
``ame_1300``            +20.7 ps   +10.6 ps  45.37 mW  1.44%      9.0%     25.2 um   931.7 ps
``ame_compact``         +23.0 ps   +8.9 ps   41.35 mW  1.40%      6.1%     22.6 um   969.1 ps
``ame_1500``            +12.0 ps   +9.8 ps   53.63 mW  1.74%      11.9%    27.2 um   807.1 ps
======================= ========== ========= ========= ========== ======== ========= ===============

The three released levels rebuilt release 1.4's layouts: ``make check-base``
found each routed layout equal to its digest in ``runs/base_digest.csv``,
``make check-places`` held each to its recorded unit places, and their record
runs wrote ``runs/signoff.csv`` rows equal to those of release 1.4. The
synthesis script now passes the level's macro definitions, the 1.3 GHz
grade's design file states 769.2 ps, and every level writes one delivered
constraint file per mode and corner, and none of these changed a layout. The
1.5 GHz grade's record run rebuilt run 28's layout (equal digests) and its
figures; its rows and digest were added to the records in ``2919a34``, the
release commit.

The project checks of the grades compared their abstracts and slice
rectangles with the 1.188 GHz macro's (``compare_lef: PASS``, 675 to 688
registers a slice in ``ame_1500`` against 540 to 550), and ``make
check-gate-enables`` found none of ``ame_1500``'s 153 clock-gate enables
reached from a port. ``make check-sdc`` compared setup and hold at SS and FF
with the delivered files of each level within 0.001 ps.

Release runs
------------

Four clean checkouts of ``2919a34``, the release commit, ran ``make signoff``
for the four levels side by side and then ``signoff run --release`` on each
build. Every level rebuilt the recorded layout (``layout_digest`` equal to
``runs/base_digest.csv`` for all four), every project check passed again, and
the release runs ended:

::

  SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed
  PASS  record       20 of 20 items passed    (each of the four)

