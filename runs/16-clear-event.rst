Count event at a clear
======================

The base macro of release 1.2 loses a count event that falls on the edge at
which the core takes a ring clear. The metal-only revision counts it as the
first event after the clear, and a core reset still zeroes the counts. Its RTL
change is confined to the counters of ``ring_node``: the reset alone zeroes a
count, and a clear loads the event of its own cycle. The change and its bench
check stand as a patch in ``eco/`` (commit ``b59fbe2``), which ``make
eco-source`` applies to a copy of the sources in ``build/eco/source``.

The case
--------

A bench sees a count only through snapshots, so an event counted at the clear's
edge looks the same as a clear one cycle earlier unless the clear's edge is tied
to something seen at the ports. After a core reset the core acts at the 68th
rising edge of ``clk`` after ``rst_n`` rises. It takes a clear that is pending
by then, and otherwise sends its first snapshot, which holds the counts from
before that edge. The check (``+clear_event``) clears the counts on an idle unit
and plays the first CU of ``stream`` twice from a core reset. The header,
candidates and original are offered at once, and the window only from the
256th cycle after the reset, so the pass stalls in every cycle around the 68th
edge. The first play reads the first snapshot (A) and, once the CU has ended,
the settled stall count (T). The second play writes a clear during the reset
and reads the settled count (N). Every count but the stall count must be the
CU's own in both plays, and N must equal T less A.

The sign-off bench takes at most twelve runs, and ``design.json`` already has
twelve, so the check rides on ``core_reset_handshake`` as
``+test=core_reset_handshake +clear_event``. A thirteenth run was first tried
and failed the design check:

::

  FAIL  design       13 of 14 items passed, 47 s
          fail bench/runs: 13 runs (at most 12)

Results
-------

The patched copy passed the sign-off bench in both grades:

::

  make eco-bench
  PASS  design       14 of 14 items passed, 34 s
  PASS  bench        16 of 16 items passed, 61 s
  make eco-bench GRADE=1300
  PASS  design       14 of 14 items passed, 41 s
  PASS  bench        16 of 16 items passed, 72 s

For the base, the same copy was given the base's ``rtl/ring_node.sv`` and a
design file that points at it, and ``signoff run -j 4 signoff/ame.toml -D
design=... --only design,bench`` failed that run alone:

::

  FAIL  bench        15 of 16 items passed, 78 s
          fail run/test=core_reset_handshake,clear_event: BENCH FAIL cycle 24867: 273 stall
          cycles after a clear taken with the first snapshot, 274 expected (328 less the 54
          of the snapshot)

======================= ============ ============ ============ ============
RTL                     A            T            N            verdict
======================= ============ ============ ============ ============
base                    54           328          273          fail
metal-only revision     54           328          274          pass
======================= ============ ============ ============ ============

The sign-off bench runs both grades at the first clock's period in
``design.json`` (0.8417 ns). The run was therefore also built with Verilator
and run by hand at ``+period_ns=0.7692``, with the same figures and verdicts,
and at 11 periods from 0.700 to 0.937 ns, which move the ring clock's phase
against the resets: the revision passed and the base failed at every one. The
four-state simulator gave the same figures (revision at 0.7692 ns, base at
0.8417 ns). The other eleven runs of the patched bench pass at 0.7692 ns as
well.

A patch whose context was altered in one line made ``make eco-source`` stop
with ``1 out of 2 hunks FAILED``, so a patch that no longer matches the base
fails rather than applying with fuzz.

Not checked
-----------

The check holds only if the pass stalls at the 68th edge, which the ports do
not show. It rests on the latency of the specification, and the margin is wide:
A = 54 puts the first stall at about the 14th edge, and the window is offered at
the 257th. The check exercises the stall count alone. The other three counters
are the same logic, but no event of theirs falls on a clear's edge in any run.
Coverage, mutants, the netlist runs of the bench, equivalence and the layout
change itself were not run on the revision.
