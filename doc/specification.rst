Kimberlite-AME specification
============================

Kimberlite-AME (top module ``ame``) is the affine motion-vector resolution search
unit of the encoder core. It takes affine candidates from integer motion
estimation and costs each one at 1/16, 1/4 and integer precision. For every
candidate it reports the cost and the estimated bits of each precision, and for
every CU it reads out the subblock vectors of the best candidate at its best
precision. The unit is a flat hard macro on ASAP7, closed at 1.188 GHz at the
slow corner (SS, 0.63 V, 100 C), with about 50,000 standard cells and eight
single-port SRAMs. Faster grades of the same unit run at 1.3 and 1.5 GHz (see
Speed grades).

The ports, beat layouts and the outcome of every conflict at the ports are in
the interface description, "Kimberlite-AME interface". This document gives the
arithmetic, the schedule, the memories, the clocks and resets, and the physical
plan. Results are bit-exact against the reference model in ``model/``.

Arithmetic
----------

All vectors are 18-bit two's complement values in 1/16 sample units. Samples are
10-bit unsigned. ``>>`` is an arithmetic shift (rounding toward minus infinity),
and ``wrap18(v)`` is ``v`` reduced to 18 bits and read again as a signed value.

Precisions
~~~~~~~~~~

A candidate is costed in three passes, in this order:

===== ========= ======== ===============
pass  precision shift s  signalling bits
===== ========= ======== ===============
0     1/16      0        2
1     1/4       2        1
2     integer   4        2
===== ========= ======== ===============

The signalling bits are those of the affine AMVR flag and precision index in
H.266.

Rounding
~~~~~~~~

Each control-point vector component ``v`` and each predictor component is
rounded to the pass's precision as in the H.266 rounding process for motion
vectors, half toward zero, and wrapped to 18 bits:

.. code-block:: text

   round(v, 0) = v
   round(v, s) = wrap18( ((v + (1 << (s - 1)) - (v >= 0)) >> s) << s )

For example ``round(131071, 2)`` is ``131072``, which wraps to ``-131072``.

MVD bit estimate
~~~~~~~~~~~~~~~~

A 4-parameter candidate has two control points and a 6-parameter candidate has
three. For control point ``i`` and component ``c``:

.. code-block:: text

   e[i][c] = wrap18( round(mv[i][c], s) - round(pred[i][c], s) )
   d[0][c] = e[0][c]
   d[i][c] = wrap18( e[i][c] - e[0][c] )          i = 1, 2
   u[i][c] = d[i][c] >> s

The later differences are coded relative to the first, as in H.266. The bits of
one value ``u`` are the length of its signed Exp-Golomb code:

.. code-block:: text

   k       = (u > 0) ? 2u - 1 : -2u
   len(u)  = 2 * floor(log2(k + 1)) + 1

The estimate of a pass is the sum of ``len`` over the components of the
candidate's control points plus the pass's signalling bits. It is at most 224
and is carried in 8 bits.

Subblock vectors
~~~~~~~~~~~~~~~~

Subblock vectors are derived from the rounded control-point vectors ``cp`` of
the pass, as in the H.266 derivation of the motion vector array from affine
control-point vectors for luma, with ``W`` and ``H`` the CU width and height:

.. code-block:: text

   dHorX = (cp[1][0] - cp[0][0]) << (7 - log2 W)
   dVerX = (cp[1][1] - cp[0][1]) << (7 - log2 W)
   6-parameter:  dHorY = (cp[2][0] - cp[0][0]) << (7 - log2 H)
                 dVerY = (cp[2][1] - cp[0][1]) << (7 - log2 H)
   4-parameter:  dHorY = -dVerX
                 dVerY =  dHorX

The unit searches for uni-prediction, so the bandwidth fallback of H.266 is
decided by the uni-prediction rule:

.. code-block:: text

   bxWXh = ((max(0, 4 * (2048 + dHorX)) - min(0, 4 * (2048 + dHorX))) >> 11) + 9
   bxHXh = ((max(0, 4 * dVerX) - min(0, 4 * dVerX)) >> 11) + 9
   bxWXv = ((max(0, 4 * dHorY) - min(0, 4 * dHorY)) >> 11) + 9
   bxHXv = ((max(0, 4 * (2048 + dVerY)) - min(0, 4 * (2048 + dVerY))) >> 11) + 9
   fallback = !(bxWXh * bxHXh <= 165 && bxWXv * bxHXv <= 165)

Subblock ``(sx, sy)`` of the CU, counted in 4x4 units, has its vector at

.. code-block:: text

   x = fallback ? W / 2 : 4 * sx + 2
   y = fallback ? H / 2 : 4 * sy + 2
   mx = (cp[0][0] << 7) + dHorX * x + dHorY * y
   my = (cp[0][1] << 7) + dVerX * x + dVerY * y
   mv = clip3(-131072, 131071, (m + 64 - (m >= 0)) >> 7)     for m = mx and m = my

Interpolation
~~~~~~~~~~~~~

Each subblock is predicted with the H.266 6-tap affine luma filter. The filter
coefficients ``f[p][k]`` for phase ``p`` and tap ``k`` (taps at offsets -2 to +3)
are:

