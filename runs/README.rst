Runs
====

Each run that decided something has a record in this folder. Slacks are at the
slow corner (SS) in the functional mode unless the column says otherwise. Hold
is the worst at either corner. Overflow is the global placement overflow for a
placement, and for a route the count of gcell edges over the derated capacity
(every one with free tracks, so the router itself reported no overflow).
Utilization counts cells, taps and memories over the core.

=== ============================ ========= ================ =========== ======== ======== ============ ===== ===========
run record                       commit    stage reached    timing from WNS      TNS      hold         ovfl  DRC, util
=== ============================ ========= ================ =========== ======== ======== ============ ===== ===========
01  ``01-placed.rst``            fc70b38   placement        placement   -21 ps   -76 ps   n/a          0.099 n/a, 55.5%
02  ``02-first-route.rst``       fc70b38   detailed route   global rt.  +15.1 ps 0        +15.0 ps     219   1, 58%
03  ``03-slice-congestion``      fc70b38   global route     global rt.  +13.2 ps 0        +15.0 ps     420   n/a, 58%
04  ``04-memory-gap.rst``        4840d01   detailed route   global rt.  +17.6 ps 0        +4.3 ps      392   0, 58%
05  ``05-finish.rst``            66c6788   views            extracted   +25.2 ps 0        +16.1 ps FF  176   0, 56%
06  ``06-signoff.rst``           743adac   sign-off         sign-off    +20.0 ps 0        +15.5 ps FF  186   0, 56%
07  ``07-frozen-rtl.rst``        02477f0   sign-off slack   sign-off    +18.5 ps 0        +15.4 ps FF  220   0, 58%
08  ``08-port-buffers.rst``      fcac7cc   sign-off slack   sign-off    +27.1 ps 0        +15.5 ps FF  190   0, 58%
09  ``09-release.rst``           b8bad81   sign-off         sign-off    +23.3 ps 0        +15.2 ps FF  223   0, 58%
10  ``10-closure.rst``           c2196c0   sign-off slack   sign-off    +29.9 ps 0        +11.2 ps FF  5     0, 56%
12a ``12-release.rst``           3555166   sign-off (fail)  sign-off    +29.9 ps 0        +11.2 ps FF  5     0, 56%
12  ``12-release.rst``           4f6ec80   sign-off, pass   sign-off    +34.4 ps 0        +11.1 ps FF  3     0, 56%
13  ``13-grade-1300.rst``        2bf7e47   sign-off (fail)  sign-off    +13.1 ps 0        +10.7 ps FF  n/a   0, 57%
14  ``14-release.rst``           8fcf875   sign-off, pass   sign-off    +28.9 ps 0        +10.7 ps FF  1     0, 57%
14g ``14-release.rst``           8fcf875   sign-off, pass   sign-off    +27.8 ps 0        +10.8 ps FF  6     0, 57%
15  ``15-mutants.rst``           8e315ff   bench, mutants   n/a         n/a      n/a      n/a          n/a   n/a
16  ``16-clear-event.rst``       b59fbe2   bench            n/a         n/a      n/a      n/a          n/a   n/a
17  ``17-spares.rst``            445e3c6   sign-off, pass   sign-off    +33.1 ps 0        +11.0 ps FF  4     0, 57%
17g ``17-spares.rst``            445e3c6   sign-off, pass   sign-off    +25.6 ps 0        +10.9 ps FF  5     0, 57%
18  ``18-metal-eco.rst``         24621e7   ECO sign-off     sign-off    +33.1 ps 0        +11.0 ps FF  n/a   0, 57%
18g ``18-metal-eco.rst``         24621e7   ECO sign-off     sign-off    +25.6 ps 0        +10.9 ps FF  n/a   0, 57%
19  ``19-release.rst``           1bf900b   release, pass    sign-off    as above 0        as above     n/a   0, 57%
20  ``20-power.rst``             1bf900b   power, ir        sign-off    n/a      n/a      n/a          n/a   n/a
21  ``21-scan-enable.rst``       14791a2   final            extracted   +34.2 ps 0        +6.7 ps FF   n/a   n/a
21g ``21-scan-enable.rst``       14791a2   final            extracted   +18.0 ps 0        +9.2 ps FF   n/a   n/a
22  ``22-release.rst``           fd97838   sign-off, pass   sign-off    +36.5 ps 0        +11.5 ps FF  6     0, 56%
22g ``22-release.rst``           fd97838   sign-off, pass   sign-off    +20.7 ps 0        +10.6 ps FF  4     0, 57%
22r ``22-release.rst``           63bc503   release, pass    sign-off    as above 0        as above     n/a   0, 56-57%
23  ``23-delivered-sdc.rst``     384af07   views            sign-off    as 22    0        as 22        n/a   n/a
24a ``24-compact.rst``           c78e504   sign-off (rec.)  sign-off    +27.7 ps 0        +9.7 ps FF   17    0, 71%
24b ``24-compact.rst``           04615cb   sign-off (rec.)  sign-off    +23.0 ps 0        +8.9 ps FF   10    0, 71%
25  ``25-release.rst``           786f333   sign-off, pass   sign-off    +36.5 ps 0        +11.5 ps FF  6     0, 56%
25g ``25-release.rst``           786f333   sign-off, pass   sign-off    +20.7 ps 0        +10.6 ps FF  4     0, 57%
25c ``25-release.rst``           786f333   sign-off, pass   sign-off    +23.0 ps 0        +8.9 ps FF   10    0, 71%
25r ``25-release.rst``           6bb6eb8   release, pass    sign-off    as above 0        as above     n/a   0, 56-71%
26  ``26-delivered-sdc-corners`` e0d295e   views            sign-off    as 25    0        as 25        n/a   n/a
27  ``27-grade-1500-start.rst``  4093f85   global rt., stop global rt.  -79.5 ps -3340 ps +9.7 ps      2     n/a, 57%
28a ``28-grade-1500.rst``        f1b9724   ECO              extracted   +1.3 ps  0        +8.7 ps FF   8     n/a, 58%
28  ``28-grade-1500.rst``        927dd23   sign-off (rec.)  sign-off    +12.0 ps 0        +9.8 ps FF   8     0, 59%
29  ``29-release.rst``           c0d222c   sign-off, pass   sign-off    +36.5 ps 0        +11.5 ps FF  6     0, 56%
29g ``29-release.rst``           c0d222c   sign-off, pass   sign-off    +20.7 ps 0        +10.6 ps FF  4     0, 57%
29c ``29-release.rst``           c0d222c   sign-off, pass   sign-off    +23.0 ps 0        +8.9 ps FF   10    0, 71%
29f ``29-release.rst``           c0d222c   sign-off, pass   sign-off    +12.0 ps 0        +9.8 ps FF   8     0, 59%
29r ``29-release.rst``           2919a34   release, pass    sign-off    as above 0        as above     n/a   0, 56-71%
30  ``30-fill-sizes.rst``        388a6c6   bench            n/a         n/a      n/a      n/a          n/a   n/a
31  ``31-mutant-105.rst``        175d9a4   sign-off, pass   sign-off    as 29    0        as 29        n/a   0, 56-71%
32  ``32-formal-columns3.rst``   90d9b33   proofs           n/a         n/a      n/a      n/a          n/a   n/a
33  ``33-ci-lanes.rst``          c7774f2   CI               n/a         n/a      n/a      n/a          n/a   n/a
34  ``34-sdc-tt.rst``            dc205fc   views            sign-off    as 29    0        as 29        n/a   n/a
35  ``35-release.rst``           81a23e4   sign-off, pass   sign-off    as 29    0        as 29        n/a   0, 56-71%
35r ``35-release.rst``           81a23e4   release, pass    sign-off    as 29    0        as 29        n/a   0, 56-71%
36a ``36-readout.rst``           4d948f7   sign-off (fail)  sign-off    +39.5 ps 0        +6.9 ps FF   n/a   0, 57%
36  ``36-readout.rst``           f7a45d9   sign-off, pass   sign-off    +34.0 ps 0        +10.1 ps FF  n/a   0, 57%
36g ``36-readout.rst``           f7a45d9   sign-off, pass   sign-off    +20.3 ps 0        +10.7 ps FF  n/a   0, 57%
36c ``36-readout.rst``           f7a45d9   sign-off, pass   sign-off    +38.4 ps 0        +10.6 ps FF  n/a   0, 71%
36f ``36-readout.rst``           f7a45d9   sign-off, pass   sign-off    +12.0 ps 0        +7.0 ps FF   n/a   0, 59%
37  ``37-queue.rst``             765d3b0   sign-off, pass   sign-off    +22.0 ps 0        +11.0 ps FF  9     0, 57%
37g ``37-queue.rst``             765d3b0   sign-off, pass   sign-off    +18.0 ps 0        +10.9 ps FF  6     0, 58%
37c ``37-queue.rst``             765d3b0   sign-off, pass   sign-off    +29.6 ps 0        +6.8 ps FF   6     0, 71%
37f ``37-queue.rst``             765d3b0   sign-off, pass   sign-off    +0.2 ps  0        +9.2 ps FF   3     0, 60%
=== ============================ ========= ================ =========== ======== ======== ============ ===== ===========

