# Egress scheduler

`egress_scheduler` is the egress scheduler of a twelve-port PCIe Gen6 switch on
ASAP7. It matches twelve x8 ingress ports to twelve egress ports every two
cycles at 900 MHz, with 24 virtual queues per ingress port in twelve
`fakeregfile_64x64` SRAMs, weighted fair arbitration, PCIe ordering and a
one-cycle credit loop. It is signed off at SS, 0.63 V, 100 C with a 4% aging
derate on top of 5% OCV. The specification is `doc/specification.rst`, the
port and register behaviour `doc/interface.rst`.

LAYOUT

## Targets

TARGETS

## Status

STATUS

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also
needs the Debian package `rumur`.

| Command | Result |
|---|---|
| `make test` | the test command: `signoff run signoff/egress_scheduler.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan, pin, macro and scan check on the placed database |
| `make model` | the two Murphi models |
| `make signoff` | every stage and the whole sign-off run |

`.ci/run` runs the test command, the flow through global placement, the early
sign-off run and the floorplan check.