===== ==== ==== ==== ==== ==== ====
p     k=0  k=1  k=2  k=3  k=4  k=5
===== ==== ==== ==== ==== ==== ====
0     0    0    64   0    0    0
1     1    -3   63   4    -2   1
2     1    -5   62   8    -3   1
3     2    -8   60   13   -4   1
4     3    -10  58   17   -5   1
5     3    -11  52   26   -8   2
6     2    -9   47   31   -10  3
7     3    -11  45   34   -10  3
8     3    -11  40   40   -11  3
9     3    -10  34   45   -11  3
10    3    -10  31   47   -9   2
11    2    -8   26   52   -11  3
12    1    -5   17   58   -10  3
13    1    -4   13   60   -8   2
14    1    -3   8    62   -5   1
15    1    -2   4    63   -3   1
===== ==== ==== ==== ==== ==== ====

A subblock at CU position ``(4 sx, 4 sy)`` with vector ``(mvx, mvy)`` reads a
9x9 block of reference samples. Sample ``(i, j)``, for ``i, j = 0 .. 8``, lies at
window position

.. code-block:: text

   X = cu_x + 4 sx + (mvx >> 4) - 2 + i
   Y = cu_y + 4 sy + (mvy >> 4) - 2 + j
   S[j][i] = window[clip3(0, R - 1, Y)][clip3(0, 12 G - 1, X)]

where ``G`` is the window width in groups of 12 samples, ``R`` its height in
rows, and ``(cu_x, cu_y)`` the CU's position in the window. ``cu_x`` and
``cu_y`` may place the CU partly or wholly outside its window; every position
is clipped as above. The subblock is
clamped if any of its 81 positions lies outside the window, by position
alone, including positions whose filter coefficient is zero. With
``xf = mvx & 15`` and ``yf = mvy & 15``, and the H.266 shifts for 10-bit video
(2, 6 and 4):

.. code-block:: text

   h[j][c]    = (sum over k of f[xf][k] * S[j][c + k]) >> 2          j = 0 .. 8, c = 0 .. 3
   v[r][c]    = (sum over k of f[yf][k] * h[r + k][c]) >> 6          r = 0 .. 3
   pred[r][c] = clip3(0, 1023, (v[r][c] + 8) >> 4)

This is the separable form, which equals the H.266 cases for integer phases
because phase 0 is the identity scaled by 64. ``h`` and ``v`` fit in 16 bits.

Distortion and cost
~~~~~~~~~~~~~~~~~~~

The residual is ``D[r][c] = org[r][c] - pred[r][c]``. With the 4-point Hadamard
matrix ``M`` (rows ``+ + + +``, ``+ - + -``, ``+ + - -``, ``+ - - +``), the
transform is ``T = M D M^T`` and

.. code-block:: text

   satd(subblock) = (sum of |T[m][n]| + 1) >> 1                      (the sum is always even)
   satd(pass)     = sum of satd over the CU's subblocks               (at most 25 bits)
   cost(pass)     = satd(pass) + ((lambda * bits(pass) + 128) >> 8)   (27 bits)

Lambda is unsigned with 8 fractional bits and comes from the CU header.

Decisions
~~~~~~~~~

A candidate's best precision is the pass of least cost, the earlier pass on a
tie. The CU's best is the candidate whose best cost is strictly less than that of
every earlier candidate of the CU, so the first candidate is always a new best.
Equivalently, the CU's best pass is the first pass in pass order that reaches the
least cost of the CU. Its subblock vectors are read out after the CU's last
result.

Schedule
--------

A pass is one candidate at one precision. Its subblocks go in raster order, and
each subblock needs nine reference rows of nine samples. With ``COLUMNS`` = 4,
one row is read each cycle and each interpolation column filters one output
column, so a subblock takes nine cycles. With ``COLUMNS`` = 3, columns 0 to 2
filter output columns 0 to 2 during the nine row cycles, and the three share the
horizontal work of output column 3 in three further cycles. The vertical filter,
residual and Hadamard coefficient of output column 3 then use column 2's idle
cycles and slice, so a subblock takes twelve cycles.

Passes follow each other with no idle cycle across precision, candidate and CU
boundaries, provided that the window and the original of the next CU are in
place (see the interface description). The next candidate is rounded, and its
first vectors made, while the current one runs.

Latency
~~~~~~~

The latency of a candidate is counted from the cycle in which it is taken on
the candidate port to the first cycle in which its result beat is valid, on an
idle unit whose window and original are in place.

================================== ============ ============
item                               4 columns    3 columns
================================== ============ ============
acceptance to first row read       at most 8    at most 8
row reads, 8x8 CU (4 x 3 passes)   108          144
last row read to result beat       at most 26   at most 26
total                              at most 142  at most 178
limit                              150          190
================================== ============ ============

Throughput
~~~~~~~~~~

At 9 cycles a subblock and 1.188 GHz, three precisions of 16 samples each take
9 cycles, so the unit searches 2.11 G luma samples a second. Three precisions of
every sample of 2160p60 (498 M samples a second) need 12.7 cycles a subblock,
which 3 columns also meet.

Memories
--------

