CI in lanes
===========

CI ran its 32 steps one after the other and took 19 min 3 s on a fresh clone
of ``c82f703``, near its 20-minute aim, with a new bench case still to come
that lengthens every bench run. The steps of one level depend on each other
through its placed layout, but the levels do not, and the steps took about two
cores on average (40 minutes of processor time in 19 minutes).

Lanes
-----

From ``da6c655`` ``.ci/run`` runs five lanes side by side. Within a lane the
steps run in order. Every step is a make target with ``NUM_CORES`` and
``SIGNOFF_JOBS`` given on its command line:

.. list-table::
   :header-rows: 1
   :widths: 14 58 14

   * - lane
     - steps, in order
     - threads
   * - ``rtl``
     - four-state, memory-idle at four and three columns, the same three for
       the 1.5 GHz grade, the 1.5 GHz bench, ``check-constraints``,
       ``formal-queue``
     - 2
   * - ``ame``
     - ``ci-flow``, then two branches side by side: ``mutants``,
       ``bench-columns3`` and ``equiv`` at 4 threads, and ``early``,
       ``check-floorplan``, ``slvt``, ``scan-shift`` (1 thread) and
       ``check-spares-used`` at 2
     - 6
   * - ``1300``
     - ``ci-flow``, ``check-floorplan``, ``slvt``
     - 2
   * - ``compact``
     - ``ci-flow``, ``check-floorplan``, ``slvt``, ``early``
     - 2
   * - ``1500``
     - ``ci-flow``, ``bench-columns3``, ``equiv``, ``check-floorplan``,
       ``check-gate-enables``, ``slvt``, ``early``
     - 3

The threads add up to 15, the machine's cores. The simulator runs at one
thread and compiles on ``NUM_CORES`` threads, and the proofs of ``formal-queue`` run the base
case and the induction step side by side, so the RTL lane counts two. The
release layouts are placed at eight threads by ``make signoff``, and CI's
placements at six (1.188 GHz), two (1.3 GHz and compact) and three (1.5 GHz)
are not the same layouts. Every layout check in CI passed on them.

Each step prints its verdict line and its log excerpt as one block when it
ends, under a lock, so lanes never interleave their lines. The verdict line
gives the step's time, the cores it kept busy on average (processor time over
wall time) and its lane. The run ends with the failed steps, the counts of
passed and failed steps, and a non-zero status when a step failed or a lane
stopped before its last step. ``.ci/run 1300 compact`` runs only the lanes
named.

Shared files
------------

The files that each step writes were listed from the file system calls of
the former script's 14 steps of the 1.188 GHz macro, traced one by one. Two
kinds of file were shared:

