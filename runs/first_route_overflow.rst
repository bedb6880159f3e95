Global route stage at overflow
==============================

Two whole builds (``make signoff``) of b4382b4 from clean checkouts on other
machines stopped in the global route stage, in its first route, before any
repair::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 57 GRT-0116
   make: *** [flow/route.mk:56: build/flow/5_2_global_route.odb] Error 1

Cause
-----

The stage routes the clock tree database once to give the electrical, setup
and hold repairs their parasitics, and then routes the repaired block again
from scratch. Only that last route reaches the detailed router, and the
stage judges it against its limit of 50 routing cells over capacity
(``GLOBAL_ROUTE_OVERFLOW_LIMIT``). The first route ran without
``-allow_congestion``, so the router stopped the stage on a single cell
over capacity. The two incremental routes that follow the repairs also ran
without it. Each ``global_route`` call sets that flag afresh, so these
calls, and the reroutes inside ``repair_timing`` after them, would also
have worked at any overflow left by the first route until they stopped
(GRT-0232).

The first route has always been marginal on this design. On open-1
(twice) and on open-2 it still overflowed after its rip-up rounds, and it
ended without overflow only after the router took the double spacing off
one trunk net (GRT-0273) and ran its rounds again. Open-3 below, a clean
build of the same RTL at the flow's own thread count, repeats open-2's
placement and clock tree exactly, but its first route took no spacing rule
off and ended with two cells over capacity, so the stage of b4382b4 stops
on it here too. Why the router's route differs from open-2's on the same
clock tree database was not traced. Its result already differed between
two sessions of open-1 with the same settings
(``runs/open_1_global_route.rst``).

The two cells lie at the notch's inner corner, (155.52, 155.52) um. Their
edges lead into the routing cell from 155.61 to 156.18 um in both x and y,
which lies wholly inside the notch, where every layer is blocked, so both
have a capacity of 0, and five nets cross them::

   violation type: Horizontal congestion
   	srcs: net:ufc_data[82] net:ufc_data[87] net:ufc_data[91] net:net7462 net:net9946
   	comment: capacity:0 usage:5 overflow:5
   	bbox = (155.0400, 155.6100) - (155.6100, 156.1800) on Layer -

``ufc_data[82]``, ``[87]`` and ``[91]`` are egress 5's UpdateFC inputs,
whose pins lie on the vertical notch edge 4.7 to 6.8 um above the corner,
and whose hold buffers from the clock tree stage stand 3.0 to 4.3 um below
it and 1.3 to 3.1 um east of it. ``net7462`` (from ``gnt_desc[281]``'s
output register) and ``net9946`` join cells south-east of the corner to
cells north-west of it. Each net cuts the corner through the notch. In
detailed routing that cell has no track, so those nets must go round the
corner inside the outline.

Fix
---

Every route of the stage now allows congestion, and the first route's
count of cells over capacity is printed in the stage log
(``5_2_routed:``). The limit on the last route is unchanged, and the stage
still fails above it, with its database written as
``5_2_global_route_overflow.odb`` for inspection. The floorplan at the
corner is unchanged, so the last route may cross it as the first did.

Repairs after a first route over capacity
-----------------------------------------

With that change alone, open-3's stage (3451b58) went on from its first
route into the electrical repair, which had not ended after 2 h (open-1's,
after a first route without overflow, took about 55 min). Stack samples of
the running repair showed it in the global router, called from the
resizer's parasitics update after each buffer it inserted::

   grt::FastRouteCore::getOverflow2Dmaze
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater

On global-route parasitics a repair routes each net that it changes again
at once, and that route runs the rip-up rounds of the last route from
scratch (15 here) whenever any cell is over capacity. The two cells at the
corner are crossed by nets that the repair does not touch, so every round
runs in vain over the whole grid. A second attempt set the round count to
zero between the first route and the repair. Samples still showed the
rounds, and a debugger breakpoint counted 31 such routes in about 80 s,
because the router takes that count only when it builds its grid for a
route from scratch.

The next stage (5aff658) gave the first route no rip-up rounds. That route
took 34 s and ended with 1,359 cells over capacity at setup -85.4 ps, and
each reroute in the repair took about 1 s, the cost of the router's scans
of its used edges. The electrical repair mended 1,343 slew violations with
2,551 buffers (671 cells resized), the SLVT swap moved 1,790 cells (share
28.0%), and the setup repair then stopped::

   [INFO RSZ-0094] Found 193 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 193 out of 193 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 122 EST-0104

Probes on open-3's clock tree database, each with one setup repair pass
at 4 threads, separated the two effects:

.. list-table::
   :header-rows: 1

   * - Probe
     - First route
     - Setup repair
   * - electrical repair left out
     - no rounds, 1,359 cells over capacity
     - runs; 191 failing endpoints, -83.1 ps
   * - electrical repair left out
     - 15 rounds, 2 cells over capacity
     - runs; 3,264 failing endpoints, -208.0 ps
   * - electrical repair left out, 3,293 cells moved off their sites
       before legalization
     - no rounds
     - runs; 195 failing endpoints, -84.0 ps
   * - electrical repair with the parasitics source set to placement
       after the global-route estimate
     - 15 rounds, 2 cells over capacity
     - electrical repair in 2 min 10 s (1,547 slew violations, 2,598
       buffers, setup -213.5 ps after it); the setup repair runs

A first route without rip-up rounds hides most of the setup failures, so
the repairs would work on parasitics far better than the routed block's.
EST-0104 came only after the electrical repair on global-route
parasitics; its cause in the tool was not traced.