============================ ====================== ======================================================
memory                       macro                  use
============================ ====================== ======================================================
reference A0, A1, B0, B1     4 x fakeram_256x128    two windows (A, B), each in two banks
original 0, 1                2 x fakeram_256x128    the CU's original, rows 0 and 1 of each subblock in bank 0, rows 2 and 3 in bank 1
vector 0, 1                  2 x fakeram_256x64     subblock vectors of the pass under test and of the best pass
============================ ====================== ======================================================

Reference windows
~~~~~~~~~~~~~~~~~

A window holds ``G`` groups by ``R`` rows (``G`` = 1 to 7, ``G R`` at most 512).
Word ``n = r G + g`` holds group ``g`` of row ``r`` (samples ``12 g`` to
``12 g + 11``) and lies in bank ``(g + r) mod 2`` at address ``n >> 1``. Words
``2a`` and ``2a + 1`` are always in different banks, so every address of a bank
holds one word. A nine-sample row at any offset lies within two neighbouring
groups, which lie in different banks, so one row is read from both banks in one
cycle.

Where the nine positions of a row reach past the window, the fetch unit reads
the nine samples starting at ``a = clip3(0, 12 G - 9, X0)`` and replicates the
edge sample, with ``X0`` the row's first position. The encoder sizes the window
to cover the CU and the spread that it allows. A CU of width ``w`` inside ``12 G`` samples
leaves ``12 G - w - 5`` samples for integer motion and vector spread. Typical
shapes are 3 x 21 for an 8x8 CU with 4 samples of spread (63 words) and 7 x 73
or 6 x 85 for a 64x64 CU.

Original
~~~~~~~~

The original memory holds one CU of up to 64x64 samples. Subblock ``k`` (raster
order in the CU) has rows 0 and 1 in bank 0 and rows 2 and 3 in bank 1, both at
address ``k``. Each bank is read once a subblock. The next CU's original is
written behind the reads of the current CU's last pass: address ``k`` may be
written once the last pass has read it, or at once where ``k`` lies beyond the
current CU.

Subblock vectors
~~~~~~~~~~~~~~~~

Each vector memory is two areas of 128 words (one area per half). A CU of up to
128 subblocks uses one area per pass, and a CU of 256 subblocks uses both areas
of one memory. A pass writes its vectors to an area of its own, and when its
cost makes it the CU's best, that area becomes the best area and the previous
best area is freed. The best area is read out once the CU's last result is
presented, without waiting for that result to transfer, while the next CU
runs. Its read-out also waits until the best pass has written its last
vector, which takes longer than the result only while the vector port is
held. An area is free again when the read-out has read its last word, unless
a pass has taken it meanwhile.

A queue of twelve entries holds the vectors of the running passes until each
pass has an area and its words may be written. A pass takes a free area. When
none is free, it takes an area under read-out (for a CU of 256 subblocks, a
memory whose two areas are each free or under read-out, a wholly free memory
first), but only in the cycle after a vector beat has transferred, so that no
pass is placed behind a read-out that a held vector port has stopped. Each
write of such a pass waits until the read-out has read the word that it
replaces. A pass writes one vector a subblock and the read-out reads one word a
cycle while the vector port takes its beats, so a pass behind such a read-out
waits for no word unless the port is held after the pass has been placed. A
pass that finds no area waits.

The queue's depth covers the longest wait for an area with every port ready
and every fill in time. It occurs for a 64x64 CU that follows two
one-candidate 8x8 CUs behind a 64x64 CU. The 8x8 CUs' best areas can lie in
different memories, so the 64x64 CU's first pass is placed only once the 64x64
read-out has read its last word and the next read-out has started. Counted from
the first 8x8 CU's first subblock, that read-out starts after 20 cycles (23 in
the 1.5 GHz grade) and reads its 256 words one a cycle, except that each write
to the same memory takes a read cycle. The 8x8 passes write 24 vectors, so the
pass is placed within 305 cycles, while its vectors begin to arrive after the
216 cycles of the 8x8 passes, one a subblock. The wait is therefore at most 89
cycles, ten subblocks at four columns, and the queue holds twelve. At three
columns the 8x8 passes take 288 cycles, and the wait is shorter.

Clocks and resets
-----------------

========== ========= ========================= ============================
clock      period    uncertainty               domain
========== ========= ========================= ============================
clk        841.7 ps  25 ps setup, 8 ps hold    the whole search pipeline
ring_clk   10 ns     300 ps setup, 8 ps hold   the register ring node
========== ========= ========================= ============================

The clocks are asynchronous. In scan shift both run at 10 ns. The only
crossings are the two reset synchronizers (each in its own domain) and the two
four-phase handshakes of the ring node. Each crossing has a bounded
``set_max_delay`` and no hold check.

The core does not depend on ``ring_clk`` and works with the ring clock
stopped. With ``clk`` stopped the ring node still forwards and answers flits,
with the last snapshot, and a clear stays pending until ``clk`` runs again.

