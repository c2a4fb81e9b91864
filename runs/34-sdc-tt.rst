Delivered constraints compared at TT
====================================

Every level delivers one SDC for each mode and corner, and ``make signoff``
runs ``make check-sdc`` on them. Up to release 1.5 the check compared only
the SS and FF files with the project's constraints. The TT files were read
for their drive and load lines but not timed, and they had been compared once
by hand with ``CHECK_SDC_CORNERS=TT``. A TT file that went wrong therefore
passed. A copy of release 1.5's ``ame`` views in which ``ame_func_TT.sdc``
had the reference fill's ``-max`` input delay moved from 644.246 to
654.246 ps passed the comparison of SS and FF as it stood::

  shift  FF  setup       752.231      752.231   0.0000      25777     0.0010
  shift  FF  hold         11.468       11.468   0.0000      25777     0.0003
  check_sdc: PASS

From ``8ee4133`` ``scripts/check_sdc`` compares all three delivered corners
unless ``CHECK_SDC_CORNERS`` names fewer, so the check that ``make signoff``
runs now times the TT files as it times the others. At each corner one
session reads the delivered file alone and a second reads the project's
constraints as sign-off reads them, both on the delivered netlist and
parasitics with that corner's libraries. The worst setup and hold slack of
each mode and the slack at every port and register data pin must agree
within 0.01 ps, and the FAIL lines name the mode and corner.

Results
-------

The check ran on the views of the four release 1.5 layouts in place (``make
check-sdc SDC_VIEWS=...`` with ``GRADE`` set), pinned to two cores. It passed
on every level, with no endpoint more than 0.0010 ps from the project's
figure, which is the rounding of the reference arrivals. Hold is the same in
both modes.

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup, ``func``
     - setup, ``shift``
     - hold
     - endpoints
   * - ``ame``, SS
     - +36.528 ps
     - +667.788 ps
     - +30.794 ps
     - 25,777
   * - ``ame``, TT
     - +156.016 ps
     - +721.175 ps
     - +18.911 ps
     - 25,777
   * - ``ame``, FF
     - +206.312 ps
     - +752.231 ps
     - +11.468 ps
     - 25,777
   * - ``ame_1300``, SS
     - +20.708 ps
     - +567.253 ps
     - +28.514 ps
     - 25,777
   * - ``ame_1300``, TT
     - +107.424 ps
     - +634.066 ps
     - +18.244 ps
     - 25,777
   * - ``ame_1300``, FF
     - +151.823 ps
     - +671.411 ps
     - +10.645 ps
     - 25,777
   * - ``ame_compact``, SS
     - +22.956 ps
     - +701.860 ps
     - +31.946 ps
     - 25,780
   * - ``ame_compact``, TT
     - +152.864 ps
     - +746.241 ps
     - +17.442 ps
     - 25,780
   * - ``ame_compact``, FF
     - +206.154 ps
     - +768.956 ps
     - +8.853 ps
     - 25,780
   * - ``ame_1500``, SS
     - +12.015 ps
     - +443.669 ps
     - +30.258 ps
     - 27,808
   * - ``ame_1500``, TT
     - +81.019 ps
     - +513.206 ps
     - +17.394 ps
     - 27,808
   * - ``ame_1500``, FF
     - +112.967 ps
     - +552.632 ps
     - +9.809 ps
     - 27,808

The TT figures of the three earlier levels are those of the comparison by
hand in release 1.5. The 1.5 GHz grade's TT files had not been compared
before.

The sessions of a corner run side by side and take about a minute together,
so the check now takes 288 s on ``ame``, 309 s on ``ame_1300``, 298 s on
``ame_compact`` and 321 s on ``ame_1500``, on two cores. With SS and FF only
it took 178 s on ``ame``.

``make check-sdc-no-drive`` runs only the file checks, which already read the
TT files, and still passes on all four levels with one FAIL line a mode, for
example in the 1.5 GHz grade::

  check_sdc: FAIL build/checks/ame_1500/sdc_no_drive/constraints/func_1500.sdc states no driving cell or load
  check_sdc: FAIL build/checks/ame_1500/sdc_no_drive/constraints/shift_1500.sdc states no driving cell or load
  check-sdc-no-drive: PASS the check fails on the constraints without drive and load

Failing runs
------------

The copy with the reference fill's delay moved by 10 ps now fails at TT and
nowhere else::

  func   TT  setup       146.016      156.016   9.9996      25777     9.9996
  check_sdc: FAIL func TT: worst setup slack 146.01608869294225 ps against 156.01564547109234 ps from the project's constraints
  check_sdc: FAIL func TT: 266 of 25777 endpoints differ by more than 0.01 ps in setup slack (endpoint, delivered, project):
  apart ref_fill_data[0] 229.799576 239.799133
  check_sdc: FAIL

A second copy had ``core_period`` raised from 841.7 to 851.7 ps in
``ame_func_TT.sdc`` and the ``-min`` delay of the core inputs lowered from
193.648 to 183.648 ps in ``ame_shift_TT.sdc``. It fails in setup of
``func`` and in hold of ``shift`` at TT::

  func   TT  setup       166.016      156.016  10.0004      25777    10.0006
  check_sdc: FAIL func TT: worst setup slack 166.01609042766572 ps against 156.01564547109234 ps from the project's constraints
  check_sdc: FAIL func TT: 16959 of 25777 endpoints differ by more than 0.01 ps in setup slack (endpoint, delivered, project):
  shift  TT  hold         18.911       18.911   0.0000      25777    10.0006
  check_sdc: FAIL shift TT: 1383 of 25777 endpoints differ by more than 0.01 ps in hold slack (endpoint, delivered, project):
  apart cand_data[0] 33.955116 43.955616
  check_sdc: FAIL

The worst hold slack of ``shift`` lies inside the block and did not move, so
only the comparison at each endpoint caught the second change.

Not compared
------------

- Sign-off times setup and hold at SS and FF only, so at TT the reference is
  the project's constraints in the check's own timing session, not a figure
  that sign-off reports.
- The parasitics are one extraction, the same file for every corner, so no
  corner of the interconnect is compared.
- The memories have typical views only, so every figure above that rests on
  their timing is an estimate.
- The bad TT files were made from the 1.188 GHz macro's views only. The
  other levels pass through the same code.
- Sign-off and the layouts were not run again, since no layout or view
  changed. The metal-only flow's ``make eco-checks`` calls the same check and
  now compares TT as well, but no metal-only revision of these layouts exists
  to run it on.
