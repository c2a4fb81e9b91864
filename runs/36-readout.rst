Run 36: the vector read-out, every level laid out again
========================================================

The RTL of every level had two faults in the vector read-out, shown at the
ports with legal input:

- the vectors of a CU were read out only after its last result had
  transferred, so a consumer that takes a CU's last result only once it holds
  the CU's vectors hung at the first CU;
- an area under read-out stayed taken until the read-out ended, and a pass of
  256 subblocks needed a memory with both areas free, so the passes behind a
  64x64 CU's read-out idled: 7,012 cycles between the results of a 64x64 CU
  behind an 8x8 CU where its passes take 6,912 (case a), and 216 where an 8x8
  CU's passes take 108 (case b), at four columns.

Both needed an RTL change, and so a new layout of every level. This record
gives the RTL change, the bench runs that show each fault and its mend, two
trial layouts and the record runs.

RTL
---

- ``4d948f7``: ``readout_release`` in the result compare rises when a CU's
  last result beat is loaded into the result port register, the cycle in which
  it is first valid, with ``readout_cu`` from the same entry. In the vector
  store an area under read-out is open to a new pass when no free area serves;
  each write of such a pass waits (``write_blocked``) while the read-out has
  still to read the word it replaces, from the read address to
  ``read_last_address``, a register loaded when the read-out starts.
- ``259c4df``: an area under read-out is open only in the cycle after a vector
  beat has transferred (``vector_moving``). A scratch measurement at the ports
  on ``4d948f7`` with the vector port held low from the first beat of a
  read-out showed a pass taking the held read-out's area and waiting on it,
  where its own CU was about to free an area: after a held 64x64 CU, a next CU
  of 16 or more subblocks never completed, where one had completed on the RTL
  before. With the port held no beat transfers, so no pass takes the area.

Bench
-----

``+result_hold`` (on ``backpressure``) plays the ``hold`` case with a
consumer that takes a CU's last result only once it has all of the CU's
vectors, and ``+area_reuse`` (on ``sizes``) plays cases (a) and (b) and checks
the spacing of the results and the stall count. ``+full_queue`` now gives the
held 64x8 read-out one beat in 20 subblock periods, so that the 64x64 pass
behind it is placed in the area under read-out and its writes reach the words
not yet read (``tb/README.rst``). The sign-off command takes at most twelve
runs, so both new runs are added to existing ones.

===================================== ================= ==============================
configuration                         RTL ``f6e5e3c``   RTL ``259c4df``
===================================== ================= ==============================
(a), four columns, 1.188 and 1.3 GHz  7,012 (6,912)     6,912, no stall
(b), four columns                     216 (108)         108, no stall
(a), (b), three columns               9,258, 197        9,216, 144, no stall
(a), (b), 1.5 GHz grade               7,015, 219        6,912, 108, no stall
(a), (b), 1.5 GHz grade, three cols   9,261, 200        9,216, 144, no stall
``result_hold``                       fails at every CU passes, longest wait 273 cycles
===================================== ================= ==============================

A copy of the RTL with ``write_blocked`` tied low fails ``+full_queue`` at four
and three columns (a word of the 64x8 CU overwritten before it was read), and a
copy that releases the read-out at every result load fails ``result_hold``.

Trial layouts
-------------

Four clean checkouts ran ``make signoff`` for each level (eight threads,
``SIGNOFF_JOBS=2``), first at ``4d948f7`` and then at ``259c4df``. Both
layouts of each level met timing in the flow; the layout steps took about ten
minutes and sign-off about 45 with the four side by side.

=============== ================================ ========================================
level           ``4d948f7``, setup and hold      ``259c4df``, setup and hold (sign-off)
=============== ================================ ========================================
``ame``         +39.5 ps, +6.9 ps                +34.0 ps, +10.1 ps
``ame_1300``    +13.9 ps, +10.7 ps               +20.3 ps, +10.7 ps
``ame_compact`` +30.7 ps, +10.6 ps               +38.4 ps, +10.6 ps
``ame_1500``    +9.4 ps, +9.5 ps                 +12.0 ps, +7.0 ps
=============== ================================ ========================================

At ``4d948f7`` sign-off failed the bench, coverage, mutants and gate-level
runs of every level on ``+full_queue``, whose held read-out no longer filled
the vector queue (0 of the 500 stall cycles it asks for), and ``ame``'s and
the derivative's record check on figures that moved beyond the record's 2%.
At ``259c4df`` (bench as committed then) ``ame`` and ``ame_1300`` ended
SIGNOFF PASS with 29 checks, and ``ame_compact`` and ``ame_1500`` passed 28
and failed only the record check, on wire length (301.5 against 311.8 mm and
322.4 against 315.4 mm). The derivative's ``make check-places`` found four
units more than 25 um from the recorded places (the core synchronizer, the
ring node, the estimator and the vector unit), so ``runs/unit_places.csv``
was written again from the four new layouts (``f7a45d9``), and the
specification's tables follow it.

