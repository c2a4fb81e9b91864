Kimberlite-AME interface
========================

Every data interface is valid/ready on ``clk``. A beat transfers in a cycle in
which valid and ready are both high at the rising edge. A source must hold valid
and its data until the beat transfers. An interface's port budget applies to all
of its ports, so ``cand_ready`` has the 340 ps output budget of the candidate
interface and ``result_ready`` the 340 ps input budget of the result interface.

Ports
-----

======================= ===== ======= ======== ================================================
port                    dir   width   edge     meaning
======================= ===== ======= ======== ================================================
clk                     in    1       south    core clock, 841.7 ps
rst_n                   in    1       south    core reset, active low, asynchronous assertion
ring_clk                in    1       south    register-ring clock, 10 ns
ring_rst_n              in    1       south    ring reset, active low, asynchronous assertion
cand_valid              in    1       north    candidate or CU header beat valid
cand_ready              out   1       north    beat taken
cand_data               in    160     north    candidate or CU header
ref_fill_valid          in    1       west     reference window beat valid
ref_fill_ready          out   1       west     beat taken
ref_fill_data           in    128     west     one word of a reference window
org_fill_valid          in    1       west     original beat valid
org_fill_ready          out   1       west     beat taken
org_fill_data           in    128     west     two rows of one subblock of the original
result_valid            out   1       east     result beat valid
result_ready            in    1       east     result beat taken
result_data             out   160     east     costs of one candidate
vector_valid            out   1       east     vector beat valid
vector_ready            in    1       east     vector beat taken
vector_data             out   64      east     one subblock vector of the CU's best pass
ring_in_valid           in    1       south    ring flit valid, on ring_clk
ring_in_data            in    32      south    ring flit
ring_out_valid          out   1       south    ring flit valid, on ring_clk
ring_out_data           out   32      south    ring flit
ring_node_id            in    3       south    this node's ring address (strap)
scan_en                 in    1       south    scan shift enable
scan_in                 in    17      south    scan chain inputs (16 on clk, 1 on ring_clk)
scan_out                out   17      south    scan chain outputs, tied low until scan insertion
======================= ===== ======= ======== ================================================

Candidate port
--------------

The candidate port carries two kinds of beat, told apart by bit 159. A CU
header comes first, followed by the CU's candidates, the last of them marked.

CU header (bit 159 = 1):

=========== ======= ==============================================================
bits        field   meaning
=========== ======= ==============================================================
1:0         log2w   CU width: 8 << log2w (8 to 64)
3:2         log2h   CU height: 8 << log2h
6:4         groups  window width in 12-sample groups, 1 to 7
13:7        rows    window height in rows, 1 to 127, with groups x rows at most 512
20:14       cu_x    CU position in the window, samples
27:21       cu_y    CU position in the window, rows
43:28       lambda  unsigned, 8 fractional bits
61:44       p0x     predictor of control point 0, horizontal (1/16 sample)
79:62       p0y     predictor of control point 0, vertical
97:80       p1x     control point 1
115:98      p1y
133:116     p2x     control point 2 (used by 6-parameter candidates)
151:134     p2y
155:152     tag     CU tag, repeated in the first beat of each fill of this CU
158:156     \-      zero
159         kind    1
=========== ======= ==============================================================

Candidate (bit 159 = 0):

=========== ======= ==============================================================
bits        field   meaning
=========== ======= ==============================================================
17:0        v0x     control point 0, horizontal (1/16 sample)
35:18       v0y
53:36       v1x     control point 1
71:54       v1y
89:72       v2x     control point 2 (6-parameter only, else ignored)
107:90      v2y
108         six     1 for the 6-parameter model, 0 for 4-parameter
109         last    last candidate of the CU
125:110     id      candidate identifier, returned in the result
158:126     \-      zero
159         kind    0
=========== ======= ==============================================================

A header is taken only when a reference window is free for its fill, so at most
two CUs are in the unit: one whose passes run and one whose window fills.
``cand_ready`` is high for a header no later than the rising edge after the
last candidate of the CU before it is taken, or the first rising edge at which
the last result of the CU two before it is valid, whichever is later, and it
stays high until the header is taken. A candidate that follows the last
candidate of a CU before a new header is dropped, as after a core reset.

Reference fill port
-------------------

A window fill is ``groups x rows`` beats in raster order (row by row, groups left
to right).

=========== ======= ================================================
bits        field   meaning
=========== ======= ================================================
119:0       samples sample i of the group in bits 10 i + 9 : 10 i
120         first   1 on the first beat of a fill
124:121     tag     the CU's tag (read on the first beat only)
127:125     \-      zero
=========== ======= ================================================