Run 03 stands for its three trials; the row gives the one with the lower
placement density, the worst of them. Runs 02 and 03 ran the stages that were
committed later in ``66c6788``.

Run 13 stands for the working layouts of the 1.3 GHz grade; its row gives the
first one that sign-off judged, with pins fixed, which failed the clock slew
at TT. Runs 13 and 14g are the 1.3 GHz grade, whose slacks are at 769.2 ps; run
14 is the 1.188 GHz macro of release 1.1.

Runs 17 and 17g are the bases of release 1.2 with spare cells, and 18 and 18g
their metal-only revisions, made and signed off in the record runs of release
1.2; run 19 is the release runs of all four on the recorded build. Runs 15 and
16 decided the bench: the cases for the mutants of the review of release 1.1,
and the case that tells the revision from the base.

Run 20 is release 1.2's 1.188 GHz base rebuilt from its commit for the power
record, with its 1.3 GHz base for the figures after the fixes. Runs 21 and 21g
stand for the trial layouts of the ``scan_en`` budget at four threads, whose
rows give the layouts with the budget. Runs 22 and 22g are the record runs of
release 1.3's two grades, and 22r the rebuilds of the release commit from
nothing and the release runs on them.

``00-column-count.rst`` records the cell counts at 4 and 3 columns against the
planned size, and ``11-power.rst`` the power of run 12 at the workload by group
and by Vt. Run 10 stands for the working layouts of the closure, of which the
row gives the one that sign-off judged; run 12a is the first clean sign-off,
which failed the clock slew at TT. ``signoff.csv`` holds the main figures of
runs 25, 25g and 25c for the record check, and ``base_digest.csv`` the digests
of their routed layouts, the bases of the next metal-only revision.
``unit_places.csv`` holds the places of the units in the same three layouts,
written by ``make unit-places-record``.

