# Egress scheduler

`egress_scheduler` is the egress scheduler of a twelve-port PCIe Gen6 switch on
ASAP7. It matches twelve x8 ingress ports to twelve egress ports every two
cycles at 900 MHz, with 24 virtual queues per ingress port in twelve
`fakeregfile_64x64` SRAMs, weighted fair arbitration, PCIe ordering and a
one-cycle credit loop. Its sign-off corner is SS, 0.63 V, 100 C, with a 4%
aging derate on top of 5% OCV. The specification is `doc/specification.rst`
and the port and register behaviour `doc/interface.rst`.

![Run open-3, the routed block: the L outline with the crossbar notch at the northeast, the twelve SRAMs in the west, ingress pins on the west edge, egress pins on the notch edges, register and scan pins on the south edge](runs/layout.png)

The picture shows run open-3's final database, finished from its detailed
route without the ECO stage (the logic of a271ae7, flow of e2256fe), made
with `make layout-image ECO_STAGE=0` and scaled down.

The design is **not signed off**. Run open-1 took the current RTL (a271ae7)
through the flow up to 020e31f (`runs/runs.rst`). Placed without the slice
regions, its global route with repairs ends with one routing cell one track
over (`runs/route_congestion.rst`, `runs/open_1_global_route.rst`). It was
then routed with one detailed router iteration, which left 69,039 router
violations, and finished without the ECO stage
(`runs/open_1_detailed_route.rst`). Sign-off checks run in groups on that
database give setup -145.6 ps (TNS -17.9 ns) at SS, hold -11.3 ps at FF,
3,056 pins over the slew limit, and DRC and LVS misses from the unfinished
route. Its static IR drop of 1.65% meets the limit. The whole sign-off run in
both modes has not been made on it. A second detailed route from the
global route, kept by iteration, was stopped in its third iteration, and
its second iteration, with 14,555 router
violations, is kept for the ECO stage (`runs/open_1_route_iterations.rst`).
Run open-2 took the same RTL through the flow with the trunk pass, whose
clock tree stage sets the trunk's double spacing on M6 and M7 only and whose
route stage routes the trunk first. Its synthesis, placement and clock tree
reproduce open-1's exactly (188,947 cells, setup -76.2 ps after placement;
197,587 cells, setup -136.4 ps, hold +7.3 ps after the clock tree). Run
open-3 repeats them exactly from a clean build folder at the flow's own 8
threads, as `make signoff` runs. Its global route stage's first route ends
with two routing cells over capacity at the notch's inner corner, where
five nets cut the corner through the blocked notch. The stage of b4382b4
stopped there with GRT-0116, as `make signoff` did on two other machines.
Every route of the stage now allows congestion, only the last route is
judged against the stage's limit of 50 cells, and the repairs keep each
net's global-route parasitics and estimate the nets they change from
placement. Open-3's stage then ended in 1 h 3 min with two cells over
capacity at the same corner, setup -164.2 ps (TNS -33.5 ns) and hold
+3.4 ps on global-route parasitics (`runs/first_route_overflow.rst`).
Its route stage at 4f68a9c routed the trunk first and then every other net
in eight router iterations (2 h 23 min) with no marker and no antenna break
left; the trunk report fails on 27 trunk shapes off the pin outlines. On
the extracted routed block setup is -182.0 ps (TNS -45.1 ns) and hold
+2.8 ps. The ECO stage's repairs took setup to -158.7 ps, and its stepped
route then assigned tracks to every net, broke 24,199 nets and ended in a
segmentation fault (`runs/open_3_detailed_route.rst`), so `make signoff`
stops in the ECO stage. Finished without it (`make final ECO_STAGE=0`), the
routed block gives the same slack in the final stage, and sign-off's LVS
check on its GDS finds no short and no open; the whole sign-off run has not
run on this layout. Line rate under backlogged loads is
short of its target, and two bench figures miss their goals. Every miss
stands in `signoff/pending` with its figure.

