# Penghu-AGG

Penghu-AGG is the sparse neighbor aggregation tile of a graph-neural-network
inference accelerator. It takes one 512-bit stream of configuration, source
feature rows and edges, multiplies each gathered source row by its INT8 edge
weight in 32 lanes, accumulates the products per destination vertex in 24-bit
two's complement, and sends the scaled INT8 sums east on a 256-bit stream. It
holds ten 256 x 128 SRAMs (four for the window, six for the merge) and is
hardened flat on ASAP7 in two grades with the same outline and ports:
`penghu_agg` at 1.0 GHz (release 1.0) and `penghu_agg_1g2` at 1.2 GHz, for
memory at 9.6 Gb/s per pin.

![final layout of run 09, cell density under the macro row](runs/09_final.png)

The tile is **signed off**: run 09, `make signoff NUM_THREADS=12
RECORD=--record` at commit `33b56c4`, ended in `SIGNOFF PASS` (27 checks
passed; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable), every own check of `make signoff` passed, and
`signoff run signoff/penghu_agg.toml --release` passed on the same build
(`runs/09_closure.rst`). That is release 1.0, below. The 1.2 GHz grade
is **signed off** in run 14 (`runs/14_grade_signoff.rst`): `make signoff
LEVEL=penghu_agg_1g2 NUM_THREADS=12 RECORD=--record` at commit `772e75b`,
in a clean clone with an empty build folder, rebuilt every stage and ended
in `SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable); every own check of `make signoff` passed
with its self-test, `make sram-lead` among them now that the finish stage
swaps a late SRAM clock branch to other threshold flavours of its cells
after the last route; and `signoff run signoff/penghu_agg_1g2.toml
--release` on the same build, with the clone pulled to commit `ab773cf`
(which removes the pending row of the SRAM lead and changes no input of a
stage), ended in `SIGNOFF PASS` (29 passed, the record with 17 of 17
figures). Release 1.1 is not made: release 1.0's `make signoff` must pass
again first, and has not run since files its ECO rounds read changed (open
items).

## Targets and results, release 1.0

Every figure is from run 09's whole `signoff run` (commit `33b56c4`,
parasitics extracted from the routed layout) unless another run is named.
Every path through an SRAM, and the power and drop figures, rest on the
SRAMs' typical-only model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | +14.9 ps at SS; +238.1 ps at TT, +287.7 ps at FF | 09 |
| Hold | 8 ps uncertainty, every corner, both modes | +11.5 ps at SS, +16.0 ps at TT, +9.7 ps at FF | 09 |
| SRAM clock lead | at least 40 ps at FF | 53.3 to 105.9 ps over each macro's latest launching register on the routed layout (`make sram-lead`); 30.6 to 68.9 ps over the earliest, which the check does not bind (open items) | 09 |
| Clock pin slew | at most 60 ps at TT | 46.5 ps, worst register clock pin | 09 |
| Port register skew | within 5% of the period of the mean arrival | 42.2 ps at SS, 28.6 ps at TT, 20.9 ps at FF, worst of 1,315 port registers | 09 |
| Global-route overflow | none | none | 09 |
| DRC, LVS, antennas | no class of error beyond a stock block's | no marker beyond a stock block's in the 90 of 450 windows that the deck ran on; LVS passes; the kit has no antenna rules | 09 |
| Static IR drop | at most 3% per rail | 0.40% on VDD (2.8 mV), 0.44% on VSS (3.0 mV), estimate | 09 |
| Power | reported | 83.0 mW on the workload, 59.1 mW of it in the SRAMs, estimate | 09 |
| Sustained rate | at least 28 MACs per cycle | 31.27 MACs per cycle (`+test=workload`), 30.62 at D = 64 | 09 |
| Size | ceiling of 100,000 cells (twice the planned 50,000) | 61,487 cells after synthesis, 11,364 flops; 68,110 placed after routing | 09 |
| Die area | at most 43,423 um2 | 43,423 um2 (245.16 x 177.12 um) | 09 |
| Starting utilization | 56% | 55.82% | 02, 05 |
| Core aspect ratio | about 1.4:1 | 1.394 (240.84 x 172.80 um core) | 09 |
| SLVT share | at most 28% of cells | 16.9% after placement (`make check-floorplan`), 15.4% of the 68,110 cells of the final netlist (counted in `final.v`) | 09 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | 09 |
| Mutants | 85% of 30 and 70% of 20 in control logic | 96.7% and 100%; 1 survivor, listed below | 09 |

## Targets and results, 1.2 GHz grade

The grade is the level `penghu_agg_1g2`: the same function, bench, lanes,
macros, ports, outline, pins and M9 straps, at 833.3 ps. The define
`PENGHU_AGG_1G2` in `designs/penghu_agg_1g2.json` selects its deeper
pipelines (`doc/specification.rst`, Speed grade 1.2 GHz). Every figure is
from run 14's whole `signoff run` on the routed and extracted layout (commit
`772e75b`, from an empty build folder in a clean clone) unless another run
is named; run 13 (commit `e29ba52`) gave the same figures but the SRAM lead
of `u_win_a_lo` and 101.965 mW of power. Every path through an SRAM, the
SRAM lead, and the power and drop figures rest on the SRAMs' typical-only
model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.2 GHz (833.3 ps) at SS, 5% OCV, 30 ps setup uncertainty | +24.4 ps at SS; +118.4 ps at TT, +153.7 ps at FF | 14 |
| Hold | 8 ps uncertainty, every corner, both modes | +30.0 ps at SS, +16.1 ps at TT, +6.7 ps at FF | 14 |
| SRAM clock lead at FF | at least 40 ps over each macro's earliest launching register, at most 70 ps over its latest | 47.6 to 57.9 ps over the earliest, 57.7 to 66.4 ps over the latest (`make sram-lead`); `u_win_a_lo` at 62.8 ps over its latest after the finish stage swapped its branch to other threshold flavours, 70.5 ps before; estimate | 14 |
| Port register skew | 41.7 ps (5% of the period), designed to 36 ps | 28.8 ps at SS, 20.9 ps at TT, 16.3 ps at FF, worst of 1,319 port registers | 14 |
| Clock pin slew | at most 60 ps at TT | 30.4 ps, worst register clock pin | 14 |
| Global-route overflow | none | none | 14 |
| DRC, LVS, antennas | no class of error beyond a stock block's | no marker of the 258 rules the deck ran; LVS passes; the kit has no antenna rules | 14 |
| Static IR drop | 3% per rail, 3.6 mW per SRAM | 0.48% on VDD (3.4 mV), 0.50% on VSS (3.5 mV), estimate | 14 |
| Power | reported | 102.0 mW on the workload, estimate | 14 |
| Sustained rate | at least 28 MACs per cycle | 31.27 MACs per cycle (`+test=workload`), 30.61 at D = 64 | 14 |
| Size | planned 65,000, ceiling 130,000 | 64,582 cells after synthesis, 12,608 flops | 14 |
| Die area | at most 43,423 um2 | 43,423 um2, release 1.0's outline | 14 |
| Starting utilization | what the cells give in the fixed outline | 57.79% (ceiling 59% in the grade's floorplan check) | 10f |
| SLVT share | at most 28% of cells | 16.8% of 64,461 placed cells (`make check-floorplan`) | 13 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | 14 |
| Mutants | 85% of 30 and 70% of 20 in control logic | 96.7% and 100%; 1 survivor, listed below | 14 |
| Enable paths | non-negative slack at SS and FF in both modes on every path ending at a stall-controlled register enable or clock-gate enable | `make timing-final`: worst +175.5 ps on the 53 gate enables, +24.4 ps setup and +6.7 ps hold on the pins behind the gates, +67.5 ps setup at SS and +18.9 ps hold at FF on the 483 data pins of the 71 registers loaded under a stall, in both modes; in the shift mode every pin timed | 14 |
| Release 1.0 beside it | RTL without the define equals release 1.0's | synthesized netlist identical byte for byte; `scripts/rtl_equiv.sh` against release 1.0's RTL: 37,136 points proved | 10b |
| Views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built by `make handoff LEVEL=penghu_agg_1g2`; `compare.rpt` passed: 852 of 852 LEF pin rectangles found in the GDS, and 2,572 Liberty arcs a corner within 2 ps of the block at SS and FF (clock-to-output at most 1.82 ps early) | 14 |

## Testbench runs

| Run | What it drives |
|---|---|
| `workload` | F = 32, D = 256, S = 256, 8 to 12 edges per destination, no backpressure; prints `FIGURE macs_per_cycle` |
| `lengths` | intervals at F = 64, 128 and 256 |
| `backpressure` | random `out_ready`, slow and bursty sender |
| `scale` | shift 0 and 15, ties, saturation, and the generated scaling table |
| `reset` | resets of 1 to 6 cycles in mid-traffic on both streams, a beat offered in the first cycle after reset |
| `review_runs` | end of stream, one destination in both passes, D = 1 back to back, one-edge runs to one row across shards (R1, R15), two flushes of one row read one cycle apart over an older sum |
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
| `scripts/` | Outline derivation, floorplan check, layout picture, scan and reset simulations, RTL equivalence against the frozen RTL, view comparison, sign-off summary |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |

## Tools

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the
project needs and does not contain.

## Build

`build/` holds every result. Each stage is one script that saves a checkpoint,
and a stage runs again only when the content of one of its inputs changed.
Every command builds release 1.0 into `build/penghu_agg/`, and with
`LEVEL=penghu_agg_1g2` the 1.2 GHz grade into `build/penghu_agg_1g2/`, whose
settings (`flow/levels/penghu_agg_1g2.mk`) override `flow/config.mk` and count
as an input of every stage of the grade.

| Command | Result |
|---|---|
| `make synth` | `build/penghu_agg/1_synth.v`, cells per unit in `reports/` |
| `make floorplan` | floorplan, macro row, pins, taps, scan swap |
| `make pdn` | power grid |
| `make place` | global placement with scan stitching, repair, detailed placement, timing reports by mode |
| `make cts` | register tree, SRAM branch, port registers, repair after the tree |
| `make route` | global route with repair, detailed route (`6_2_drt.odb`) |
| `make eco` | extraction of the routed database and two ECO rounds, each on parasitics extracted from its own start and routed in sessions of its own (`6_3_eco.odb`, `6_4_eco.odb`) |
| `make finish` | in the grade, a swap of each SRAM clock branch that misses a lead bound to other threshold flavours of its cells, on parasitics extracted after the last route; then fill, `final.odb`, `final.def`, `final.v`, `final_ss.spef`, `final_ff.spef`, `final.sdc` |
| `make gds` | `final.gds`, streamed by KLayout with the kit's cell layouts |
| `make views` | `penghu_agg.lef`, `penghu_agg_ss.lib`, `penghu_agg_ff.lib`, one corner a session |
| `make timing-final` | routed timing by mode and corner, and the enable-path report of the clock-gate enables, the registers behind the gates and the registers loaded under a stall (`flow/scripts/stall_registers.py` finds them by fan-out of the stall enables in the RTL); it fails on a negative slack and on an untimed pin, except the scan pins behind the gates in the functional mode |
| `make sram-lead` | each macro's clock lead over its launching registers at FF on the final database, which fails under 40 ps |
| `make handoff` | every hand-off view in `build/penghu_agg/handoff/`, with a manifest and a comparison of the views against the block |
| `make signoff` | everything above as far as its inputs changed, the whole `signoff run`, the own checks and a summary |
| `make check-floorplan` | floorplan and scan targets held against the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make scan-sim` | shift simulation through all 16 chains of the placed netlist |
| `make reset-x-sim` | four-state Icarus simulation: no control output unknown after a reset of two cycles, the shortest that the interface allows |

