Where the power goes in release 1.2
===================================

Release 1.2's 1.188 GHz base (commit ``1bf900b``) was rebuilt in a clean clone
and its power check was run alone in sign-off 1.6d
(``signoff run -j 4 signoff/ame.toml --only power,ir``). The check reads the
final netlist and its extracted parasitics at the typical corner, with the
activity of the testbench's workload run (``test=workload``) at the grade's
period of 841.7 ps. Every figure below is from that run unless another source is
named. The check passed and gave::

    PASS  power        4 of 4 items passed, 455 s
    PASS  ir           2 of 2 items passed, 649 s
    figures: power_mw=60.127

The memories' share of this power is an estimate. Their views are abstract and
typical-only, and sign-off adds the specification's memory power (3 mW for each
256x128 and 2 mW for each 256x64 memory, 22 mW in all) to what the views give.
The views charge the same internal energy at every edge of the clock pin
(1.345 pJ a rising or falling edge), whether the memory is enabled or not.

By group
--------

``scripts/power_groups.py`` reads the check's per-instance report
(``power/instances.tsv``), the netlist of its layout folder and its
``report.json``. The clock tree is every buffer and inverter reached from
``clk`` or ``ring_clk`` before a clock pin, which holds all ``clkbuf*`` cells
and the eight ``memory_clock*`` buffers in front of the memories.

===================================== ========= ========== ======= =========
group                                 cells     cells, mW  added   share
===================================== ========= ========== ======= =========
registers                             7,975     4.492              7.5%
logic                                 30,458    4.068              6.8%
clock tree                            476       2.434              4.0%
clock gates                           131       0.125              0.2%
spare cells                           680       0.060              0.1%
fill, decap and taps                  68,545    0.000              0.0%
``u_fetch.bank[0]``                   1         3.339      3.00    10.5%
``u_fetch.bank[1]``                   1         3.357      3.00    10.6%
``u_fetch.bank[2]``                   1         3.399      3.00    10.6%
``u_fetch.bank[3]``                   1         3.416      3.00    10.7%
``u_original.bank[0]``                1         3.389      3.00    10.6%
``u_original.bank[1]``                1         3.389      3.00    10.6%
``u_store.g_memory[0]``               1         3.333      2.00    8.9%
``u_store.g_memory[1]``               1         3.327      2.00    8.9%
total                                 108,273   38.127     22.00   60.127 mW
===================================== ========= ========== ======= =========

The groups add up to the report's ``power_mw`` exactly, and to its own split:
memories 48.948 mW (``macro_power_mw``), clock tree and gates 2.559 mW
(``clock_power_mw``), registers and the 40 spare flip-flops 4.552 mW
(``sequential_power_mw``) and the rest 4.069 mW (``combinational_power_mw``).
Of each memory view's 3.33 to 3.42 mW, 3.195 mW is the clock pin
(1.345 pJ at the 2.375 G edges a second that the workload gives ``clk``),
0.129 mW leakage and the rest its data pins. The standard cells take
11.18 mW, the views 26.95 mW.

By unit
-------

A unit is a top-level instance of ``ame``, and the datapath is split into its
own instances. Registers, clock gates and memories carry their unit in their
names. The other cells have none, so the script gives each one the unit of the
nearest named cell that it feeds, or failing that of the nearest that feeds
it. The 83 cells that it cannot place drive output ports only (tie cells on
``result_data``) and take 0.010 mW.

========================= ======= ========= ====== ======= =========
unit                      cells   registers gates  logic   total mW
========================= ======= ========= ====== ======= =========
``u_datapath.u_fetch``    4,150   0.552     0.009  1.066   1.627
``u_column[0]``           2,650   0.648     0.014  0.615   1.277
``u_column[1]``           2,488   0.651     0.014  0.567   1.232
``u_column[2]``           2,490   0.650     0.014  0.543   1.208
``u_column[3]``           2,510   0.672     0.015  0.548   1.235
``u_residual``            3,721   0.549     0.009  0.571   1.129
``u_original``            1,233   0.071     0.002  0.045   0.117
``u_sequencer``           4,049   0.271     0.009  0.017   0.296
``u_store``               3,073   0.206     0.012  0.058   0.276
``u_compare``             2,542   0.125     0.020  0.006   0.151
``u_vectors``             3,885   0.046     0.004  0.015   0.064
``u_ring``                1,726   0.034     0.003  0.003   0.040
``u_estimator``           3,926   0.008     0.002  0.006   0.015
resets, spares, others    801     0.068     0.000  0.011   0.079
clock tree                476                              2.434
memories                  8                                48.948
========================= ======= ========= ====== ======= =========