``ref_fill_ready`` is high only while a window is armed for a fill, which
happens when the CU's header has been taken and the window is free. A window is
free once the last row read of its previous CU has been made, and a header is
taken only for a free window, so the arm waits only for the header and for the
fill before it. The first beat of a fill can transfer from the later of the
fourth rising edge after its header is taken and the sixth after the last word
of the previous window fill (the seventh in the 1.5 GHz grade). An armed window
takes beats and drops them until a marked first beat with its CU's tag, then
writes the fill. The port never waits for the pass in progress, because the
pass reads the other window.

Original fill port
------------------

An original fill is two beats per subblock, subblocks in raster order: first
rows 0 and 1, then rows 2 and 3.

================= ======= ===================================================================
bits              field   meaning
================= ======= ===================================================================
16 l + 9 : 16 l   samples lane l = 0 .. 7; lanes 0 to 3 the upper row (x = 0 .. 3), 4 to 7 the lower row
15                first   1 on the first beat of a fill (lane 0)
14:11             tag     the CU's tag (lane 0, read on the first beat)
other             \-      zero
================= ======= ===================================================================

The original of a CU is taken once its header has been taken and the previous
CU's last pass has started (or no CU is running). Its first beat can transfer
from the third rising edge after its header is taken at the earliest, and at
the latest from that edge or from the first rising edge at which the last
result of the CU before it is valid, whichever is later. Each word is written behind
the reads of that last pass, in the idle cycles of its bank. Like a window fill,
it drops beats until a marked first beat with its CU's tag.

Fill sizes
----------

The CU header sets the length of both fills. A window fill is ``groups x rows``
words and an original fill is two beats per subblock of the CU:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - fill
     - smallest
     - largest
     - set by
   * - window
     - 1 word (1 group, 1 row)
     - 511 words (7 groups, 73 rows)
     - ``groups`` 1 to 7, ``rows`` 1 to 127, ``groups x rows`` at most 512
   * - original
     - 8 beats (8x8 CU, 4 subblocks)
     - 512 beats (64x64 CU, 256 subblocks)
     - ``log2w`` and ``log2h``

No window reaches 512 words, because 512 has no factor pair within the ranges
of ``groups`` and ``rows``. The rows that each window width allows are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - groups
     - rows
     - words
   * - 1
     - 1 to 127
     - 1 to 127
   * - 2
     - 1 to 127
     - 2 to 254
   * - 3
     - 1 to 127
     - 3 to 381
   * - 4
     - 1 to 127
     - 4 to 508
   * - 5
     - 1 to 102
     - 5 to 510
   * - 6
     - 1 to 85
     - 6 to 510
   * - 7
     - 1 to 73
     - 7 to 511

A header with ``groups`` or ``rows`` of zero, or with more than 512 words, is
outside the interface. The unit does not detect it.

An original fill has twice as many beats as the CU has subblocks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - subblocks
     - width 8
     - width 16
     - width 32
     - width 64
   * - height 8
     - 4
     - 8
     - 16
     - 32
   * - height 16
     - 8
     - 16
     - 32
     - 64
   * - height 32
     - 16
     - 32
     - 64
     - 128
   * - height 64
     - 32
     - 64
     - 128
     - 256

Every size in these tables is taken at the same rate and with the same ready
rules, which differ between the 1.5 GHz grade and the others. In the table,
a beat that is dropped is one that an armed fill takes before its marked first
beat with the CU's tag (an unmarked beat, or a marked beat with another tag).
Edges are counted from the rising edge at which the beat transfers.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - beat taken
     - 1.188 and 1.3 GHz grades
     - 1.5 GHz grade
   * - window, dropped, fill of two or more words
     - ready stays high
     - ready stays high
   * - window, dropped, one-word fill
     - ready stays high
     - ready is low in the next cycle and high again at the second edge
   * - window, word before the last
     - ready stays high
     - ready stays high
   * - window, last word
     - ready low until the next window is armed
     - ready low until the next window is armed
   * - original, dropped
     - ready stays high
     - ready is low in the next cycle and high again at the second edge
   * - original, beat before the last
     - ready low in the next cycle, high again at the second edge at the
       earliest
     - ready low in the next two cycles, high again at the third edge at the
       earliest
   * - original, last beat
     - ready low until the next original is armed
     - ready low until the next original is armed

The window port of the 1.5 GHz grade holds each beat in a port register and
compares its tag a cycle later, so its ready must fall in the cycle after any
beat that can be the fill's last. Once the first word has been taken, the
count of words is known and ready falls exactly after the last word, so a fill
of two or more words keeps ready high from its arm to its last word. Before
the first word of a one-word fill, every beat taken can be that word, and ready
falls after each one. When the beat was dropped, ready rises again in the
following cycle, so the port takes at most one beat in two cycles until the
word arrives. In every grade, ``ref_fill_ready`` is therefore high again by the
second rising edge after a window beat that is not the last word of its fill,
unless a core reset intervenes.

