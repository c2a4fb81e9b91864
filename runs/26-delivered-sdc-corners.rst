Delivered constraints for each corner
=====================================

Release 1.4 delivered one SDC for each mode. Its port budgets held the
reference arrival as one number a side, the late arrival at SS for ``-max``
and the early arrival at FF for ``-min``. Sign-off counts each budget from
the reference register with ``-reference_pin``, which takes that register's
early and late arrival at the corner being timed, so the single file read
setup at SS and hold at FF as sign-off does and every other case wrongly. At
SS each ``-min`` delay counted from FF's early arrival, 99.6 ps before SS's
in the 1.188 GHz macro, so 1,505 input ports and the registers that they
reach read hold up to 99.6 ps pessimistic (worst -52.9 ps, where sign-off
reads +30.8 ps), and 234 output ports read it up to 99.6 ps optimistic. At
FF each ``-max`` delay counted from SS's late arrival, 115.5 ps after FF's,
which made setup at the inputs as much pessimistic and at the outputs as much
optimistic. ``scripts/check_sdc`` compared only setup at SS and hold at FF,
so it passed those files.

From ``3b4921c`` ``make views`` writes one file for each mode and corner
(``ame_func_SS.sdc``, ``ame_func_TT.sdc``, ``ame_func_FF.sdc`` and the same
for ``shift``). Each comes from a session of its own corner, which picks the
reference register as sign-off's session of that corner does and writes that
register's late arrival into ``-max`` and its early arrival into ``-min``. The
reference register may differ between corners. In the 1.188 GHz macro at SS,
for example, the file states::

  # clk: 257.502 ps early, 297.231 ps late (u_sequencer.g_entry[1].held[58]$_DFF_P_/CLK)
  # ring_clk: 157.127 ps early, 183.632 ps late (u_ring.copy[2][10]$_DFF_P_/CLK)
  set_input_delay -clock clk -max 637.231 [get_ports {cand_valid cand_data[*]}]
  set_input_delay -clock clk -min 257.502 [get_ports {cand_valid cand_data[*]}]

From ``1145644`` ``scripts/check_sdc`` compares setup and hold at both SS
and FF, four cases a mode, with one session for each file and corner, and
checks the drive and load lines of all three corners' files. ``make
check-sdc-no-drive`` (``e0d295e``) runs its file checks on a copy of the
project's constraints without the drive and load lines.

Views written again
-------------------

The exports of release 1.4's three record layouts (``runs/25-release.rst``)
were copied into a build folder, and ``make views`` ran on each with the
layout held (``make views -o build/LEVEL/final.gds``, four threads). The
routed DEF, GDS, database, netlist and parasitics are byte-equal to the
release's, and ``make check-base`` passes on each against
``runs/base_digest.csv``. Of the views only the SDC files differ: the GDS,
abstract, netlist, parasitics, the three timing views and the slice files are
byte-equal to release 1.4's, so ``make compare-liberty`` was not run again.

The SS and FF files keep the reference registers and arrivals of release 1.4
on the sides that it had right. The arrivals on the sides that it lacked are:

=========================== ============ ============ ============
reference arrival (ps)      ``ame``      ``ame_1300`` compact
=========================== ============ ============ ============
``clk``, early at SS        257.502      253.069      264.749
``clk``, late at FF         181.753      178.442      187.008
``ring_clk``, early at SS   157.127      153.916      200.113
``ring_clk``, late at FF    111.188      108.490      140.371
``clk`` at TT, early, late  193.6, 224.2 190.2, 220.4 198.8, 230.8
=========================== ============ ============ ============

Results
-------

Worst slack in ps of a session of the netlist, parasitics and SDC alone, with
release 1.4's file of each mode used at every corner, with the file of the
corner written here, and with the project's constraints, as sign-off reads
them. "apart" counts the endpoints of release 1.4's file more than 0.01 ps
from the project's, of 25,777 (25,780 in the compact derivative). Hold is the
same in both modes.

