Stream and compare proofs at three columns
==========================================

The lemmas on which the proof of mutant 14 rests were proven at four columns
only. At three columns the unit takes a subblock every 12 cycles instead of 9,
and a pass's result reaches the cost compare 27 cycles after its last job
instead of 22 (30 instead of 25 in the 1.5 GHz grade). This run adds the
stream, CU order and compare tasks at three columns in both grades, and the
datapath timing at three columns without the deep pipeline, whose delays the
compare task assumes.

Delays numbered for four columns
--------------------------------

The stream task's properties set the decision delay to 26 cycles (29 in the
grade), the compare harness set the pass delay to 22 (25), and the helper
invariants of both tasks spaced jobs by 9 cycles. Run at three columns with
these files, both tasks still proved:

::

  stream_columns3      DONE (PASS, rc=0)   38 s
  cu_compare_columns3  DONE (PASS, rc=0)   27 s

Neither result means much. The stream lemma with 26 cycles is weaker than the
31 that the compare needs at three columns, and the helpers' spacing of 9 is
weaker than the true 12. The compare proof holds under its own assumption of a
result 22 cycles after the last job, which the datapath does not meet at three
columns. Only the timing task ties that number to the RTL.

The stream properties and the compare harness now derive both delays from
``COLUMNS`` and ``DEEP_PIPELINE`` with the same expressions as the timing
task's properties. The helpers space jobs by ``SUBBLOCK_CYCLES``, and the count
since a pass's last job is sized from the decision delay, because at three
columns in the grade it reaches 34, which a 5-bit count cannot hold. At four
columns every width and value is as before.

Results
-------

Every task is k-induction with ``smtbmc yices``. The times are for one task at
a time, on a machine whose load stood near 15 from other work, except
``timing_columns3``, which ran beside three other tasks.

.. list-table::
   :header-rows: 1

   * - task
     - depth
     - result
     - time
   * - ``stream_columns3``
     - 8
     - proven
     - 41 s
   * - ``stream_deep_columns3``
     - 8
     - proven
     - 51 s
   * - ``cu_order_columns3``
     - 8
     - proven
     - 1 s
   * - ``cu_order_deep_columns3``
     - 8
     - proven
     - 1 s
   * - ``cu_compare_columns3``
     - 12
     - proven
     - 36 s
   * - ``cu_compare_deep_columns3``
     - 12
     - proven
     - 29 s
   * - ``timing_columns3``
     - 80
     - proven
     - 551 s

The four-column tasks read the changed files and still prove: ``stream`` in
52 s, ``stream_deep`` in 47 s, ``cu_compare`` in 25 s, ``cu_compare_deep`` in
36 s and both ``cu_order`` tasks in 2 s or less.

The four new stream and compare tasks take about 2.6 minutes one after the
other, too much for CI, which was near its 20-minute aim. With both
three-column compare tasks, ``make formal-queue`` took 79 s more on a loaded
machine (4 min 58 s in all, 20 tasks passing). The two CU order tasks and
``cu_compare_deep_columns3`` (about 41 s together) run in
``make formal-queue``. The two stream tasks, ``cu_compare_columns3`` and
``timing_columns3`` run in ``make formal-store``.

Bad inputs
----------

Each new task was run once on a copy of its files with one change. A step is
half a clock cycle, because the harness's clock toggles at every step. Where
only the induction step failed, the task ended undecided (``UNKNOWN``), which
``make formal-queue`` counts as a failure. A bounded check (``abc bmc3``) of
the same copy then showed that the changed invariant is false on a reachable
trace, and the step given is that check's.

.. list-table::
   :header-rows: 1

   * - task
     - bad input
     - outcome
   * - ``stream_columns3``
     - helper bound on jobs since the last pass's end with a period of
       ``SUBBLOCK_CYCLES + 1``
     - induction fails, undecided; bounded check fails at step 139 on the
       changed bound
   * - ``stream_deep_columns3``
     - helper spacing of the open pass with ``SUBBLOCK_CYCLES + 1``
     - induction fails, undecided; bounded check fails at step 117 on the
       changed spacing
   * - ``stream_deep_columns3``
     - the count since a last job held to 5 bits
     - induction fails, undecided, on the helper that ties that count to the
       cycles since the last job
   * - ``cu_compare_columns3``
     - helper spacing of the open pass with ``SUBBLOCK_CYCLES + 1``
     - induction fails, undecided; bounded check fails at step 99 on the
       changed spacing
   * - ``cu_compare_deep_columns3``
     - the satd stage at 25 cycles, the four-column pass delay of the grade,
       instead of 30
     - induction fails, undecided; bounded check fails at step 125 on the
       satd stage
   * - ``cu_compare_deep_columns3``
     - the count since a last job held to 5 bits
     - does not elaborate, because the stage vector has no element 32 or 33
   * - ``cu_order_columns3``, ``cu_order_deep_columns3``
     - ``pass_cu_first`` tied low in ``pass_sequencer``
     - induction fails, undecided; bounded check fails at step 13 on the CU
       order
   * - ``timing_columns3``
     - the four-column decision delay of 26 cycles
     - base case fails at step 63 on the decision time

The lines from the failing runs:

::

  cu_compare_columns3  failed assertion ... at compare_helpers.sv:63.13-63.103 step 99
  cu_compare_deep_columns3  failed assertion ... at compare_helpers.sv:93.7-93.50 step 125
  timing_columns3      failed assertion ... at timing_properties.sv:48.7-48.82 step 63
  cu_order_columns3    failed assertion ... at order_properties.sv:72.7-72.28 step 13

The stream bounded checks were stopped while the solver replayed their traces
(about 10 minutes on one step), so their steps and assertions come from the
bounded check's own report (``asserted in frame 139`` and ``117``) and its
map of outputs to assertions.

Not proven
----------

The vector store's tasks were not run at three columns. ``vector_store`` does
not depend on ``COLUMNS``, and its harness's assumptions (no two vectors in
consecutive cycles, at least 27 cycles before a pass tag is reused) hold at
three columns as well, so the four-column proofs are argued to cover three
columns. Mutant 14's proof therefore stands at four
columns and is argued, not run, at three.

The compare harness and the stream properties write the delays with the same
expressions as the timing task's properties, but no task checks that they
agree. As shown above, the stream and compare tasks prove with a wrong delay,
so only the timing tasks would catch a change made in one file and not in the
others.
