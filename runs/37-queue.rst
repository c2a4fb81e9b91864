Run 37: the vector queue, every level laid out again
====================================================

After run 36 the passes still idled in one CU order with every port ready and
every fill in time: a 64x64 CU, two one-candidate 8x8 CUs, then a 64x64 CU.
At four columns the second 64x64 CU's result came 6,916 cycles after the one
before, where its passes take 6,912, with 4 stall cycles; in the 1.5 GHz
grade 6,919 cycles and 7 stall cycles. This record gives the cause, the two
RTL changes, the bench runs that show each fault and its mend, and the record
runs of the new layouts.

Cause
-----

The first 64x64 CU's best is one vector memory, and its read-out of 256 words
starts 20 cycles after the first 8x8 CU's first subblock (23 in the grade).
The 8x8 passes need three areas at a time, so some are placed in the areas
under read-out, and each of their writes to that memory takes a read-out
cycle. Where the first 8x8 CU keeps its first pass (area 0) and the second its
third (area 3), each memory holds an 8x8 best area when the second 64x64 CU's
first pass needs a whole memory. That pass is placed only once the read-out
has read its last word and the first 8x8 CU's read-out has started. Its
vectors begin to arrive after the 216 cycles of the 8x8 passes, one a
subblock. In a scratch run with a deeper queue the pass waited 72 cycles for
its memory (75 in the grade) and the queue held nine vectors, so eight
entries stalled job issue.

RTL
---

- ``b412942``: the vector queue holds twelve entries. The specification
  derives the depth (section "Subblock vectors"): with every write of the 8x8
  passes taking a read cycle, the pass waits at most 89 cycles, ten subblocks
  at four columns.
- ``e554a7e``: a read-out starts only on a best area whose pass has written
  its last vector. A proof harness of the vector store, run in the simulator
  on ``b412942``, read stale words: with the vector port held, a pass placed
  in an area under read-out (in the cycle after a beat transferred) kept most
  of its vectors in the queue behind the held read-out, was decided, and its
  CU's read-out started on that area while its last vectors still waited, now
  behind that read-out. With eight entries a full queue held back the pass's
  last jobs, and so its decision. Each area now has a written flag
  (``area_written``), cleared when a pass takes it and set at the pass's last
  write, and ``read_found`` takes only written best areas. With every port
  ready a pass's last vector is written long before its decision, so the
  read-out starts as before.

Bench
-----

``area_reuse`` has a third part, 64x64, 8x8, 8x8, 64x64, 8x8, with the first
8x8 CU best at its first pass and the second at its third, and checks each
result's spacing and the stall count as in the first two parts. The new
option ``+late_vectors`` (on ``readout_reset``) plays the ``late`` case, a
16x8, an 8x8 and a 16x16 CU, with the vector port held from the case's start,
opened for two beats while the 16x16 CU's third pass waits for an area, and
held until that CU's result has been valid for 8 cycles (``tb/README.rst``).

===================================== ================= ================= =================
configuration                         RTL ``147eb68``   RTL ``b412942``   RTL ``e554a7e``
===================================== ================= ================= =================
third part, four columns              6,916, 4 stalls   6,912, no stall   6,912, no stall
third part, 1.5 GHz grade             6,919, 7 stalls   6,912, no stall   6,912, no stall
third part, three columns (both)      9,216, no stall   9,216, no stall   9,216, no stall
``+late_vectors``, every design file  not run           not run           passes
===================================== ================= ================= =================

At three columns the 8x8 passes take 288 cycles, so the read-out has ended
before the queue fills, and the third part passes on the RTL before the
change as well. A copy of ``e554a7e`` whose ``read_found`` ignores the written
flag fails ``readout_reset +late_vectors`` at vectors 13 to 15 of the 16x16 CU
(vector 25 of the case, ``000040dfffe40016`` against ``000040d000400010`` at
four columns) at four and three columns and in the grade at both.

Scratch measurements
--------------------

Scratch runs of the bench's ``area_reuse`` procedure on whole cases of other
CU orders (one part a case, windows within the fill share) measured the
vector queue's depth and the stall count. With the queue made 31 deep, the
most entries held were 9 at four columns and in the grade and 2 at three
columns, and the longest wait of a pass for an area 72 and 75 cycles, in 480
random orders of three to seven CUs of every size with one or two candidates
and 264 orders built around the pattern (a 64x64 or 64x32 CU, two or three
8x8, 8x16 or 16x8 CUs with every choice of best pass, then a 64x64 or 64x32
CU). With twelve entries no order stalled, on ``b412942`` at four and three
columns and in the grade, and on ``e554a7e`` at four columns and in the grade.

