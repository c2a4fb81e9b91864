Metal-only revision: the count event at a clear
===============================================

The revision of release 1.2 counts an event that falls on the edge at which
the core takes a ring clear (``runs/16-clear-event.rst``). It was made on the
routed base of each grade by the metal-only ECO stage (``make metal-eco``), from
the recipe of the grade in ``flow/eco/``, in the release runs of
``runs/19-release.rst``: clean checkouts of ``24621e7``, where ``make signoff``
built the base, signed it off, and then built and signed off the revision.

How the patch is made
---------------------

The patched RTL loads bit 0 of each count with the count's own event in the
cycle of a clear, where the base loads zero. On the layout this is one gate
term per count: bit 0's next state becomes the base's next state OR (a clear,
not in reset, with the event). The recipe names the base's nets that carry a
clear without reset and each count's event (inverted), which synthesis and
repair left under generated names, and checks each one's driver and loads
before it changes anything, so a base with other names stops the stage. The
stage then:

1. compares the routed base with its record in ``runs/base_digest.csv``
   (cells and places, pins, supply wiring, signal wiring) and stops if any of
   them differs,
2. connects nine spares of the clusters nearest the ring node, whose inputs
   leave their cluster's tie net: one NAND2 forms the clear term, four NOR2s
   gate each count's event with it, and four OR2s merge it into each bit 0,
3. routes the 21 changed nets in a scratch session in which every other net
   is held as special wiring, on M1 to M4, with a branch on M2 to M4 where a
   tapped net had no shape at or below M4 nearby,
4. splices the new wiring of those nets into the base DEF, and checks the
   whole patched layout with the router's checker, then extracts it and
   merges the GDS.

Spares and nets
---------------

===================== ============================================ ============================================
figure                1.188 GHz (``ame``)                          1.3 GHz (``ame_1300``)
===================== ============================================ ============================================
spares used           NAND2x1 x 1, NOR2x1 x 4, OR2x2 x 4           NAND2x1 x 1, NOR2x1 x 4, OR2x2 x 4
clusters              ``spare_c38`` at (109.9, 17.0) um (ring      ``spare_c28`` at (168.5, 105.3) um and
                      node): NAND2, two NOR2, two OR2;             ``spare_c38`` at (173.2, 92.1) um (ring
                      ``spare_c02`` at (112.5, 13.5) um: two       node): NAND2 and two of each other kind
                      NOR2, two OR2                                at ``c28``, two NOR2 and two OR2 at ``c38``
new nets              9 (``eco_clear_event_n``, four               9, the same
                      ``eco_clear_event_*``, four ``eco_count_*``)
rerouted nets         6: four bit-0 next states (now ending at     6: the same kinds
                      an OR2), the two clusters' tie nets
branched nets         6: the clear term's two inputs and four      6: the same kinds, 5.0 to 26.7 um from the
                      events, 17.2 to 25.4 um from the spares      spares
held nets             42,835                                       43,170
router markers        0 in the patched layout                      0 in the patched layout
stage time            54 s (route 8, splice and check 3, GDS 18,   74 s (12, 5, 25, 32 s)
                      parasitics 25)
===================== ============================================ ============================================

The tie nets are rerouted because their spares' inputs left them, and the
stage rewires them within M1 to M4 as well. The bit-0 flip-flops keep their
places; only their ``D`` nets changed.

Masks
-----

Sign-off's ``frozen`` check, with the locked metal-ECO limits and the base as
start, judged each revision. Every cell is the same cell in the same place,
filler and spares included, and no shape from V4 up moved, so the revision
costs the masks M1, V1, M2, V2, M3, V3 and M4:

::

  ame_eco                                    ame_1300_eco
  PASS  frozen  13 of 13 items passed        PASS  frozen  13 of 13 items passed
  PASS  goals   10 of 10 items passed        PASS  goals   10 of 10 items passed

  items of both, from report.json:
    base_layers  0 changes      layer/V4  0 changes      layer/V7  0 changes
    pins         0 changes      layer/M5  0 changes      layer/M8  0 changes
    outline      0 changes      layer/V5  0 changes      layer/V8  0 changes
                                layer/M6  0 changes      layer/M9  0 changes
                                layer/V6  0 changes
                                layer/M7  0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
    nets_rerouted 21 (at most 21)

Slack at the changed endpoints
------------------------------

``scripts/patch_slack.tcl`` lists the setup slack at SS and the hold slack at
FF, in the functional mode, at bit 0 of each count and at each count's clock
gate enable, on the base and on the revision with the same constraints and
each layout's own parasitics:

======================= =================== =================== =================== ===================
endpoint                1.188 GHz setup, SS 1.188 GHz hold, FF  1.3 GHz setup, SS   1.3 GHz hold, FF
======================= =================== =================== =================== ===================
count 0, bit 0 ``D``    393.3 to 333.5 ps   35.4 to 51.0 ps     339.1 to 283.9 ps   38.2 to 28.6 ps
count 1, bit 0 ``D``    391.9 to 328.8 ps   34.5 to 51.6 ps     318.2 to 258.8 ps   34.7 to 55.7 ps
count 2, bit 0 ``D``    404.6 to 340.5 ps   34.0 to 51.6 ps     320.4 to 261.1 ps   35.9 to 36.6 ps
count 3, bit 0 ``D``    393.9 to 337.5 ps   34.9 to 48.9 ps     320.9 to 268.8 ps   33.7 to 48.7 ps
count 0, gate ``ENA``   325.9 to 287.6 ps   107.7 to 120.7 ps   246.0 to 233.2 ps   61.0 to 68.5 ps
count 1, gate ``ENA``   339.0 to 306.8 ps   95.0 to 108.6 ps    208.0 to 194.6 ps   86.9 to 92.2 ps
count 2, gate ``ENA``   331.3 to 292.8 ps   105.5 to 118.6 ps   251.3 to 238.4 ps   59.9 to 70.6 ps
count 3, gate ``ENA``   332.1 to 293.7 ps   105.6 to 118.6 ps   246.4 to 231.5 ps   73.2 to 85.0 ps
======================= =================== =================== =================== ===================

The OR2 adds a stage and 20 um or more of wire to each bit 0's next state,
which costs 50 to 65 ps of setup slack there; the taps load the clear and
event nets, which also feed the clock-gate enables, and cost those 8 to 40 ps.
Hold at bit 0 improves, because the path from a count's own bit through its
increment now passes the OR2, except at count 0 of the 1.3 GHz grade, where the
event's new path from ``u_compare.count_candidate`` through the NOR2 and OR2 is
now the shortest (28.6 ps). The worst slacks of the whole block did not move:

======================================= ================== ==================
worst slack, sign-off                   1.188 GHz          1.3 GHz
======================================= ================== ==================
setup, SS, functional, base             +33.108 ps         +25.613 ps
setup, SS, functional, revision         +33.108 ps         +25.613 ps
hold, FF, base                          +11.043 ps         +10.902 ps
hold, FF, revision                      +11.043 ps         +10.900 ps
scan shift setup, SS, both              +660.7 ps          +556.9 ps
======================================= ================== ==================

Views and checks
----------------

The revision's views are written by the same recipe as the base's. Its
abstract and slice table equal the base's (``make eco-checks`` runs
``scripts/compare_lef`` on them), so the chip keeps its floorplan and
routing. Both revisions passed every
project check that the base passed (``make eco-checks``): the base's digest,
the layout and floorplan checks, the spare check (9 spares in use, reach 25.2
and 25.0 um), the scan shift through all 17 chains, the four-state run on the
patched RTL, the delivered constraints, the timing views, the scan-enable
timing, and the abstract and slice comparison:

::

  layout-digest: PASS, build/ame/final.def is the recorded base ame
  check-spares: PASS 40 clusters, 680 spares, 9 in use, reach 25.2 of 30 um
  SCAN PASS 17 chains, 239 to 485 flip-flops, every bit of the pattern and the walking one arrived
  compare_liberty: PASS no arc more than 1.0 ps optimistic
  compare_lef: PASS size 211.815 BY 141.21, 760 pins, 778 pin shapes and 1117 obstructions (1103 on M7) equal, 4 slice rectangles equal
  metal-only revision checks: passed

The same run's sign-off of the revision passed ``equiv`` against the
synthesis of the patched copy (32,575 cells at 1.188 GHz, 33,236 at 1.3 GHz)
and ``rtl`` against the patched RTL, and its bench (16 of 16 items, the check of the
clear's event included) ran from the patched copy.

The patch areas, with the changed nets in green and the spares used in red,
are ``ame_eco-patch.png`` and ``ame_1300_eco-patch.png`` in this folder, beside
the layout pictures ``ame-routed.png`` and ``ame_1300-routed.png``.

What stays open
---------------

The recipes name nets of the base by the names that synthesis and repair gave
them (``_09563_``, ``net2523``), and check each driver and load before use,
so they hold only for the recorded bases. A new base needs new recipes.

Sign-off's deck runs on 66 of the die's 330 windows, which need not hold the
patch. The kit's KLayout deck was therefore run on a window of each base and
revision around the patch (95 to 135 um by 5 to 45 um at 1.188 GHz),
clipped from the record runs' GDS, and the markers were compared by rule and
place. At 1.188 GHz the revision adds one
M4.S.5 error, a run of two M4 wires on adjacent tracks shorter than 44 nm, at
(110.93, 24.23) um, marked by its two edges; no other marker differs::

  M4.S.5   base 24   revision 26 (edges (110.917,24.216;110.945,24.216) and (110.945,24.24;110.917,24.24))

Sign-off counts M4.S.5 among the rules that stock blocks break and does not
judge it (896 such markers in its sampled windows of the revision), and the
base breaks it 24 times in the same window, so the marker was left as it is.
At 1.3 GHz a run on 150 to 200 um by 85 to 120 um did not finish within an
hour (it had reached the M3 rules) and was stopped. On a smaller window, 156
to 190 um by 88 to 115 um, which holds the spares used, the taps and every
new or rerouted wire of the patch, it took 26 minutes, and the base and the
revision have the same 6,938 markers, equal in rule and place.