The original port of the 1.5 GHz grade also compares the tag a cycle after the
port, and its ready stays low while a taken beat waits to be written, so it
takes at most one beat in three cycles (one in two in the other grades). A
subblock needs two beats in nine cycles at four columns. In every grade a beat
waits longer where the original memory's bank is read in that cycle or the
word has not yet been read by the last pass of the CU before (see Sustained
rate).

Within a fill, after its first word, the mark and tag of a beat are not read.
A marked beat there is a word of the fill like any other, so a source that
ends a fill early does not start the next fill with its next marked beat, and
only a core reset brings the port back to the marks.

Result port
-----------

One beat per candidate, in candidate order.

=========== ========= ==============================================
bits        field     meaning
=========== ========= ==============================================
15:0        id        the candidate's identifier
42:16       cost0     cost at 1/16
69:43       cost1     cost at 1/4
96:70       cost2     cost at integer
104:97      bits0     estimated bits at 1/16
112:105     bits1     estimated bits at 1/4
120:113     bits2     estimated bits at integer
122:121     best      best precision (0 = 1/16, 1 = 1/4, 2 = integer)
123         clamped   some reference read of some pass was clamped to the window
124         new_best  the candidate is the CU's best so far
125         last      the candidate was the last of its CU
129:126     tag       the CU's tag
159:130     \-        zero
=========== ========= ==============================================

Vector port
-----------

After the last result of a CU has been presented, the vectors of the CU's best
pass are read out, one beat per subblock in raster order, the last one marked.

=========== ========= ==============================================
bits        field     meaning
=========== ========= ==============================================
17:0        mvx       subblock vector, horizontal (1/16 sample)
35:18       mvy       vertical
43:36       index     subblock index in raster order
44          last      last beat of the CU
48:45       tag       the CU's tag
63:49       \-        zero
=========== ========= ==============================================

The read-out does not wait for the last result to transfer, so a consumer may
hold that result until it has the CU's vectors. The first vector beat of a CU
is valid at the earliest in the fifth cycle after the one in which its last
result is first valid. Read-outs follow CU order.

While ``vector_ready`` is low, the read-out stops once four beats wait at the
port (the one presented and three behind it), four words past the last beat
taken. A read-out that has read its last word frees its areas, and the next
CU's read-out starts once that CU's last result has been presented and its
best pass has written its last vector. The read-out that stops is therefore that of the first CU with words still to read.
Its areas stay taken, and so does the best area of each later CU (a whole
memory at 256 subblocks) until its own read-out. A port held from the first
beat of an 8x8 CU's read-out leaves none of that CU's four words to read, so
the read-out that stops is that of the next CU.

A pass takes a free area. Only when none is free, and only in the cycle after a
vector beat has transferred, does it take an area under read-out, where each of
its writes waits until the read-out has read the word that it replaces
(specification, "Subblock vectors"). A pass that finds no area waits. Vectors
that wait are held in a queue of twelve, and job issue stalls (stall cycles)
once the queue is full, and before the last subblock of a pass while a pass in
the queue has no area. A CU of up to 128 subblocks can finish its passes in two
areas (its best and the pass under test), and a CU of 256 subblocks in two
whole memories.

So, with the port held low from the first beat of a read-out, the CU whose
read-out stops presents its last result, and the CUs after it do so as follows.
Each of the first two presents its last result if it has at most 128 subblocks
(only the first one after a CU of 256 subblocks), and the first CU that does
not waits, with every CU behind it. With the port held low after beats have
transferred, at least those CUs present their last results, counted from the
first CU with words still to read. More can, because a pass placed in an area
under read-out while beats were transferring writes the words already read and
waits only for the others. How many more depends on the cycle in which the port
was held. Once the port takes beats again, the read-out and every waiting pass
go on.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A node forwards every flit one
cycle later. A request flit (response bit 0) whose destination is
``ring_node_id`` is answered in place: the node forwards it with the response
bit set, carrying the register's value for a read or the written value for a
write.

=========== =========== ===========================================
bits        field       meaning
=========== =========== ===========================================
15:0        data        write data, or read data in a response
22:16       \-          zero
26:23       address     register address
27          write       1 for a write, 0 for a read
28          response    1 once answered
31:29       node        destination node
=========== =========== ===========================================

Registers (16 bits each, counts 32 bits wide and wrapping):

======== ============ ====== ============================================================
address  name         access meaning
======== ============ ====== ============================================================
0        version      read   bits 15:8 = 0x01, bits 7:4 = 0, bits 3:0 = COLUMNS
1        candidates   read   results produced, bits 15:0
2        candidates   read   bits 31:16, as latched by the last read of address 1
3        subblocks    read   subblocks issued, bits 15:0
4        subblocks    read   bits 31:16, latched by the last read of address 3
5        clamped      read   results with the clamp flag, bits 15:0
6        clamped      read   bits 31:16, latched by the last read of address 5
7        stalls       read   stall cycles, bits 15:0
8        stalls       read   bits 31:16, latched by the last read of address 7
9        command      write  bit 0 = 1 clears the four counts; reads 0
10       status       read   bit 0 = clear pending, bits 15:1 = 0
======== ============ ====== ============================================================