Each reset is asserted asynchronously from outside and passes through a
two-flop synchronizer in its own domain (``sync_two_flop``). Every register then
uses the synchronized reset synchronously, through a pipelined reset tree of two
further register stages. No flip-flop has an asynchronous reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` alone drops all work in flight: candidates, passes, a partly taken
fill, queued results and a read-out in progress. Afterwards the candidate port
drops candidates until the next CU header, and each fill port drops beats until
a marked first beat whose CU tag matches an accepted header that waits for that
fill. A CU whose header arrived before the reset produces no result. The
core's four counts return to zero, and the ring shows them once the next
snapshot has crossed. The ring keeps running, and the core half of each
handshake returns to idle as described below.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` alone returns the ring registers to their defaults (interface
description, "Register ring") and leaves the core running. The core keeps counting.

Handshakes
~~~~~~~~~~

Counts cross from the core to the ring, and the clear command from the ring to
the core, by four-phase request and acknowledge handshakes. The sender holds its
data stable while its request or the acknowledge is high, and each side waits
for the other's level before it moves.

The core sends a snapshot of its four counts whenever the previous handshake
has ended. A core reset can be shorter than a ring cycle, so the ring might
never see the request fall. The held snapshot is therefore not reset, and after
a core reset the core keeps its request low and its data unchanged for 64 core
cycles, before it waits for the acknowledge to be low and starts again. A ring reset returns the ring's acknowledge and clear
request to low, and the ring then waits three ring cycles, until its
synchronized copy of the core's request is current, before it takes a snapshot
or raises a clear. A clear is raised only between snapshots, and the core sends
no snapshot while its clear acknowledge is high. Because each side waits for the other's level, no transfer is
lost or repeated.