- ``make mutants``, ``bench-columns3`` and ``equiv`` depend on the placed
  layout, so each one remakes the flow's content stamps
  (``build/flow/stamps/*.new``) before it reads the layout. Two of them side
  by side write the same stamp file, and a stamp torn by the other writer
  would start the flow again under both. They stay in one branch of the
  lane. The early sign-off and the layout checks have no such prerequisite
  and run in the other branch.
- Yosys, which the proofs and sign-off run, keeps its history in
  ``$HOME/.local/state/yosys``, and every step shared the one temporary
  ``HOME``. Each step now gets a ``HOME`` and ``TMPDIR`` of its own, a short
  path under ``/tmp`` because ABC can hang on a long ``TMPDIR`` with no
  terminal.

A failed flow would have every later step of its lane remake the layout, two
of them at once in the 1.188 GHz lane, so those steps now fail without a run.
``make check-gate-enables`` ran at four threads whatever was asked, and now
takes ``NUM_CORES`` (``b267dde``).

Nothing else was shared. Sign-off writes only below its ``--out`` folder
(``signoff-early``, ``signoff-bench``, ``signoff-mutants`` and
``signoff-bench-columns3`` in the level's check folder, with the simulator's
objects inside), the proofs into ``build/checks/formal/TASK``, the
memory-idle runs into a folder for each level and design file, each flow
with its logs into ``build/flow_GRADE`` and ``build/NAME``, the equivalence
into ``build/flow_GRADE/equiv``, and the scan and spare checks into the
1.188 GHz macro's check folder. The simulator wrote nothing but its log.
Temporary files in ``/tmp`` carry random names or the process number.

Results
-------

Every run used ``env -i ... HOME=/nonexistent bash -c 'time .ci/run'`` on a
fresh clone under ``/work``, beside the lock. Other work ran on the machine
throughout, and the load was sampled every 15 s.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - before
     - run 1
     - run 2
     - run 3
   * - commit
     - ``c82f703``
     - ``7f47582``
     - ``da6c655``
     - ``c7774f2``
   * - steps passed, failed
     - 32, 0
     - 32, 0
     - 32, 0
     - 32, 0
   * - time
     - 19 min 3 s
     - 7 min 31 s
     - 8 min 5 s
     - 7 min 33 s
   * - processor time (user and system)
     - 40 min 2 s
     - 42 min 59 s
     - 41 min 15 s
     - 39 min 32 s
   * - load before, after (1 minute)
     - not recorded
     - 11.5, 19.8
     - 11.4, 26.7
     - 14.7, 15.7
   * - highest load sampled
     - not recorded
     - 22.1
     - 32.5
     - 24.7
   * - longest lane
     - n/a
     - 1.5 GHz, about 450 s
     - 1.5 GHz, 481 s
     - 1.5 GHz, 451 s

In run 1 the 1.5 GHz lane began with its RTL runs (56 s) and was the longest,
so those runs moved to the RTL lane for run 2. In run 2 three record runs of
other work started in its first minutes, and every step took longer. The
flows took 80 to 102 s against 61 to 89 s, and the early sign-off at two
threads 316 to 322 s against 238 to 240 s. Four lanes then ended within
40 s of each other (441 to 481 s), and the 1.3 GHz lane after 144 s. Run 3 is the
branch's ``.ci/run`` with the simulator's compile threads pinned (below).
Later commits change only comments and documents. From run 3::

  PASS flow (98 s, 0.9 cores busy, lane ame with 6 threads)
  PASS bench-1500 (84 s, 0.7 cores busy, lane rtl with 2 threads)
  PASS mutants (283 s, 1.9 cores busy, lane ame with 4 threads)
  PASS early (285 s, 1.0 cores busy, lane ame with 2 threads)
  PASS early-compact (270 s, 1.0 cores busy, lane compact with 2 threads)
  PASS formal-queue (279 s, 0.9 cores busy, lane rtl with 2 threads)
  PASS early-1500 (180 s, 1.4 cores busy, lane 1500 with 3 threads)
  32 passed, 0 failed
  real	7m33.447s

The flows kept about one core busy at two to six threads, since most of
their stages run on one. In run 1 a memory-idle run kept 2.2 cores busy in
the RTL lane of two threads, because the simulator chose its own number of
compile threads. From ``c7774f2`` it compiles on ``NUM_CORES`` threads, and
in run 3 no step kept more cores busy than its lane's threads.

A failing step
--------------

In a scratch clone the SLVT check's limit was lowered to 1% and a line that
names a port the block lacks was added to ``constraints/func_1300.sdc``, and
``.ci/run 1300 compact`` ran with the command above. Neither edit was
committed::

  FAIL flow-1300 (61 s, 1.2 cores busy, lane 1300 with 2 threads)
      ...
  FAIL floorplan-1300 (0 s, lane 1300 with 2 threads)
      not run: flow-1300 failed
  FAIL slvt-1300 (0 s, lane 1300 with 2 threads)
      not run: flow-1300 failed
  FAIL slvt-compact (1 s, 1.0 cores busy, lane compact with 2 threads)
      slvt_share: FAIL 1164 of 35267 standard cells are SLVT (3.30%, limit 1%)
  failed: floorplan-1300 flow-1300 slvt-1300 slvt-compact
  3 passed, 4 failed
  real	4m24.664s

The flow's block ended with the 25 last lines of its log, among them the
flow check's failure on the constraint that names ``cand_strobe``, which
matches nothing. The exit status was 1. The compact lane's flow, floorplan check and early
sign-off passed beside the failures.

Not checked
-----------

- No run had the machine to itself, and none ran on the CI host, so the
  times hold for a machine shared as this one was.
- The new bench case was not in these runs. It adds seconds to each bench
  run (the 1.5 GHz bench, ``mutants``, both ``bench-columns3`` and the
  memory-idle runs if it is a run of the design files), against about 12
  minutes left to the aim.
- Only the 14 steps of the 1.188 GHz macro were traced. The other levels'
  steps run the same targets, whose folders follow from ``GRADE``.
- The lanes' threads are fixed, so the threads of a lane that ends early
  (the 1.3 GHz lane after about 2.5 minutes) stay unused.