For the interface's statements on a held vector port, the same orders were
run with ``vector_ready`` held low for 40,000 cycles, from a CU's last result
or from its first, second, fourth or a random beat, and the results and
vectors taken by the end of the hold were counted. In 480 trials (160 orders)
on ``b412942`` and 240 trials on ``e554a7e``, at four columns and in the grade,
the counts equalled those of ``147eb68`` in every trial, and every beat that
arrived was right. These runs are scratch work and not part of the bench.

Record runs
-----------

Four clean checkouts of ``e0c2531`` beside the lock (the RTL of ``e554a7e``
with the third ``area_reuse`` part, the ``late`` case and ``+late_vectors`` in
the bench) ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` for
``ame``, ``GRADE=1300``, ``GRADE=compact`` and ``GRADE=1500``, side by side at
the Makefile's eight threads. Each rebuilt its level from nothing, signed it
off and ran every project check on the same layout, in 52 to 65 minutes:

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks and sign-off: passed    (each of the four)

Every routed DEF differs from its level's layout of run 36, as the RTL
changed. Their digests keep the outline, pins, supply wiring and other lines
of run 36, and so of release 1.6, and their cells and nets are new. The
1.188 GHz macro that the 1.3 and 1.5 GHz runs built for ``make compare-lef``
equals ``ame``'s record layout byte for byte. ``runs/signoff.csv`` holds the
rows that the record runs wrote, ``runs/base_digest.csv`` the digests of the
four routed layouts, and the pictures in ``runs/`` are those of these
layouts.

=============== ========== ========= ========= ========== ======== ========= ===================
level           setup, SS  hold      power     drop, VDD  SLVT     spares    ``scan_en`` (clk)
=============== ========== ========= ========= ========== ======== ========= ===================
``ame``         +22.0 ps   +11.0 ps  41.71 mW  1.40%      3.76%    25.2 um   880.0 ps, 56.0 ps
``ame_1300``    +18.0 ps   +10.9 ps  45.32 mW  1.46%      5.85%    25.2 um   955.9 ps, 53.9 ps
``ame_compact`` +29.6 ps   +6.8 ps   41.40 mW  1.41%      4.30%    21.1 um   824.8 ps, 54.0 ps
``ame_1500``    +0.2 ps    +9.2 ps   53.96 mW  1.88%      12.77%   26.2 um   832.1 ps, 62.0 ps
=============== ========== ========= ========= ========== ======== ========= ===================

Setup and hold are sign-off's worst, hold at FF; the power goals are 51.1,
55.9, 42.1 and 55.6 mW. The ``scan_en`` column gives how long before a
capture edge ``scan_en`` must have settled at SS and how late after the last
old edge it may change at FF (``make scan-enable-budget``). Utilization after
routing is 57.2%, 57.6%, 71.5% and 59.7%, and wire length 304.3, 308.6, 308.8
and 323.0 mm.

The 1.5 GHz grade's worst setup path runs from ``scan_in[3]`` to the scan
input of ``u_datapath.u_fetch.select_window`` (+0.233 ps in ``func`` at SS),
and the derivative's worst hold path from ``scan_in[16]`` to the first
flip-flop of the ring chain, ``u_ring.copy[3][18]`` (+6.841 ps at FF). Against
run 36:

=============== ==================== ==================== ================== ================
level           synthesized cells    placed cells         setup, SS          hold, FF
=============== ==================== ==================== ================== ================
``ame``         32,408 to 33,228     38,982 to 39,967     +34.0 to +22.0 ps  +10.1 to +11.0 ps
``ame_1300``    33,230 to 34,079     39,843 to 40,995     +20.3 to +18.0 ps  +10.7 to +10.9 ps
``ame_compact`` 32,408 to 33,228     39,576 to 39,937     +38.4 to +29.6 ps  +10.6 to +6.8 ps
``ame_1500``    37,066 to 38,243     44,274 to 44,833     +12.0 to +0.2 ps   +7.0 to +9.2 ps
=============== ==================== ==================== ================== ================

The synthesized counts are sign-off's ``size`` figure and the placed counts
its ``placement`` figure on the routed layout, with scan, the clock tree,
repair and the spares. The registers went from 7,984 to 8,232 (8,661 to
8,909 in the 1.5 GHz grade), all 248 in the vector store: 232 in the four
added queue entries, the four written flags and 12 others.

Bench, coverage and mutants
---------------------------

The sign-off bench passed its twelve runs at each grade's period, the third
``area_reuse`` part and ``readout_reset +late_vectors`` among them (16 of 16
items in all four), and so did the gate-level runs. Coverage is 100% of lines
and branches in every level (1,151 lines and 400 branches, 1,208 and 425 in
``ame_1500``). Mutants: 96.7% of all and 95.0% of control mutants in every
level.

=============== ================================= =====================================
level           survivors                         set aside or proved by sign-off
=============== ================================= =====================================
``ame``         14 (all), 110 (control)           105 (control), proved equivalent
``ame_1300``    14 (all), 110 (control)           105 (control), proved equivalent
``ame_compact`` 14 (all), 110 (control)           105 (control), proved equivalent
``ame_1500``    14 (all), 106 (control)           3 (all), set aside by its rule
=============== ================================= =====================================

The draw differs from run 36's, whose survivors were 14 in every level and
105 (control) in ``ame_1500``. Mutant 105 of the three levels and 106 of
``ame_1500`` are both ``fill_arm`` stuck at 1 in ``reference_fetch``, the
mutant that run 36's draw numbered 104 and 105 and that the proofs of
``runs/31-mutant-105.rst`` cover. Mutant 110 is a new survivor:

::

  survivor 110 (control): rtl/vector_store.sv:371: core_reset_stage[1] stuck at 0 as the condition of 'area_state[a] <= AREA_FREE;', in the logic of u_store.area_state

In the mutated netlist the change lets only area 0's take win during a core
reset, so a pass that takes area 0 in the first cycle of a reset keeps it,
pending with its old tag and CU number. Run 36's draw held the same change as
mutant 109 (at line 351), and ``reset_sweep`` caught it in ``ame``,
``ame_1300`` and ``ame_compact``, because the read-out then picked the stale
area and gave wrong vectors. With the written flag the stale area is never
read out, and smaller CUs get by with the other three areas. It shows at the
ports only when a 64x64 CU follows such a reset: that CU's second pass never
finds a whole memory, the queue fills and the unit stops for good. Only
``reset_sweep`` resets in that cycle (three cycles after a candidate is taken,
in every configuration), and its next CU is an 8x8 CU.

The bench therefore gained ``+reset_areas`` (on ``reset_sweep``, commit
``629fcbd``): eight pairs of one-cycle resets, the second 0 to 7 cycles into
the ``queue`` case's 64x8 CU, each followed by the case's 64x64 CU, whose
result must come within its passes and 64 cycles of its candidate being
taken (6,936 cycles at four columns and 9,242 at three on the RTL,
6,939 and 9,245 in the grade). A copy of the RTL with the mutant's change
fails it at four and three columns and in the grade at both (``no result of
cu 7 (64x64) within 6976 cycles of its candidate after a core reset 3 cycles
into cu 6``). ``make mutants`` on ``2b79d7f`` reports the mutant caught
(3 min 23 s):

::

  110,control,caught,"test=reset_sweep,reset_areas","rtl/vector_store.sv:371: core_reset_stage[1] stuck at 0 as the condition of 'area_state[a] <= AREA_FREE;', in the logic of u_store.area_state"

``make bench-columns3`` ran the bench at three columns on the placed layouts
of the ``ame`` and ``ame_1500`` record runs, from a checkout whose RTL, bench,
design files and sign-off configurations equal those of ``e0c2531``. Each
passed its twelve runs: 12.000 cycles a subblock, and 171 and 174 cycles of
latency for an 8x8 candidate.

::

  PASS  bench        16 of 16 items passed, 44 s
  figures: bench_columns=3 bench_subblock_cycles=12 bench_latency_8x8_cycles=171 ...
  figures: bench_columns=3 bench_subblock_cycles=12 bench_latency_8x8_cycles=174 ...

Project checks
--------------

In all four: the layout check, the floorplan check of the routed layout (10
of 10), the spare check (40 clusters, 41 in the derivative, none in use), the
unit places against ``runs/unit_places.csv``, the scan shift through 17
chains, the four-state run, the delivered constraints at SS, TT and FF and the
check's failing case without drive lines, the timing views (no arc more than
1.0 ps optimistic) and the ``scan_en`` budget passed; the grades' abstract and
slices are equal to ``ame``'s (``make compare-lef``), and in ``ame_1500``
none of 157 clock-gate enables is reached from the 421 core input ports.

Every unit stands within 25 um of its recorded place, so
``runs/unit_places.csv`` stays as run 36 wrote it. The farthest are the core
reset synchronizer at 12.7 um (``ame``), 20.5 um (``ame_1300``) and 21.4 um
(``ame_1500``), and the ring node at 8.4 um in the derivative, whose centre
now stands 89.6 um from its pins. In ``ame``, ``ame_1300``, ``ame_compact``
and ``ame_1500`` the timing views are up to 8.3, 11.7, 4.9 and 7.7 ps
pessimistic at SS, and global route ended with 9, 6, 6 and 3 gcell edges over
the derated capacity, each with free tracks.

Record runs with ``+reset_areas``
---------------------------------

Four clean checkouts of ``765d3b0`` (the sources of ``e0c2531`` with
``+reset_areas`` on ``reset_sweep`` in every design file, the proofs and the
documents) ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` again
for the four levels, side by side at eight threads, in about 50 minutes each:

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks and sign-off: passed    (each of the four)