A core reset ends at the fourth rising edge of ``clk`` after ``rst_n`` rises, and
the 64 quiet cycles follow. At 1.188 GHz they last 53.9 ns, more than five ring
cycles, so by their end the ring has dropped the acknowledge of any earlier
snapshot, and the core acts at the 68th rising edge after ``rst_n`` rises. At
1.3 and 1.5 GHz they last 49.2 and 42.7 ns. The ring can take up to about 42 ns
to drop that acknowledge (three ring cycles until its copy of the request is
current, one more to drop it, and the core's synchronizer), so in these grades
the core acts at the 68th edge or at the first later edge at which it sees the
acknowledge low. The count stays 64 in every grade, because the first snapshot
after a reset carries the stall cycles counted during the quiet cycles, which
the testbench bounds at 63. If the ring's clear request has reached the core by then, for
example from a clear written during the reset, the core takes the clear at that
edge. Otherwise it sends its first snapshot, which holds the counts as they
stood before that edge.

After a clear, the core zeroes its counts and marks the next snapshot as the
first after a clear. The ring keeps its clear-pending status until a snapshot
so marked has arrived.

Counts and clears
~~~~~~~~~~~~~~~~~

Each count event adds one to its count at a rising edge of ``clk``. A clear
taken at an edge zeroes the counts at that edge, and an event that falls at the
same edge counts as the first event after the clear, so its count is 1. The
base macros of releases 1.0 to 1.2 lose such an event, so their count is 0
after the clear. The metal-only revisions of release 1.2 and every later release
count it.

A core reset zeroes the counts, whatever events fall in its cycles. The
reference model has no counts.

Scan and clock gating
---------------------

Scan is full. Flip-flops are replaced by scan flip-flops after the floorplan and
stitched by location after the first global placement into sixteen balanced
chains on ``clk`` and one on ``ring_clk``. Once the clock tree is built, each
chain is stitched again in the order of the tree's leaves, so that few hops
join flip-flops on different leaves. No chain mixes clocks, and none ends
on the first stage of a synchronizer. The scan ports stand in the RTL with their
outputs tied low.

Every unit gates the clocks of its pipeline registers on their enables through
``clock_gate`` (ASAP7 ``ICGx1``, LVT in the layout), whose test enable is
``scan_en``. Each memory wrapper gates the memory's clock in the same way, on
the memory's own enable, so a memory sees a clock edge only in a cycle that
reads or writes it.

Timing budget
-------------

The filter trees are the critical paths. A stage has about 640 ps of logic at
the slow corner:

============================================== ========
item                                           ps
============================================== ========
period                                         841.7
setup uncertainty                              -25
scan flip-flop clock to output                 -80
setup time                                     -20
5% OCV on data and clock                       -42
skew between gated and free branches           -35
logic                                          about 640
============================================== ========

Each filter has three pipeline stages, or four where that budget is not met,
within the latency budget above. Flip-flops and clock buffers are LVT. SLVT is
used for the filter and Hadamard trees and must stay at or below 28% of the
cells.

Speed grades
------------

The unit is built in three speed grades with the same function, ports, beat
layouts, bench and memories. ``ame`` runs at 1.188 GHz (841.7 ps) and
``ame_1300`` at 1.3 GHz (769.2 ps) from the same RTL. ``ame_1500`` runs at
1.5 GHz (666.6 ps) and adds register stages to the RTL, which stand behind the
package parameter ``DEEP_PIPELINE`` (set by the macro definition
``AME_DEEP_PIPELINE`` in the grade's design files). With the parameter clear the
RTL elaborates exactly as in the other grades.

At 666.6 ps a stage has about 470 ps of logic at the slow corner:

============================================== ========
item                                           ps
============================================== ========
period                                         666.6
setup uncertainty                              -25
scan flip-flop clock to output                 -80
setup time                                     -20
5% OCV on data and clock                       -33
skew between gated and free branches           -35
logic                                          about 470
============================================== ========

The other grades' RTL, timed at 666.6 ps in ame's floorplan, misses in two
families. The filter and Hadamard trees need about 520 to 560 ps, which is more
than a stage holds at any Vt mix within the SLVT limit. The handshake and fill
inputs reach clock-gate enables through logic: such an input arrives 340 or
420 ps after the clock at the port registers, and a gate's clock pin is about
145 ps earlier in the tree than a register's, so an enable has no room for
logic behind a port. The grade therefore adds three register stages to the
datapath and takes every core input off the clock-gate enables:

.. list-table::
   :header-rows: 1
   :widths: 18 44 9 9 20

   * - unit
     - change
     - 4 columns
     - 3 columns
     - latency item
   * - interpolation_column
     - horizontal sum: two registered partial sums
     - +1
     - +1
     - last row read to result beat
   * - interpolation_column
     - vertical sum: two registered halves, the rounding constant in the first
     - +1
     - +1
     - last row read to result beat
   * - interpolation_column
     - vertical taps 2 and 3 held as radix-4 digits, recoded when loaded once a subblock
     - 0
     - 0
     - none
   * - residual_hadamard
     - coefficient magnitude: two registered pair sums
     - +1
     - +1
     - last row read to result beat
   * - original_store
     - each read made two cycles after its request, with the address copied at the request
     - 0
     - 0
     - none
   * - reference_fetch
     - fill beat in port registers, with the tag compare, count and write gate from them
     - 0
     - 0
     - none (the window is in place)
   * - original_store
     - fill beat in the hold registers at the port, with the tag compare one cycle later
     - 0
     - 0
     - none (the original is in place)
   * - pass_sequencer
     - intake, slot, predictor and estimate gates open while the port is ready for their kind of beat
     - 0
     - 0
     - none
   * - vector_store
     - ``vector_ready`` only in the beat register's D
     - 0
     - 0
     - none
   * - cost_compare
     - ``result_ready`` only in the beat register's D
     - 0
     - 0
     - none

No input port of ``clk`` reaches a clock-gate enable. A port register's gate
opens on registered state (the port's own registered ready, or a beat
waiting), and the handshake only selects between hold and load in the
registers' D.

Every fixed delay that follows the datapath's latency moves with the two
column stages. The original store makes each read two cycles after its
request, so that the residual unit loads the next subblock's original after
the last prediction row of the current one at three columns, and original
reads fall within ``t + 14`` of a job at ``t``. The sequencer's limit for the
next CU's original writes follows the last pass's jobs by 15 cycles instead of
13. A pass's SATD reaches the cost compare 16 cycles after its last row read
at four columns and 21 at three (at most 23), three cycles later than in the
other grades. The residual unit's queue of four job descriptors is enough,
since at most three jobs are in flight. The added registers of the columns and
of the Hadamard coefficients belong to their column's bit slice.

Latency of the grade, counted as in the latency table above:

================================== ============ ============
item                               4 columns    3 columns
================================== ============ ============
acceptance to first row read       at most 8    at most 8
row reads, 8x8 CU (4 x 3 passes)   108          144
last row read to result beat       at most 29   at most 29
total                              at most 145  at most 181
limit                              150          190
================================== ============ ============

At the ports the grade is the other grades' unit with a longer pipeline. The
results and vectors are bit-exact, a subblock still takes 9 cycles (12 at three
columns), which at 1.5 GHz is 2.67 G luma samples a second, and a result beat
comes three cycles later on an idle unit (136 cycles for an 8x8 candidate at
four columns, 174 at three). Every port takes and drops the same beats in the
same order, with these differences in when it is ready:

- ``ref_fill_ready`` falls after every beat that can be a fill's last, which
  before the first word of a one-word fill is every beat, and
  ``org_fill_ready`` stays low while a taken beat is compared. The interface
  description gives both rules for every fill size (section "Fill sizes").
- ``ref_filled``, ``org_filled`` and ``org_written`` reach the sequencer one
  cycle later, so a CU whose window or original arrives last starts one cycle
  later.

``cand_ready``, ``result_valid`` and ``vector_valid`` follow the same rules as
in the other grades. The 64 quiet cycles after a core reset are kept (see
Handshakes).

Floorplan
---------

The die, which is the outline that the chip sees, is a 3:2 rectangle (longer
side east-west). The core inside it is sized so that cells and macros fill 52% of
it at the synthesis of the frozen RTL: with 5,009 um2 of cells and 9,831 um2 of
macros it is 206.928 x 137.970 um. The core starts 2.16 um from the south and west
edges, which keeps the rows and the memories' M4 pins on the track grid, and ends
four rows (1.08 um) below the north edge. The die is then 211.815 x 141.210 um
(29,911 um2), and the core ends 2.727 um from its east edge.

The six 256x128 memories (16.7 x 84 um) stand in a row along the south edge, in
pairs whose pin edges face each other across a 15 um channel: the reference
pairs at the west end, where the fills enter, and the original pair in the
middle, under the residual logic. The two 256x64 memories are stacked at the
east edge with their pins facing west. A gap in the row at the middle of the
south edge takes the clock, ring and scan pins and the clock trunk. Data flows
from west to east: fetch over the reference channels, then the column slices,
then residual and Hadamard over the original pair, then cost compare near the
result pins.

============== ======================================
edge           pins
============== ======================================
north          candidate interface
west           reference fill, original fill
east           result and vector interfaces
south          clocks, resets, ring, scan
============== ======================================

Each interpolation column has a horizontal slice that holds its filter,
residual and Hadamard registers. Within a slice each pipeline register is a
vertical stack with its bits in order, and the stacks follow the data from west
to east. The row Hadamard crosses the slices once, and coefficient ``k`` stays
in slice ``k``. A placement script finds the slice registers by name and places
them before global placement, and the floorplan check measures after routing
and final repair that each one still sits in its slice.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``ame_compact``) is the same RTL, constraints and
targets in a smaller slot. Its core is sized as above at 65%: 185.058 x
123.390 um (22,834 um2), with the same margins, so the die is 189.945 x
126.630 um (24,053 um2) and the core ends 2.727 um from its east edge. The
floorplan keeps the data flow of the 1.188 GHz macro and only changes what
the width forces.

The memory row is 84 um tall against a core of 123.4 um, so a single row is
still the only arrangement, and it leaves a band of rows 38.3 um tall above
it (52.9 um in the 1.188 GHz macro). Its width must hold seven memory
columns of 16.72 um (the two stacked vector memories count as one), three
pin channels of 15 um and one back gap of 2.16 um between the reference
pairs, 164.2 um in all. That leaves 20.9 um of the 185.1 um core, where the
1.188 GHz macro has a 20 um pin gap and a 22.7 um channel before the vector
memories. Both cannot fit, so the clock, reset, ring and scan pins move into
the channel before the vector memories, whose pins face west into it, and
the original pair follows the reference pairs two row halos (2.16 um) apart.
Pin channels narrower than 15 um were not taken, because the bottom of the
first reference channel already holds the 1.188 GHz macro's worst global
route edges.

================== ============== ==========================================
memory             x (um)         pins face
================== ============== ==========================================
reference A        2.16, 33.88    each other across a 15 um channel
reference B        52.76, 84.48   each other across a 15 um channel
original           103.356,       each other across a 15 um channel
                   135.076
vector 0, 1        170.478        west, stacked at y 2.16 and 46.32
================== ============== ==========================================

The channel before the vector memories is 18.68 um wide. It holds the vector
store's pin escapes, the 108 south pins and the clock trunk, which rises
from ``clk`` at its east side to the band. The four column slices fill the
upper 80% of the band from the west edge to the east side of the original
pair (151.8 um), each 29 rows (7.83 um) tall, and the lowest fifth stays for
the fetch and select logic. The power grid, its pitches and the M7
reservation are those of the 1.188 GHz macro.

Every pin keeps its edge and its order along the edge. The release pin table
is stretched onto the span of each edge below and put on the same M4 and M5
tracks, at least 0.096 um apart as in the table:

======= ====================== ======================
edge    1.188 GHz macro (um)   compact derivative (um)
======= ====================== ======================
north   106.0 to 209.7         95.0 to 188.0
west    88.2 to 139.1          88.2 to 124.5
east    90.3 to 139.1          90.3 to 124.5
south   103.2 to 119.1         153.0 to 169.0
======= ====================== ======================

The north span follows the die's width, the west and east spans end 1 um
below the core's top as in the 1.188 GHz macro, and the south span lies in
the channel before the vector memories. The spare grid is 9 x 7 targets
(8 x 6 in the 1.188 GHz macro), because the memory row takes a larger share
of the smaller core and the targets that fall on memories are dropped.

The area budget gives each unit's cells (``make unit-area``, 5,024 um2 in
all) the rows of its region:

