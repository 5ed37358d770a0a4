Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and budgets. A second review of the plan added R13 to
R15, and the first placement added R16. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``) or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A run was closed only by the next run's first edge. The last run of the
       last interval is then never flushed and the stream hangs. At F = 64 a
       shard whose edges all go to one destination mixes chunks 0 and 1 into
       one sum. Two intervals with D = 1 run into each other.
     - high
     - A run is one destination within one pass of one shard. The last edge of
       every pass closes its run, found by look-ahead in the edge queue or by
       the block's last-of-pass flag.
     - ``review_runs``
   * - R2
     - An interval with every shard empty never released its configuration
       slot, so a CONFIG two intervals later waited for ever.
     - high
     - An empty interval is complete when its CONFIG is accepted, and sends
       D*C zero beats in its turn.
     - ``review_empty``
   * - R3
     - Freezing the readout on ``out_ready`` lost a merge read in flight, since
       the SRAM output is valid for one cycle only.
     - high
     - The readout never freezes. It reads a row only with room in the
       6-beat output queue for it and every read in flight. ``out_ready`` stops
       only the queue.
     - ``review_readout``, ``backpressure``; the port assertion in every run
   * - R4
     - A whole FEATURE packet blocked the edges behind it. At F = 32, S = 256,
       D = 128 the edge queue ran dry and the rate fell to 26 or 27 MACs per
       cycle.
     - high
     - FEATURE blocks of at most 32 rows interleave with EDGE blocks. The
       edge queue holds four beats of up to 16 edges of one EDGE block each
       (64 edges when the blocks fill their beats), which covers the 32 cycles
       of a FEATURE block at F = 32. The condition for full rate is stated in
       the interface.
     - ``workload``; ``review_d64`` records the rate at D = 64
   * - R5
     - The kit's SRAM model ORs each write into the stored word, so a rewritten
       row reads wrong and no simulation is bit-exact.
     - high
     - The project's own overwrite model, named for every simulation.
     - ``review_d64`` (rows rewritten with fewer bits set)
   * - R6
     - The macro row did not fit the planned core, and about 260 west pins
       stood beside the row, up to 84 um from any flop.
     - high
     - The core width holds the row of 201 to 211 um plus margins, and the west
       and east pins lie along the logic band on M4 and M6.
     - Floorplan check script; first placement run
   * - R7
     - Starting utilization left out the scan swap and the taps, about 720 um2,
       and came to 57.4 to 57.8%.
     - medium
     - The core is sized from the synthesized area plus the scan swap and the
       taps.
     - Floorplan check script
   * - R8
     - One register of written bits could not serve two overlapping
       intervals. A flush of interval i+1 to row 12 during interval i's
       readout at row 100 added onto interval i's sum.
     - medium
     - The readout clears a row's written bit when it reads the row, and a
       flush of the next interval starts only after the readout has passed
       its row.
     - ``review_readout``
   * - R9
     - The port flops stayed live in the first cycles of reset, so a beat was
       accepted into logic already in reset and lost.
     - medium
     - ``in_ready`` and ``out_valid`` take their reset one level ahead of the
       logic behind them. The interface gives the cycle counts.
     - ``reset``
   * - R10
     - The Yosys ``clockgate`` pass ties the test enable, so a gate whose
       enable flop holds 0 in shift stops its flops and the chain drops bits.
     - medium
     - Every clock gate is an ``agg_clock_gate`` instance with its test enable
       on ``scan_en``.
     - Scan shift simulation through every chain (``make scan-sim``), which
       checks every gate while its functional enable is 0
   * - R11
     - A clock lead of 40 to 80 ps at the SRAMs, set at SS, shrinks to 20 to
       47 ps at FF, below what hold on the SRAM inputs needs.
     - medium
     - The lead is set at FF, at least 40 ps after derates, and the SRAM setup
       paths are checked at SS with the larger lead. Rows near the macros'
       control pins stay free for hold buffers.
     - Run 03 (leads of 51 to 64 ps at FF, setup at SS and hold at FF on
       every macro pin)
   * - R12
     - A one-entry flush register binds the issue stage at exactly 8 edges
       per destination, since the credit loop is about 8 cycles.
     - medium
     - A two-entry flush queue.
     - ``workload``; ``short_runs`` for runs of 1 to 7 edges
   * - R13
     - An empty interval's readout started as soon as its CONFIG was accepted,
       while the previous interval still had edges queued. It read the
       previous interval's rows as its own and cleared their written bits.
     - high
     - Readouts run strictly in interval order. An empty interval is complete
       at CONFIG, but its readout waits for the previous readout to finish.
     - ``review_empty``
   * - R14
     - With an empty interval between two occupied ones, prefetched FEATURE
       blocks of the third interval needed its CONFIG first, which waited for
       the first interval's slot with that interval's edges stuck behind it.
     - high
     - FEATURE blocks do not depend on a configuration and may come before
       their interval's CONFIG. The CONFIG of interval n+2 must not come
       before the last EDGE block of interval n. A slot stays busy until its
       readout has read the last row.
     - ``review_prefetch``
   * - R15
     - The merge forwarded from its add and write-back stages only. A flush
       read two cycles after another flush of the same row saw the old row,
       and by its add the first flush had left both stages, so the first sum
       was lost.
     - high
     - The row just written is held one more cycle (M4) and forwarded, the
       written bit is set at M0, and an assertion checks the 4-cycle
       read-add-write.
     - ``review_runs`` (one-edge runs to one row across shard boundaries)
   * - R16
     - With the macros upright, as the plan placed them, the address, enable
       and clock pins sat 78 to 84 um up the pin edge, away from the band.
       The merge enable paths met placed setup by 10 ps, and a 60 ps SRAM clock
       lead took them to -94 ps. The plan's free rows below the control pins
       could not serve those pins.
     - high
     - The macros are turned upside down (R180 and MX), pins still facing in
       pairs, so that the control pins face the band and the read data, with
       600 ps of slack, comes from the far end.
     - Run 02 (placed setup +9.8 to +77.2 ps); floorplan check script

