Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a clean checkout of
``4f6ec80``: every stage from an empty build folder at the Makefile's thread
count, the hand-off views, the whole sign-off in both modes at SS, TT and FF,
and then the layout check, the scan shift, the four-state run and the checks of
the delivered constraints and timing views. Its record went into
``runs/signoff.csv`` (``3ad1025``), and ``signoff run signoff/ame.toml
--release`` then judged the same build at ``3ad1025``. The RTL is the frozen
RTL (``bdc5153``).

First attempt
-------------

The same command at ``3555166`` ended in SIGNOFF FAIL on one check::

  FAIL  clocks       14 of 16 items passed, 1985 s
        fail slew/func/TT: 77.832 ps (at most 60), u_datapath.u_column[3].u_interpolation.window_extra$_DFF_P_/CLK; 8 of 7975 pins over

Two memories hung on one clock leaf (``clknet_leaf_20_clk``, 28 and 33 um
away), which slowed its edge at its eleven flip-flops. ``4f6ec80`` gives each
leaf one memory at most; the worst register clock slew at TT is now 54.1 ps.
Every other check passed at ``3555166``.

Layout
------

::

  clock gates in LVT: 131
  [INFO CTS-0901]  Latency 245.0 - 278.1 ps, skew 33.1 ps, largest slew at a register 38.1 ps, wire 15723 um
  scan hops between leaves: 679, were 4775
  global route: 3 edges over the derated capacity, setup slack 24.2 ps
  round 1: eco fast: setup 204.1 ps, hold 1.1 ps
  round 1: eco: repairing hold at fast
  round 2: eco slow: setup 34.3 ps, hold 29.1 ps
  round 2: eco fast: setup 204.1 ps, hold 11.1 ps
  round 2: eco: nothing to repair
  final slow: setup 34.3 ps, setup tns 0.0 ps, hold 29.1 ps
  final fast: setup 204.1 ps, setup tns 0.0 ps, hold 11.1 ps

Sign-off
--------

::

  PASS  slack        36 of 36 items passed, 634 s
  PASS  electrical   13 of 13 items passed, 630 s
  PASS  clocks       16 of 16 items passed, 1457 s
  PASS  ir           2 of 2 items passed, 1268 s
  PASS  drc          3 of 3 items passed, 1834 s
  PASS  mutants      2 of 2 items passed, 1914 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply: ``frozen`` (no ECO configuration), ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no committed view), ``levels`` (no
hardened block inside), ``faults`` (no project fault listed) and ``record``
(written, not compared, in a recording run).

=============================== ===================== =====================
figure                          run 09 (``b8bad81``)  this run
=============================== ===================== =====================
setup WNS, SS, func             +23.3 ps              +34.4 ps
setup WNS, SS, shift            +652.2 ps             +663.1 ps
hold WNS, worst corner          +15.2 ps (FF)         +11.1 ps (FF)
router and deck violations      0                     0 (25,566 stock markers)
placed standard cells           44,505                37,871
cell area, utilization          n/a, 58%              6,099 um2, 56.2%
die                             211.248 x 142.290 um  211.815 x 141.210 um
clock insertion and skew, clk   288 ps, 67 ps         239.5 ps, 35.0 ps
port skew                       32 ps                 13.6 ps
worst clock slew at a register  not reported          54.1 ps (TT)
worst slew                      342 ps (fail)         270.8 ps
power, workload                 61.4 mW               59.6 mW
static drop                     2.53% VDD, 1.69% VSS  2.53% VDD, 1.70% VSS
SLVT share                      6.3%                  5.2%
coverage, lines and branches    100%, 100%            100%, 100%
mutants, all and control        28 of 30, 19 of 20    28 of 30, 20 of 20
=============================== ===================== =====================

Project checks
--------------