========================= ========== ====================================== =========== ========
region                    rows (um2) units                                  cells (um2) density
========================= ========== ====================================== =========== ========
band above the memories   7,020      column slices, residual and Hadamard,  3,962       56%
                                     sequencer, estimator, subblock
                                     vectors, cost compare
reference channels A, B   2,178      reference fetch                        394         18%
original channel          1,089      original store                         62          6%
pin and vector channel    1,401      vector store, ring node,               600         43%
                                     synchronizers
all rows                  11,688                                            5,024       43%
========================= ========== ====================================== =========== ========

The 1.188 GHz macro has 17,399 um2 of rows (29% at synthesis). The channels'
spare rows take the scan flip-flops' extra area, clock and hold buffers and
the spares, which bring the placed cells to about 5,800 um2. The ring node
has no region of its own. Its place in each level is given below.

Unit places
~~~~~~~~~~~

A signed-off layout keeps the places of its units until its level is signed
off again, so each level's places are those of its routed layout of run 36
(``runs/36-readout.rst``). The 1.3 and 1.5 GHz grades have the floorplan,
die, pins and slice rectangles of the 1.188 GHz macro, and their units stand
where the 1.188 GHz macro's stand.

A unit is the first level of the hierarchy, and the second inside the
datapath. Synthesis keeps the hierarchical name only on registers, clock
gates and tie cells, so every other cell is counted with the unit of the
nearest named cell along signal nets of at most 24 pins. About 600 to 700
cells (2% of the cell area) reach no unit that way and are left out. Most are
clock tree buffers, whose nets are not followed, and the rest are tie cells
and buffers on larger nets. A unit's centre is the area-weighted centre of its
cells, and its core box leaves out 2.5% of its area at each side, so it holds
at least 90% of it. ``make unit-places`` measures both on a routed layout
(``scripts/unit_places.tcl``), and ``runs/unit_places.csv`` holds them for the
four layouts of run 36, with each unit's bounding box.