The select shifter (``u_fetch.row_samples``, 1.068 mW) and the four columns
(4.95 mW) take seven tenths of the standard cells' 8.62 mW outside the clock
tree and gates. The sequencer, compare, vector generator and estimator take
0.53 mW together, since most of their gates open only once a candidate.

Memory activity
---------------

``scripts/power_activity --root`` runs the testbench's workload on release
1.2's RTL and bench (the same clean clone of ``1bf900b``) in the simulator, with ``scripts/power_activity.sv`` bound into the memory models and
the clock gates. It counts the edges at each memory's own clock pin and the
cycles in which it is enabled, read and written, and for each clock gate the
edges of its clock and of its gated clock. The run lasts 49,397 cycles of
``clk`` (41.59 us, 130 of them in reset), the same as sign-off's, and prints
``FIGURE subblock_cycles 9.000`` and ``BENCH PASS``. With ``--signoff`` the
script holds every figure against the activity that sign-off annotated
(``activity/activity.tcl``: the toggle rate and share of time high of every
pin). Every memory's enabled and written share agreed within 0.01 points, and
every gate's open share within 0.048 points.

======================== ======== ======== ======== ======= ====== ==========
memory                   clocked  enabled  read     written idle   saving mW
======================== ======== ======== ======== ======= ====== ==========
``u_fetch.bank[0]``      49,397   24,487   23,561   926     50.4%  1.611
``u_fetch.bank[1]``      49,397   24,439   23,518   921     50.5%  1.614
``u_fetch.bank[2]``      49,397   19,921   18,834   1,087   59.7%  1.906
``u_fetch.bank[3]``      49,397   19,865   18,786   1,079   59.8%  1.910
``u_original.bank[0]``   49,397   6,772    5,448    1,324   86.3%  2.757
``u_original.bank[1]``   49,397   6,772    5,448    1,324   86.3%  2.757
``u_store.g_memory[0]``  49,397   4,284    1,160    3,124   91.3%  2.918
``u_store.g_memory[1]``  49,397   2,488    164      2,324   95.0%  3.034
all                                                                18.507
======================== ======== ======== ======== ======= ====== ==========

The saving of each row is the view's clock energy over the idle cycles:
1.345 pJ at each of the 2.375 G clock edges a second, times the idle share, or
3.195 mW times the idle share.

Clock gates
-----------

The netlist's 7,975 registers (spares left out) were traced from their clock
pins back to the clock ports. Of the 7,736 on ``clk``, 7,253 (93.8%) sit behind
a clock gate, and of the 239 on ``ring_clk``, 224 (93.7%). Weighted by the
registers behind each gate, the gates are open in 20.96% of their clock's
cycles. The duty is the share of the gate's clock edges that pass it, from the
simulation. Gates of one group have the same duty to 0.01 points, except where
a range is given.

================================================ ===== ========= ===============
clock gate group                                 gates registers duty
================================================ ===== ========= ===============
``u_column[*]`` vertical tap                     4     384       99.27%
``u_column[*]`` horizontal product and sum       8     440       99.27%
``u_fetch`` samples, select and row              3     166       99.27%
``u_column[*]`` vertical product and sum         8     538       44.13%
``u_residual`` accumulate, row and difference    3     342       44.13%
``u_ring.copy_gate`` (``ring_clk``)              1     128       16.93%
``u_store.g_entry[*].u_entry_gate``              8     464       11.04 to 22.00%
job-rate gates                                   17    781       11.04%
``u_fetch.u_gate_fill``                          1     131       8.12%
``u_original.u_gate_hold``                       1     90        5.36%
``u_compare.u_product_gate``                     1     62        3.35%
``u_ring.counter[*].count_gate``                 4     128       0.28 to 11.30%
``u_store.u_beat_gate``                          1     49        2.69%
``u_ring.held_gate``                             1     129       1.41%
``u_store.g_waiting[*].u_waiting_gate``          3     147       0.90%
candidate-rate gates                             67    3,498     0.00 to 0.34%
all                                              131   7,477     20.96%
================================================ ===== ========= ===============