Speed grade 1.2 GHz
-------------------

The plan of the 1.2 GHz grade (``penghu_agg_1g2``) was reviewed once, before
any work on the grade, from the requirements, the plan, the grade's limits
and release 1.0's run records, for failures at limits, mode changes and
budgets. The locked testbench stays as released.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The SRAM address, enable and write-data setup was left out of the
       grade's plan. ``u_mrg_4`` had +2.4 ps of input setup at SS after the
       clock tree of run 09, with a 98 ps lead at FF. At 833.3 ps that is
       about -164 ps, and cutting the lead to 40 ps wins back only 100 to
       116 ps.
     - high
     - Address, enable and write data come from registers beside each macro
       pair, the port choice a cycle earlier, so that the read-add-write at
       the pins still counts 4 cycles. The SRAM clock lead at FF is bounded
       on both sides: at least 40 ps over each macro's earliest launching
       register, at most 70 ps over its latest.
     - RTL assertion on the pin registers; setup at SS and hold at FF on
       every SRAM input pin in run 13's whole sign-off run (estimate, on the
       macro's typical view); ``make sram-lead LEVEL=penghu_agg_1g2`` with
       both bounds on run 13's final database: every macro at least 47.6 ps
       over its earliest, and nine within 70 ps over their latest;
       ``u_win_a_lo`` 70.5 ps, 0.5 ps over (open in the pending list)
   * - G2
     - The merge add and the lane accumulate are one-cycle loops that cannot
       take a pipeline stage. ``m2_from_m4[2]`` to ``m3_sum[694]`` had
       +14.8 ps at 1,000 ps and needs about 152 ps more, and a second flush
       to one row one or two cycles later must add onto the first. The
       accumulate loop (+23.2 ps) is the same.
     - high
     - Both loops stay one cycle and are shortened. Merge: the sums with the
       row read and with the write-back stage's sum are formed in parallel
       and selected last, the older row and the zero of a first flush folded
       into the capture register. Lanes: the first-edge select after the
       adder, nothing else in the loop.
     - ``review_runs`` and ``short_runs`` on the grade's RTL (pass); the RTL
       assertions of the merge and the flush queue; placed timing at SS on
       both loops (run 10b: no merge or lane loop path under 60 ps); run
       13's sign-off, whose five worst setup paths at SS (+24.4 to +49.3 ps)
       hold neither loop
   * - G3
     - The fixed outline cannot hold 56% starting utilization with more
       cells. Release 1.0 starts at 55.82%, 281 um2 under the floorplan
       check's 56.5%, and the planned 65,000 cells add about 466 um2 and
       their scan swap, about 57.1%.
     - medium
     - The grade keeps release 1.0's outline so that it drops into the chip
       floorplan unchanged. Its starting utilization is what its cells give
       in that outline, measured and recorded with this reason. Release 1.0's
       56% target and check stay as they are.
     - The grade's floorplan check, which reports its utilization against
       the fixed outline and a ceiling of 59% (57.74%, run 10b; 57.79%, run
       10f); global route without overflow and a clean detailed route (runs
       10c and 13)
   * - G4
     - Scan chain ends are port registers, and release 1.0's worst port
       register was one. ``u_lanes.g_group[0].g_lane[5].u_lane.sum[19]_reg``
       ends a chain and was 42.2 ps from the mean at SS, over 41.7 ps (5% of
       833.3 ps). Chains are cut anywhere along the placement, so their ends
       sit mid-die behind gated clocks.
     - medium
     - Each of the 16 chains ends on a flop beside the south pins, on the
       port registers' own leaves, and the port-register skew is designed to
       36 ps or less at every corner.
     - Port-register skew at SS, TT and FF in the grade's sign-off (run 13,
       routed: 28.8, 20.9 and 16.3 ps of 1,319 registers); the grade's
       floorplan check on the chain ends (run 13: the farthest 24.0 um from
       its pin, reach 40 um); the scan shift simulation of the grade through
       all 16 chains (run 13, pass)
   * - G5
     - Port budgets scaled with the period understated the wires outside.
       ``out_ready`` crosses the die from the combination engine, about
       550 ps of wire, which does not shrink at 1.2 GHz. A budget of 55%
       (458.3 ps) would leave the chip 92 ps short. Rounded values (333.3
       for 333.32 ps) were also looser than the percentages.
     - medium
     - Every port budget keeps its 1.0 GHz value in picoseconds (450, 400,
       550 and 500 ps in ``func``, 5 ns in ``shift``), and the tile absorbs
       the shorter period behind its pin registers.
     - The grade's ``sdc`` and ``slack`` checks in its whole sign-off run
       (run 13: ``out_ready`` to its capture register +49.3 ps at SS, the
       outputs +86.1 ps at SS)