## Targets

`runs/signoff.csv` holds the 22 figures that route-7's whole sign-off run
recorded (RTL 3e43612), which sign-off's record check compares a whole run
with. No whole sign-off run has been made on the current RTL.

Bench figures come from the test command on the RTL of a271ae7 at
`TAG_WIDTH` 8 with the cases of e31edd3 (`runs/accept_order_and_share_bound.rst`), and
the line-rate ranges over draws from the same bench at cdcb8bc
(`runs/line_rate_draws.rst`). Layout figures name their run in
`runs/runs.rst`; open-1 is the current RTL's logic on the current flow (its
global route on the flow of b0c3ed4, one detailed router iteration, no ECO
stage), and its sign-off figures come from checks run in groups on that
database, not from one whole run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS with aging | routed block at sign-off -145.6 ps, TNS -17.9 ns on 619 endpoints, from the non-posted summaries through the ordering compare to `grant_passed` (open-1); after global route and its repairs -112.4 ps, TNS -13.1 ns, on the summaries' clock gate enables and the credit loop (open-1), and -164.2 ps, TNS -33.5 ns with the changed nets estimated from placement (open-3, flow of e2256fe); after the clock tree -136.4 ps, TNS -5.66 ns; after placement -76.2 ps, TNS -0.64 ns on 21 endpoints of the credit loop (open-1); with the slice regions +0.7 ps (mend-1), which do not route; after the clock tree -72.6 ps on the queue summaries' clock gate enables (vt5, RTL 6d61726); routed block at sign-off -278.9 ps (route-7, RTL 3e43612); open-3's extracted routed block -182.0 ps, TNS -45.1 ns, from `match.grant_relative[1][0]` to the posted summaries' clock gate enables, and -158.7 ps after the ECO stage's setup repair (flow's own timing) | sign-off slack on open-1, **open** |
| Hold | no violation at any corner | routed block at sign-off without the ECO stage: -11.3 ps at FF (19 endpoints), -9.8 ps at SS (5), removal -34.6 ps in shift from `rst_n` (open-1); -15.4 ps at FF after global route and its 3,186 hold buffers (open-1, global-route parasitics); +3.4 ps after open-3's global route and its 3,202 hold buffers, +2.8 ps on its extracted routed block (flow's own timing); +7.3 ps after the clock tree with its hold repair (placement parasitics); routed block of route-7 at sign-off: -31.5 ps at FF, without the global route's repairs and the ECO stage | sign-off slack on open-1, **open** |
| Egress line rate, 128-byte TLPs | at least 100% | 50.6%, the lowest over draws of three loads. Permutations: 109.8% (12 phases, 100 TLPs per ingress). Ingress 0 at weight 16 to every egress, weight 1 elsewhere: 53.6% with every ingress keeping its twelve posted queues backlogged with TLPs addressed to the egresses in turn, the link layer offering the oldest TLP whose queue has a free slot, read-out 4 cycles and UpdateFC of the same credits 10 cycles after each grant, over 2,500 matches; 50.6% to 57.9% over 30 draws with every ingress keeping all 24 queues full, each TLP offered to a queue drawn among those with a free slot, credits that never run out and read-out one cycle after each grant, over 5,000 cycles. Uniform: 360 posted TLPs per ingress, each to an egress drawn at random, the link layer offering the oldest TLP whose queue has a free slot, read-out and UpdateFC as in the first hot load, over 500 cycles: 72.1% to 97.1% over 40 draws (72.9% in the test command's draw) | bench `test=workload`; draws in `runs/line_rate_draws.rst`, **open** |
| Grant latency at an empty queue | at most 10 cycles | 7 cycles | bench `test=latency` |
| Weighted shares | exact long-run, every pair | every pair within 3 grants of the model; shares at egresses 0, 1 and 4 within 0.0034 of the weights, against bounds of 0.013 to 0.094 derived from the tag unit; three flows over 600 matches: 76%, 77% and 98% of the max-min share against the goal of 80% | bench `test=fairness`, **open** |
| No egress refused for ever | every backlogged egress has a grant accepted again | longest wait 8 matches under full uniform load, against the bench's bound of 64 | bench `test=matching` |
| Resume at the virtual time | no saved-up service after idle or a credit stall | at most 256 grants in a row to a resumed pair beside 257-credit TLPs, against 264 | bench `test=credit_stall` |
| Back-to-back pops after a refill | every two cycles from the second pop | 6 cycles between the second and third pop in 4 of 24 queues beside a competing egress | bench `test=latency`, **open** |
| Matched fraction, uniform / hot ingress | at least 65% / 45% | 76.5% / 46.3% | bench `test=matching` |
| Coverage | 90% of lines and branches | 868 of 870 lines, 358 of 361 branches | test command |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 (the survivors change no port; the refill phase mutant is proved equivalent in some runs and survives in others) | test command |
| Cells | about 50,000 | 163,704 after synthesis, 188,947 after placement, 203,406 after global route (open-1); sign-off's size check counted 148,880 logic cells against its 150,000 on 6d61726 | runs open-1, mend-1 |
| Outline | L, 1:1 box less a 40% notch | 259.20 um square less a 103.68 um notch | floorplan of open-1 |
| Utilization at start | 46% | 45.87% of the L's core | floorplan of open-1 (mend-1's) |
| Pins | ingress west in port order, egress on the notch edges, register and scan south | as specified | `check_floorplan.py`, CI |
| SLVT share | at most 32% | 27.6% on the routed block | run open-1 |
| Routing layers | signals M1 to M7, power M8 and M9 | open-3: global route with repairs leaves two routing cells at the notch's inner corner over capacity (limit 50), and the detailed route ends with no router marker; sign-off's LVS on it, finished without the ECO stage, finds no short and no open (`runs/open_3_detailed_route.rst`), and its DRC has not ended; open-1: global route without overflow (one routing cell on M2 one track over); one detailed router iteration left 69,039 violations, and sign-off finds 21 DRC rule items broken on 136 of 676 windows, 3,366 shorts in LVS and 40 of 43 routing rule items broken (7,210 shorts); a route kept by iteration had 14,555 router violations after two iterations, and on it DRC 18 rule items on the same windows and LVS 493 shorts and no open | sign-off drc, lvs and routing on open-1, lvs on open-3, **open** |
| Static IR drop | 2% per rail, each SRAM at 1.5 mW | 1.65% on VDD and 1.62% on VSS at sign-off on open-1's routed block, with each SRAM at the limits' 6.48 mW (estimate: abstract SRAM model) | sign-off ir on open-1 |
| Clock trunks | M6 and M7 only | the trunk report fails on open-1's detailed route: 8,611 um on M6 and 8,571 um on M7, and 7,225 wires of 1,123 um on M2 to M5 (the longest 2.8 um) with their vias, where the router jogs into the leaf and tap buffers' pins; after two router iterations 8,460 such wires, the longest 2.6 um (`runs/open_1_route_iterations.rst`). The trunk routed first and alone on open-1's placement, as the route stage now does: 25 shapes off the outlines, against 15,539 with the global route's guides (`runs/trunk_route.rst`); on open-3's full route with that pass, 27 shapes off the outlines on 13 nets (`runs/open_3_detailed_route.rst`) | `make trunk-report`, **open** |
| Clock transition | at most 60 ps | 56.8 ps after the clock tree (open-1) | run open-1 |
| Clock arrival at port registers | within 5% of the period (55.6 ps) of the mean | 86.7 ps at SS on route-7; the tree has changed since | sign-off clocks on route-7, **open** |
| Clock domain crossings | every crossing has a listed scheme | 11 of 11 on open-1's routed block | sign-off crossings |
| Reset paths | a reset's assertion reaches other flops only through a register | none of 11,931 flop inputs that a reset reaches is left uncleared | `make own-check-reset-paths`, CI |
| `scan_en` in shift | timed at 100 MHz | setup +5.1 ns, hold +456.5 ps on mend-1's scan-stitched placement (ideal clocks) | `runs/reset_strobe_and_scan_enable.rst` |
| Equivalence, gate simulation, scan | as the specification's Test section | passed on route-7's routed block (equiv 6 of 6, rtl 6 of 6, gate simulation 24 of 24, 16 chains shifted) | sign-off and own checks on route-7 |
| Four-state reset | no control output unknown after reset | none unknown | `make own-check-four-state`, CI |