The channels lie below the memories' tops (y 86.16 um) and the band above
them. Coordinates are in um from the die's south-west corner:

==================== ============================ ============================
region               1.188, 1.3 and 1.5 GHz       compact derivative
==================== ============================ ============================
reference channel A  x 18.88 to 33.88             x 18.88 to 33.88
reference channel B  x 69.48 to 84.48             x 69.48 to 84.48
pin gap              x 101.20 to 121.18           none
original channel     x 137.90 to 152.90           x 120.08 to 135.08
vector channel       x 169.62 to 192.35           x 151.80 to 170.48, the pin
                                                  and vector channel
band                 y 86.16 to 140.13            y 86.16 to 125.55
slice ``k``          10.53 um tall, slice 0 at    7.83 um tall, slice 0 at
                     the top, x 2.16 to 169.62    the top, x 2.16 to 151.80
==================== ============================ ============================

In the floorplan of the grades the units stand as follows. The core box is
that of the 1.188 GHz macro:

=========================== ============ ============ ============= ============ ==========================================
unit                        centre,      centre,      core box x    core box y   region
                            ``ame``      ``ame_1300``
=========================== ============ ============ ============= ============ ==========================================
``u_datapath.u_fetch``      34.3, 58.4   34.7, 63.0   4.1 to 92.1   9.9 to 98.7  reference channels A (55%) and B (7%),
                                                                                 and the band's foot above them
``u_datapath.u_column[0]``  43.0, 131.0  44.3, 131.8  4.0 to 85.6   102.7 to     slice 0 and part of the slices below it,
                                                                    139.2        west of x 86
``u_datapath.u_column[1]``  47.5, 122.7  47.0, 122.8  4.7 to 86.6   111.4 to     slice 1 and the top of slice 2, west of
                                                                    128.7        x 87
``u_datapath.u_column[2]``  48.0, 112.3  47.3, 112.8  4.7 to 86.6   107.9 to     slice 2, west of x 87
                                                                    117.9
``u_datapath.u_column[3]``  49.8, 101.8  48.8, 101.9  4.7 to 89.0   97.3 to      slice 3, west of x 89
                                                                    107.6
``u_datapath.u_residual``   140.5, 115.7 140.6, 115.8 86.6 to 175.2 98.1 to      slices east of the columns, over the
                                                                    136.5        original pair
``u_datapath.u_original``   119.2, 82.9  116.1, 87.1  65.7 to 178.4 53.6 to 96.0 original channel (42%) and vector channel
                                                                                 (6%), and the band's foot over the pin
                                                                                 gap and original pair
``u_sequencer``             125.9, 107.9 127.2, 107.7 89.2 to 156.7 75.5 to      middle of the band, over the pin gap and
                                                                    139.5        the original pair, 6% in the original
                                                                                 channel
``u_estimator``             122.4, 125.7 123.3, 125.2 99.7 to 144.8 104.4 to     north of the band, over the pin gap and
                                                                    138.4        the original pair
``u_vectors``               115.3, 84.7  114.2, 83.1  102.7 to      64.9 to      pin gap (45%) and the band's foot above
                                                      140.0         101.1        it
``u_compare``               187.3, 117.6 187.7, 116.6 161.4 to      93.0 to      east end of the band, beside the result
                                                      207.5         133.8        pins
``u_store``                 181.8, 74.6  175.6, 76.9  170.2 to      49.0 to 93.3 vector channel (79%) and the band's foot
                                                      190.9                      above it
``u_ring``                  82.3, 108.3  83.6, 108.1  61.2 to 106.6 3.4 to 130.8 band over reference B and the pin gap,
                                                                                 7% in the pin gap
``u_core_sync``             150.0, 116.9 149.4, 94.8  111.5 to      4.2 to 125.1 band over the original pair, 7% in the
                                                      158.9                      pin gap, both flip-flops near x 154,
                                                                                 y 124 (x 155, y 104 in ``ame_1300``)
``u_ring_sync``             110.3, 3.2   108.9, 4.1   108.4 to      2.3 to 4.7   pin gap, beside ``ring_rst_n``
                                                      110.9
=========================== ============ ============ ============= ============ ==========================================

In the compact derivative:

=========================== ============ ============= ============ ==========================================
unit                        centre       core box x    core box y   region
=========================== ============ ============= ============ ==========================================
``u_datapath.u_fetch``      33.5, 56.8   4.0 to 82.2   8.2 to 108.7 reference channels A (52%) and B (19%),
                                                                    and the band's foot above them
``u_datapath.u_column[0]``  42.0, 118.9  4.3 to 82.2   98.4 to      slice 0 and part of the slices below it,
                                                       124.6        west of x 83
