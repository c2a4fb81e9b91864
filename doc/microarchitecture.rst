Kimberlite-AME microarchitecture
================================

This document fixes the boundaries between the units, so that each can be
built and checked on its own. The names below are the RTL's.

Units
-----

==================== ================================================================
module               job
==================== ================================================================
ame                  top: ports, reset synchronizers and reset tree, unit wiring
ame_pkg              sizes, field positions, the filter table
mvd_estimator        rounds a candidate to the three precisions, estimates the bits
subblock_vectors     per pass: deltas, fallback, then one vector per subblock
pass_sequencer       CU and window bookkeeping, pass issue, subblock jobs, stalls
reference_fetch      window fills, row reads, select shifter and edge clamp
interpolation_column horizontal and vertical 6-tap filter for one column (COLUMNS copies)
residual_hadamard    prediction clip, residual, 4x4 Hadamard, SATD per pass
original_store       the original memories, the original fill and its write-behind
cost_compare         cost per pass, best precision, best pass of the CU, result queue
vector_store         vector queue, area allocation, vector memories and read-out
ring_node            ring protocol, registers, counts and the two handshakes
sram_256x128         wrapper of fakeram_256x128
sram_256x64          wrapper of fakeram_256x64
clock_gate           wrapper of ICGx1_ASAP7_75t_R, swapped to its LVT twin in the layout
sync_two_flop        two-flop synchronizer
==================== ================================================================

Every module takes ``clk`` and an active-high synchronous ``reset`` from the
reset tree of its domain. ``ring_node`` takes both clocks and both resets.
Every unit with clock gates, ``mvd_estimator`` included, takes ``scan_en`` for
their test enables.

Subblock job
------------

``pass_sequencer`` issues one job per subblock. Jobs of one pass are at least
``SUBBLOCK_CYCLES`` (9 at 4 columns, 12 at 3) apart, and the next pass's first
job follows the last job of the previous pass by exactly that interval when
nothing stalls. There is no ready: the datapath takes every job.

=================== ===== =======================================================
signal              width meaning
=================== ===== =======================================================
job_valid           1     a job this cycle
job_window          1     reference window (0 = A, 1 = B)
job_groups          3     window width in groups
job_rows            7     window height in rows
job_x               15    signed: ``cu_x + 4 sx + (mvx >> 4) - 2``
job_y               15    signed: ``cu_y + 4 sy + (mvy >> 4) - 2``
job_xfrac           4     ``mvx & 15``
job_yfrac           4     ``mvy & 15``
job_org_addr        8     subblock index ``k`` in the CU
job_first           1     first subblock of the pass
job_last            1     last subblock of the pass
job_pass            4     pass tag, returned with the pass result
=================== ===== =======================================================

The datapath (``reference_fetch``, the columns, ``residual_hadamard`` and the
read side of ``original_store``) is a fixed-latency pipeline with these
guarantees:

- The nine row reads of a job are made in cycles ``t + 1`` to ``t + 9`` at 4
  columns (``t + 1`` to ``t + 9`` of a twelve-cycle slot at 3), where ``t`` is the
  cycle of ``job_valid``. The original reads of both banks at ``job_org_addr``
  are made within cycles ``t + 1`` to ``t + 12``.
- ``window_busy[w]`` is high from cycle ``t + 1`` until the cycle after the last
  row read of every job for window ``w``.
- ``pass_valid`` pulses once per pass, no later than 20 cycles after the last
  row read of the pass's last job, with ``pass_satd`` (25 bits),
  ``pass_clamped`` and ``pass_tag`` (``job_pass`` of that pass).

Fill control
------------

``pass_sequencer`` arms fills. ``reference_fetch`` and ``original_store`` own
their fill ports, match the tag and write the memories.

=================== ========= ===== ==================================================
signal              from      width meaning
=================== ========= ===== ==================================================
ref_arm             sequencer 1     pulse: arm ``ref_arm_window`` for a fill
ref_arm_window      sequencer 1
ref_arm_tag         sequencer 4
ref_arm_words       sequencer 10    groups x rows
ref_arm_groups      sequencer 3
ref_filled          fetch     2     pulse on bit w when window w's fill is complete
org_arm             sequencer 1     pulse: arm the original fill
org_arm_tag         sequencer 4
org_arm_subblocks   sequencer 9     1 to 256
org_write_limit     sequencer 9     addresses below this may be written now
org_current_end     sequencer 9     addresses at or above this may be written now (256 when none)
org_written         store     9     subblocks of the armed fill whose two words are written
org_filled          store     1     pulse when the armed fill is complete
=================== ========= ===== ==================================================

``ref_arm`` pulses one cycle before ``ref_arm_words`` is valid, because the
word count is a product that takes a cycle of its own. The fetch registers the
pulse once more and reads the words with the delayed pulse. The window, tag and
groups are valid with ``ref_arm``.

The sequencer derives ``org_write_limit`` from the jobs of the running CU's last
pass, delayed by 13 cycles so that the read of each address is made. A pass of
the next CU issues subblock ``k`` only once ``org_written > k``.

Pass results and vectors
------------------------

``cost_compare`` receives, for each pass tag, the bits and lambda from the
sequencer when the pass's first job issues, and the SATD from
``residual_hadamard`` when the pass ends. It decides the best precision and
whether the pass is the CU's new best, tells ``vector_store`` (``pass_keep`` or
``pass_drop`` for the pass tag), and queues the result beat. The sequencer holds
a credit for each result queue entry and issues a candidate's first pass only
with a free credit.

``vector_store`` takes ``vec_valid``, ``vec_index``, ``vec_mvx``, ``vec_mvy``
and the pass tag with every job, queues them (eight entries), writes them to the
pass's area, and reads out the best area after the CU's last result. It raises
``vec_full`` once all eight entries hold a vector, which stalls job issue. No
entry is kept for a job in flight, because jobs issue at least a subblock apart
and each one reaches the queue in the cycle after its issue.

Ring counts
-----------

``ring_node`` takes four one-cycle count pulses on ``clk``: ``count_candidate``
(a result queued), ``count_subblock`` (a job issued), ``count_clamped`` (a result
with the clamp flag) and ``count_stall`` (a stall cycle).
