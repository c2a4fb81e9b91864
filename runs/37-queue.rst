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