A stall cycle is a core cycle in which a pass is waiting to issue its next
subblock but cannot, because a fill, the original, a vector area or the result
port holds it. Writes to read-only addresses, and reads and writes of addresses
11 to 15, are answered with data 0.

The counts read on the ring are the last snapshot that crossed. A ring reset
sets the counts, their latched high halves and the status to 0, and the counts
read 0 until the first snapshot after the reset has crossed. Once the first
snapshot after the last reset of either domain has crossed, and while both
clocks run and no clear is pending, the counts read were latched at most
100 ns before the read. A clear written while one is pending is carried out
after it, or with it when that one has not yet been sent to the core, so once
the status drops, the counts hold only events after the last write.

Conflicts and order
-------------------

================================================ ===========================================================================
case                                             outcome
================================================ ===========================================================================
fill offered for a window still being read       not taken: ``ref_fill_ready`` stays low until the window is free and armed
original offered before the last pass starts     not taken: ``org_fill_ready`` stays low
original word k while the last pass reads k      written in a later cycle of that bank, after the read
next window armed as a fill's last word is taken cannot happen: a window is armed only after the last word of the fill before it has
                                                 been written, whatever the two sizes (see Reference fill port)
next original armed as its last beat is taken    cannot happen: the next original is armed once the last pass of the running CU starts,
                                                 and that pass starts only when the CU's own original is complete
window beat and original beat in one cycle       both taken; the two fills are independent and their order is free
one-word fill after a core reset                 ``ref_fill_ready`` stays low until the first header after the reset is taken and its window
                                                 armed; beats from before the reset are then dropped up to the marked beat with the new
                                                 CU's tag, each with the ready rule of a dropped beat (see Fill sizes)
next CU's pass reaches subblock k not yet filled waits (a stall cycle)
vector write against read-out of the same area   a pass takes an area under read-out only when no area is free and only in the cycle
                                                 after a vector beat has transferred, and its write of a word that the read-out has not
                                                 yet read waits (see Vector port)
result port held low                             results queue; once the queue is full, the next candidate waits
vector port held low                             the read-out stops four words past the last beat taken, and the CUs after the first CU
                                                 with words still to read go on as far as Vector port states for a port held from the
                                                 first beat (at least as far when beats have transferred)
ring clear in the same cycle as a count event    counted as the first event after the clear (the count is 1); the base macros
                                                 of releases 1.0 to 1.2 lose the event
core reset in the same cycle as a count event    the counts are zero after the reset
ring read of a high half                         returns the value latched at the last read of the low half
core reset, first cycle after it ends            the reset ends at the fourth rising edge of ``clk`` after ``rst_n`` rises; a beat can
                                                 transfer from the sixth edge on; candidates are dropped until a header, fills until a matching marked beat
ring reset, first cycle after it ends            the reset ends at the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises; the flit
                                                 present at the fifth edge is the first one taken, answered with registers at their defaults
flit arriving during ring reset                  dropped (``ring_out_valid`` low), from the fifth rising edge of ``ring_clk`` after
                                                 ``ring_rst_n`` falls
================================================ ===========================================================================

Sustained rate
--------------

The unit keeps one subblock every ``SUBBLOCK_CYCLES`` cycles across CUs only if
the next CU's window and original arrive in time. A CU's window is filled while
the previous CU runs, and its header is taken only after the previous CU's last
candidate, so the fill must fit within the passes of the previous CU's last
candidate (``27 S`` cycles at 4 columns for a CU of ``S`` subblocks) and must be
offered from the moment its header is taken. A 64x64 window of 511 words
therefore cannot follow a one-candidate 8x8 CU (108 cycles) without idle
cycles. The original of the next CU (``2 S`` beats) is written behind the last
pass and limits nothing when it is offered as early as the port allows. An
encoder that cannot order its CUs so must check the resulting rate against
12.7 cycles a subblock, the rate that three precisions of 2160p60 need.

Each reset passes a two-flop synchronizer and two reset-tree stages, and a
reset port must stay low for at least two rising edges to be seen. A candidate
or fill beat that transfers at one of the first four rising edges of ``clk``
after ``rst_n`` falls is dropped with the rest of the work in flight, and every
``*_ready`` and ``*_valid`` of the core is low from the fifth edge after
``rst_n`` falls through the fifth edge after it rises. A flit taken at one of
the first four rising edges of ``ring_clk`` after ``ring_rst_n`` falls is
forwarded or answered as usual.

So no port takes a beat or a flit while the logic behind it is in reset.