The job-rate gates open once a subblock job: the columns' horizontal and
vertical loads, the residual's ``original``, ``magnitude``, ``satd`` and
``pass`` gates, and the ``job`` gates of the fetch, the original store and the
sequencer, with the vector generator's ``walk`` and ``output`` gates. The
candidate-rate gates are the other 67, in the sequencer, estimator, vector
generator, compare, vector store and ring node, open in at most 0.34% of
cycles. The ring node's ``copy``, ``latch`` and ``flit`` gates count edges of
``ring_clk``, the others of ``clk``.

Candidate fixes
---------------

The savings below are worked from the tables of this run. Those of the first fix
rest entirely on the memories' views, and so are estimates.

1. Stop each memory's clock in its wrapper while the memory is neither read
   nor written. The views charge their clock energy at every edge, and the
   memories are idle in 50 to 95% of the workload's cycles. A clock gate in
   front of the memory, enabled by the memory's own enable, saves the clock
   energy of every idle edge: 18.5 mW of the views' 25.6 mW of clock energy,
   which takes the block from 60.1 to about 41.6 mW. The gate costs little
   against that. The ICGx1 gates of this run draw 0.47 to 0.53 uW when nearly
   always closed and 1.2 to 1.46 uW of internal power when nearly always open,
   so eight more take about 0.01 mW. The
   ``memory_clock*`` buffers (0.179 mW for eight) would save a further 0.13 mW
   where they land behind the gate.

2. Registers that load unchanged data. Of the registers clocked in more than
   90% of cycles (the 483 free-running registers of ``clk`` and those behind the
   gates open 99.27%), 587 change their output in fewer than 5% of their
   clocked cycles, and they draw 0.849 mW of internal power, most of it at the
   clock pin (about 1.2 fJ a cycle for a flip-flop whose data holds). They
   stand in the sequencer (159), the columns (117), the compare (81), the
   vector store (64) and the ring node (13). Gating them by a load enable saves
   up to 0.8 mW, less the gates and their enable logic. These counts come from
   sign-off's annotated activity (clock and ``QN`` toggle rates of each
   flip-flop) and the per-instance power, read once for this record and not by
   a project script.

3. Operands that toggle while no result is kept. The vertical filter's tap
   registers are open in 99.27% of cycles, while its product registers load in
   44.13%. The vertical product logic of the four columns draws 0.870 mW, and in
   55.5% of its toggling cycles (1 - 44.13/99.27) the products are dropped.
   Holding the products' operands in those cycles saves up to 0.48 mW. The
   residual and transform stages are gated at the same 44.13% as their inputs
   and gain nothing. The select shifter (1.07 mW at 99.27%) is used in every
   cycle that it toggles.

4. The clock tree's buffers and the gates' places. The tree takes 2.434 mW:
   1.149 mW in the 81 buffers on the clock roots, which run every cycle and
   drive the 131 gates, the 498 free-running registers and the memories,
   1.105 mW in the 387 buffers behind the gates, which run only while their
   gate is open, and 0.179 mW in the memory buffers. The buffers behind the
   gates already stop with their gate, so little is left to save there. The
   root buffers can shrink where gates of one unit are placed together and fed
   by one branch, and where fix 2 puts free-running registers behind gates. No
   figure is worked out beyond the bound of the root buffers (1.15 mW), since
   the tree builder decides the buffering.

Estimates from the memories' views
----------------------------------

Every figure that rests on the memories' views is an estimate: the views are
abstract and typical-only, and their energy is not characterized. A memory
whose clock energy depends on its enable would show a different picture. Its
idle edges would draw only the clock pin and its wire, so the views' 27 mW
would already be lower in idle cycles (about 7.1 mW of clock energy at the
enabled shares above instead of 25.6 mW), and the saving of a stopped clock
would be only that pin and wire. At the pin's 0.025 pF and 0.7 V that is
about 15 uW a memory at full rate, near the 15 to 17 uW that each
``memory_clock`` buffer's net takes in this run, and about 0.1 mW for the eight
memories at their idle shares. The specification's 22 mW is added whatever the
activity, so no fix changes it.