## Status

Closed:
- specification, interface, review table and integration notes (`doc/`),
  and two Murphi models of the protocol and the match pipeline (`make model`)
- full RTL of every unit at full size, with the arbitration mends and the
  register access strobe of a271ae7
- the self-checking testbench with its reference model, which orders two
  declined egresses by the accept pointer as the matcher does, and holds
  weighted shares to a bound derived from the tag unit; coverage and mutants
  pass
- constraints by mode with the long-life set-up, `scan_en` timed in shift,
  the sign-off configuration with every crossing listed, the project's reset
  path check in CI (sign-off's crossing check does not judge reset-domain
  crossings, so this check stands in for it)
- own flow stages from synthesis to hand-off, with each router iteration's
  database kept (`make detail-route-last-iteration`), and CI through global placement with the
  early sign-off run and the floorplan check
- a route stage that routes the clock trunk first, alone, with every place
  below M6 blocked but its cells, and holds it fixed while the other nets
  are routed, with the clock pins on M7 (`runs/trunk_route.rst`); on
  open-3 the trunk pass left no marker but 16 against its own blockages,
  and the whole detailed route no marker at all
- placement without the slice regions, whose global route does not crowd
  the notch's corner (open-1)
- a bump map and feed points that bring the drop estimate at the
  specification's SRAM power to the 2% limit (`runs/feed_points.rst`)
