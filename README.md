# Egress scheduler

`egress_scheduler` is the egress scheduler of a twelve-port PCIe Gen6 switch on
ASAP7. It matches twelve x8 ingress ports to twelve egress ports every two
cycles at 900 MHz, with 24 virtual queues per ingress port in twelve
`fakeregfile_64x64` SRAMs, weighted fair arbitration, PCIe ordering and a
one-cycle credit loop. It is signed off at SS, 0.63 V, 100 C with a 4% aging
derate on top of 5% OCV. The specification is `doc/specification.rst` and the
port and register behaviour `doc/interface.rst`.

![Run route-5 after global route: the L outline with the crossbar notch at the northeast, the SRAM field of twelve SRAMs in the west, ingress pins on the west edge, egress pins on the notch edges, register and scan pins on the south edge](runs/layout.png)

The picture shows run route-5 (RTL of commit a774c44, flow of 6b0341a) after
global route, made with `flow/layout_image.tcl`
(`make layout-image LAYOUT_SOURCE=build/flow/5_2_global_route.odb`).

The design is **not signed off**. The latest RTL (commit 3e43612, with the
matcher's loops restructured) reads setup WNS -308.6 ps after placement (run
route-6), and its predecessor 56b34f6 read -160.1 ps (run loops-1), short of
the 900 MHz target by the matcher's credit loop, whose wire repeaters take
about half the period. No run has yet finished detailed routing: run route-5
took the RTL of a774c44 through global route without repairs (setup WNS
-412.0 ps with global-route parasitics, hold -42.7 ps, no overflow) and
through the first router iteration (71,881 markers, 1 h 43 min, 47.7 GB at
its peak), and was stopped before a routed database was written. No GDS or
whole sign-off run exists yet. Line rate under backlogged loads is short of
its target.

## Targets