::

  check_floorplan: PASS 9 of 9 checks passed
  PASS outline: die 211.815 x 141.210 um, 1.5000 to 1 against 1.5 within 0.1%
  slvt_share: PASS 1972 of 37871 standard cells are SLVT (5.21%, limit 28%)
  PASS m7-reserved: 0 of 1104 reserved tracks closed by 1103 M7 obstructions and 0 M7 pin shapes
  PASS clock-figures: from build/signoff/ame/report.json: insertion 239.5 ps, skew 35.0 ps, port skew 13.6 ps
  check_layout: PASS
  SCAN PASS 17 chains, 239 to 485 flip-flops, every bit of the pattern and the walking one arrived
  FOUR-STATE PASS 1917 core and 155 ring cycles judged, every control output known
  ame_slices: PASS 2170 slice registers in 4 slices

``scripts/check_sdc`` on the delivered constraints, against the project's own
(both without driving cells, as the views are written)::

  mode   lib check     delivered      project     diff  endpoints worst_diff
  func   SS  setup        34.423       34.423    0.000      25657      0.001
  func   FF  hold          8.556        8.556    0.000      25657      0.000
  shift  SS  setup       663.091      663.091    0.000      25657      0.001
  shift  FF  hold          8.556        8.556    0.000      25657      0.000
  check_sdc: PASS

``scripts/compare_liberty`` at SS (TT and FF look alike, with at most 5.0 and
4.0 ps of pessimism), in ps; a positive difference on setup or hold is
pessimistic::

  port                 arc           edge    liberty     block    diff  note
  cand_valid           setup         rise      120.2     119.7     0.5
  cand_valid           hold          rise      138.5     133.2     5.2  pessimistic
  cand_data[0]         setup         fall       57.9      57.9     0.0
  cand_data[159]       hold          fall      135.6     130.7     4.8  pessimistic
  org_fill_valid       hold          rise      144.7     139.2     5.5  pessimistic
  org_fill_data[0]     setup         fall     -118.1    -118.2     0.1
  ref_fill_valid       setup         fall       21.4      14.3     7.1  pessimistic
  ref_fill_data[124]   setup         rise       25.0      25.0     0.0
  result_ready         setup         rise       69.8      65.5     4.3  pessimistic
  ring_in_data[0]      hold          fall       60.8      60.2     0.6
  result_valid         clk-to-q max  fall      485.9     485.8     0.1
  result_valid         clk-to-q min  fall      430.1     430.6    -0.5
  vector_data[0]       clk-to-q max  fall      409.1     408.8     0.3
  compare_liberty: PASS no arc more than 1.0 ps optimistic

``result_data[159]`` has no arc: it is a zero field, tied low. No sampled path
starts or ends at a memory, so no row is marked as an estimate.

Views written
-------------

======================= ========== =================================================
file                    size       note
======================= ========== =================================================
``ame.gds``             52.5 MB    memories merged
``ame.lef``             170 kB     1,103 M7 strips, ``VDD`` and ``VSS`` on 10 M9 straps each
``ame_SS.lib``          1.8 MB     estimates where a path touches a memory
``ame_TT.lib``          1.8 MB
``ame_FF.lib``          1.8 MB
``ame.v``               4.8 MB
``ame_SS.spef`` ...     58.5 MB    one extraction, copied for each corner
``ame_func.sdc``        6.6 kB     clk 251.7 ps late at SS, 131.5 ps early at FF (reference arrivals)
``ame_shift.sdc``       5.3 kB
``ame_slices.csv``      0.9 kB     4 slices, 2,170 registers
``ame_slices.tcl``      4.9 kB
======================= ========== =================================================

Release run
-----------

``signoff run -j 6 signoff/ame.toml --release --out build/signoff/release`` in
the same checkout, pulled to ``3ad1025``, on the same build::

  PASS  slack        36 of 36 items passed, 496 s
  PASS  drc          3 of 3 items passed, 1832 s
  PASS  clocks       16 of 16 items passed, 1918 s
  PASS  mutants      2 of 2 items passed, 1949 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing stands in a pending list. The release bars held: every check that
applies passed, and the main figures lie within 2% of ``runs/signoff.csv``.

Not checked
-----------

The delivered constraints are compared at SS for setup and at FF for hold
only, since each holds one number for each side; TT is not compared. The
timing views and the power of the memories rest on their typical-only views and
are estimates. The GDS is checked by sign-off's DRC and its own LVS tracing;
the kit has no LVS deck that extracts devices.