- grid rules: the kit deck's M8 and M9 spacing and V7 enclosure markers of
  the grid (M8.S.8, M9.S.7, M9.S.8, V7.M8.AUX.2) are rules that sign-off
  counts as broken by stock blocks too, and does not judge

Open, each in `signoff/pending` where sign-off judges it:
- the ECO stage: on open-3's routed block its stepped route assigned
  tracks to every net although all but 6,905 kept their wires, ended its
  first step with 7,929,169 markers, broke 24,199 nets and ended in a
  segmentation fault, so `make signoff` stops there; the router's own loop
  on the same database counts the same markers, so the fault is not the
  stepping, and its cause in the router was not traced. Open-3's final database was made without the
  ECO stage, and the whole sign-off run in both modes has not run on it
- open-1's routed block: one detailed router iteration left 69,039
  violations, so DRC (21 rule items) and LVS (3,366 shorts) fail; LVS
  passes on open-3's route, whose DRC and routing checks have not ended. A route
  kept by iteration reached 14,555 violations, 18 DRC rule items and 493
  LVS shorts after two iterations, and the ECO stage, which now steps the
  router on from a kept iteration, and the whole sign-off run in both
  modes are next. The ECO stage stopped on the one-iteration database with
  RSZ-0074 in its setup repair, which now neither adds nor removes
  buffers; a probe of the repairs with that change took setup to -134.0 ps
  and hold to its margin, and the whole ECO stage, with its stepped route,
  has not yet run on open-1
- setup -145.6 ps at SS on open-1's routed block, from the non-posted
  summaries through the ordering compare and wire buffers across the die to
  `grant_passed`, and the credit loop, with the SLVT share used up; hold
  -11.3 ps at FF and removal -34.6 ps in shift without the ECO stage; 3,056
  pins over the slew limit