Bench figures come from the test command in CI on commit ef5ecc3 (run
ci-7), which repeats those of the earlier RTL. Layout figures name their run
in `runs/runs.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS with aging | setup WNS -308.6 ps after detailed placement, worst-path repair only (route-6, RTL 3e43612), -160.1 ps on RTL 56b34f6 (loops-1); -270.3 ps placed, -321.3 ps after the clock tree and -412.0 ps with global-route parasitics before repair (route-5, RTL a774c44) | runs route-6, loops-1, route-5 |
| Hold | no violation at the fast corner | +7.4 ps after the clock tree, -42.7 ps with global-route parasitics and no repair at global route (route-5) | run route-5 |
| Egress line rate, 128-byte TLPs | at least 100% | 52.2% (lowest over loads: permutations 109.8%, one hot ingress with every pair backlogged 52.2%, uniform random with every queue backlogged 69.0%) | bench `test=workload`, sign-off goal, **open** |
| Grant latency at an empty queue | at most 10 cycles | 7 cycles | bench `test=latency` |
| Weighted shares | exact long-run, every pair | every pair within 3 grants of the model | bench `test=fairness` |
| Matched fraction, uniform / hot ingress | at least 65% / 45% | 75.5% / 47.4% | bench `test=matching` |
| Coverage | 90% of lines and branches | 99.8% / 99.2% | sign-off coverage on the RTL of 09c1230 with the accept-by-lag case |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 (the two survivors change no port, see the specification) | sign-off mutants on the RTL of 09c1230 with the accept-by-lag case |
| Cells | about 50,000 | 162,174 after synthesis and 185,177 after placement (route-6); 189,653 after the clock tree (route-5, older RTL); sign-off's size limit passes at 146,420 logic cells on 56b34f6 | runs route-6, loops-1, route-5 |
| Outline | L, 1:1 box less a 40% notch | 259.20 um square less 103.68 um for 3e43612 and 56b34f6, 254.88 um less 102.06 um for a774c44 | runs route-6, loops-1, route-5 floorplan |
| Utilization at start | 46% | 45.52% of the L's core (route-6), 45.23% (loops-1), 45.53% (route-5) | runs route-6, loops-1, route-5 floorplan |
| Pins | ingress west in port order, egress on the notch edges, register and scan south | as specified | `check_floorplan.py`, CI |
| SLVT share | at most 32% | 5.4% after the clock tree | run route-5 |
| Routing layers | signals M1 to M7, power M8 and M9 | global route on M2 to M7 without overflow in 19 rip-up passes; first router iteration on M2 to M7 with 71,881 markers | run route-5 |
| Static IR drop | 2% per rail | not measured yet | |
| Clock trunks | M6 and M7 only | seven trunk levels of 387 `BUFx12f` placed by script, globally routed with the clock layer range M6 to M7; the trunk report needs the detailed route | run route-1 |
| Clock transition | at most 60 ps | 50.1 ps | run route-5, clock tree stage |
| Clock domain crossings | every crossing has a listed scheme | 7 of 7 | sign-off crossings on the placed database of route-4 |
| Equivalence | placed netlist equals synthesis and RTL | equiv 6 of 6, rtl 6 of 6 | sign-off on the placed database of route-4 |
| Gate simulation | every bench run on both netlists | 24 of 24 | sign-off on the placed database of route-4 |
| Scan | 16 chains, one for `reg_clk` | 16 chains shift a pattern through in simulation | `make own-check-scan` on a stitched netlist of an earlier run |
| Four-state reset | no control output unknown after reset | none unknown | `make own-check-four-state`, CI |

## Status

Closed:
- specification, interface, review table (DR1 to DR30) and integration notes
  (`doc/`)
- two Murphi models of the protocol and of the match pipeline with its
  registered SRAM write path (`make model`), each counterexample a directed
  case (`tests/cases/model_counterexamples.txt`)
- full RTL of every unit at full size, with slot returns on `ing_free`,
  read-outs taken while an egress is disabled, every SRAM input from a
  register, a reset distribution tree with a local stage per region, enable
  copies in every unit, and the matcher's credit and accept loops
  restructured (commits 56b34f6 and 3e43612)
- the self-checking testbench with its reference model: all twelve runs pass,
  coverage and mutants pass, and gate simulation passes on the stitched netlist
- constraints by mode with the long-life set-up, the sign-off configuration
  with every crossing listed and the package's feed points, own flow stages
  from synthesis to hand-off, CI through global placement with the early
  sign-off run and the floorplan check
- own checks with a bad input each: scan shift simulation, four-state
  simulation, SLVT share, the aging derate that sign-off read, the long-life
  refusal of a loosened kit, the trunk report

Open:
- line rate with every pair backlogged (52.2% with one hot ingress, 69.0%
  under uniform random destinations): one grant-accept round per match is not
  enough; further rounds overlapped with later matches are the intended fix
  (`signoff/pending`)
- timing: the matcher's credit loop misses by 160 ps after placement on
  commit 56b34f6 (loops-1, `runs/matcher_loops.rst`) and by 309 ps on
  3e43612 (route-6, `runs/route_6.rst`), although the change between them
  lies outside the loop. Its worst path carries 19 wire repeaters, about 650
  ps, because the credit counters also feed the register read-back on the
  south edge and are placed away from their matcher slice. Since commit
  c603775 the counters reach the read-back only through a slot in their own
  slice, and no run record covers that RTL yet. The accept loop is no longer
  among the worst endpoints on route-6. Route-5, on the older RTL,
  read -270.3 ps placed, -321.3 ps after the clock tree and -412.0 ps with
  global-route parasitics before any repair
- two surviving mutants (29 of 30 and 19 of 20 caught, the check passes):
  the dispatch's drain count and an ingress queue's read pointer reset, each
  of which changes nothing at the ports (the specification's Test section
  gives the reasons)
- the twelve bench runs take 46 s one after another on an idle machine, over
  the bench's budget of 40 s
- the routed block, GDS, hand-off views, the whole sign-off run in both
  modes and the own checks on the routed block. Route-5 (RTL of a774c44,
  `runs/route_5.rst`) went from synthesis through global route in three hours
  at 12 threads, without the global route's repairs. Its first router
  iteration took 1 h 43 min with a 47.7 GB peak on swap and left 71,881
  markers, and it was stopped in the second iteration, which the flow had
  asked for by a miscount (fixed in `flow/detail_route.tcl`). A whole pass to
  sign-off takes about seven hours at this size. Route-5's clock tree stage also left 42 nets over the slew limit
  (fixed in the flow by commit eecc8b6, not yet run)
- detours round the notch's inner corner remain after the clock tree (29 of
  route-5's 40 longest); a corner keep-out and density variant cleared the
  corner at global placement for 3.1% more wire and was not adopted
  (`runs/notch_corner.rst`)
- the SRAM read path to the dispatch's `gnt_desc` crosses the die from the
  SRAM field to the notch with no register between
- RTL freeze is not declared, because the credit loop still needs an RTL
  change
- the cell count is about three times the planned 50,000; the specification
  corrects the planned size, and no function was cut
- the flow's stages take long at this size: at 12 threads route-5 took 1 h 20
  min to placement, 55 min for the clock tree, 27 min for the global route
  without repairs and about 1 h 40 min for one router iteration
- CI takes 25 to 35 minutes beside flow runs (fresh clones of 6b0341a,
  ec2a55b and ef5ecc3, all steps passing), over the aim of 20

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
| `make feed-points` | the bump feed points on the M9 straps, written into `signoff/feed_points.toml` |
| `make own-checks`, `make own-check-faults` | the project's own checks on the final database, and each refusing its bad input |
| `make signoff` | every stage and the whole sign-off run |

`.ci/run` runs the test command beside the flow through global placement,
then the early sign-off run, the floorplan check, the long-life refusal, the
four-state check and the faults of the own checks that need no layout.