``u_datapath.u_column[1]``  44.7, 112.2  3.9 to 80.7   107.1 to     slice 1, west of x 81
                                                       116.8
``u_datapath.u_column[2]``  44.1, 104.6  3.8 to 80.7   100.6 to     slice 2, west of x 81
                                                       108.4
``u_datapath.u_column[3]``  46.3, 96.4   4.7 to 82.2   91.7 to      slice 3, west of x 83
                                                       100.6
``u_datapath.u_residual``   127.7, 106.5 82.2 to 164.1 91.7 to      band east of the columns, over the
                                                       121.9        original pair
``u_datapath.u_original``   110.6, 83.4  35.8 to 159.5 43.6 to 98.1 band's foot from reference B to the
                                                                    original pair, 19% in the original
                                                                    channel and 15% in the pin and vector
                                                                    channel
``u_sequencer``             115.9, 96.2  72.3 to 157.5 63.0 to      band over reference B and the original
                                                       124.9        pair, 8% in reference channel B, 7% in
                                                                    the original channel and 4% in the pin
                                                                    and vector channel
``u_estimator``             103.9, 109.9 77.3 to 135.3 89.5 to      band over reference B and the original
                                                       124.1        pair, 1% in reference channel B
``u_vectors``               126.4, 49.6  103.3 to      16.6 to 88.4 original channel (92%), 2% in the pin and
                                         135.0                      vector channel
``u_compare``               167.8, 107.4 100.1 to      83.0 to      east end of the band, over the pin and
                                         185.8         123.5        vector channel and the vector memories,
                                                                    3% in the pin and vector channel
``u_store``                 161.9, 44.4  154.1 to      21.5 to 68.4 pin and vector channel (99.7%)
                                         169.0
``u_ring``                  80.0, 32.4   71.2 to 156.1 2.6 to 62.8  reference channel B (92%), 5% in the pin
                                                                    and vector channel and 1% in the
                                                                    original channel
``u_core_sync``             155.7, 114.1 155.0 to      112.5 to     band above the pin and vector channel,
                                         158.2         114.6        both flip-flops near x 156, y 114
``u_ring_sync``             152.2, 3.0   81.7 to 161.1 2.3 to 3.6   pin and vector channel (87%), beside
                                                                    ``ring_rst_n``, 9% in reference
                                                                    channel B
=========================== ============ ============= ============ ==========================================

The ring node's 71 pins (``ring_*``) stand on the south edge, at x 103.8 to
111.0 in the grades and x 153.6 to 160.8 in the compact derivative. The ring
node has no region, and its paths run on the 10 ns ring clock with 5 ns port
budgets, so timing-driven placement has no reason to draw it toward its pins.
In the grades it stands in the band over reference B and the pin gap, 111 um
from the pins' centre (108 um north, 24 to 25 um west). In the compact
derivative the pins stand in the pin and vector channel, and global placement
put the ring node in reference channel B, 84 um from the pins' centre (77 um
west, 32 um north). The area budget above counted it in the pin and vector
channel, where it does not stand.

The floorplan gives the ring node no region, and the compact derivative's
layout was signed off with its ring node in this place. Moving the ring node
changes the placement and every mask, so it waits for the next full-layer
revision of the derivative. That revision will give the ring node a placement
region near its pins, in the pin and vector channel beside the vector store or
in the band's foot above it (its 285 um2 of cells need about 500 um2 of rows
at 60%), and the recorded places of the derivative will then be written again
from its new layout.

``make check-places`` holds a routed layout to these places: every unit's
centre must lie within 25 um of the recorded centre of its level. The
tolerance is above the 22.1 um by which the 1.3 GHz grade's core reset
synchronizer (9 cells) stands from the 1.188 GHz macro's. Every other unit of
the two grades lies within 6.6 um of the other's.

The 1.5 GHz grade adds register stages (see Speed grades), and nothing in
placement holds its ring node at the place above. Its first placed layout
(``runs/27-grade-1500-start.rst``, the other grades' RTL at 666.6 ps) put the
ring node at the east end of the band (centre 177.3, 89.8), 96.8 um from the
1.188 GHz macro's place. In the grade's layout of run 36 every unit but the
core reset synchronizer stands within 12.7 um of the 1.188 GHz macro's centre,
the ring node 12.2 um (86.3, 96.8) and 99.1 um from its pins. The core reset
synchronizer's 16 cells stand 23.9 um away (154.2, 93.4), with both flip-flops
near x 152, y 95. The grade is held to its own recorded places, which
``runs/unit_places.csv`` holds with those of the other levels.

Power and routing
-----------------

Signals use M1 to M7. Every third M7 track is kept free for nets of the level
above by a routing blockage on each reserved track. The grid has M1 and M2
rails, M5 and M6 straps (M5 also over the memories, whose supply pins are on
M4), and M8 and M9 straps. M8 straps lie over M6 straps at a common pitch, so
their via stacks land on M7 between reserved tracks. The block's supply pins
are the M9 straps. Static drop must stay within 3% on each rail, with 3 mW for
each 256x128 memory and 2 mW for each 256x64 memory.
