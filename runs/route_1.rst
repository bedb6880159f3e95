Clock tree and global route of the reset-tree RTL
==================================================

Run route-1 took the reset-tree RTL (commit 57bdad8, whose RTL and flow
commands equal those of the run) from placement through the clock tree, and
failed at the end of global route. Synthesis,
floorplan, power grid, global placement, scan stitching and ``repair_design``
came from a scratch build of the same RTL and flow scripts. From detailed
placement on, the stages ran under make in their own build folder with
``FLOW_THREADS`` 12 and ``REPAIR_TNS_PERCENT`` 0 (timing repair on the worst
path only), to bound the run time at this size. The power grid of this run is the one before commit
386e8ee, with the via stacks that break V8.S.1-2 and M6.W.2. The egress slice
regions of commit bfa6aa9 were not in it.

Synthesis gave 152,850 cells. The die side came out at 252.72 um with a notch
of 100.98 um, and 45.32% of the L's core at the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - detailed placement, ideal clocks
     - -412.5
     - -338.4
     - -14.5
     - 177,668
     - 25,405
     - 5.1%
   * - clock tree, after repair
     - -386.9
     - -573.7
     - +8.0
     - 187,469
     - 26,557
     - 5.7%
   * - global route, before repair
     - -451.2
     - -711.2
     - -144.8
     - 187,469
     - 26,557
     - 5.7%

The reset paths, which led the placed timing of run final-1 at -565 ps, now
meet. The worst paths are the grant and accept cycles and one input::

   ing_desc[36] (input)        -> ingress[1].queue.ready              -386.9 ps
   match.grant_relative[0][0]  -> ingress[1].queue.pop_queue[3]       -385.2 ps
   data_counts[3]              -> match.grant_relative[0][2]          -385.1 ps
   data_counts[162]            -> match.egress[3].credits.charge_size -364.7 ps

Clock tree. The trunk has 387 ``BUFx12f`` buffers in seven levels from the
south-edge root to 192 taps, with 1,080 leaf buffers over registers and 292
over clock gates and SRAMs. 84 clock gates were cloned beside their register
groups. At the slow corner ``clk`` reaches its 24,168 clock pins between
314.1 and 379.5 ps (spread 65.4 ps), and at the fast corner between 157.2 and
190.9 ps. The worst clock transition is 56.4 ps against 60. Hold repair after
the tree inserted 7,687 hold buffers.

Global route. No overflow on any layer, with 2,077,092 um of wire. Usage was
50% on M2, 59% on M3, 50% on M4, 43% on M5, 31% on M6 and 21% on M7. Hold at
the fast corner fell to -144.8 ps with the routed clock wires, in the
dispatch stage of egress 4 (``stage_ingress -> gnt_desc``) and on the
``ufc_data`` inputs beside it.

The global-route stage then repaired slew and capacitance (1,888 nets, 3,367
buffers, 557 cells resized). With global-route parasitics after that repair,
setup WNS read -1,684 ps at ``registers.read_data[25]``, and the worst-path
setup repair brought it to -863.3 ps (TNS -1,459 ns, 11,158 endpoints), last
at ``gnt_desc[311]``. That is about 475 ps worse than after the clock tree,
and the cause (repeaters placed by the repair on long nets, or the
global-route estimate itself) was not found. Hold repair then brought 792
endpoints from -15.0 ps to +7.8 ps with 537 hold buffers.

The stage then failed after 4 h 38 min, before it wrote its database::

   Error: global_route.tcl, 88 5_2_global_route: overflow remains, see build/flow/reports/5_2_congestion.rpt

The incremental route after the repairs had left 12 global-routing cells over
capacity by one track each (horizontal, around the notch corner and the SRAM
field, with clock trunk nets among their occupants). The stage's check
accepted no overflow at all, and it ran ahead of ``write_db``, so the repaired
global route was lost. Of the 4 h 38 min, 29 minutes were global routing and
about 3 h 30 min were the 71 passes of setup repair, each of which re-times
the block with global-route parasitics.

Fix, in the global-route stage: the database is written before the overflow
check; up to ``GLOBAL_ROUTE_OVERFLOW_LIMIT`` (50) cells over capacity are
left to the detailed router, and a larger overflow keeps its database under
another name; setup repair is bounded to ``GLOBAL_ROUTE_SETUP_ITERATIONS``
(10) passes. Run route-3 repeats the global route from this run's clock-tree
database with that stage.

