Fill sizes
==========

The released bench fills windows of 13 to 511 words and originals of 8 to 512
beats, but never a one-word window, and no case held a beat that an armed fill
drops. The 1.5 GHz grade guesses the last beat of a one-word fill before its
tag compare, so the path by which ``ref_fill_ready`` rises again after a wrong
guess was never taken by a bench run. Two copies of that grade's
``reference_fetch``, one that reopens a cycle late and one that never reopens,
both pass the released bench. This run adds a case at both ends of each fill
port's size range, a bench option that plays it, and a port check of the
reopen. The RTL is unchanged.

The case
--------

``fills`` (``tests/cases/generate.py``) holds eight CUs in this order: a 64x64
CU with the largest window (7 x 73, 511 words), three 8x8 CUs with one-word
windows, a 64x64 CU with a one-word window, an 8x8 CU with the largest window,
and two more 8x8 CUs with one-word windows. One-word windows thus follow each
other, follow the largest window and come before it, and 8-beat originals do
the same with 512-beat ones. Nine window beats stand ahead of fills as beats
that the unit drops (unmarked, or marked with another CU's tag), eight of them
ahead of one-word windows, and two original beats ahead of 8-beat originals.
The expected beats come from the model's stream, which drops the same beats,
and every CU keeps the tag rule and the fill-rate rule of the generator. The
generator's summary:

::

  fills     cus   8  candidates  14  subblock passes   1680  clamped  11  best [3, 4, 7]  lines [22, 1037, 1074, 14, 536]

The other cases come out byte-identical. Since a case may now hold dropped
beats, the bench finds each fill from the first marked beat with its CU's tag
and takes the header's length, as the unit does. A copy of the case with one
window word added after the last fill ends the run with ``BENCH FAIL cycle
7106: case: 1 window beats after the last fill``.

``+fills`` plays the case after a run's own, with random gaps on the three
inputs and stretches of stall on both output readies. It rides on
``backpressure`` in every design file, which keeps twelve runs. Every run now
also checks that ``ref_fill_ready`` is high again by the second rising edge
after a window beat that is not the last word of its fill, away from resets.

Results
-------

Each configuration ran ``signoff run -j 4 CONFIG [-D design=FILE] --only
lock,design,bench --out build/checks/NAME``, before on ``main`` (``29a2d53``)
and after on ``efa01f2``. Every one passed design (14 of 14) and bench (16 of
16) with the same figures before and after (subblock cycles 9, 8x8 latency 133
cycles, 136 in the 1.5 GHz grade). The runs after passed the lock (2 of 2).
The runs before were made from a copy of ``main`` outside the repository, where
the lock reads N/A because it is found beside the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - configuration
     - rtl_simulation_s before
     - rtl_simulation_s after
     - backpressure cycles before
     - backpressure cycles after
   * - ``ame``
     - 4.33
     - 3.78
     - 7,118
     - 27,659
   * - ``ame_1300``
     - 3.26
     - 3.84
     - 6,641
     - 27,199
   * - ``ame_1500``
     - 3.81
     - 3.89
     - 7,153
     - 27,694
   * - ``ame_compact``
     - 3.53
     - 4.18
     - 7,118
     - 27,659
   * - ``ame``, 3 columns
     - 4.24
     - 3.76
     - 8,705
     - 34,871
   * - ``ame_1300``, 3 columns
     - 4.03
     - 4.58
     - 8,718
     - 34,884
   * - ``ame_1500``, 3 columns
     - 4.81
     - 3.56
     - 8,740
     - 34,906
   * - ``ame_compact``, 3 columns
     - 4.02
     - 3.04
     - 8,705
     - 34,871

The option adds about 20,500 cycles (26,200 at three columns) to one run, 0.2
to 0.5 s of simulation, which is less than the spread between repeated runs on
the shared machine. All twelve runs together stay under 5 s against the
bench's 40 s. ``make memory-idle`` passed 12 of 12 runs of each level's four-
and three-column design file (``GRADE=``, ``1300``, ``1500`` and ``compact``),
about 10 s each.

A trace of the port levels (a copy of the bench outside the repository) gave
the ready rules that the interface description now states. In the 1.5 GHz
grade each of the eight dropped beats ahead of a one-word window held ready
low for exactly one cycle, the 1,020 words before a last word held it high,
and the original port took its beats at least three cycles apart (two after a
dropped beat). In the other grades ready stayed high after every dropped
window beat. The fewest cycles with ready low between a fill's last word and
the next fill were 5, and 6 in the 1.5 GHz grade.

The case was also played in ``core_reset`` on a copy of the bench (not a
sign-off run). The first reset, in the largest window's fill, was followed by
a one-word window whose dropped beat came first, and both grades passed at
four columns.

Failing copies
--------------

Each copy is the branch's sources in a folder outside the repository with one
file replaced, run with the same sign-off command from that folder (its lock
reads N/A there, because the lock is found beside the repository).

``late`` registers the reopen condition of the port stage and uses it a cycle
later, so ready rises at the third edge after a dropped beat. ``never`` drops
the condition, so ready stays low after a dropped beat:

::

  late:   assign ready_kept = fill_arm || (port_ready ? !port_last : reopen_late);
          reopen_late <= !port_ready && fill_armed && beat_valid && !(fill_take && fill_last);
  never:  assign ready_kept = fill_arm || (port_ready ? !port_last : 1'b0);

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - copy
     - verdict
     - first failure
   * - ``late``, ``ame_1500``
     - bench 15 of 16
     - cycle 9331, reopen check, window beat 511
   * - ``late``, ``ame_1500``, 3 columns
     - bench 15 of 16
     - cycle 10918, reopen check, window beat 511
   * - ``never``, ``ame_1500``
     - bench 15 of 16
     - cycle 9331, reopen check, then the watchdog
   * - ``never``, ``ame_1500``, 3 columns
     - bench 15 of 16
     - cycle 10918, reopen check
   * - ``late`` with ``main``'s bench
     - bench 16 of 16
     - none
   * - ``never`` with ``main``'s bench
     - bench 16 of 16
     - none
   * - flipped result bit, ``ame``
     - bench 15 of 16
     - cycle 16580, result 1 of CU 1
   * - flipped result bit, ``ame_1500``
     - bench 15 of 16
     - cycle 16615, result 1 of CU 1

::

  fail run/test=backpressure,fills: BENCH FAIL cycle 9331: ref_fill_ready low at the second edge
    after window beat 511, which is not the last of a fill, after: cycle 7141: case fills from its start

Window beat 511 is the unmarked beat ahead of the first one-word window. The
``late`` copy gives every result and vector right (37 and 652 checked) and
fails only the reopen check, at the eight dropped beats ahead of one-word
windows (511, 513, 515 to 517, 519, 1033 and 1034). The ``never`` copy hangs
after beat 511:

::

  BENCH FAIL watchdog after 120000 ns: 1 of 14 results, 256 of 536 vectors

The case copy has bit 16 (the low bit of the 1/16 cost) of the second expected
result changed:

::

  BENCH FAIL cycle 16580: result 1 of cu 1: got 000000005a14264800188740030f380061ee0010 expected
    000000005a14264800188740030f380061ef0010, fields got/expected: cost0 25070/25071

Not checked
-----------

The bench checks the reopen of ``ref_fill_ready`` only. The original port's
pauses (one beat in two or three cycles) and the idle cycles between two
window fills were read from the trace and are not checked by any run. The
case was not run on netlists, and coverage and mutants were not run. Headers
outside the size ranges were not tried. The reopen check is not judged in the
cycles around a core reset.
