Mutant 105 in the 1.5 GHz grade
===============================

Sign-off's default draw holds mutant 105, which sticks ``fill_arm`` at 1 as the
condition that loads ``fill_word_last`` in ``reference_fetch``. The mutant
loads ``ref_arm_words - 1`` in every cycle instead of only at the arm. In the
other grades the register is read only at a beat taken, and ``word_last``
proves that the two values agree there. The 1.5 GHz grade's port registers
also read it through ``port_last`` while the port ready is high, and the
grade's runs 28 and 29 counted the mutant as a control survivor with no proof
behind it.

The fills case (run 30) did not kill it. In the sign-off runs of all four
levels from ``175d9a4``, which carry the fills case, the survivors were::

  ame          survivor 14 (all); control: set aside by rule, without proof, and redrawn: 104
  ame_1300     survivor 14 (all); control: set aside by rule, without proof, and redrawn: 104
  ame_compact  survivor 14 (all); control: set aside by rule, without proof, and redrawn: 104
  ame_1500     all: set aside by rule, without proof, and redrawn: 3
               survivor 14 (all)
               survivor 105 (control): rtl/reference_fetch.sv:355: u_datapath.u_fetch.fill_arm stuck at 1

All four runs ended in ``SIGNOFF PASS`` with 28 checks passed, and their
figures equal ``runs/signoff.csv``.

Proofs
------

Two tasks under ``AME_DEEP_PIPELINE`` decide the mutant, both on the sequencer
and the fetch of ``fill_harness`` with every other input free and ``scan_en``
low, both with ``abc pdr``.

``word_reads_deep`` asserts that ``fill_word_last`` equals a register loaded
with ``ref_arm_words - 1`` in every cycle, at every beat taken and in every
cycle with ``ref_fill_ready`` high outside the arm cycle. In the arm cycle the
ready is held high whatever ``port_last`` reads.

``word_miter_deep`` binds a second ``reference_fetch`` into the harness on the
same inputs, and the proof script wires that copy's ``fill_word_last`` to the
mutant's register. It asserts that both copies give the same
``ref_fill_ready`` and ``ref_filled`` and the same window memory writes
(enable, window, bank, address and samples). The read side takes nothing else
from the fill control, which is read from the RTL and not proven.

.. list-table::
   :header-rows: 1

   * - task
     - target
     - result
     - time
   * - ``word_reads_deep``
     - ``make formal-queue``
     - proven
     - 2 s
   * - ``word_reads_deep_columns3``
     - ``make formal-queue``
     - proven
     - 2 s
   * - ``word_miter_deep``
     - ``make formal-store``
     - proven
     - 33 min 32 s

The miter was not run at three columns, and no cover task shows the two
copies' registers holding different values.

Bad inputs
----------

Each task was run once on a scratch copy with one change:

.. list-table::
   :header-rows: 1

   * - task
     - bad input
     - outcome
   * - ``word_reads_deep``
     - the fetch's ``ref_arm_words`` from a free input of the harness
     - fails at step 13 on both reads (``beat_read``, ``ready_read``)
   * - ``word_miter_deep``
     - the mutant's register loads ``ref_arm_words`` instead of
       ``ref_arm_words - 1``
     - fails at step 13 on ``ready_same``

CI
--

CI on a fresh clone of ``e7bde27`` with an empty ``HOME``, which holds the
fills case and the three-column tasks but not these two ``word_reads`` tasks,
passed 32 steps and failed none in 4 min 11 s, with the machine otherwise
idle but for the bad-input runs above::

  PASS formal-queue (185 s, 1.3 cores busy, lane rtl with 2 threads)
  PASS mutants (152 s, 2.8 cores busy, lane ame with 4 threads)
  32 passed, 0 failed
  real	4m11.099s

The two ``word_reads`` tasks add about 4 s to ``make formal-queue``.
