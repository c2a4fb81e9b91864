Release 1.6
===========

Release 1.6 is commit ``81a23e4``. It keeps the layouts of release 1.5's four
levels and adds the fills case, the proofs of mutant 105 in the 1.5 GHz
grade, the three-column proofs, CI in lanes and the TT comparison of the
delivered constraints (runs 30 to 34). No new case failed on a released
level, so no level carries a fault and none was rebuilt as a revision.

Record runs
-----------

Four clean checkouts of ``81a23e4`` beside the lock ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` for ``ame``, ``GRADE=1300``,
``GRADE=compact`` and ``GRADE=1500``, each with the Makefile's eight threads,
the first three side by side and the compact derivative five minutes later.
Each rebuilt its level from nothing, signed it off and ran every project
check on the same layout, in 56 (``ame``), 63 (``ame_1300``), 51
(``ame_compact``) and 68 minutes (``ame_1500``):

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks and sign-off: passed    (each of the four)

The figures that each run wrote to ``runs/signoff.csv`` left the file
unchanged (``git status`` clean in all four checkouts), so every figure of
the record equals release 1.5's:

======================= ========== ========= ========= ========== ======== ========= ===============
level                   setup, SS  hold, FF  power     drop, VDD  SLVT     spares    ``scan_en``, clk
======================= ========== ========= ========= ========== ======== ========= ===============
``ame``                 +36.5 ps   +11.5 ps  41.31 mW  1.38%      4.4%     25.2 um   1,101.0 ps
``ame_1300``            +20.7 ps   +10.6 ps  45.37 mW  1.44%      9.0%     25.2 um   931.7 ps
``ame_compact``         +23.0 ps   +8.9 ps   41.35 mW  1.40%      6.1%     22.6 um   969.1 ps
``ame_1500``            +12.0 ps   +9.8 ps   53.63 mW  1.74%      11.9%    27.2 um   807.1 ps
======================= ========== ========= ========= ========== ======== ========= ===============

``make check-base`` then found each routed layout equal to its digest in
``runs/base_digest.csv``::

  layout-digest: PASS, build/ame/final.def is the recorded base ame
  layout-digest: PASS, build/ame_1300/final.def is the recorded base ame_1300
  layout-digest: PASS, build/ame_compact/final.def is the recorded base ame_compact
  layout-digest: PASS, build/ame_1500/final.def is the recorded base ame_1500

Bench, coverage and mutants
---------------------------

The sign-off bench ran its case list with the fills case at each grade's
period (``PASS  bench  16 of 16 items passed`` in all four). Coverage and
mutants, from sign-off's report of each record run:

======================= ======== ========= ============ ================ =====================================
level                   lines    branches  all mutants  control mutants  survivors, set aside
======================= ======== ========= ============ ================ =====================================
``ame``                 100%     100%      96.7%        100%             14 (all); 104 (control) set aside
``ame_1300``            100%     100%      96.7%        100%             14 (all); 104 (control) set aside
``ame_compact``         100%     100%      96.7%        100%             14 (all); 104 (control) set aside
``ame_1500``            100%     100%      96.7%        95.0%            14 (all), 105 (control); 3 (all)
                                                                         set aside
======================= ======== ========= ============ ================ =====================================

The bars are 90% of lines and branches, 85% of all and 70% of control
mutants. The survivors are those of the runs from ``175d9a4``
(``runs/31-mutant-105.rst``), and ``tb/README.rst`` ("Mutants without a
case") gives the proofs that decide them: 14 by the fifteen tasks of ``make
formal-store`` with the last step argued from the memory model, 105 by
``word_reads_deep`` and ``word_reads_deep_columns3`` in ``make formal-queue``
and ``word_miter_deep`` in ``make formal-store``. Sign-off sets 104 and 3
aside by its own rule, without proof.

Project checks
--------------

From the logs of the record runs, all four levels:

::

  check_layout: PASS
  check_floorplan: PASS 10 of 10 checks passed
  check-spares: PASS 40 clusters, 40 free, 680 spares, 0 in use, reach 25.2 of 30 um      (ame)
  check-spares: PASS 41 clusters, 41 free, 697 spares, 0 in use, reach 22.6 of 30 um      (ame_compact)
  unit_places: PASS 15 units within 25 um of the places of ame
  SCAN PASS 17 chains, 239 to 485 flip-flops, every bit of the pattern and the walking one arrived
  FOUR-STATE PASS 1917 core and 155 ring cycles judged, every control output known
  check-sdc-no-drive: PASS the check fails on the constraints without drive and load
  compare_liberty: PASS no arc more than 1.0 ps optimistic
  scan_enable_budget: PASS ame settles within 2 core cycles before a capture edge of each clock, ...

and for the grades:

::

  compare_lef: PASS size 211.815 BY 141.21, 760 pins, 778 pin shapes and 1117 obstructions (1103 on M7) equal, 4 slice rectangles equal
  compare_lef: slice registers, reference/grade, by column 0: 540/675, 1: 540/675, 2: 540/675, 3: 550/688   (ame_1500)
  check_gate_enables: PASS none of 153 clock-gate enables is reached from 421 core input ports              (ame_1500)

``make check-sdc`` compared setup and hold of both modes at SS, TT and FF
with the delivered files of each level (run 34), and passed on all four.

Release runs
------------

After the record runs, ``signoff run signoff/NAME.toml --release`` ran on
each of the four builds, with ``-j 2`` and an ``--out`` folder of its own,
the four side by side (36 to 52 minutes each). Each ended:

::

  PASS  lock         2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ame_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check now has two items, where release 1.5's had three, because
the bench has left the lock. No item stands in any pending list.

Proofs
------

A fifth clean checkout of ``81a23e4`` ran ``make formal-queue`` and then
``make formal-store``, while the release runs were running:

::

  formal-queue: 21 tasks, 20 DONE (PASS), fill_columns4 DONE (FAIL), 4 min 21 s
  formal-store: 31 tasks, 31 DONE (PASS), 93 min 18 s
  word_miter_deep: Elapsed clock time [H:MM:SS (secs)]: 0:52:35 (3155)

``fill_columns4`` must fail: it finds a trace that fills all eight entries of
the queue, and the target passes only when it does. The miter took 52.6 minutes against run 31's 33.5 on a machine shared with
the four release runs. The decisions of mutants 14 and 105 in
``tb/README.rst`` therefore hold on the release commit.

CI
--

CI ran on a fresh clone of ``e063769``, the commit that adds this record,
with an empty ``HOME`` (``HOME=/nonexistent``) and one proof of ``make
formal-store`` running beside it on one core:

::

  PASS formal-queue (222 s, 1.3 cores busy, lane rtl with 2 threads)
  32 passed, 0 failed

  real	4m51.027s
  user	33m56.403s