The stage now routes first with its 15 rounds. After each global-route
estimate it sets the parasitics source to placement
(``est::set_parasitics_src``), so every net keeps its global-route
parasitics until a repair changes it, and a changed net is estimated again
from its placement. An incremental route session is open around each
repair, and the changed nets are routed together after legalization. The
changed nets' estimates leave out their detours until the last route, and
the ECO stage repairs on extracted parasitics after the detailed route.

Runs
----

Run open-3 took the current RTL (a271ae7) through the flow of 3451b58 from
a clean build folder at the flow's own 8 threads in every stage, as
``make signoff`` does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Open-2 (placement at 6 threads)
     - Open-3 (8 threads)
   * - synthesis
     - 163,704 cells
     - 163,704 cells
   * - global placement
     - figures not kept
     - 449 iterations, HPWL 1,344,886 um, the same at 6 threads
   * - electrical repair
     - 22,048 buffers
     - 22,048 buffers
   * - detailed placement
     - 188,947 cells, setup -76.2 ps, hold -18.2 ps, 27,305.0 um2
     - 188,947 cells, setup -76.2 ps, hold -18.2 ps, 27,305.0 um2, in
       2 h 16 min
   * - clock tree
     - 197,587 cells, setup -136.4 ps, hold +7.3 ps, 5,995 hold buffers
     - 197,587 cells, setup -136.4 ps, hold +7.3 ps, 5,995 hold buffers,
       in 1 h 42 min
   * - first route, 15 rounds
     - no overflow once one trunk net lost its double spacing; setup
       -188.3 ps, TNS -24.1 ns, hold -9.6 ps
     - 2 cells over capacity (10 tracks in all, on M2 to M6), no spacing
       rule taken off; setup -257.9 ps, TNS -202.6 ns, hold -61.5 ps

The stage's final congestion table of open-3's first route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              854111        498646           58.38%             3 /  0 /  3
   M3             1375170        849408           61.77%             0 /  3 /  3
   M4             1247077        709121           56.86%             1 /  0 /  1
   M5             1382888        591734           42.79%             0 /  2 /  2
   M6             1150556        302535           26.29%             1 /  0 /  1
   M7             1096007        132084           12.05%             0 /  0 /  0
   Total          7105809       3083528           43.39%             5 /  5 / 10

Open-3's stage (3451b58) printed ``5_2_routed: 2 global-routing cells over
capacity`` and went on into the electrical repair. Two probes ran the
stage of b4382b4 and that of 3451b58 side by side on open-3's clock tree
database with 3 rip-up rounds, where the first route ends further over
capacity. The stage of b4382b4 stopped as the failing builds did::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route_b4382b4.tcl, 57 GRT-0116

The stage of 3451b58 printed ``5_2_routed: 7 global-routing cells over
capacity`` and went on into the electrical repair, where the probe was
stopped. A third probe ran the stage of b4382b4 with the flow's 15 rounds
on the same database. Its first route gave the same congestion table, two
cells over capacity, and the stage stopped with the failing builds' error
at line 57.

Stage of e2256fe on open-3
--------------------------

The stage of e2256fe took open-3's clock tree database at the flow's 8
threads and wrote its database after 1 h 3 min (open-1's stage: 2 h 46
min). Its first route gave the table above. The electrical repair mended
1,547 slew violations with 2,598 buffers (753 cells resized) in about 2
min, the SLVT swap moved 1,758 cells (share 28.0%), the setup repair took
its ten passes from -205.6 ps on 2,289 endpoints to -199.8 ps on 1,823, and
the hold repair inserted 3,202 hold buffers for 1,917 endpoints. The last
route from scratch needed no spacing rule taken off::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              853173        534173           62.61%             0 /  0 /  0
   M3             1375170        866196           62.99%             0 /  0 /  0
   M4             1247077        694175           55.66%             0 /  0 /  0
   M5             1382888        548417           39.66%             0 /  0 /  0
   M6             1150556        326861           28.41%             0 /  0 /  0
   M7             1096007        137590           12.55%             0 /  0 /  0
   Total          7104871       3107412           43.74%             0 /  0 /  0
   slow setup wns -164.2 ps tns -33519.9 ps
   fast hold wns 3.4 ps tns 0.0 ps
   standard cells 203402, area 29263.0 um2, SLVT 27.7%
   global-routing cells over capacity: 2 (limit 50)

The layer table, taken after layer assignment, shows no overflow, but the
router's congestion report still lists the two cells at the notch's inner
corner, now crossed by ``ufc_data[82]``, ``[87]`` and ``[91]`` alone
(capacity 0, usage 3). The stage judges that report, so it counts 2 cells
against its limit of 50 and passes.

.. list-table::
   :header-rows: 1

   * - After the global route stage
     - Open-1 (flow of b0c3ed4)
     - Open-3 (flow of e2256fe)
   * - Setup at SS
     - -112.4 ps, TNS -13.1 ns
     - -164.2 ps, TNS -33.5 ns
   * - Hold at FF
     - -15.4 ps
     - +3.4 ps
   * - Cells, area
     - 203,406, 29,290.0 um2
     - 203,402, 29,263.0 um2
   * - Stage time
     - 2 h 46 min
     - 1 h 3 min

The repairs now see the detours of the nets they change only after the
last route, and setup after the stage is 51.8 ps worse than open-1's,
whose repairs routed every change. Hold after the stage is +3.4 ps
against open-1's -15.4 ps, with the hold repair on placement parasitics in
both; that difference was not traced.

Later stages
------------

This database was then routed in detail and taken into the ECO stage
(``runs/open_3_detailed_route.rst``): the detailed route ended without
markers, and the ECO stage's stepped route failed, so ``make signoff``
stops there.
