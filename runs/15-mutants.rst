Mutant survivors of release 1.1
===============================

Sign-off's mutant check, with its default draw and seed, was run on the RTL and
bench of ``dccedbb`` and again on ``8e315ff``, each time with the placed layout
of the 1.188 GHz macro copied aside for the goals::

  signoff run -j 4 signoff/ame.toml -D def=build/hb/placed.def \
    --only lock,design,bench,goals,placement,coverage,mutants --out build/hb/mutants

Both runs drew the same 30 + 20 mutants. The first left three survivors::

  PASS  mutants      2 of 2 items passed, 375 s
        note: survivor 6 (all): rtl/vector_store.sv:90: u_store.vec_valid stuck at 0 in
              'vec_valid && (write ? tail_at[e + 1] : tail_at[e])', in the logic of u_store.g_entry[7].take_incoming
        note: survivor 14 (all): rtl/sram_256x64.sv:10: u_store.g_memory[1].u_memory.write stuck at 1
              at pin we_in of u_store.g_memory[1].u_memory.memory
        note: survivor 105 (control): rtl/reference_fetch.sv:304: u_datapath.u_fetch.fill_arm stuck at 1
              as the condition of 'if (fill_arm) begin', in the logic of u_datapath.u_fetch.fill_word_last

The eighth queue entry
----------------------

Mutant 6 never loads the eighth entry of the vector queue. The entry is loaded
only when a vector arrives while seven wait behind an unplaced first, which
``readout_reset`` reaches with the second pass of a 64x64 CU. That pass is never
the CU's best in the ``sizes`` case, so its vectors are dropped and the wrong
entry never reaches the vector port.

The new ``queue`` case (``tests/cases/generate.py``) has a 64x8 CU and then a
64x64 CU whose one candidate is best at quarter precision, by more than a tenth
of its cost. With ``+full_queue`` the ``sizes`` run plays it after its own case
and holds the 64x8 read-out for 3,312 cycles, so the quarter-precision pass
fills the queue and is read out. The bench already has the twelve runs that
sign-off allows (a thirteenth failed the design check with ``bench/runs: 13
runs (at most 12)``), so the phase is an option of ``sizes``. On the mutant::

  BENCH FAIL cycle 29870: vector 39 of cu 1: got 0000207fffc00005 expected 000020700003fffe

Vector 39 is index 7 of the 64x64 CU. The run also reads the stall count on the
ring before and after the hold and needs 500 stall cycles or more. It counted
919, and with the hold cut to 1,500 cycles it counted 0 and the run failed, so
the check shows when the case no longer fills the queue.

The fill control's stuck arm
----------------------------

Mutant 105 loads ``fill_word_last`` from ``ref_arm_words`` in every cycle. The
sequencer changes that count only in the cycle after it arms a fill and never
while one is in progress, and ``fill_last`` is read only when a beat is taken,
so no port can tell the mutant apart. The ``word_last`` task of
``formal/queue.sby`` proves it on the sequencer and the fetch with every other
input free (PDR, 3 s), and ``word_last_cover`` reaches the end of a multi-word
fill. With ``ref_arm_words`` from a free input, ``word_last`` failed at step 13.

The vector memory's stuck write
-------------------------------

Mutant 14 turns every read-out read of vector memory 1 into a read and a write
of the head entry's vector at the address read. The memory model returns the
old word on such a read, so the mutant can change a vector beat only where a
later read-out reads a word that it overwrote before any pass wrote the word
again. ``store_memory`` watches one free address of memory 1 on the vector
store and asserts that no read-out read finds it overwritten in this way.

Its first form failed its induction step on a real gap in its inputs: a free
decision could keep a pass of a CU in the cycle in which that CU's read-out
starts, which frees the area being read. The unit rules this out, because a
CU's passes are all decided before its read-out is released, and the four
vector areas run out before a CU number comes round again. Three tasks were
added for that argument. ``cu_order`` proves on the sequencer that CUs open in
order with consecutive numbers and that candidates carry one last-in-CU flag.
``cu_compare`` proves on the cost compare that every decision is of a pass in
flight, that the first pass of a CU is kept, and that CUs are released in
order once all their passes are decided. ``store_cu`` counts the CUs since the
last reset on the vector store and asserts that every CU from the oldest one
held to the latest placed holds an area, so that two live CUs never share a
number. ``store_memory`` takes the invariants of ``store_cu`` as assumptions.

