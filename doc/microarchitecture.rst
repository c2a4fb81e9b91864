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
sram_256x128         wrapper of fakeram_256x128 and the clock gate in front of it
sram_256x64          wrapper of fakeram_256x64 and the clock gate in front of it
clock_gate           wrapper of ICGx1_ASAP7_75t_R, swapped to its LVT twin in the layout
sync_two_flop        two-flop synchronizer
==================== ================================================================

Every module takes ``clk`` and an active-high synchronous ``reset`` from the
reset tree of its domain. ``ring_node`` takes both clocks and both resets.
Every unit with clock gates, ``mvd_estimator`` included, takes ``scan_en`` for
their test enables.

Each memory wrapper gates the memory's clock with the memory's own enable, so
the memory sees a clock edge only in a cycle that reads or writes it. Its read
data therefore holds the last word read through idle cycles, where an ungated
memory would give an unknown word, and no reader may rely on either
(``make memory-idle`` runs the bench with the memories clocked in every
cycle, so that a reader that does fails). With
``scan_en`` high the gate is open, so that the memories see every shift edge as
before.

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
  are made within cycles ``t + 1`` to ``t + 12`` (``t + 14`` with
  ``DEEP_PIPELINE``).
- ``window_busy[w]`` is high from cycle ``t + 1`` until the cycle after the last
  row read of every job for window ``w``.
- ``pass_valid`` pulses once per pass, no later than 20 cycles (23 with
  ``DEEP_PIPELINE``) after the last row read of the pass's last job, with
  ``pass_satd`` (25 bits), ``pass_clamped`` and ``pass_tag`` (``job_pass`` of
  that pass).

With ``DEEP_PIPELINE`` set, as in the 1.5 GHz grade, the datapath has three
more stages, and a pass result leaves it three cycles later at either column
count:

==================== ===================================================== ======
unit                 registers                                             cycles
==================== ===================================================== ======
interpolation_column ``horizontal_deep.horizontal_partial[0:1]`` (taps 0   1
                     to 2 and 3 to 5)
interpolation_column ``vertical_deep.vertical_half[0:1]`` (taps 0 to 2     1
                     with the rounding constant, and taps 3 to 5)
interpolation_column ``vertical[2:3].coefficient`` as radix-4 digits       none
                     (negative, one, two), recoded at the load
residual_hadamard    ``coefficient[k].pair.pair_sum[0:1]`` (magnitudes     1
                     of accumulators 0 and 1, and 2 and 3)
original_store       ``read_deep.request_delay``, ``request_address``      none
==================== ===================================================== ======

Each original read is then made two cycles after the fetch requests it, so
that the residual unit loads the original two cycles later, as the prediction
arrives. At three columns the next subblock's original would otherwise replace
the current one before output column 3 has used its last row. The vertical
coefficients of a column are reloaded in the same cycle as the last window of
output column 3 is multiplied at three columns, and the products of that
window still read the old ones.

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

With ``DEEP_PIPELINE`` set, as in the 1.5 GHz grade, each fill beat is
registered at its port before the tag compare. ``ref_filled`` and
``org_filled`` then pulse one cycle later after the last beat, and
``org_written`` counts each subblock one cycle later. The sequencer only waits
for these signals, so it needs no change. The original port takes at most one
beat in three cycles, against one in two otherwise, which still leaves room
for the two beats of a subblock in every ``SUBBLOCK_CYCLES``.

``ref_arm`` pulses one cycle before ``ref_arm_words`` is valid, because the
word count is a product that takes a cycle of its own. The fetch registers the
pulse once more and reads the words with the delayed pulse. The window, tag and
groups are valid with ``ref_arm``.

The sequencer derives ``org_write_limit`` from the jobs of the running CU's last
pass, delayed by 13 cycles (15 with ``DEEP_PIPELINE``) so that the read of each
address is made. A pass of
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

``cost_compare`` pulses ``readout_release``, with the CU's number on
``readout_cu``, in the first cycle in which a CU's last result beat is valid:
the pulse is registered at the same edge as the beat is loaded into the result
port register, and does not wait for the beat to transfer.

``vector_store`` takes ``vec_valid``, ``vec_index``, ``vec_mvx``, ``vec_mvy``
and the pass tag with every job, queues them (twelve entries), writes them to
the pass's area, and reads out the best area of each released CU, one CU after the
other. It raises ``vec_full`` once all twelve entries hold a vector, which
stalls job issue, and ``vec_unplaced`` while a pass in the queue has no area,
which holds the last job of the running pass. No entry is kept for a job in
flight, because jobs issue at least a subblock apart and each one reaches the
queue in the cycle after its issue.