Each routed DEF equals the one of ``e0c2531`` byte for byte, and the rows the
runs wrote equal those in ``runs/signoff.csv``, so every layout figure above
holds for them. Mutant 110 is caught (``test=reset_sweep,reset_areas``) in
``ame``, ``ame_1300`` and ``ame_compact``, so their control score is 100%
(20 of 20); ``ame_1500`` keeps 95.0% with survivor 106, the ``fill_arm``
mutant. All mutants stay at 96.7% with survivor 14. These are the record runs
that the README names.

Proofs and CI
-------------

``make formal-queue`` (21 tasks, the expected fill trace among them, now
loading the twelfth entry at step 231) and the 39 tasks of ``make
formal-store`` passed on the RTL of ``e554a7e`` with the proofs of ``b517db3``
and ``d1710e0``. The store harness, the queue invariants and the CU lemmas
take the queue's depth from the RTL, and the drain bound is twelve cycles. The
old bound on how far a pass held behind a read-out reaches gave way to the
written flag: while a pass is written, its areas have the flag low and every
other area in use has it high, so no read-out starts on an area still being
written. Every vector store task proves at depth 2 (the drain and memory tasks
were at 4 and 8) and fails its induction step at depth 1.

On bad copies of the RTL, ``store_cu_target`` fails its induction step when
the read-out ignores the written flag, ``store_readout`` fails when the write
guard is tied off, and ``store_drain`` fails when the queue's head can stall,
where a search from reset also breaks the drain lemma at step 81. The scratch
simulation of the store harness that found the fault on ``b412942`` passes on
``e554a7e``. ``make formal-queue`` took 279 s, and ``make formal-store`` about
125 minutes of task time (58 for the miter of the ``fill_arm`` mutant), six
tasks at a time on a loaded machine.

