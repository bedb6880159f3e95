Open-3's detailed route and finishing
=====================================

Run open-3 (RTL of a271ae7, clean build folder, the flow's own 8 threads)
went on from its global route database (the stage of e2256fe,
``runs/first_route_overflow.rst``) with ``make detail-route`` and then
``make signoff`` at 4f68a9c, whose flow is that of e2256fe. Figures below
come from the stage logs of that build folder.

Trunk pass
----------

The trunk guides step held 2,733 cell windows on M2 to M5 with 8,324
blockages around them on each layer, and left 204,754 nets for the second
pass. The trunk route of the 391 trunk nets took 33 min 12 s (4 h 10 min of
processor time, peak 19.2 GB) over its five iterations, with 1,761, 276, 92,
19 and 16 markers after each. All 16 left are against the pass's own
blockages (12 metal spacing, 3 end-of-line spacing, 1 short), so the pass
wrote its database::

   5_3_1_trunk_route: 0 DRC markers on the trunk, 16 against this pass's blockages

The trunk wire is 8,615 um on M6 and 9,062 um on M7. The fixing step moved
the ``clk`` and ``reg_clk`` pins from M5 to M7 and held the 391 nets fixed.

Detailed route
--------------

Pin access and set-up took 13 min. The router then ended after eight of its
64 iterations with no marker left:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Processor time
     - Markers after it
   * - 0
     - 40 min 4 s
     - 5 h 5 min
     - 68,680
   * - 1
     - 48 min 31 s
     - 6 h 9 min
     - 9,499
   * - 2
     - 35 min 42 s
     - 4 h 31 min
     - 6,679
   * - 3
     - 14 min 45 s
     - 1 h 49 min
     - 294
   * - 4
     - 1 min 48 s
     - 12 min
     - 7
   * - 5, 6
     - 15 s
     - 19 s
     - 2, 2
   * - 7
     - 44 s
     - 5 min
     - 0

The whole route took 2 h 23 min (17 h 52 min of processor time) at a peak
of 30.5 GB. The antenna check found no net or pin violation, so no repair
round ran, and the stage printed::

   5_3_detail_route: 0 DRC markers remain

Wire length is 1,793,076 um: M2 260,936, M3 520,897, M4 456,155, M5
314,468, M6 170,192 and M7 70,181 um. Against open-1's route without the
trunk pass (69,039 markers after iteration 0 at 14 threads, 14,555 after
iteration 1), iteration 0 ended with about as many markers in about half
the time, and iteration 1 left a third as many.

Trunk report
------------

The trunk report (``flow/trunk_report.py``) on the detailed route database
fails on 27 trunk shapes off every pin outline, against 8,460 on open-1's
second iteration and 25 in probe E of ``runs/trunk_route.rst``::

   trunk nets 391 of 3211 clock nets, from detailed route
   trunk wire by layer: M6 8790.8 um, M7 9191.2 um
   via stacks within a cell or pin outline: 2733
   trunk shapes outside M6 and M7 and off every pin outline: 27

They lie on 13 nets: six shapes of ``clk_trunk_0_net`` at (112.8, 55.7) um,
an M4 run of 0.79 um with its vias, and one or two shapes each on twelve
tap and short-tap nets, M2 runs up to 0.69 um, M3 runs up to 0.29 um and
M5 to M6 vias beside the cells. The trunk pass's 16 markers against its
blockages stand on some of the same nets; whether each of the 27 shapes is
the router's way round a blockage was not traced.

ECO stage
---------

``make signoff`` then ran the ECO stage on the detailed route database. On
the extracted routed block it read::

   slow setup wns -182.0 ps tns -45053.5 ps
   fast hold wns 2.8 ps tns 0.0 ps
   standard cells 203402, area 29263.0 um2, SLVT 27.7%

The worst setup paths run from ``match.grant_relative[1][0]`` to the clock
gate enables of the posted summaries' slots (``match.ingress[11].queue[2]
.posted.summary.slot[1].gate.cell/ENA`` at -182.0 ps, the same class at the
other ingress ports down to -142.4 ps). The hold repair inserted nothing
(766 endpoints within the hold margin, worst +2.8 ps, +10.0 ps after). The
setup repair resized 918 cells (435 up, 483 by threshold), swapped pins on
228 and cloned 5, and left -158.7 ps, TNS -40.7 ns on 695 endpoints. After
legalization (largest move 4.8 um) the stage took the wires off the 6,905
nets on changed or moved cells.

Its stepped route then failed. The router's track assignment ran over every
net's guides, 2,235,620 of them, as in a route from scratch (1,048,872
vertical and 766,709 horizontal wires, against 1,046,846 and 765,474 in the
detailed route stage), although all but the 6,905 nets kept their wires.
The first step, one visit of every window with rip-up of unrouted nets
only, ended with 7,929,169 markers. The router then printed
``checkConnectivity break`` for 24,199 nets, among them nets on unchanged
cells such as ``net62`` from the port buffer ``input62``, and OpenROAD
ended with a segmentation fault::

   Error: checkConnectivity break, net ing_desc[161]
   /bin/bash: line 1: 29382 Segmentation fault      openroad -no_init -threads 8 -exit flow/eco.tcl > build/flow/reports/5_4_eco.log
   make: *** [flow/route.mk:78: build/flow/5_4_eco.odb] Error 1

So ``make signoff`` of 4f68a9c stops in the ECO stage, 57 min after it
started. The steps had been tried only on the platform's gcd example, where
they ended without markers.

A probe repeated the stage up to its route at 4 threads and saved that
database (the same 6,905 nets routed again), and routed it once with the
router's own loop (``detailed_route -droute_end_iter 0``) and once with the
stage's first step. Both assigned tracks over the same 2,235,620 guides and
both counted 3,165,887 markers at 30% of their first pass, as the stage had.
The fault is therefore not the stepping: the router's first pass over this
database, whichever way it is called, conflicts with the wires that the
unchanged nets keep. Its cause in the router was not traced.

Final database without the ECO stage
------------------------------------

``make final ECO_STAGE=0`` finished the detailed route database as it
stands in about 7 min: 749,074 fillers, both supply nets connected, and
the same slack as the ECO stage read on the extracted block::

   slow setup wns -182.0 ps tns -45053.5 ps
   fast hold wns 2.8 ps tns 0.0 ps
   standard cells 203402, area 29263.0 um2, SLVT 27.7%

``make layout-image ECO_STAGE=0`` drew ``runs/layout.png`` from it, and
``make hand-off ECO_STAGE=0`` wrote its GDS (the SRAM an empty cell under
its abstract, no orphan cell) and the timing views and constraints of
both modes at both corners, each in a session of its own, in 9 min.

Sign-off's LVS check on that GDS (``signoff run --only lvs,routing,drc``
into a folder of its own) passed every LVS item, 7 of 8, in 538 s, with no
short and no open; the eighth item failed only because the pending row for
LVS, written for open-1's shorts, now covers nothing, so the row is gone::

   FAIL  lvs          7 of 8 items passed, 538 s
           fail pending/*: nothing fails under the pending row egress_scheduler:lvs: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The DRC and routing checks of the same run had not ended when this record
was written.

Not run
-------

The ECO stage has not completed on this layout, and the whole sign-off run
in both modes and the own checks other than the trunk report have not run
on it. The probe's two routes were stopped at 30% of their first pass.
