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

Not run
-------

The whole global route stage with its repairs (about 2 h 46 min on open-1)
has not yet run at the flow of 3451b58, so the last route's overflow on
open-3 and the path of a first route that ends over capacity through the
repairs are not yet known. The stages after it and the whole sign-off run
have not run either.