=================== ============ ============ ============ =======
``ame``             release 1.4  rewritten    project      apart
=================== ============ ============ ============ =======
setup SS, func      +36.528      +36.528      +36.528      0
hold SS             **-52.891**  +30.794      +30.794      1,739
setup FF, func      **+90.834**  +206.312     +206.311     1,803
hold FF             +11.468      +11.468      +11.468      0
setup SS, shift     +667.788     +667.788     +667.788     0
setup FF, shift     +752.231     +752.231     +752.231     1,803
=================== ============ ============ ============ =======

=================== ============ ============ ============ =======
``ame_1300``        release 1.4  rewritten    project      apart
=================== ============ ============ ============ =======
setup SS, func      +20.708      +20.708      +20.708      0
hold SS             **-51.975**  +28.514      +28.514      1,739
setup FF, func      **+36.804**  +151.823     +151.824     1,803
hold FF             +10.645      +10.645      +10.645      0
setup SS, shift     +567.253     +567.253     +567.253     0
setup FF, shift     +671.411     +671.411     +671.411     1,803
=================== ============ ============ ============ =======

=================== ============ ============ ============ =======
``ame_compact``     release 1.4  rewritten    project      apart
=================== ============ ============ ============ =======
setup SS, func      +22.956      +22.956      +22.956      0
hold SS             **-60.989**  +31.946      +31.946      1,722
setup FF, func      **+86.978**  +206.154     +206.154     1,803
hold FF             +8.853       +8.853       +8.853       0
setup SS, shift     +701.860     +701.860     +701.860     0
setup FF, shift     +768.956     +768.956     +768.956     1,803
=================== ============ ============ ============ =======

Setup at FF in ``shift`` has the same worst slack in all three files,
because its worst path is inside the block, but 1,803 port endpoints of
release 1.4's file read up to 115.5 ps (119.2 ps in the compact derivative)
off.

``make check-sdc`` passes on all three levels with the rewritten files, with
0.0010 ps as the largest difference at any endpoint. The TT files were
compared once with ``CHECK_SDC_CORNERS=TT`` and pass the same way (worst
setup in ``func`` +156.016, +107.424 and +152.864 ps, hold +18.911, +18.244
and +17.442 ps).

Failing runs of the check
-------------------------

On copies of release 1.4's files in ``ame_func_SS.sdc``, ``ame_func_FF.sdc``
and the other names, beside the release's netlist and parasitics,
``scripts/check_sdc`` fails on every level in hold at SS and setup at FF of
both modes, for example in the 1.188 GHz macro::

  func   SS  hold        -52.891       30.794  83.6848      25777    99.5574
  check_sdc: FAIL func SS: worst hold slack -52.891247149090376 ps against 30.793562267682578 ps from the project's constraints
  check_sdc: FAIL func SS: 1739 of 25777 endpoints differ by more than 0.01 ps in hold slack (endpoint, delivered, project):
  func   FF  setup        90.834      206.311 115.4776      25777   115.4778
  shift  FF  setup       752.231      752.231   0.0000      25777   115.4785
  check_sdc: FAIL shift FF: 1803 of 25777 endpoints differ by more than 0.01 ps in setup slack (endpoint, delivered, project):
  check_sdc: FAIL

``make check-sdc-no-drive`` passes the file checks on the level's own
constraints and then fails them, once a mode, on the copy without drive and
load, on each of the three levels::

  check_sdc: PASS file checks only, no timing compared
  check_sdc: FAIL build/checks/sdc_no_drive/constraints/func.sdc states no driving cell or load
  check_sdc: FAIL build/checks/sdc_no_drive/constraints/shift.sdc states no driving cell or load
  check-sdc-no-drive: PASS the check fails on the constraints without drive and load

With that branch of ``scripts/check_sdc`` turned off, the target itself
failed (``the copy without drive and load did not fail that check alone``).

Not checked
-----------

Sign-off was not run again, since the layouts are unchanged. The TT files
are not compared by ``make check-sdc``, only by the one run above. The
1.5 GHz grade has no layout yet, so its delivered files were not written.
The delivered files still hold at one corner each and with the drive lines
that they state, which the chip must keep.
