Gap between the vector memories
===============================

The vector memories were abutted, and the pin of the upper one next to the
shared edge could be reached only within the spacing of the lower one's
obstruction (run 02). They now stand 2.16 um apart, two row halos, so that no
row forms between them (commit ``4840d01``).

Report lines
------------

::

  memory u_store.g_memory\[0\].u_memory.memory at 196.398 2.16 R0
  memory u_store.g_memory\[1\].u_memory.memory at 196.398 46.32 R0
  global route: 392 edges over the derated capacity, setup slack 17.6 ps
  [INFO DRT-0199]   Number of violations = 0.

========================== ============ ============
figure                     abutted      2.16 um gap
========================== ============ ============
router violations          1            0
setup WNS at global route  +10.9 ps     +17.6 ps
edges over derated share   418          392
========================== ============ ============

The DRT-9934 warning on ``rd_out[0]`` went away. The setup difference is within
what placement alone moves from run to run.