- the trunk report, which fails on 27 trunk shapes off the pin outlines on
  open-3's full route with the trunk pass (M2 to M4 runs up to 0.79 um and
  M4 to M6 vias beside the cells, on 13 nets), against 8,460 wires on
  open-1's route without the pass. Port register skew is not yet judged on
  open-1 or open-3
- line rate with every pair backlogged (50.6% at the lowest over draws with
  one hot ingress, 72.1% uniform): one grant-accept round per match is not enough. A second round
  overlapped with the next match was tried on a branch and not merged
  (`runs/second_round.rst`)
- two bench goals: three-flow shares of 76%, 77% and 98% of the max-min
  share against 80%, and 6 cycles between the second and third pop of 4 of
  24 refill queues against 2
- the bench's bound of 64 matches for a refused egress is measured, not
  derived, and the hot-ingress loads hold each flow within a 6% margin of
  the model, not a derived bound, because the model takes every backlogged
  queue as eligible at every match
- the bench runs take 45 to 85 s against their budget of 40 s, and CI took 21
  to 38 minutes beside flow runs (ci-26 to ci-33) against the aim of 20
- the SRAM read path to `gnt_desc` crosses the die with no register between
- RTL freeze is not declared, and the cell count is about three times the
  planned 50,000 (the specification corrects the planned size; no function
  was cut)
- both global routes on open-3 leave two cells over capacity at the
  notch's inner corner, where egress 5's UpdateFC inputs
  (`ufc_data[82]`, `[87]` and `[91]`) cut the corner through the blocked
  notch between their pins on the vertical notch edge and their hold
  buffers below the corner. The stage passes within its limit of 50 cells,
  and open-3's detailed route left no marker there; sign-off's DRC has not
  run on that route
- the global route stage's repairs estimate the nets they change from
  placement, and on open-3 they leave setup at -164.2 ps after the stage
  against open-1's -112.4 ps, whose repairs routed every change; the
  electrical repair on global-route parasitics stopped the stage with
  EST-0104 in a variant of the flow, whose cause in the tool was not traced
- the flow's stages are long at this size: for open-1 at 6 threads, 1 h 24
  min of electrical repair and 3 h 30 min of detailed placement; one router
  iteration with pin access took 1 h 54 min at 14 threads on open-1; open-3
  at 8 threads took 2 h 16 min of detailed placement, 1 h 42 min of clock
  tree, 1 h 3 min of global route with its repairs, 33 min of trunk route
  and 2 h 23 min of detailed route

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also
needs the Debian package `rumur`.

| Command | Result |
|---|---|
| `make test` | the test command: `signoff run signoff/egress_scheduler.toml --only lock,design,bench,goals,coverage,mutants` |
| `make place-global` | synthesis, floorplan, power grid, global placement and scan stitching under `build/flow/` |
| `make early-global` | `signoff run --early` on the legalized global placement |
| `make check-floorplan-global` | the floorplan, pin, macro and scan check on it |
| `make place` | placement with timing repair at both corners |
| `make model` | the two Murphi models |
| `make longlife-loosened` | shows the long-life set-up refusing a kit it would loosen |
| `make cts`, `make global-route`, `make detail-route`, `make eco`, `make final`, `make hand-off` | clock tree, routing, hold and setup repair on the extracted routed block with the changed nets routed again, final database, GDS and views |
| `make detail-route-last-iteration` | the last iteration that the router wrote becomes the detailed route, for a route stopped part way, which the ECO stage's stepped route then takes up |
| `make feed-points` | the bump feed points on the M9 straps, written into `signoff/feed_points.toml` |
| `make own-checks`, `make own-check-faults` | the project's own checks on the final database, and each refusing its bad input |
| `make signoff` | every stage and the whole sign-off run |

`.ci/run` runs the test command beside the flow through global placement,
then the early sign-off run, the floorplan check, the long-life refusal, the
four-state check and the faults of the own checks that need no layout.