CI on a fresh clone of ``5315349`` (the record's sources with the new proofs)
with an empty ``HOME`` passed 32 steps and failed none in 5 min 37 s. On a fresh clone of
``a2be0fd``, with ``+reset_areas`` and the second record, it passed 32 steps
in 5 min 8 s.

What stays open
---------------

- That no CU order with every port ready waits longer for an area than twelve
  entries hold rests on the specification's derivation and on the scratch
  runs above, not on a proof. The held-port statements of the interface were
  measured again, not proven.
- ``+late_vectors`` times its two-beat opening from the ports: it lands 8
  cycles inside a window of 16 at four columns, and the ports cannot show where
  a pass was placed, so a change of the pass timing by more than that would let
  the run pass without placing the pass behind the held read-out.
- The generator's fill-share check now runs within each part of the ``reuse``
  case, because a part's first CU has its fills taken before its candidate.
- The 1.5 GHz grade meets setup by +0.2 ps, on a path from ``scan_in[3]`` to a
  scan input in the functional mode; no ECO was run to widen it.
- The three-column design files still run ``+area_reuse`` and
  ``+late_vectors`` but not ``+full_queue``, and the vector store's proofs run
  at four columns only.
- No ECO or metal-only script or patch served run 36's layouts, so none was
  retired. No release has been cut from these layouts.