Checks of the scripts
---------------------

``scripts/power_groups.py`` was seen to fail (exit 1, a line with ``FAIL``) on
a missing per-instance report, on one whose header has ``total`` for
``total_w``, on one with ``n/a`` for a figure in line 5,000, and on one without
the rows of the first reference memory (nine instances of the netlist with no
power). ``scripts/power_activity`` was seen to fail on a checkout without
``tests/cases/workload``, and, with ``--signoff``, on the RTL with the gated
memory clocks against release 1.2's annotation (every memory ``DIFFERS`` in its
clocked share, and the new gates have no annotated activity).

Not checked: the register and operand figures of fixes 2 and 3 come from a
reading of sign-off's activity outside the project's scripts, and the unit of
each unnamed cell is the script's assignment by nearest named cell, not the
RTL's. Glitch power is left out, because sign-off's activity comes from a run
without cell delays. The static drop of this run (2.54% on ``VDD``, 17.7 mV) is
that of the release.

After the fixes
---------------

Release 1.3 takes the first fix alone. Each memory wrapper holds a clock gate
enabled by the memory's own enable (``rtl/sram_256x128.sv``,
``rtl/sram_256x64.sv``), open while ``scan_en`` is high, and the clock tree
step leaves the memories on their gates. On the first placed and routed trial
of the 1.188 GHz grade the power fell from 60.13 to 41.42 mW, the memories'
views from 26.95 to 8.33 mW, and the standard cells stayed at 11.1 mW, so the
fix was kept. The 1.3 GHz trial gave 45.24 mW. The release layouts, built
from ``fd97838`` in the record runs (``22-release.rst``), give:

=================================== ========== ========== ========== ==========
figure at the workload, TT, mW      1.188 GHz, 1.188 GHz, 1.3 GHz,   1.3 GHz,
                                    1.2        1.3        1.2        1.3
=================================== ========== ========== ========== ==========
power                               60.13      41.31      65.82      45.37
memories, specification's figure    22.00      22.00      24.20      24.20
memories, views                     26.95      8.33       29.38      9.01
clock tree and gates                2.559      2.591      2.814      2.738
registers and spares                4.552      4.510      4.934      4.962
logic                               4.068      3.881      4.489      4.462
=================================== ========== ========== ========== ==========

Release 1.2's 1.3 GHz figures come from its base rebuilt in the same clean
clone of ``1bf900b`` with ``GRADE=1300`` (65.82 mW, as recorded). Each memory
is now clocked in 5.0 to 49.6% of the cycles (the enabled shares of the table
above), where release 1.2 clocked every memory in every cycle.

The saving is 18.82 mW (31.3%) at 1.188 GHz, against 18.5 mW expected, and 20.45
mW (31.1%) at 1.3 GHz. The eight gates and the buffers that the tree builder
puts behind them cost 0.032 mW at 1.188 GHz, where the clock tree and gates went
from 2.559 to 2.591 mW, while at 1.3 GHz the tree came out 0.076 mW smaller than
release 1.2's. With the clock gated, each memory is clocked only in its enabled
cycles and in five edges before reset settles its enable, so a memory whose
clock energy depends on its enable would show the same views' power in both
releases, and a saving of about 0.1 mW.

The other three fixes were not made. Each would save under 1 mW (2% of the
block), less the gates and enable logic that it adds, on paths that have a few
picoseconds of setup to spare at 1.3 GHz, and the target was met without
them: fix 2 needs a load enable on 587 registers in five units, fix 3 an
operand hold on the vertical products of four columns, and fix 4 a change to
how the tree builder groups the gates, which it decides by itself.

Tried and dropped: the first trial swapped each memory's gate to the x4 drive
in the layout, for the memory's clock pin. The tree builder puts a buffer
behind each gate, so the gate drives only that buffer, and the swap was
dropped (``doc/design_review.rst``, T2). That trial gave 41.42 mW and the
release layout, with the x1 gates, 41.31 mW at 1.188 GHz; the ``scan_en``
budget and the ECO's barred cells changed between the two as well, so the
0.11 mW is not the drive's alone.