PDR gave no answer on ``cu_compare`` in 18 minutes or on the CU order in 15,
and both runs were stopped, so every task is k-induction with helper
invariants. ``make formal-store`` was run at ``4a99de2``, one task after the
other, with the time-outs of ``formal/queue.sby``:

================ ==================== ================================ =========
task             units                result                           time
================ ==================== ================================ =========
``stream``       sequencer, vectors   proven                           82 s
``cu_order``     sequencer            proven                           4 s
``timing``       datapath, compare    proven                           269 s
``cu_compare``   compare              proven                           55 s
``store_drain``  vector store         proven                           32 s
``store_memory`` vector store         proven, given ``store_cu``       130 s
``store_cu``     vector store         time-out, base case passes       901 s
================ ==================== ================================ =========

The whole run took 24 minutes 38 seconds and ended in failure on ``store_cu``,
the open link. Its base case passes, and its induction step gave no answer
within the 15-minute time-out. Beside it, a copy with an induction depth of 4
ran into a 20-minute time-out. Before that, a run of ``store_cu`` alone waited
25 minutes on its fourth induction step, and a run with these invariants and
``store_memory`` in one task waited 20 minutes, and both were stopped. With
``store_cu`` open, the assumptions of ``store_memory`` were not proven at
``4a99de2``, so mutant 14 stayed a survivor without a proof there.

Each task was seen to fail on a bad input, a copy of the RTL or of a property
with one change, run as a bounded check (``abc bmc3``) with the helper
invariants left out, so that the task's own assertion is the one that fails:

================ ============================================== ==================
task             bad input                                      fails at
================ ============================================== ==================
``stream``       the job timer of ``pass_sequencer`` reloaded   step 35, the job
                 with 7                                         spacing
``cu_order``     ``cu_first`` tied low in ``pass_sequencer``    step 13, the CU
                                                                order
``timing``       a decision delay of 25                         step 53, the
                                                                decision time
``cu_compare``   ``pass_drop`` raised without a ranked pass in  step 3, the
                 ``cost_compare``                               decision rule
``store_drain``  writes held in ``vector_store`` while the      step 39, the
                 head is at index 3                             drain time
``store_cu``     the CU number of an area inverted in           step 5, the area
                 ``vector_store``                               invariants
``store_memory`` the read-out index held at its first read in   step 57, a stale
                 ``vector_store``, so that word 0 is read       read
                 twice
================ ============================================== ==================

The CU count proven
-------------------

``store_cu`` was held up twice. Its induction step failed on the queue
invariants of ``formal/store_helpers.sv`` at short depths, and once those held,
the one task was too large for the solver.

The counterexamples came from a run at depth 2, one clock edge, with the queue
invariants asserted. The first failed in 9 s on ``count <= 8``. Its start state
is a full queue behind an unplaced first, with ``previous_full`` and
``previous_valid`` both low, so the harness lets a ninth vector in. No trace
reaches it, because a queue is full only if it was full a cycle before or has
just taken a vector. With that invariant added, the step failed on a queue of
six with one unplaced first, ``previous_unplaced`` and ``previous_valid`` low,
and the last vector of a four-vector pass arriving, which the harness allows
only with every first placed. A first that is unplaced now but was not a cycle
before has just arrived, so it is the only unplaced first and the tail entry.
With these two invariants, which tie the harness's registers of the cycle
before to the queue, the queue invariants hold at depth 2 in every task below
(``store_drain`` proves them at depth 16 as before).