Record runs
-----------

Four clean checkouts of ``f7a45d9`` beside the lock (the RTL of ``259c4df``
with both new runs in the bench and the unit places of the new layouts) ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` for ``ame``,
``GRADE=1300``, ``GRADE=compact`` and ``GRADE=1500``, side by side at the
Makefile's eight threads, while proofs and scratch simulations ran beside
them. Each rebuilt its level from nothing, signed it off and ran every
project check on the same layout, in 69 to 85 minutes:

::

  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ame_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks and sign-off: passed    (each of the four)

Each routed DEF equals, line for line, the trial layout of ``259c4df`` of its
level, so the figures of the trial runs at ``259c4df`` hold for the record.
``runs/signoff.csv`` holds the rows that the record runs wrote,
``runs/base_digest.csv`` the digests of the four routed layouts (outline, pins
and supply equal to release 1.6's; cells and nets new), and the pictures in
``runs/`` are those of these layouts.

=============== ========== ========= ========= ========== ======== ========= ===================
level           setup, SS  hold      power     drop, VDD  SLVT     spares    ``scan_en`` (clk)
=============== ========== ========= ========= ========== ======== ========= ===================
``ame``         +34.0 ps   +10.1 ps  41.41 mW  1.37%      4.90%    25.2 um   738.4 ps, 55.5 ps
``ame_1300``    +20.3 ps   +10.7 ps  45.70 mW  1.46%      19.64%   25.2 um   870.3 ps, 57.0 ps
``ame_compact`` +38.4 ps   +10.6 ps  41.11 mW  1.79%      7.26%    21.4 um   839.5 ps, 54.9 ps
``ame_1500``    +12.0 ps   +7.0 ps   53.86 mW  1.77%      8.11%    27.3 um   765.5 ps, 58.4 ps
=============== ========== ========= ========= ========== ======== ========= ===================

Setup and hold are sign-off's worst, hold at FF; the power goals are 51.1,
55.9, 42.1 and 55.6 mW. The ``scan_en`` column gives how long before a
capture edge ``scan_en`` must have settled at SS and how late after the last
old edge it may change at FF (``make scan-enable-budget``). Utilization after
routing is 56.6%, 57.0%, 70.9% and 59.2%, and wire length 299.2, 304.2, 301.5
and 322.4 mm.

Bench, coverage and mutants
---------------------------

The sign-off bench passed its twelve runs, the two new ones included, at each
grade's period (16 of 16 items in all four). Coverage is 100% of lines and
branches in every level. Mutants: 96.7% of all and 100% of control mutants
(95.0% in ``ame_1500``), with the same survivors as before: 14 in every level
and 105 (control) in ``ame_1500``; 104 (control, ``ame``, ``ame_1300``,
``ame_compact``) and 3 (``ame_1500``) set aside by sign-off's own rule.

Project checks
--------------

In all four: the layout check, the floorplan check of the routed layout, the
spare check (40 clusters, 41 in the derivative, none in use), the unit places
against ``runs/unit_places.csv``, the scan shift through 17 chains, the
four-state run, the delivered constraints at SS, TT and FF and the check's
failing case without drive lines, the timing views (no arc more than 1.0 ps
optimistic) and the ``scan_en`` budget passed; the grades' abstract and slices
are equal to ``ame``'s (``make compare-lef``), and in ``ame_1500`` none of 153
clock-gate enables is reached from the 421 core input ports.

Proofs and CI
-------------

``make formal-queue`` (21 tasks, the expected fill trace among them) and the
39 tasks of ``make formal-store`` passed on the RTL of ``259c4df`` with the
proofs of ``124be8e``, ``a2d11ef`` and ``65b6650``: the compare lemma releases a
CU's read-out at the load of its last result, ``cu_order`` proves every pass
of a CU with the CU's size, the drain lemma counts only cycles in which the
queue's head does not wait for the read-out, the CU count allows the CU being
read to have lost its area to a later pass, and ``store_readout`` (with
``store_readout_deep``) proves that no write replaces a word the read-out has
still to read and that every word read is the one its CU's best pass wrote.
``store_readout`` fails in its induction step on a copy whose write guard is
tied off. The drain lemma's depth went from 16 to 4, where k-induction still
proves it. CI on a fresh clone of ``2e16d6d`` with an empty ``HOME`` passed 32
steps and failed none in 5 min 38 s.

What stays open
---------------

- Commit ``b4b540f`` says that the full-queue phase holds the read-out for 496
  subblock periods; ``9141547`` replaced that phase by the slowed read-out
  described above, which is what the bench does.
- The three-column design files run ``+area_reuse`` but not ``+full_queue``,
  so sign-off checks the write guard at four columns only; it was run by hand
  at three columns and passed.
- With the vector port held, a pass placed in an area under read-out before
  the hold waits until the port takes beats again (``doc/interface.rst``,
  "Vector port").
