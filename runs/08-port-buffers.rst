Input buffers
=============

Sign-off's electrical check on run 07 (``--only slack,electrical``) found one
port that meets logic without a buffer:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Its timing passed in both modes at every corner:

====== ====== ============ ===========
mode   corner setup WNS    hold WNS
====== ====== ============ ===========
func   SS     +18.5 ps     +33.0 ps
func   TT     +142.6 ps    +23.9 ps
func   FF     +198.1 ps    +15.4 ps
shift  SS     +675.4 ps    +33.0 ps
shift  TT     +727.0 ps    +23.9 ps
shift  FF     +756.4 ps    +15.4 ps
====== ====== ============ ===========

Diagnosis and fix
-----------------

On the frozen RTL, ``rst_n`` reaches only the first stage of its synchronizer,
and the port buffering of placement gave it no buffer. It also skips inputs
under case analysis. The hook before the clock tree now puts a
``BUFx3_ASAP7_75t_SL`` on every input other than the clocks that drives no
buffer (commit ``fcac7cc``). That took 18: ``rst_n``, ``scan_en`` and the 16
bits of ``ring_in_data``.

::

  global route: 190 edges over the derated capacity, setup slack 18.2 ps
  eco fast: setup 197.9 ps, hold -2.5 ps
  [INFO RSZ-0032] Inserted 1542 hold buffers.
  final slow: setup 19.7 ps, setup tns 0.0 ps, hold 37.4 ps
  final fast: setup 197.9 ps, setup tns 0.0 ps, hold 16.1 ps
  [INFO DRT-9903] check_drc: 0 violations.
  M7 reservation: 1101 blockages, 0 shapes on reserved tracks

========================== ============ ============
figure                     run 07       run 08
========================== ============ ============
setup WNS, SS (flow)       +13.4 ps     +19.7 ps
hold WNS, FF (flow)        +16.3 ps     +16.1 ps
router violations          0            0
ports without a buffer     1            0 (flow's count)
========================== ============ ============

Sign-off (``--only slack,electrical``) on this layout passed both groups; each
shows as a failure only because the pending list still names it.

====== ====== ============ ===========
mode   corner setup WNS    hold WNS
====== ====== ============ ===========
func   SS     +27.1 ps     +32.8 ps
func   TT     +141.7 ps    +24.2 ps
func   FF     +195.9 ps    +15.5 ps
shift  SS     +672.1 ps    +32.8 ps
shift  TT     +725.0 ps    +24.2 ps
shift  FF     +755.0 ps    +15.5 ps
====== ====== ============ ===========

Not run on this layout: the DRC deck, the function and logic groups, power and
drop.
