Release run
===========

``make signoff`` at commit ``b8bad81`` in a clean checkout: every stage from
an empty build folder at the Makefile's thread count, then the whole sign-off
in both modes at SS, TT and FF, and the layout check. The RTL is the frozen
RTL (``bdc5153``).

Changes since run 08
--------------------

Run 08's layout left three kinds of miss in sign-off, which runs on the layout
with the frozen RTL showed:

- fourteen input buffers named after their ports carried brackets, which the
  final parasitics escape differently, so sign-off found those nets without
  parasitics and could not run power and drop (``c0b7031``),
- six fill inputs met logic beside their port buffer, because hold repair hung
  loads on the port nets after the buffers were placed, and one of them missed
  hold by 0.6 ps at FF (``b8bad81``: the ECO round now buffers such inputs
  again, 42 of them),
- eleven pins over the slew limit, still open (below).

Report lines
------------

::

  [INFO CTS-0901]  Latency 286.9 - 315.2 ps, skew 28.3 ps, largest slew at a register 36.9 ps
  global route: 223 edges over the derated capacity, setup slack 12.6 ps
  eco: repairing hold at fast, inputs without a lone port buffer
  final slow: setup 18.2 ps, setup tns 0.0 ps, hold 40.5 ps
  final fast: setup 196.3 ps, setup tns 0.0 ps, hold 15.5 ps
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 11 pins over; worst rebuffer1115/A 0.3424 ns (at most 0.32)
  Percentage drop  : 2.53 %     (VDD)
  Percentage drop  : 1.69 %     (VSS)
  PASS  mutants      2 of 2 items passed
  check_layout: PASS

The run's verdict line reads SIGNOFF FAIL, but every failed item but the slew
was a row of the pending list that no longer failed. The list is now cut to
the two open items.

=============================== ========================== =========================
figure                          run 06 (``743adac``)       this run
=============================== ========================== =========================
setup WNS, SS, func             +20.0 ps                   +23.3 ps
setup WNS, SS, shift            +692.1 ps                  +652.2 ps
hold WNS, worst corner          +15.5 ps (FF)              +15.2 ps (FF)
router and deck violations      0                          0 (26,783 stock markers)
placed standard cells           45,146                     44,505
utilization                     56%                        58.0%
clock insertion and skew, clk   291 to 317 ps, 26 ps       288 ps mean, 67 ps
power, workload                 not run                    61.4 mW (49.1 mW memories)
static drop                     not run                    2.53% VDD, 1.69% VSS
SLVT share                      not measured               6.3%
coverage, lines and branches    100%, 100%                 100%, 100%
mutants, all and control        not run                    28 of 30, 19 of 20
=============================== ========================== =========================

Open
----

Eleven pins of one net reach 342 ps of slew at SS against the cells' limit of
320 ps. The net is ``net1085``: an ``INVx1_ASAP7_75t_R`` left by setup repair
drives ten inverters, 23 fF in all. A session of the layout tool on the same
database and extracted parasitics reads 21 ps on the same pins and counts no
slew violation, so neither the repair nor the ECO round, which holds slews to
90% of the limit, acts on it. The cause of the disagreement was not found. An
ECO that sizes that driver from the sign-off report, or that bars drive-1
inverters from repair, would clear it and is the next step.

``runs/signoff.csv`` was not written, because the run was made without
``--record``. Gate simulation, equivalence with the synthesized netlist and the
RTL check passed; the RTL check rests 798 of 25,171 compare points (products of
the filter taps) on random cycles, as its note says.