Each of the four areas is free, pending (a pass not yet compared), best, or
under read-out. A pass takes its area when its first vector reaches the head
of the queue:

- a pass of up to 128 subblocks takes a free area, a free half beside a taken
  one first, so that whole memories stay free for large CUs, and otherwise an
  area under read-out;
- a pass of 256 subblocks takes a memory whose two areas are each free or under
  read-out, a wholly free memory first.

An area under read-out is open to a pass only in the cycle after a vector beat
has transferred (``vector_moving``, registered from ``vector_valid`` and
``vector_ready``). This keeps passes away from a read-out that a held port has
stopped, where a pass would wait even when a decision of its own CU is about to
free an area.

The read-out holds the address of its next read and of its last word. A write
to the memory being read, at an address from the next read to the last word,
waits, so a pass in an area under read-out writes only words already read. A
read waits for a write to the same memory in the same cycle. The read-out
issues a read while fewer than four beats are held or in flight (the beat
register and three waiting entries), so it stops four beats ahead of a port
that does not take them. A read-out frees its areas after its last read,
unless a pass has taken them meanwhile, and the next released CU's read-out
then starts.

A pass can be decided while its last vectors still wait in the queue behind a
held read-out. Each area therefore has a written flag (``area_written``),
cleared when a pass takes the area and set at that pass's last write, whose
index is loaded at placement (``write_last_index``). The read-out starts only
on a best area whose flag is set, because a write of that pass would
otherwise wait behind the read-out that should return it.

Candidate estimate
------------------

``estimate_vectors``, ``estimate_six`` and ``estimate_predictors`` are valid
only in the cycle of ``estimate_valid``, and ``mvd_estimator`` takes them in
that cycle. With ``DEEP_PIPELINE`` set the sequencer's copies load whenever the
candidate port is ready, so they can change in the next cycle.

Ring counts
-----------

``ring_node`` takes four one-cycle count pulses on ``clk``: ``count_candidate``
(a result queued), ``count_subblock`` (a job issued), ``count_clamped`` (a result
with the clamp flag) and ``count_stall`` (a stall cycle).

Spare cells
-----------

The layout carries clusters of unused cells for metal-only fixes. A cluster
holds the seventeen LVT cells below in two abutting rows, 3.4 um wide and
1.74 um2 in all. Its instances are named ``spare_cNN_KIND_INDEX``
(``spare_c07_nand2_1``), and the mix is read from ``flow/spare_cells.csv``.

===== ======== ===== =======================================================
kind  cell     count use in a fix
===== ======== ===== =======================================================
nand2 NAND2x1  2     a term added to or taken from a condition
nor2  NOR2x1   2
and2  AND2x2   2
or2   OR2x2    2
inv   INVx2    2     an inverted condition
xor2  XOR2x2   1     a parity, count or compare bit
aoi21 AOI21x1  1     with ``oai21``, a two-input multiplexer or a gated term
oai21 OAI21x1  1
buf   BUFx2    1     drive for a long or heavily loaded net
flop  SDFHx1   1     a missing state bit
tielo TIELOx1  1     holds the cluster's inputs low
tiehi TIEHIx1  1     a constant one
===== ======== ===== =======================================================

The mix follows the fixes that a control unit needs most often. Every
two-input function is at hand in both polarities, so a fix rarely needs an
inverter of its own. A fix that spans more than a few datapath bits is beyond
the spares and needs a new layout.

Share
~~~~~

The clusters take 1 to 2% of the standard-cell area. That leaves a few small
fixes within reach of every register, and it is small against the 52%
starting utilization and the block's leakage. The first layouts with spares
hold 40 clusters (680 cells, 69.4 um2) in both grades, which is 1.1% of
release 1.1's standard-cell area (about 6,200 um2) and 0.24% of the core.

Placement
~~~~~~~~~

The clusters are placed and fixed on free sites after global placement, and
detailed placement then moves the logic off them:

- An 8 x 6 grid of targets (``SPARE_GRID``) covers the core at a pitch of
  25.9 x 23.0 um. Each cluster takes the free place nearest its target within
  half a pitch. A target with no room there (inside a memory) is dropped, and
  so is a target whose cluster would land within half a pitch of one already
  placed.
