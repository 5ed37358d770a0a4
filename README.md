# Penghu-AGG

Penghu-AGG is the sparse neighbor aggregation tile of a graph-neural-network
inference accelerator. It takes one 512-bit stream of configuration, source
feature rows and edges, multiplies each gathered source row by its INT8 edge
weight in 32 lanes, accumulates the products per destination vertex in 24-bit
two's complement, and sends the scaled INT8 sums east on a 256-bit stream. It
holds ten 256 x 128 SRAMs (four for the window, six for the merge) and is
hardened flat on ASAP7 at 1.0 GHz.

![placed layout](runs/02_placement.png)

The tile is **not signed off**. The RTL, testbench and flow through detailed
placement are in place and meet their targets; the clock tree, routing, the
hand-off views and the full sign-off run are still open.

## Targets and results

Figures come from commit `@COMMIT@` and the runs named beside them (runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | +77.2 ps worst setup slack after detailed placement (placement parasitics, ideal clocks) | 02 |
| Hold at FF | 8 ps uncertainty | not yet repaired (clock tree open) | 02 |
| Sustained rate | at least 28 MACs per cycle | 31.27 MACs per cycle (`+test=workload`) | bench |
| Size | about 50,000 cells | 61,529 cells, 8,258 um2, 11,356 flops | 01 |
| Starting utilization | 56% | 55.82% | 02 |
| Core aspect ratio | about 1.4:1 | 1.394 (240.84 x 172.80 um core) | 02 |
| SLVT share | at most 28% of cells | 23.0% at synthesis, 17.1% after placement | 01, 02 |
| Static IR drop | at most 3% per rail | open (estimate at placement in run 02) | 02 |
| Coverage | 90% of lines and branches | passes | bench |
| Mutants | 26 of 30 and 14 of 20 caught | passes, 1 survivor listed below | bench |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench; `tb/models/` holds the SRAM overwrite model and a clock-gate model for simulation |
| `model/` | Bit-exact reference model |
| `tests/` | Scaling vectors and their generator (`cases/`), scan and reset testbenches |
| `constraints/` | One SDC per mode (`func.sdc`, `shift.sdc`) and the flow's variant |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Outline derivation, floorplan check, layout picture, scan and reset simulations |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |

## Tools

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the
project needs and does not contain.

## Build

`build/` holds every result. Each stage is one script that saves a checkpoint,
and a stage runs again only when the content of one of its inputs changed.

| Command | Result |
|---|---|
| `make synth` | `build/penghu_agg/1_synth.v`, cells per unit in `reports/` |
| `make floorplan` | floorplan, macro row, pins, taps, scan swap |
| `make pdn` | power grid |
| `make place` | global placement with scan stitching, repair, detailed placement, timing reports |
| `make check-floorplan` | floorplan and scan targets held against the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make scan-sim` | shift simulation through all 16 chains of the placed netlist |
| `make reset-x-sim` | four-state Icarus simulation: no control output unknown after reset |

## Test

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement (which stops on a constraint that names nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan check with its
self-test, the four-state reset simulation and the scan shift simulation.

## Open items

@OPEN@
