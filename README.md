# Penghu-AGG

Penghu-AGG is the sparse neighbor aggregation tile of a graph-neural-network
inference accelerator. It takes one 512-bit stream of configuration, source
feature rows and edges, multiplies each gathered source row by its INT8 edge
weight in 32 lanes, accumulates the products per destination vertex in 24-bit
two's complement, and sends the scaled INT8 sums east on a 256-bit stream. It
holds ten 256 x 128 SRAMs (four for the window, six for the merge) and is
hardened flat on ASAP7 at 1.0 GHz.

![placed layout](runs/05_placement.png)

The tile is **not signed off**. The RTL, testbench, constraints and flow
through global routing are in place. Detailed routing, the GDS, the hand-off
views and the whole sign-off run are still open, and the RTL is not frozen.

## Targets and results

Figures come from the RTL of commit `c57270c`, unchanged since, and the runs
named beside them (`runs/`). The bench figures are from `signoff run --only
lock,design,bench,coverage,mutants` on commit `550cb25`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | +40.4 ps after placement, +5.6 ps after the clock tree, +1.0 ps after global route (estimated parasitics) | 05 |
| SRAM clock lead | at least 40 ps at FF | 50 to 65 ps | 05 |
| Global-route overflow | none | none | 05 |
| Hold at FF | 8 ps uncertainty | +9.7 ps after the clock tree; -36.1 ps on one scan path after global route | 05 |
| Sustained rate | at least 28 MACs per cycle | 31.27 MACs per cycle (`+test=workload`) | bench |
| Size | about 50,000 cells | 61,529 cells, 8,258 um2, 11,356 flops | 01 |
| Starting utilization | 56% | 55.82% | 02, 05 |
| Core aspect ratio | about 1.4:1 | 1.394 (240.84 x 172.80 um core) | 02, 05 |
| SLVT share | at most 28% of cells | 23.0% at synthesis, 17.1% after placement | 01, 05 |
| Static IR drop | at most 3% per rail | not measured by sign-off; 1.5% (VDD) and 1.6% (VSS) estimated on an earlier placement with 20% activity, an estimate resting on the SRAMs' typical-only power | 02 |
| Coverage | 90% of lines and branches | passes | bench |
| Mutants | 26 of 30 and 14 of 20 caught | passes; 1 survivor, listed below | bench |

## Testbench runs

| Run | What it drives |
|---|---|
| `workload` | F = 32, D = 256, S = 256, 8 to 12 edges per destination, no backpressure; prints `FIGURE macs_per_cycle` |
| `lengths` | intervals at F = 64, 128 and 256 |
| `backpressure` | random `out_ready`, slow and bursty sender |
| `scale` | shift 0 and 15, ties, saturation, and the generated scaling table |
| `reset` | resets of 1 to 6 cycles in mid-traffic on both streams, a beat offered in the first cycle after reset |
| `review_runs` | end of stream, one destination in both passes, D = 1 back to back, one-edge runs to one row across shards (R1, R15) |
| `review_empty` | empty intervals between and after live ones, early CONFIG of an empty interval (R2, R13) |
| `review_prefetch` | FEATURE blocks of a later interval before its CONFIG, across an empty interval (R14) |
| `review_readout` | backpressure during readout while the next interval flushes one row behind (R3, R8) |
| `review_d64` | S = 256, D = 64 rate, merge and window rows rewritten with fewer bits set (R4, R5) |
| `short_runs` | runs of 1 to 7 edges (R12) |
| `malformed` | unknown header kinds, occupancy bits at or above N, degree over 256, the two deadlock cases |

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

* Detailed routing has not completed. The first attempt stopped on pin access
  for the west and east pins (run 04); with the pins drawn along their layer,
  pin access completes (run 05). Fill, the GDS, the final netlist, the SPEF,
  the LEF and the Liberty views follow the detailed route.
* No whole `signoff run` has been made, so `signoff/pending` is not written
  yet. Only the function checks, the early run and the project's own checks
  have been run.
* One register clock pin (the `out_ready` capture flop) has a slew of 169 ps
  against the 60 ps limit at TT after the clock tree (run 05).
* Setup margin at SS is +1.0 ps at global route, and one scan path misses hold
  at FF by 36 ps (run 05); routing will need an ECO round.
* Static IR drop has only the estimate of run 02.
* One mutant survives: the clock of one output-queue gate inverted. It moves
  that entry's load to the falling edge of the same cycle, with the same data,
  and the readout credits never write an entry that is being read, so no
  zero-delay simulation can tell it apart.
* `scan_en` is held by case analysis in both sign-off modes, so the path from
  `scan_en` to every scan-enable pin is timed only by the flow's SDC, with the
  shift budget over ten cycles. No capture mode is signed off.
* The design has 61,529 cells against the planned 50,000 (run 01); the locked
  `cells` limit of 100,000 is not near.
* The RTL and the outline (240.84 x 172.80 um core) are not frozen yet.
* The kit's `fakeram_256x128` Liberty gives 1,375.9 um2 of area against
  1,404.5 um2 in its LEF, and its SS and FF RVT `SIMPLE` libraries disagree on
  some XOR, XNOR and half-adder arcs (STA-1111 warnings).
