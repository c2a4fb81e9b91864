Placement
=========

The flow through detailed placement, as it stood before the clock tree stages
were added (commit ``fc70b38``). The first synthesis of the full RTL gave
36,805 cells without buffers and ties and 5,591.5 um2 of cells, which sized the
core at 210.978 x 140.670 um for 52% utilization with the memories.

Results
-------

=============================== ==================
figure                          value
=============================== ==================
standard cells                  44,900
utilization                     55.5%
global placement overflow       0.099
setup WNS, SS, func             -21 ps
setup TNS, SS, func             -76 ps (8 endpoints)
=============================== ==================

Setup was judged on ideal clocks and estimated wires, so the misses were left to
the repair after the clock tree.