The one task still gave no answer. With the queue invariants assumed and the
area arrays mapped to registers, its step at depth 2 waited 15 minutes on the
solver and was stopped, and PDR on the same model gave no answer in 6 minutes.
Checked group by group instead, the CU invariants prove in seconds, so they are
now nine tasks, ``store_cu_live`` to ``store_cu_queued``, one per group of
``formal/cu_helpers.sv``. A task asserts its group and the queue invariants and
assumes the other eight groups up to the last clock edge, through a registered
flag, but not at the step being checked. On a trace where some group fails
first, that group's task fails, so the nine together prove every group. Tasks
of four and of five groups waited more than 2 minutes and were stopped, which
is why there is one group a task. A bounded check of 40 steps (``abc bmc3``)
with all nine groups in the flag and the flag asserted low passed, so the
assumption removes no state that a trace reaches in that depth.

``make formal-store`` at ``c762025``, one task after the other:

===================== ==================== ======================= =========
task                  units                result                  time
===================== ==================== ======================= =========
``stream``            sequencer, vectors   proven                  100 s
``cu_order``          sequencer            proven                  5 s
``timing``            datapath, compare    proven                  246 s
``cu_compare``        compare              proven                  51 s
``store_drain``       vector store         proven                  29 s
``store_cu_live``     vector store         proven                  46 s
``store_cu_areas``    vector store         proven                  93 s
``store_cu_releases`` vector store         proven                  22 s
``store_cu_flight``   vector store         proven                  107 s
``store_cu_sizes``    vector store         proven                  25 s
``store_cu_target``   vector store         proven                  30 s
``store_cu_passes``   vector store         proven                  25 s
``store_cu_bounds``   vector store         proven                  94 s
``store_cu_queued``   vector store         proven                  51 s
``store_memory``      vector store         proven, groups assumed  59 s
===================== ==================== ======================= =========

The whole run took 16 minutes 35 seconds and passed, so mutant 14 is proven to
change no port, with ``scan_en`` low and four columns. The step from a read-out
read that never finds a stale word to an unchanged vector port still rests on
the memory model's read of the old word and is not proven. A run of the first form, with
the queue invariants taken from ``store_drain`` instead of proven in each task,
passed at ``eecdd3d`` in 11 minutes 30 seconds.

Each new task and invariant was seen to fail on a bad input, a copy of the RTL
or of a property with one change. An induction step that fails leaves the task
undecided (``UNKNOWN``), which ``make formal-store`` counts as a failure:

======================= =============================================== ===================
task                    bad input                                       fails at
======================= =============================================== ===================
``store_cu_live``       at most three live CUs                          induction step
``store_cu_areas``      the CU number of an area inverted in            induction step, and
                        ``vector_store``                                step 5 bounded
``store_cu_releases``   releases ahead of the oldest CU fewer than the  step 1, base case
                        live CUs
``store_cu_flight``     at most four CUs started and not released       induction step
``store_cu_sizes``      a queued first of size 5 at most                induction step
``store_cu_target``     the write area of a whole memory odd            induction step
``store_cu_passes``     a queued first at index 1                       induction step
``store_cu_bounds``     the open pass's next index below its last       induction step
``store_cu_queued``     the latest placed CU the latest started, even   induction step
                        with a first unplaced
``store_drain``         a full queue only if it was full a cycle before induction step, on
                                                                        the changed line
``store_drain``         the unplaced first that has just arrived at the induction step, on
                        head instead of the tail                        the changed line
======================= =============================================== ===================

Figures
-------

=============================== ===================== =====================
figure                          ``dccedbb``           ``8e315ff``
=============================== ===================== =====================
mutants, all                    28 of 30              29 of 30
mutants, control                19 of 20              19 of 20
survivors                       6, 14, 105            14, 105
proven equal at the ports       none                  105
coverage, lines and branches    1121 of 1121, 380     1121 of 1121, 380
                                of 380                of 380
bench, twelve runs              5.1 s                 6.7 s
=============================== ===================== =====================

The bench also passed in ``signoff run signoff/ame_1300.toml --only
design,bench``, at three columns with ``+full_queue`` added to a copy of
``designs/ame_3_columns.json`` (whose own list lacks it), and in the
four-state simulator on the RTL.

The RTL is the same at ``c762025`` as at ``8e315ff``, so the proof of mutant 14
in "The CU count proven" adds it to the mutants proven equal at the ports,
within the limits given there.
