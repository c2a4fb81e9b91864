First clock tree and route
==========================

The first run through the new stages: a tree of ``BUFx12_ASAP7_75t_L`` with a
skew limit of 30 ps, clock wires estimated on M5, the eight memory clock pins
taken off the root before the tree and hung on the nearest register leaf after
it, the constraints read again with the tree built, then setup and hold repair
with a hold margin of 15 ps at both corners. Global and detailed routing used
the stock settings. The flow settings were those later committed in
``66c6788``, on top of ``fc70b38``.

Report lines
------------

::

  [INFO CTS-0901]  Latency 295.3 - 320.8 ps, skew 25.5 ps, largest slew at a register 44.2 ps
  [INFO RSZ-0032] Inserted 6042 hold buffers.
  [INFO GRT-9010] 219 gcell edges exceed the adjusted capacity by 224 tracks; all have free tracks.
  worst slack max 15.11
  Violations left: 1 Metal Spacing on M4.
    1 at ( 196.40 44.16 ) - ( 196.42 44.21 ): an obstruction takes the tracks

Diagnosis
---------

Most hold buffers go on scan paths, where a flip-flop's output reaches the next
flip-flop's scan input directly. In the tree stage of run 06, of 6,151 hold
buffers 4,208 stood ahead of scan inputs, 809 ahead of data inputs, 530 ahead
of memory inputs and 604 inside logic. Shift mode needs the scan ones whatever
its period. The tree met its skew limit, and the registers lay 70 ps apart by
the timer once the clock gates' pins are counted.

The one routing violation sat on the shared edge of the two vector memories,
which were abutted. The pin ``rd_out[0]`` of the upper memory lies 48 nm above
that edge, inside the spacing of the lower memory's M4 obstruction, and the
router warned that it could be entered only through a blockage.

The global route ended with edges over the derated capacity at the west end of
the interpolation slices, all with free tracks (run 03).

Fix
---

A gap of 2.16 um between the vector memories (run 04).

========================== ============ ============
figure                     placement    global route
========================== ============ ============
setup WNS, SS              -21 ps       +15.1 ps
hold WNS                   n/a          +15.0 ps
utilization                55.5%        58%
router violations          n/a          1
========================== ============ ============