- Memories keep 5 um (``SPARE_MACRO_SPACING``) free on every side, because
  the pin faces need that room for hold buffers. No cluster stands in the
  first 5 um of a pin channel.
- One more cluster is placed at the centroid of the cells of each control
  unit (``u_ring`` and ``u_sequencer``, from ``SPARE_UNITS``) as global
  placement left them, because those units are where fixes are most likely.

The slice registers are fixed before global placement, so clusters fall into
the free rows inside and beside the bit slices. In the first layouts of both
grades 38 grid targets were placed, six lay inside memories and four at the
east edge fell beside a cluster already placed. The compact derivative has a
9 x 7 grid (20.6 x 17.6 um), because the memory row covers more of its
smaller core: 39 targets are placed, 22 lie inside memories and 2 beside a
cluster already placed, and with the two unit clusters that gives 41
clusters, 1.1% of its cells (``runs/24-compact.rst``).

Every register must lie within 30 um (``SPARE_REACH_UM`` in
``flow/config.mk``) of the centre of a free cluster, one that holds a free
cell of each kind. A spare stops being free when a metal-only revision
connects one of its inputs or outputs, so every revision must leave enough
free clusters for the next one. The distance is Manhattan, from the
register's centre, and a register is any flip-flop that is not a spare. The
first routed layouts reach 25.2 um at 1.188 GHz (``u_store.beat[34]`` from
``spare_c14``) and 25.0 um at 1.3 GHz (``u_store.beat[5]`` from
``spare_c21``), and the limit leaves about 5 um for placement to change
between runs. ``make check-spares`` measures this and the clusters' contents
on every routed layout, the base and each revision. A revision that takes
all the gates of ``spare_c14`` leaves 75 registers of the 1.188 GHz base of
release 1.3 beyond the limit, the farthest at 36.3 um (``make
check-spares-used``).

Tie-off and fixing
~~~~~~~~~~~~~~~~~~

Every input of a cluster, the flip-flop's ``D``, ``SI`` and ``SE`` included, is
on the cluster's net ``spare_cNN_low``, which its TIELO drives. The TIEHI output
is left open for a fix that needs a constant one, and so is every other
output. The gates and the tie net are marked dont_touch, so repair neither
sizes nor buffers them. The flip-flop is not marked, because a dont_touch sink
stops the clock tree builder. Every spare is FIRM (FIXED in the DEF), so
neither placement nor repair moves or removes it.

Scan
~~~~

The spare flip-flops stay outside the scan chains. The chains are stitched
before the spares are inserted, so their lengths, their balance, the chain file
and the scan shift check are the same with or without spares. A spare in a
chain would bring a scan hop and a ``scan_en`` load to every cluster, wire
that serves nothing while the spare is unused, and its ``QN`` would carry both
the shift path and the loads of a fix. The price is that a used spare
flip-flop is not tested until it is spliced into a chain.

An ECO that uses a spare flip-flop moves ``D`` from the tie net to its logic
and connects ``QN`` to the loads, inverted where they need the true value,
since the kit's scan flip-flop has no ``Q``. With ``SI`` and ``SE`` left on the
tie net the flip-flop works but is not tested. If it must be tested, it is
spliced into a nearby chain by metal: its ``SI`` takes the ``QN`` of the chain
flip-flop before it, its own ``QN`` goes to the ``SI`` of the one after, and
``SE`` moves to ``scan_en``. The chain then grows by one flip-flop and one
inversion, and the chain file must be written again for the scan shift check.

Clock
~~~~~

The spare flip-flops' ``CLK`` is on ``clk``, so the clock tree takes each one
as an ungated sink. A fix that uses one needs no clock rewiring, and the clock
arrives at it balanced with the other leaves. The flip-flop captures ``D`` at
every edge, so a fix that needs an enable builds the hold path from gates (the
``aoi21`` and ``oai21`` pair as multiplexer).

No spare is on ``ring_clk``, because the ring clock serves the ring node alone
and a sink in every cluster would stretch its tree over the whole core. A fix
in the ring node that needs a new state bit must therefore move a spare
flip-flop's ``CLK`` from its ``clk`` leaf to a nearby ``ring_clk`` net by new
metal. The tree did not balance that flip-flop, so it is timed again at both
corners. The cluster at the ring node's centroid is the nearest to choose.
