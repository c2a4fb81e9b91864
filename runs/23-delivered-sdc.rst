Delivered constraints with the driving cells
============================================

The delivered constraints of release 1.3 left out the ``set_driving_cell``
and ``set_load`` lines, as the timing views do, so a timing session of those
files alone put an ideal edge on the clock ports. In the 1.3 GHz grade it read
the hold at FF from ``scan_in[16]`` to ``u_ring.copy[0][28]`` at -0.373 ps,
where sign-off, with the ``BUFx4`` driver on every input, reads +10.645 ps.
``scripts/check_sdc`` passed those files because its own session of the
project's constraints had the drivers taken out too.

From ``384af07`` the delivered files keep the drive and load lines of the
project's constraints, and ``flow/scripts/delivered_sdc.tcl`` reads them in the
session that finds the reference arrivals, so those arrivals are sign-off's.
The timing views are still written from constraints without the drivers.
``scripts/check_sdc`` now reads the project's constraints as they are and
requires the drive and load lines in each delivered file.

The views of both grades were written again by ``make views`` from copies of
release 1.3's layouts of run 22, with the layout stages held (``make -o``).
Only the two SDC files of each grade differ from the release's. The
reference registers stay, and their arrivals move later by the driver's delay
on the clock port:

=========================== ====================== ======================
reference arrival (ps)      1.188 GHz              1.3 GHz
=========================== ====================== ======================
``clk``, late at SS         289.652 to 297.231     285.902 to 293.461
``clk``, early at FF        155.242 to 157.945     152.032 to 154.731
``ring_clk``, late at SS    173.871 to 183.632     169.881 to 179.566
``ring_clk``, early at FF   92.149 to 95.645       89.949 to 93.419
=========================== ====================== ======================

A session of the netlist, the parasitics and the delivered SDC alone (OpenSTA)
reads what sign-off reads, with the clock gates' test enables held at 0 in
``shift``:

=================================== ============ ============ ===============
figure (ps)                         1.188 GHz    1.3 GHz      sign-off
=================================== ============ ============ ===============
hold at FF from ``scan_in[16]``     +25.263      +10.645      +25.264, +10.645
worst hold at FF, both modes        +11.468      +10.645      the same
worst setup at SS, ``func``         +36.528      +20.708      the same
worst setup at SS, ``shift``        +667.788     +567.253     the same
=================================== ============ ============ ===============

``make check-sdc`` passes on both grades (25,777 endpoints, largest
difference 0.0010 ps, which is the rounding of the arrivals to 0.001 ps; its
limit is 0.01 ps). It fails on release 1.3's 1.3 GHz files (hold -0.373
against +10.645 ps, 1,476 endpoints apart), on a copy without the
``set_driving_cell`` line (+3.097 ps, 1,647 endpoints apart) and on a copy
with ``set_load`` split over two lines. ``make compare-liberty`` and ``make
scan-enable-budget`` pass on both grades with the figures of run 22.

Not checked: the branch of ``scripts/check_sdc`` that fails when the
project's own file states no driving cell or load was never seen to fail.
Hold at SS and setup at FF still read wrong in the delivered files (hold at
SS down to -52.9 ps), because each holds one arrival a side; the integration
notes say so.
