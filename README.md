# Egress scheduler

`egress_scheduler` is the egress scheduler of a twelve-port PCIe Gen6 switch on
ASAP7. It matches twelve x8 ingress ports to twelve egress ports every two
cycles at 900 MHz, with 24 virtual queues per ingress port in twelve
`fakeregfile_64x64` SRAMs, weighted fair arbitration, PCIe ordering and a
one-cycle credit loop. It is signed off at SS, 0.63 V, 100 C with a 4% aging
derate on top of 5% OCV. The specification is `doc/specification.rst` and the
port and register behaviour `doc/interface.rst`.

![Global placement of run ci-1: the L outline with the crossbar notch at the northeast, the SRAM field of twelve SRAMs in the west, ingress pins on the west edge, egress pins on the notch edges](runs/layout.png)

The picture (`make layout-image`) shows the legalized global placement of
run ci-1 (commit d212d59).

The design is **not signed off**. It has been taken through synthesis,
floorplan, power grid, scan insertion and placement. Clock tree, routing,
GDS and the whole sign-off run are still to come.

## Targets

Figures from the bench come from `signoff run --only lock,design,bench` on
commit c849d82 (RTL and bench as in this tree). Layout figures name their run
in `runs/runs.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS with aging | WNS -702 ps after a worst-path-only repair, with flow scripts not yet in this tree | run flow-1 |
| Register clock, scan shift | 100 MHz, 100 MHz | constrained, early sign-off run passes | CI early run |
| Egress line rate, 128-byte TLPs | at least 100% | 109.8% | bench `test=workload` |
| Grant latency at an empty queue | at most 10 cycles | 6 cycles | bench `test=latency` |
| Weighted shares at one egress | exact long-run | 0.7500/0.2500 for weights 15 and 5 | bench `test=fairness` |
| Matched fraction, uniform / hot ingress | at least 65% / 45% | 71.2% / 47.2% | bench `test=matching` |
| Cells | about 50,000 | 147,036 (132,195 without buffers and ties) | runs lead-3 and ci-1, synthesis |
| Outline | L, 1:1 box less a 40% notch | 246.24 um square less 98.28 um | run lead-3 floorplan |
| Utilization at start | 46% | 45.4% of the L's core | run lead-3 floorplan |
| Pins | ingress west in port order, egress on the notch edges, register and scan south | as specified | `check_floorplan.py`, CI |
| SLVT share | at most 32% | 0% before timing repair | run ci-1, `check_floorplan.py` |
| Routing layers | signals M1 to M7, power M8 and M9 | power grid M9 with M5 and M8 over the SRAMs | run lead-3 |
| Static IR drop | 2% per rail | not measured yet | |
| Clock trunks | M6 and M7 only | not built yet | |

## Status

Closed:
- specification, interface, review table and integration notes (`doc/`)
- two Murphi models of the protocol and the match pipeline (`make model`), each
  counterexample a directed bench case
- full RTL of every unit at full size, and the self-checking testbench with
  its reference model; 15 of 16 bench items pass
- constraints by mode with the long-life set-up, own flow stages through
  placement, and CI through global placement with the early sign-off run and
  the floorplan check

Open:
- the bench's fairness run fails its three-flow case against the bench's own
  match-level model (0.397 grants per match where the model gives 0.498, less
  a 0.06 tolerance), while the specified floor of 70% of the max-min share is
  met; listed in `signoff/pending`
- mutants are not judged while that run fails (last measured on an earlier
  bench snapshot at 26 of 30 and 17 of 20)
- the cell count is 2.9 times the planned 50,000; the specification corrects
  the planned size, and the summaries and ingress queues are the first place
  to look for area
- placed timing: setup WNS -702 ps at the slow corner after a worst-path-only repair (run flow-1, made with flow scripts that have not landed); the worst paths are the SRAM write-mask fanout from the flush logic, an RTL fix
- clock tree with the M6/M7 trunk and its report, routing, GDS, hand-off
  views, the whole sign-off run in both modes, the scan shift simulation, the
  four-state simulation and coverage in CI

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also
needs the Debian package `rumur`.

| Command | Result |
|---|---|
| `make test` | the test command: `signoff run signoff/egress_scheduler.toml --only lock,design,bench` |
| `make place-global` | synthesis, floorplan, power grid, global placement and scan stitching under `build/flow/` |
| `make early-global` | `signoff run --early` on the legalized global placement |
| `make check-floorplan-global` | the floorplan, pin, macro and scan check on it |
| `make place` | placement with timing repair at both corners |
| `make model` | the two Murphi models |
| `make longlife-loosened` | shows the long-life set-up refusing a kit it would loosen |
| `make signoff` | every stage and the whole sign-off run |

`.ci/run` runs the test command beside the flow through global placement,
then the early sign-off run, the floorplan check and the long-life refusal.