Each own check has a `-selftest` target that spoils its input and passes
only when the check fails on it. `make signoff RECORD=--record` also writes
the run's figures to `runs/signoff.csv`. The detailed route took 1 h 10 min
on 12 threads (`NUM_THREADS`, 4 by default) and 29 GB in run 09. Each ECO
round routes in a session of its own (`flow/scripts/eco_round.sh`), and
since `ECO_ROUTE_ALL = 1` (commit `e29ba52`) it removes the wires of every
signal net and routes them all again from their global-route guides, which
took 54 minutes and 30 GB in run 13's first round on 12 threads. Routing
only the changed nets stopped on a pin without access point (DRT-1231) in
every session of run 09's and run 12's rounds, each stop as late as a whole
route; a session that stops so is followed by another, at most three.
`scripts/rtl_equiv.sh FROZEN_RTL_DIR` proves the RTL equal to a copy of the
frozen RTL (27 minutes, 3.7 GB).

## Test

The test command, which CI runs, is:

    make ci NUM_THREADS=7

For both levels side by side it runs `signoff run --only
lock,design,bench,coverage,mutants`, then the flow through placement (which
stops on a constraint that names nothing, an unconstrained endpoint, an
illegal macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan check with its self-test, the four-state reset
simulation and the scan shift simulation.

The whole sign-off, `make signoff`, needs the routed layout and is not part
of CI. From an empty build folder the grade's took 4 h 18 min on 12
threads in run 13 (3 h 40 min to the views, of it 2 h 32 min in the three
detailed routes, then 13 minutes of `signoff run` and 24 of own checks),
with release 1.0's stages to global route running beside it for the first
45 minutes, and 4 h 18 min again in run 14 in a clean clone; run 09 of release 1.0, whose ECO rounds needed three route
sessions each, took about five hours in its routes alone.
CI took 16 minutes in a clean clone with an empty HOME, beside the first
stages of run 14.

## RTL freeze

The RTL was frozen at commit `c57270c`, from which runs 01 to 08 were made,
and so was the outline: core 240.84 x 172.80 um (41,617 um2), die
245.16 x 177.12 um (43,422 um2), derived in `doc/specification.rst` (Outline)
from 8,259 um2 of synthesized cells, 828 um2 of scan swap, 101 um2 of taps and
14,045 um2 of macros at 56%. One change followed, in commit `2ff416c`: the
merge unit's M2 select registers are held in one copy per macro pair,
because the worst setup paths of runs 06 and 08 started there and spent
about 200 ps in fan-out buffers (`doc/specification.rst`, RTL freeze).
`scripts/rtl_equiv.sh` proved the new RTL equal to the frozen one (37,121
points), and the testbench, coverage (99.5% of lines, 99.3% of branches) and
mutants (29 of 30, 20 of 20) ran on it.

## Release 1.0

Release 1.0 is commit `33b56c4`, run 09. Its checkout (a `git clone` of the
project at commit `0ccf2d8`) started with an empty `build/`, and was pulled
forward to the release commit between the run's stops; a stage runs again
only when the hash of one of its inputs changes, so `make signoff` on the
release commit kept the stages through detailed route and ran the ECO
rounds, finish, GDS, views, the whole sign-off and the own checks. To show
that the kept stages are what the release commit builds, a second clean
checkout (commit `e8201ba`, whose stages through global route are the
release commit's) rebuilt synthesis to global route on 12 threads from an
empty `build/`: every stage's input hash matched, and its `6_1_grt.odb` is
identical byte for byte to run 09's. It was stopped at detailed route, so
the detailed route and later stages were not repeated from empty.

| Run | Verdict |
|---|---|
| `make signoff NUM_THREADS=12 RECORD=--record` | `SIGNOFF PASS` (27 passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and every own check passed with its self-test: floorplan and SLVT, scan shift simulation, four-state reset simulation, enable paths at SS and FF in both modes, SRAM lead, hand-off views |
| `signoff run signoff/penghu_agg.toml --release` | `SIGNOFF PASS` with the release bars (28 passed, the record among them with 17 of 17 figures within 2% of `runs/signoff.csv`; lock, frozen, antenna, rebuilt, levels and faults not applicable), the same figures as the first run |

`runs/signoff.csv` holds the figures recorded by the first run.

Work on the 1.2 GHz grade changed files that release 1.0's stages read:
the RTL files (grade logic under the define), `flow/scripts/synth.tcl`,
`floorplan.tcl`, `place_global.tcl` and `cts.tcl` (new steps under settings
that only the grade sets), and, read by the ECO rounds and later stages,
`flow/finish.mk` (the timing-final self-test now replaces the level's own
period, the SRAM trim setting, and `ECO_ROUTE_ALL = 1`, with which
`flow/scripts/eco_route.tcl` routes every signal net again in each round)
and `flow/scripts/eco.tcl` (which sources the SRAM trim only in a level
that sets its cells). Run with
release 1.0's settings, the stages through the clock tree give the same
results: the synthesized netlist is identical byte for byte to
release 1.0's, and so are `2_floorplan.odb`, `4_1_gpl.odb` and `5_cts.odb`
rebuilt on 12 threads from release 1.0's inputs (`5_cts.odb` again at
commit `b0f5e13`). The ECO rounds and the later stages of release 1.0 were
not run again after the change of their inputs, and release 1.0's `make
signoff` was not run again, from an empty build folder or otherwise; it
must pass again before release 1.1.

## Open items

### 1.2 GHz grade

* Release 1.1 waits on release 1.0's `make signoff` (below); the grade's
  release run, run 14, passed.
* Hold at FF is +6.7 ps on the final parasitics. The ECO rounds repair hold
  to a 10 ps margin on the parasitics they read, and the second round's
  route of every signal net took 3.3 ps back; no repair follows the last
  route.
* Since `ECO_ROUTE_ALL = 1`, each ECO round routes all 68,700 signal nets
  again, 54 to 59 minutes a round on 12 threads in run 13 and 52 in run 14,
  8 to 19 minutes longer than the whole detailed route; none of the
  rounds of runs 13 and 14 stopped on a pin without access point. The cause
  of the stops in the incremental route (run 09, run 12) was not found
  inside the router.
* One mutant survives on the grade's RTL: bit 46 of one copy of the capture
  register's forwarding from the write-back stage stuck at 0
  (`rtl/agg_merge.sv`). The bench forwards from that stage in `review_runs`,
  but with no sum that sets that bit; the locked bench stays as released
  during this work, so no run was added.

### Release 1.0

* Release 1.0's `make signoff` has not run again since the files its ECO
  rounds and later stages read changed (`flow/finish.mk`,
  `flow/scripts/eco.tcl`, and `flow/scripts/eco_route.tcl` with
  `eco_round.sh`, which now route every signal net again in each round).
  Its stages through detailed route were rebuilt on this machine from an
  empty build folder on 12 threads, beside the grade's run 13: global route
  read +7.4 ps setup at SS and +3.1 ps hold at FF, as in run 09, and the
  detailed route ended with 0 violations in 40 min 52 s (peak 29.4 GB).
  Beside run 14, on a machine that held no earlier result, its stages
  through global route were rebuilt again with the same figures. Its ECO
  rounds, finish, views and sign-off were not run, so `make timing-final`,
  which now also times the registers loaded under a stall and counts an
  untimed pin behind a gate in the shift mode as a miss, has not run on a
  final database of release 1.0, whose RTL gives 423 bits of 65 such
  registers (`flow/scripts/stall_registers.py`). It must pass again before
  release 1.1. Its
  detailed route and each ECO round need about 30 GB, as the grade's do, so
  the two levels' routes cannot run side by side in 48 GB.
* Each ECO round's detailed route of run 09 stopped on DRT-1231 (a pin whose
  only access point lies outside the route box of the router's worker) in
  its third iteration, on nets the round did not touch, twice in each
  round; the flow then routed again in a fresh session with the wires of the
  stuck cell's and its neighbours' nets removed. The flow now routes every
  signal net again in each round (above), which release 1.0 has not yet run.
* One mutant survives: the clock of one output-queue gate inverted. It moves
  that entry's load to the falling edge of the same cycle, with the same
  data, and the readout credits never read an entry in the cycle it is
  written, so no sequence at the ports tells it apart. A bench check on the
  entry registers between the edges catches it on RTL, but sign-off's design
  check forbids a bench that reaches inside the design, and the mutants run
  on a flattened netlist where the registers have no name, so no such check
  was added.
* The SRAM tap search of the clock tree stage circled between two taps for
  `u_mrg_4` (86.6 and 32.3 ps of lead) in run 09, and the rule that ends it
  takes the largest lead it saw, 98.1 ps, which left that macro's input
  setup at +2.4 ps at SS after the clock tree. The lead nearest the target
  above the minimum would serve better.
* Port buffers are added by moving the port onto a new net, so the port's
  name stays on the net behind the buffer until the finish stage, and the
  scan simulation renames them in memory before it writes its netlist.
* The ECO's detailed route works through the whole die in its first
  iterations, about 15 minutes on 12 threads however few nets changed; the
  router has no option to limit it to some nets.
* The DRC deck of `signoff` ran on 90 of the die's 450 windows in run 09, so
  rules may be broken in windows that it did not draw.
* The Liberty views carry no on-chip-variation derate (`write_timing_model`
  leaves the 5% derates out, so their arcs are 12 to 27 ps shorter than the
  block's derated timing) and model the functional mode only. Their
  comparison with the block covers the setup, hold and clock-to-output arcs
  of the west and east ports (run 09: every arc within 2 ps, the worst
  `out_data[50]` clock-to-output 1.8 ps early at SS; `runs/09b_views.rst`).
* `make sram-lead` holds each macro's lead over its latest launching
  register to 40 ps. Over the earliest launching register the lead is 30.6
  to 68.9 ps in run 09 (`u_merge.u_mrg_3`, 30.6 ps), under the 40 ps that
  the plan asks for. Hold at FF on every macro input passes at sign-off
  (estimate, on the macro's typical view).
* The kit's `fakeram_256x128` Liberty gives 1,375.9 um2 of area against
  1,404.5 um2 in its LEF, and its SS and FF RVT `SIMPLE` libraries disagree on
  some XOR, XNOR and half-adder arcs (STA-1111 warnings).
