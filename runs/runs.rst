Runs
====

Each row is one run of the flow on the full design. Figures come from the
stage logs of the run's own build folder. A dash means that the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - trial-1
     - be79442 (earlier copy), ``TAG_WIDTH`` 10
     - power grid; timing-driven global placement stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 185,501
     - 25,202
   * - trial-2
     - be79442, ``TAG_WIDTH`` 8
     - global placement; detailed placement stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 169,974
     - 23,466
   * - trial-3
     - 545e20d
     - global placement; scan stitch failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 198,866
     - 25,921
   * - trial-4
     - c849d82
     - global placement, scan stitch; detailed placement with timing
       repair still running at the end of this pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 147,036
     - 22,173
   * - flow-1
     - 545e20d, later flow scripts
     - detailed placement, quick repair
     - -0.702
     - -909.4
     - -0.005
     - \-
     - \-
     - 172,146
     - 24,203
   * - ci-1
     - d212d59
     - global placement, scan stitch; floorplan check failed on the
       unlegalized placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 147,036
     - 22,173
   * - ci-2
     - 1e63f85
     - global placement, scan stitch, legalized; early sign-off run and
       floorplan check pass, whole CI script passes in 33 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - 147,036
     - 22,173
   * - flow-2
     - working tree before a463c6d (ingress queue without its last edit)
     - detailed placement, worst-path repair
     - -0.465
     - -725.1
     - -0.014
     - \-
     - \-
     - 178,953
     - 25,616
   * - final-1
     - a463c6d
     - detailed placement, worst-path repair
     - -0.565
     - -1285.6
     - -0.014
     - \-
     - \-
     - 178,753
     - 25,512
   * - ci-3
     - ed4f2bf
     - CI on a fresh clone in 31 minutes: flow through global placement,
       early sign-off run, floorplan check, long-life refusal and the test
       command (bench, coverage, mutants) pass; the four-state check failed
       on a relative work folder, fixed in 02518a5, whose rerun of that
       step passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 155,910
     - \-
   * - grant-1
     - 57bdad8 with registered eligibility, set aside
     - synthesis, floorplan, power grid, global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 198,316 (synthesis)
     - 28,002 (synthesis)
   * - route-1
     - 57bdad8
     - clock tree; global route failed on 12 cells over capacity after
       repair, database not written
     - -0.387 (clock tree)
     - -573.7 (clock tree)
     - +0.008 (clock tree)
     - 12
     - \-
     - 187,469
     - 26,557
   * - route-2
     - 57bdad8 (flow of 300b17d: fixed power grid, slice regions)
     - clock tree; global route stopped by hand
     - -0.400
     - -755.1
     - +0.008
     - \-
     - \-
     - 202,349
     - 28,144
   * - route-3
     - 57bdad8 (route-1's clock tree; global route of a020da1)
     - global route; detailed route out of memory (36 GB at 10% of the
       first iteration at 14 threads, 39 GB at 30% at 8); with swap, the
       first router iteration in 2 h 21 min (77,858 markers), stopped in the
       second
     - -1.411
     - -904.0
     - -0.019
     - 12
     - \-
     - 191,596
     - 27,125
   * - route-4
     - 20b49b6 (flow of 3b12148, no slice regions; global route of
       3c39f68)
     - global route, with detours round the notch's inner corner
     - -0.717
     - -944.7
     - -0.050
     - 1
     - \-
     - 195,812
     - 27,706
   * - route-5
     - a774c44 (flow of 6b0341a, first pass: no repair at global route, one
       router iteration, no extracted repair)
     - global route; first router iteration with 71,881 markers, stopped
       in the second, no routed database
     - -0.412
     - -524.7
     - -0.043
     - 0
     - 71,881
     - 189,653
     - 26,943
   * - ci-4
     - bfa6aa9
     - CI on a fresh clone in 21 minutes: flow through global placement
       with the slice regions, early sign-off run, floorplan check,
       long-life refusal, four-state check and the test command pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - loops-1
     - 56b34f6 (flow of 6b0341a)
     - detailed placement, worst-path repair
     - -0.160
     - -306.7
     - -0.014
     - \-
     - \-
     - 183,662
     - 26,463
   * - route-6
     - 3e43612 (flow of ec2a55b)
     - detailed placement, worst-path repair
     - -0.309
     - -418.3
     - -0.014
     - \-
     - \-
     - 185,177
     - 26,724
   * - ci-5
     - 6b0341a
     - CI on a fresh clone in 30 minutes, beside route-5's placement and two
       other flow runs: flow through global placement, early sign-off run,
       floorplan check, long-life refusal, four-state check and the test
       command pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-6
     - ec2a55b (restructured matcher)
     - CI on a fresh clone in about 35 minutes, beside route-6's placement
       and a bench run: all six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-7
     - ef5ecc3 (accept-by-lag case)
     - CI on a fresh clone in 25 minutes, beside route-6's placement: all
       six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route-7
     - 3e43612 (flow of 062b191, fillers of f73ebb7)
     - from route-6's placement: clock tree, global route without repairs,
       one detailed router iteration, finishing, GDS, views; the whole
       sign-off run, made twice, ended the second time in SIGNOFF FAIL
     - -0.279
     - -381.4
     - -0.037
     - 0
     - 45,297 router markers
     - 195,070
     - 27,893
   * - readback-1
     - f49553a
     - detailed placement, worst-path repair
     - -0.215
     - -307.7
     - -0.014
     - \-
     - \-
     - 185,659
     - 26,770
   * - readback-2
     - c603775
     - detailed placement, worst-path repair
     - -0.275
     - -186.1
     - -0.015
     - \-
     - \-
     - 184,738
     - 26,732
   * - ci-8
     - 3921930 (credit read-back in the slices)
     - CI on a fresh clone in 23 minutes, beside route-7's sign-off run: all
       six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - weights-1
     - 25550ce (weights in the egress slices)
     - detailed placement, worst-path repair
     - -0.436
     - -233.1
     - -0.013
     - \-
     - \-
     - 186,162
     - 26,827
   * - weights-2
     - 25550ce, clock tree of 76b2417
     - from weights-1: clock tree, global route with its repairs
     - -0.401
     - -441.8
     - -0.007
     - 8 cells
     - \-
     - 202,931
     - 29,029
   * - rb-2
     - c603775, clock tree of 76b2417
     - from readback-2: clock tree, global route with its repairs
     - -0.246
     - -590.1
     - -0.013
     - 7 cells
     - \-
     - 200,711
     - 28,865
   * - ci-9
     - 5ab1301 (weights in the slices, new clock tree)
     - CI on a fresh clone in about 30 minutes, beside two global routes and
       route-7's sign-off run: all six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - summary-a
     - c603775, queue summaries in the slice regions
     - detailed placement, worst-path repair
     - -0.164
     - -329.1
     - -0.014
     - \-
     - \-
     - 192,944
     - 28,209
   * - summary-a (clock tree)
     - c603775, queue summaries in the slice regions
     - clock tree with its repairs; global route stopped
     - -0.284
     - -851.8
     - 0.008
     - \-
     - \-
     - 204,237
     - 29,715
   * - ci-11
     - 6b350ad (summaries in the slice regions, M8 mesh, new fairness run)
     - CI on a fresh clone in 26 minutes, beside a clock tree, a placement
       and a sign-off power run: all six steps pass, the bench runs in 41 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-12
     - b04b1fd (trunk-layer fix merged)
     - CI on a fresh clone in 14 minutes, beside the clock tree of main-1:
       all six steps pass, the bench item takes 97 s under the load
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-13
     - 82c34fe (records and README of this pass)
     - CI on a fresh clone in 14 minutes, beside main-1's global route: all
       six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - main-1
     - c603775 on 7102474's flow (slice regions, M8 mesh), 8 threads
     - clock tree with its repairs; global route not finished in this pass
     - -0.284
     - -851.8
     - 0.008
     - \-
     - \-
     - 204,237
     - 29,715
   * - main-2
     - c603775, 8 threads, repair over every failing endpoint
     - detailed placement
     - -0.172
     - -338.1
     - -0.014
     - \-
     - \-
     - 192,922
     - 28,207
   * - refill-1
     - 65995f9 (registered refill valid, weight strobes), 6 threads
     - detailed placement
     - -0.234
     - -335.3
     - -0.014
     - \-
     - \-
     - 194,224
     - 28,422
   * - refill-2
     - 6d61726 (refill valid for each slice), 4 threads
     - detailed placement
     - -0.162
     - -231.9
     - -0.014
     - \-
     - \-
     - 192,559
     - 28,156
   * - refill-3
     - 65995f9 with a refill ready for each queue (trial, not kept), 8
       threads
     - detailed placement
     - -0.233
     - -283.7
     - -0.015
     - \-
     - \-
     - 195,291
     - 28,605
   * - ci-14
     - 2bc8003 (refill and weight-write registers, record)
     - CI on a fresh clone in 16 minutes, beside another placement: all six
       steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-15
     - f72be0e (records and README of this pass)
     - CI on a fresh clone in 17 minutes, beside a clock tree stage: all six
       steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tree-1
     - 6d61726, refill-2's placement, 6 threads, repair of the worst path
     - clock tree with its repairs
     - -0.215
     - -297.6
     - 0.007
     - \-
     - \-
     - 203,903
     - 29,673
   * - slvt-1
     - 6d61726, failing cells to SLVT ahead of repair, 6 threads
     - clock tree with its repairs, gates beside their registers; detailed
       placement -0.085, -11.8 ns
     - -0.212
     - -120.6
     - -0.008
     - \-
     - \-
     - 209,822
     - 30,286
   * - slvt-2
     - 6d61726, repair, then failing cells to SLVT and repair twice, 6
       threads (tree 5 threads)
     - clock tree with its repairs; detailed placement -0.058, -0.5 ns
     - -0.212
     - -76.6
     - -0.008
     - \-
     - \-
     - 209,866
     - 30,302
   * - slvt-3
     - 6d61726, slvt-2's placement stage with ABC's buffers removed before
       global placement (not kept), 4 threads
     - detailed placement
     - -0.121
     - -18.9
     - -0.018
     - \-
     - \-
     - 190,828
     - 28,103
   * - slvt-4
     - 6d61726, slvt-2 with the failing paths' buffers removed and the nets
       buffered again, 6 threads (tree 8 threads)
     - clock tree with its repairs (62 min); detailed placement +0.001,
       TNS 0 (1 h 30 min)
     - -0.212
     - -38.4
     - -0.008
     - \-
     - \-
     - 209,835
     - 30,289
   * - ci-16
     - 77ced5c (SLVT swap and rebuffering in placement, records)
     - CI on a fresh clone in 14 minutes, beside a clock tree and a global
       route: all six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-17
     - 0ac1d04 (clock tree record of slvt-4)
     - CI on a fresh clone in 18 minutes, beside no flow run: all six steps
       pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route-8
     - 6d61726, slvt-4's clock tree, constraints of 525e2af, 8 threads
     - global route stopped after 82 min in the first route's extra
       iterations for overflow; a probe's first pattern route: 118,160
       overflow, -0.105 setup at global-route parasitics
     - -0.105
     - -17.2
     - \-
     - 118,160 (pattern route)
     - \-
     - 209,835
     - 30,289
   * - p52
     - 6d61726, slvt-4's power grid database, ``PLACE_DENSITY`` 0.52 and
       slice regions at 0.45, constraints of c278aa5, 6 threads
     - detailed placement; a probe's first pattern route on its trunk:
       104,361 overflow (slvt-4's trunk 111,450)
     - +0.001
     - 0.0
     - -0.019
     - \-
     - \-
     - 196,018
     - 28,593
   * - vt5
     - 6d61726, slvt-4's placement, chains walked by clock net, constraints
       of c278aa5, 6 threads
     - clock tree with its repairs (3 h 36 min beside other runs); 5,620 hold
       buffers; clock transition 47.6 ps
     - -0.073
     - -1.7
     - +0.007
     - \-
     - \-
     - 201,261
     - 29,425
   * - vt6
     - 6d61726, slvt-4's placement, chains walked by clock net, SRAM lead of
       four trunk buffers, constraints of c278aa5, 4 threads
     - clock tree with its repairs (1 h 52 min beside other runs); 5,170 hold
       buffers; clock transition 115.5 ps at an SRAM leaf buffer
     - -0.071
     - -2.2
     - +0.008
     - \-
     - \-
     - 200,773
     - 29,374
   * - ci-20
     - 475969a (grid with SRAM row bridges, chains walked by clock net,
       placement at 0.52)
     - CI on a fresh clone in 13 minutes, beside a clock tree, a placement
       and a global route probe: all six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-21
     - f3f4800 (shared buffer walk in the flow scripts)
     - CI on a fresh clone beside a placement and a global route probe: all
       six steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mend-1
     - e14db55 (a271ae7 moves one declaration), flow and constraints of
       6151606, 8 threads
     - detailed placement (electrical repair 2 h, detailed placement with its
       setup repairs and SLVT swaps 3 h 2 min); a probe's first pattern route
       on its legalized global placement: 132,063 overflow; clock tree
       started
     - +0.001
     - 0.0
     - -0.017
     - \-
     - \-
     - 198,469
     - 28,962
   * - ci-22
     - bc60595 (arbitration and register strobe mends, scan_en timed in
       shift, reset path check in CI)
     - CI on a fresh clone in 41 minutes, beside a detailed placement: all
       seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-23
     - 7fdc90b (run records and README after ci-22)
     - CI on a fresh clone in 40 minutes, beside a detailed placement and
       the start of a clock tree: all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-24
     - a4b7976 (slice regions off by default)
     - CI on a fresh clone in 37 minutes, beside open-1's electrical repair
       and four drop estimates: all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - open-1
     - e14db55 (mend-1's netlist), flow of a4b7976 without the slice
       regions, 6 threads
     - detailed placement (electrical repair 1 h 24 min, detailed placement
       3 h 30 min); a probe's first pattern route: 558 overflows on its legal
       global placement, 1,196 on its trunk database; clock tree with its
       repairs (2 h 15 min at 8 threads): 5,995 hold buffers, clock
       transition 56.8 ps, core clock latency spread 104.3 ps at SS (-0.136,
       TNS -5.7, hold +0.007); global route with its repairs on the flow of
       b0c3ed4 (2 h 46 min at 8 threads; a first attempt stopped on
       EST-0104): 2,628 slew, 97 setup and 3,186 hold buffers, one routing
       cell one track over
     - -0.112
     - -13.1
     - -0.015
     - 0 (1 cell listed)
     - \-
     - 203,406
     - 29,290
   * - ci-25
     - 4d80de4 (reference model's accept order, derived share bound, routing
       in passes, new feed points)
     - CI on a fresh clone in 38 minutes, beside open-1's detailed placement
       and clock tree: all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-26
     - 9a7aa8a (line-rate figures over draws)
     - CI on a fresh clone in 38 minutes, beside open-1's global route: all
       seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-27
     - b0c3ed4 (global route's stale parasitics after the swaps, 15 rip-up
       rounds)
     - CI on a fresh clone in 33 minutes, beside open-1's global route: all
       seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - open-1, routed
     - a271ae7 (open-1's global route database), flow of b0c3ed4 to the
       final database without the ECO stage, 14 threads
     - one detailed router iteration (1 h 54 min, 69,039 violations), final
       database, GDS and views; sign-off checks in groups: setup, hold,
       slew, DRC and LVS open, IR drop 1.65% passes; slack from sign-off (the
       final stage's own report read -0.146 and hold -0.021)
     - -0.146
     - -17.9
     - -0.011
     - 0
     - 69,039 (router)
     - 203,406
     - 29,290
   * - ci-28
     - 711fd64 (open-1 routed, iterations kept, ECO setup repair without
       buffering)
     - CI on a fresh clone in 32 minutes, beside a probe of the ECO stage's
       repairs and open-1's clocks check: all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - open-1, route kept by iteration
     - a271ae7 (open-1's global route database), flow of 020e31f, 14 threads
     - detailed route from the global route, stopped in its third iteration
       and its second kept (iteration 0 in 1 h 15 min, iteration 1 in 2 h
       27 min); trunk report fails on 8,460 jogs on M2 to M5; no ECO stage
       or sign-off run on it
     - \-
     - \-
     - \-
     - 0
     - 14,555 (router)
     - 203,406
     - \-
   * - trunk B to E
     - e14db55 (open-1's netlist), open-1's global placement legalized, the
       clock tree stage's trunk script, 4 and 6 threads
     - the 391 trunk nets routed alone in detail, other nets set aside;
       the trunk report on each: 15,539 shapes off the outlines with the
       global route's guides, 25 with guides over the cells and the lower
       layers blocked elsewhere (``runs/trunk_route.rst``)
     - \-
     - \-
     - \-
     - \-
     - 14, all against the pass's own blockages (E)
     - \-
     - \-
   * - open-2
     - a271ae7, the flow with the trunk pass, 6 threads for placement and 8
       from the clock tree
     - detailed placement in 2 h 2 min, the same as open-1's (22,048
       repair buffers, 163,704 cells after synthesis); clock tree in 1 h 32
       min, the same as open-1's (5,995 hold buffers, latency spread
       104.3 ps, clock transition 56.8 ps); the global route stage's first
       route without overflow once the double spacing came off one trunk
       net, as on open-1, at -188.3 ps, TNS -24.1 ns and hold -9.6 ps on
       global-route parasitics (open-1: -245.6 ps, -21.4 ns, -11.2 ps); its
       repairs were still running when the run was stopped
     - -0.136
     - -5.66
     - +0.007
     - 0 (first route)
     - \-
     - 197,587
     - 28,547
   * - ci-29
     - b20bfaa (the trunk pass)
     - CI on a fresh clone in 24 minutes beside open-2's clock tree and the
       trunk pass's stage steps: all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-30
     - 3451b58 (every global route allows congestion)
     - CI on a fresh clone in 21 minutes beside open-3's detailed placement:
       all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - open-3
     - a271ae7, the flow of 3451b58 from a clean build folder, 8 threads in
       every stage
     - synthesis, placement and clock tree the same as open-2's (detailed
       placement in 2 h 16 min, clock tree in 1 h 42 min); the global route
       stage's first route ends with 2 cells over capacity at the notch's
       inner corner, where the stage of b4382b4 stops with GRT-0116, at
       -257.9 ps, TNS -202.6 ns and hold -61.5 ps on global-route
       parasitics; the stage went on into its electrical repair, which
       routed every changed net again with the route's rip-up rounds and
       was stopped after 2 h without ending
       (``runs/first_route_overflow.rst``)
     - -0.136
     - -5.66
     - +0.007
     - 2 cells (first route)
     - \-
     - 197,587
     - 28,547
   * - ci-31
     - bba83e7 (the record of the global route stage at overflow)
     - CI on a fresh clone in 23 minutes beside open-3's global route
       stage: all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - open-3, first route without rounds
     - a271ae7, open-3's clock tree database, the global route stage of
       5aff658, 8 threads
     - first route without rip-up rounds in 34 s, 1,359 cells over
       capacity; electrical repair (1,343 slew violations, 2,551 buffers);
       SLVT swap of 1,790 cells; the setup repair stopped with EST-0104
       (``runs/first_route_overflow.rst``)
     - -0.085
     - -9.40
     - +0.002
     - 1,359 cells (first route)
     - \-
     - 200,138
     - \-
   * - ci-32
     - 5aff658 (first route without rip-up rounds)
     - CI on a fresh clone in 26 minutes beside that global route stage:
       all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - open-3, global route
     - a271ae7, open-3's clock tree database, the global route stage of
       e2256fe, 8 threads
     - global route stage in 1 h 3 min: first route 2 cells over capacity;
       electrical repair in about 2 min (2,598 buffers), SLVT swap, ten
       setup passes, 3,202 hold buffers, all on global-route parasitics
       with the changed nets estimated from placement; last route 2 cells
       over capacity at the notch's inner corner, within the limit of 50;
       routed in detail later (``runs/first_route_overflow.rst``,
       ``runs/open_3_detailed_route.rst``)
     - -0.164
     - -33.5
     - +0.003
     - 2 cells
     - \-
     - 203,402
     - 29,263
   * - ci-33
     - e2256fe (repairs on global-route parasitics with changed nets
       estimated from placement)
     - CI on a fresh clone in 24 minutes beside that global route stage:
       all seven steps pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - open-3, detailed route
     - a271ae7, open-3's global route database, the route stage of
       e2256fe (``make detail-route`` at 4f68a9c), 8 threads
     - trunk pass in 33 min (0 markers on the trunk, 16 against its own
       blockages); detailed route in 2 h 23 min, eight of 64 iterations,
       no marker and no antenna break left; the trunk report fails on 27
       shapes off the outlines (``runs/open_3_detailed_route.rst``)
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - 203,402
     - 29,263
   * - open-3, ECO stage
     - a271ae7, open-3's detailed route database, the ECO stage of
       e2256fe (``make signoff`` at 4f68a9c), 8 threads
     - extracted routed block -182.0 ps (TNS -45.1 ns), hold +2.8 ps; no
       hold buffer needed, setup repair by sizing to -158.7 ps (TNS
       -40.7 ns); the stepped route assigned tracks to every net, ended its
       first step with 7,929,169 markers and broke 24,199 nets, and
       OpenROAD ended with a segmentation fault, so ``make signoff`` stops
       here
     - -0.182
     - -45.1
     - +0.003
     - \-
     - \-
     - 203,402
     - 29,263
   * - open-3, final without the ECO stage
     - a271ae7, open-3's detailed route database, ``make final hand-off
       layout-image ECO_STAGE=0`` at 4f68a9c (flow of e2256fe), 8 threads
     - final database in 7 min, GDS, views of both modes at both corners,
       layout picture; sign-off's LVS check alone passes every LVS item (no
       short, no open); its DRC and routing checks had not ended
     - -0.182
     - -45.1
     - +0.003
     - \-
     - 0 (router)
     - 203,402
     - 29,263

Records
-------

.. toctree::

   first_synthesis
   global_placement
   ci_global_place
   detailed_placement
   first_placement
   reset_and_grant_paths
   grant_cycle
   route_1
   placement_regions
   route_2
   route_3
   route_4
   notch_corner
   route_5
   matcher_loops
   route_6
   route_7
   credit_readback
   clock_transition
   weights_in_slices
   supply_short
   power_mesh
   bench_time
   summary_regions
   trunk_layers
   refill_and_weight_paths
   threshold_flavour
   second_round
   route_congestion
   shift_hold
   sram_bridges
   arbitration_mends
   reset_strobe_and_scan_enable
   feed_points
   accept_order_and_share_bound
   line_rate_draws
   open_1_global_route
   open_1_detailed_route
   open_1_route_iterations
   trunk_route
   first_route_overflow
   open_3_detailed_route