Runs 25, 25g and 25c are the record runs of release 1.4's three levels, whose
grades rebuilt run 22's layouts, and 25r the rebuilds of the release commit
from nothing and the release runs on them. Run 23 wrote the delivered
constraints and views of run 22's layouts again, with the driving cells, and
run 26 those of release 1.4's three layouts, one file for each mode and
corner. Runs 24a and 24b are the compact derivative's layouts with the 8 x 6
and the 9 x 7 spare grid; sign-off passed every item of both but the record,
which only a ``--record`` run writes.

Run 27 is the RTL of release 1.4 built as the 1.5 GHz grade, at 666.6 ps in
the 1.188 GHz macro's floorplan, before any change to it; the route settings
stopped it after global route.

Runs 28a and 28 are the 1.5 GHz grade's layouts with its own RTL: 28a the two
halves of the change before the last datapath fix (``f1b9724`` merged with
``90060a0`` on a trial branch), and 28 the merged RTL, which sign-off passed in
every item but the record, which only a ``--record`` run writes.

Runs 29, 29g, 29c and 29f are the record runs of release 1.5's four levels,
of which the first three rebuilt release 1.4's layouts and 29f run 28's, and
29r the rebuilds of the release commit from nothing and the release runs on
them. ``signoff.csv`` holds the main figures of runs 29 to 29f for the record
check, and ``base_digest.csv`` the digests of their routed layouts.

Run 31 stands for the sign-off runs of all four levels from ``175d9a4``, with
the fills case, which rebuilt release 1.5's layouts with figures equal to
``signoff.csv``, and for the proofs of mutant 105 that followed them. Run 33
stands for three CI runs in lanes and the failing one, and run 31 gives the
CI time on a fresh clone of ``e7bde27``.

Run 35 stands for the record runs of release 1.6's four levels from
``81a23e4``, the release commit, which rebuilt release 1.5's layouts (equal
digests) with figures equal to ``signoff.csv``, and 35r for the release runs
on the same builds, the proofs of ``make formal-queue`` and ``make
formal-store`` on that commit, and CI on a fresh clone of ``e063769``.

Run 36 stands for the layouts of the vector read-out's RTL change: 36a is the
first trial at ``4d948f7`` (the 1.188 GHz macro's row; every level failed
the bench on the held read-out), and 36, 36g, 36c and 36f are the record runs
of ``ame``, ``ame_1300``, ``ame_compact`` and ``ame_1500`` at ``f7a45d9``, whose
layouts equal the second trial's at ``259c4df``.

Run 37 stands for the layouts of the vector queue of twelve entries and the
written flag of each vector area: 37, 37g, 37c and 37f are the record runs of
``ame``, ``ame_1300``, ``ame_compact`` and ``ame_1500`` at ``765d3b0``, which
rebuilt every level with a new layout (outline, pins and supply equal to run
36's). The first record runs, at ``e0c2531``, gave the same layouts byte for
byte and the same figures, but their bench lacked ``+reset_areas`` and mutant
110 survived in three levels. ``signoff.csv`` holds their figures for the record check, and
``base_digest.csv`` the digests of their routed layouts.

Pictures: ``ame-placed.png``, ``ame-routed.png``, ``ame_1300-routed.png``,
``ame_compact-placed.png``, ``ame_compact-routed.png``, ``ame_1500-placed.png``
and ``ame_1500-routed.png`` are the layouts of run 37 (detailed placement and
the routed layout, without the supply grid and blockages), and
``ame_eco-patch.png`` and ``ame_1300_eco-patch.png`` the patch areas of runs 18
and 18g, with the changed nets and the spares used.
``make picture`` draws both pictures of a level 520 pixels wide in the
viewer's detailed view, because the viewer otherwise leaves out every cell
less than a pixel tall. At that width this is every standard cell, so the
compact derivative's first placed picture showed only the memories, straps
and pins.
