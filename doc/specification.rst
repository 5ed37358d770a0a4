Penghu-AGG specification
========================

Penghu-AGG is the sparse neighbor aggregation tile of a graph-neural-network
inference accelerator. It takes one 512-bit stream of configuration, source
feature rows and edges, multiplies each gathered source row by its INT8 edge
weight in 32 lanes, accumulates the products per destination vertex in 24-bit
two's complement, and sends the scaled INT8 sums east on a 256-bit stream. The
chip holds 64 tiles, one per HBM3E channel. A channel delivers 64 bits at
8.0 Gb/s per pin, which is 512 bits per cycle at 1.0 GHz, so the tile runs at
1.0 GHz and takes one 512-bit beat per cycle.

The tile is hardened flat on ASAP7. The design, top module and sign-off level
are all named ``penghu_agg``. Its ports, packets, results and reset behaviour
are given in the interface document; this document gives the
implementation, its floorplan and clocking, and the sizes and margins that the
implementation rests on.

The interval, shard and sliding-window scheme follows *HyGCN: A GCN Accelerator
with Hybrid Architecture*, sections 4.3.2 and 4.3.3. An interval is a range of
destination vertices whose partial sums stay in the tile. A shard is the set
of edges from one range of source vertices into the interval. Shards with no
edges are never sent, and the sources of a shard are compacted to its live
ones, so the window holds only rows that some edge reads.

Units
-----

=====================  ========================================================
Module                 Function
=====================  ========================================================
``agg_ingest``         West skid buffer with a registered ready, header decode,
                       two configuration slots, edge queue, feature write queue
``agg_window``         Four SRAMs as two ping-pong halves of 256 rows x 256
                       bits, half state, write port, read port, half select
``agg_issue``          Issues one edge per cycle, forms the window and merge
                       row addresses, waits for a filled half, marks the first
                       and last edge of each run, holds on flush credits
``agg_lanes``          Broadcast of the gathered row, weight and run flags
``agg_lane``           One lane: 8x8 signed multiply, 24-bit accumulate
``agg_merge``          Flush queue, six SRAMs holding 256 rows of 32 x 24-bit
                       partial sums, read-add-write with forwarding, written
                       bits, readout in interval order
``agg_output``         Shift, round half to even, saturate, output queue and
                       the east-edge flops
``agg_reset``          Reset capture and its replicated register tree
``agg_sram_256x128``   Wrapper of the ``fakeram_256x128`` macro
``agg_clock_gate``     Wrapper of the integrated clock-gate cell
=====================  ========================================================

The two wrappers are the only places that name a kit macro or cell.

Data flow
---------

A feature length F of 32 to 256 is C = F/32 chunks of 32 elements. Every
window row and every merge row holds one chunk, so a source row of shard slot
s is window rows ``s*C`` to ``s*C + C - 1`` and the partial sum of destination
d is merge rows ``d*C`` to ``d*C + C - 1``. Longer features are processed in
chunk-major passes. The sender sends a shard's edges C times, once per pass p,
and pass p accumulates chunk p of every destination. One edge of one pass is
32 multiply-accumulates, so the tile does 32 MACs per cycle at any feature
length, one edge per cycle at F = 32 and one per four cycles at F = 128.

A run is the edges of one destination within one pass of one shard. The lanes
accumulate a run and flush its 32 sums to the merge, which adds them into the
destination's merge row. A run ends at a change of destination or at the end of
a pass, so the last edge of every pass closes its run and no flush waits for a
later packet. The issue stage finds the last edge by looking at the next edge
in the edge queue; at the end of an EDGE block that is not the last of its
pass it waits until the next block's first edge has arrived.

Pipeline
~~~~~~~~

==========  ==========================================================  ==========
Stage       Work                                                        Unit
==========  ==========================================================  ==========
I0          Pop an edge, look one edge ahead, form the window row       issue
            ``slot*C + pass`` and merge row ``destination*C + pass``,
            read request to the read half
I1          SRAM access; ``rd_out`` is valid 218 ps after the edge in   window
            the typical-only view, 240 ps after its 10% derate
I2          Half select, capture of the 256-bit row beside the window   window
            macros, weight and run flags beside it
I3          Element byte i to lane i; weight, first and last flags      lanes
            replicated into one register per group of 8 lanes
I4          8x8 signed multiply, registered 16-bit product              lane
I5          ``acc = first ? product : acc + product``                   lane
F           The accumulators hold a finished run; flush to the merge    lanes
M0          Flush queue head, merge read request, written-bit test      merge
M1          SRAM access, capture of the 768-bit row                     merge
M2          Add, with forwarding from M3 and M4                         merge
M3          Write back                                                  merge
M4          Holds the row just written for one cycle, for forwarding    merge
==========  ==========================================================  ==========

Only the issue stage stalls. Stages I1 to F carry valid bits, always advance,
and drain as bubbles. The issue stage waits for three things: a filled read
half, the look-ahead edge at a block boundary, and a flush credit for an edge
that ends a run.

Flush credits
~~~~~~~~~~~~~

The merge has a two-entry flush queue and no back-pressure wire. The issue
stage holds two credits, spends one on each edge that ends a run and gets it
back when the merge takes the entry. The loop is 9 cycles: the issue, the
window access and capture (2), the lanes (3), the push, the merge's pop at M0
and the returned credit. With two credits a run of L edges waits only when the
loop is longer than 2L, so runs of 5 edges or more never wait, and the 8-edge
runs of the workload see no stall. One credit would bind at 8 edges.

Window
~~~~~~

Each half is two macros, ``lo`` with row bits [127:0] and ``hi`` with
[255:128]. A half is EMPTY, FILLING, FULL or READING. The fill half takes one
row per cycle from the feature write queue, and becomes FULL when the last row
of a block flagged as its shard's last block is written. The fill pointer then
moves to the other half, and a FEATURE block waits until that half is EMPTY.
The issue stage reads only a FULL half. The read half becomes EMPTY in the cycle
after the last edge of the last pass of its shard is issued, and the read
pointer moves to the other half. Fill and read always use different macros.

Merge
~~~~~

The six merge macros share one address, one enable and one write, so they act
as one single-port memory of 256 rows x 768 bits. In each cycle the port serves,
in this order, the M3 write of a flush, the M0 read of the flush at the queue
head, or one readout read. A read-add-write takes 4 cycles from the read
request (M0, cycle c) to the write (M3, cycle c+3), and takes two port cycles.

A flush read three cycles after another can never happen, because that cycle
holds the earlier flush's write. Reads one and two cycles apart see the row
before the earlier flush's write, so the add takes the row from M3 (one cycle
apart) or from the M4 register (two cycles apart) when the row numbers match,
M3 first. Reads four or more cycles apart see the written row. Two one-edge
runs to one destination across a shard boundary give exactly this case.

A register of 256 written bits marks the rows written in the current interval.
A flush tests and sets its row's bit at M0. With the bit clear, the flush writes
its sum instead of adding, so the rows need no clearing between intervals. The
bit is set at M0 and not at M3, so that a second flush of the same row one or
two cycles later adds onto the first.

The M2 selects (the queue entry and the M3, M4 or read source) are held in
three copies, one for each pair of merge macros, and each copy drives the 256
bits of its pair.

Readout
~~~~~~~

An interval is complete when its last flush has been written, or, for an
interval with no occupied shard, when its CONFIG is accepted. Readouts run in
interval order. A pointer names the oldest interval not yet read out, and its
readout starts once that interval is complete. It reads rows 0 to D*C-1, one
per free port cycle, and only while the output queue has room for the row and
for every read already in flight, so the readout never freezes and a read that
has left the SRAM always lands. Each read tests and clears the row's written
bit, and an unwritten row is sent as zero. The interval's shift travels with
each row. After the last read the configuration slot is released and the
pointer moves to the other parity.

A flush of the next interval may reach the merge while the previous interval
is read out. Its row must not be touched before the readout has read it, so a
flush whose parity differs from the readout pointer's starts only when its row
is below the readout's row counter. A flush whose parity equals the pointer's
belongs to the oldest interval and starts at once.

Output
~~~~~~

Scaling takes two stages: the arithmetic right shift with the rounding bits,
then the increment and saturation. The output queue holds 6 beats and feeds the
``out_data`` and ``out_valid`` flops at the east edge. ``out_ready`` is
captured in a flop at the east edge, and the queue pops only when the captured
ready is high. A beat therefore leaves at most two cycles after ``out_ready``
falls, within the downstream buffer's four beats.

Ingest
~~~~~~

The skid buffer holds two beats, and ``in_ready`` is a flop that is high when
the buffer will have room after the current cycle. The header decode holds a
CONFIG until its parity's slot is free. EDGE beats enter the edge queue, which
has four entries. Each entry holds one beat of up to 16 edges of one EDGE block,
so the queue holds 64 edges when the blocks fill their beats. FEATURE beats
enter the feature write queue, which splits each beat into two rows. A FEATURE
block holds the ingest port for up to 32 cycles, because the window takes one
row per cycle, and the edge queue covers that gap at F = 32.

Flow control
------------

The tile has no tile-wide stall. The two conditions that the requirements name
as risks are each handled where they arise.

* A window half that is not yet filled holds only the issue stage. Every later
  stage drains.
* ``out_ready`` falling stops only the output queue. The readout launches reads
  only against free queue entries, and nothing upstream of the merge sees the
  east stream.

So no enable fans out across the tile. The enables that remain are local: the
issue stage's advance, each queue's write and pop, and the valid bits of each
stage, each of which drives a clock gate or a register group in its own unit.

Clocks, reset, modes and scan
-----------------------------

===================  ==========================================================
Item                 Value
===================  ==========================================================
Clock                ``clk``, one domain; 1.0 ns in ``func``, 10.0 ns in
                     ``shift``
Uncertainty          30 ps setup, 8 ps hold, both modes
Corners              SS (0.63 V, 100 C) for setup, FF for hold, TT for power
                     and IR drop; 5% derate early and late on cells and nets,
                     10% on the SRAMs, whose view is typical only
Reset                ``rst_n``, active low, synchronous, captured once at the
                     south edge, then a port level and a replicated unit level
Modes                ``func`` (``scan_en`` = 0), ``shift`` (``scan_en`` = 1)
Scan                 16 chains, ``scan_in[15:0]``, ``scan_out[15:0]``,
                     ``scan_en``
Clock gates          ``agg_clock_gate`` instances in the RTL, test enable on
                     ``scan_en``
===================  ==========================================================

Reset
~~~~~

``rst_n`` is captured in one flop at the south edge. A second flop gives the
port level, which clears the ``in_ready`` and ``out_valid`` flops. A third
level, one register per unit and kept apart in synthesis, clears the control
state of that unit. The port flops are cleared one level ahead of the logic
behind them, so they are low in every cycle in which that logic is in reset.
The interface gives the resulting cycle counts. Only control state is reset.
Datapath registers and the SRAMs keep their contents, and the written bits and
valid bits make sure that nothing stale is ever used.

Scan
~~~~

Every flop is swapped to a scan flop (``SDFHx*``) after the floorplan by a
script on the database. The kit's scan flop has only an inverted output, so the
chains invert. After global placement the flops are stitched into 16 chains of
about equal length in placement order. Until then ``scan_out`` is tied low in
the RTL and ``scan_in`` is unread. Every clock gate has its test enable on
``scan_en``, so all gates are open in shift mode and every chain shifts
whatever the enable flops hold. Synthesis does not infer clock gates, since the
Yosys pass can only tie the test pin.

Clock tree
~~~~~~~~~~

The SRAM clock pins are on a branch of their own that arrives ahead of the
register tree. The lead is set at FF, where it is smallest, to at least 40 ps
after derates against the latest launching flop. The hold slack on an SRAM
input at FF is the lead less the macro's 50 ps hold time plus the data path, so
a lead below the data path's shortfall needs hold buffers. A buffered lead grows
1.7 to 2 times from FF to SS, so the SRAM input setup paths are checked at SS
with that larger lead.

Floorplan
---------

Utilization is the area of standard cells and macros over the core, at the
floorplan stage with scan flops and taps placed and before the clock tree and
repair. It starts at 56%. The core is a rectangle at about 1.4:1, longer east
to west.

The ten macros are 16.72 x 84.0 um each, 14,045 um2 in all. A macro is 84 um
tall, so two cannot stack in the core, and they stand in one row along the
north edge with their tops flush with the core. From west to east, in data-flow
order, the row holds ``u_win_a_lo`` and ``u_win_b_lo`` with their pins facing,
``u_win_a_hi`` and ``u_win_b_hi`` with their pins facing, then the merge macros
in facing pairs (0, 1), (2, 3) and (4, 5). The row needs 167.2 um of macros,
five pin channels of 6 to 8 um and four back-to-back gaps of about 1 um, 201 to
211 um in all. The channels and gaps have no placement rows, because rows under
14 um beside a macro get no taps. The macros obstruct M1 to M4 only, so wires
leave their pins on M5 to M7 over the macro bodies.

A macro's pins run along one long edge: read data in the lower 37 um, write
data in the middle, and address, enable, write and clock in the top 6 um when
it stands upright. The macros are turned upside down (``R180`` for the west
macro of a pair, ``MX`` for the east one), so that the address and enable
pins, whose setup paths are the tight ones, lie next to the logic band. The
read data, with about 600 ps of slack, comes from the far end. Turned over,
the pins sit half an M4 pitch off the tracks, so the row stands 0.024 um
below the core top. The logic lies in
the band below the row: ingest at the west end under the window macros, the
lanes in the middle, the merge datapath under the merge macros and the output
stage at the east end. The west pins lie in bit order along the band's height
on the west edge, split over M4 and M6; the east pins likewise. Clock, reset
and scan pins are on the south edge near the middle. The north edge has no
pins.

Outline
~~~~~~~

The core area is the macro area plus the cell area at the floorplan stage,
divided by 0.56. The cell area is the synthesized area, plus 0.073 um2 for each
flop swapped from ``DFFHQNx1`` to ``SDFHx1``, plus the taps. The outline script
(``scripts/outline.py``) reads the synthesis report and prints the core width
and height at 1.4:1, and checks that the macro row fits the width.

===============================  ==================
Item                             Value
===============================  ==================
Macros (10)                      14,045 um2
Synthesized cells                8,259 um2
Scan swap (11,356 flops)         828 um2
Taps and end caps, estimated     101 um2
Sum                              23,233 um2
Core at 56%, from the script     240.08 x 172.80 um
Core as drawn                    240.84 x 172.80 um
Core area                        41,617 um2
Die, 2.16 um margin              245.16 x 177.12 um
Die area                         43,422 um2
Utilization at floorplan         55.82%
Core aspect ratio                1.394
===============================  ==================

The core was drawn 14 sites (0.76 um) wider than the script gives, and the
outline is kept at that size, so the utilization at the floorplan stage is
55.82% rather than 56.00%. The core height is a multiple of 2.16 um (eight
rows), and the die margin is one such step, so the row pitch and the M4 track
grid line up at the core top.

RTL freeze
~~~~~~~~~~

The RTL is frozen, and with it the outline in the table above (core 240.84 x
172.80 um, die 245.16 x 177.12 um). The frozen RTL is that of commit
``c57270c``, from which runs 01 to 08 were made. An RTL change after the
freeze needs a reason from a report, a row of the design review or a failing
test, and takes the whole flow again from synthesis.

One change was made after the freeze, in commit ``2ff416c``. The worst setup
paths at SS of runs 06 and 08 all start at the four M2 select registers of the
merge unit (``m2_index``, ``m2_from_m3``, ``m2_from_m4``, ``m2_from_read``)
and spend about 200 ps in three levels of fan-out buffers to the 768 adder
bits; run 06 missed by 17.2 ps there before its ECO. Each select is now held
in one copy per macro pair, kept apart through synthesis, and the flush
queue's sum mux is cut into the same three slices. The change adds 8 flops.
``scripts/rtl_equiv.sh`` proves the new RTL equal to the frozen one by
induction, with the macros as shared black boxes, and the testbench, coverage
and mutants were run again on it (run 09).

Power grid
~~~~~~~~~~

Cell rails run on M1 and M2. A mesh on M8 (horizontal) and M9 (vertical) covers
the block and is joined to the rails by via stacks, which also reach the
macros' M4 supply pins through straps over the macros. Each stack from an M5
strap to the M8 mesh has eight cuts at V5 and V6 and M6 pads 0.6 um tall,
because an M6 shape may be at most 0.64 um tall. The grid generator draws the
stacks across the whole crossing, and the power-grid stage cuts them down
to these sizes once drawn. The block is
fed over its M9 pins. Static drop must stay within 3% per rail at TT, with the
workload's power and an estimated 3 mW for each SRAM.

Signals route on M1 to M7. M8 and M9 carry only the supply.

Timing plan
-----------

Every budget below is at SS, from a period of 1000 ps less 30 ps of
uncertainty and the 5% derate.

===================================  ============================================
Path                                 Budget
===================================  ============================================
``in_data`` pin to its flop          450 ps outside the tile; the flop is placed
                                     at the west edge
SRAM ``rd_out`` to the I2 register   240 ps access and about 80 ps of wire from
                                     the macro edge into the band
Broadcast I3 to the lanes            One full stage across about 100 um, from
                                     replicated registers
8x8 signed multiply                  One stage
24-bit accumulate, merge add         One stage each, with the forwarding mux
Shift, round, saturate               Two stages
``out_ready`` to its flop            550 ps outside; the flop is placed at the
                                     east edge
===================================  ============================================

Synthesis maps with LVT first and RVT and SLVT allowed, without the stock
full-adder map. SLVT may be at most 28% of cells. Placed timing at SS, with scan
flops, clock gates, derates and uncertainty, must come within 5% of the period
before routing starts.

Sizing
------

``LANES`` is a parameter with the legal range 24 to 40. A window row of 256
bits feeds 32 INT8 elements per cycle, and a merge row of 768 bits holds 32 sums
of 24 bits, so 32 is the only value that keeps all ten macros at their stated
size, and with 28 lanes or fewer the tile cannot reach 28 MACs per cycle.
``LANES`` is 32.

The sum of at most 256 products of two INT8 values is at most 256 x 16,384 =
2^22 in magnitude, so 24 bits hold it exactly.

The plan gave about 50,000 cells. The first synthesis at 32 lanes (run 01)
gave 61,546 cells in sign-off's count, with 11,356 flops, and that is the
planned size from then on. The units divide as follows (synthesis report of
the frozen RTL, standard cells only):

==========  ======  =========  ======
Unit        Cells   Area um2   Flops
==========  ======  =========  ======
Ingest       9,741    1,437.0   3,006
Window       1,251      157.7     305
Issue          602       72.1      73
Lanes       21,554    2,566.5   1,617
Merge       14,699    2,285.4   4,190
Output      13,666    1,736.6   2,157
Top             16        2.7       8
Total       61,529    8,258.0  11,356
==========  ======  =========  ======

The lanes, the merge and the output carry most of it, and all three scale
with ``LANES``. Fewer lanes would shrink the tile but miss the 28 MACs per
cycle at 32-element rows, so 32 lanes stays.

Speed grade 1.2 GHz
-------------------

Memory at 9.6 Gb/s per pin delivers 64 bits x 9.6 Gb/s = 76.8 GB/s, or 512
bits per cycle at 1.2 GHz. The 1.2 GHz grade of the tile, level
``penghu_agg_1g2``, serves it. It has the function, the 32 lanes, the ten
macros, the ports with their cycle behaviour, the outline, the macro row, the
pins and the grid of release 1.0, so the chip floorplan that holds 64 tiles
takes it unchanged. The top module stays ``penghu_agg``, and the define
``PENGHU_AGG_1G2`` in the grade's design description (designs/penghu_agg_1g2.json)
selects the deeper pipelines. Without the define the RTL is release 1.0's.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Clock                  ``clk``, 833.3 ps in ``func``, 10 ns in ``shift``
Uncertainty, corners   As release 1.0: 30 ps setup, 8 ps hold, SS, FF and
                       TT, 5% derates and 10% on the SRAMs
Port budgets           As release 1.0 in picoseconds (450, 400, 550 and 500
                       ps in ``func``, 5 ns in ``shift``)
Port-register skew     5% of the period, 41.7 ps, designed to 36 ps
SRAM clock lead at FF  At least 40 ps over each macro's earliest launching
                       register, at most 70 ps over its latest
SRAM power assumed     3.6 mW each, 3 mW scaled with the clock
Cells                  Planned 65,000, ceiling 130,000
=====================  ======================================================

The port budgets are the chip's time outside the tile, mostly wire across a
floorplan that does not change, so they keep their values in picoseconds and
the tile's share of each port path is 167 ps shorter. The registers at the
pins take that up. The ``out_ready`` capture flop, the output queue's pop and
the ``in_ready`` flop keep their depth, so the ports behave cycle for cycle as
in release 1.0. Only the depth from an edge to its result beat grows, and no
rule at the ports fixes it.

Pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~

==========  ==========================================================  ==========
Stage       Work                                                        Unit
==========  ==========================================================  ==========
I0, I1      As release 1.0                                              issue,
                                                                        window
I2          Half select from eight copies, one per 32 row bits, and     window
            capture of the 256-bit row beside the window macros
I3          Element byte i to lane i; weight, first flag and valid      lanes
            bits copied into each slice of 4 lanes
I4a         Booth digits 0 and 1 and digits 2 and 3 of the weight, two  lane
            12-bit half products
I4b         Product as high half x 16 + low half                        lane
I5          ``acc = first ? product : acc + product``, the select       lane
            after the adder, from the slice's own first-flag register
F           The accumulators hold a finished run; flush to the merge    lanes
A0          Flush queue head or readout pointer, port arbitration,      merge
            written-bit test, pop, readout credit
M0          SRAM pins driven from the pin registers, one copy of        merge
            enable, write and address per macro pair; capture source
            chosen
M1          SRAM access, capture of the row, of the write-back stage's  merge
            sum or of zero; the flush's sum leaves the queue
M2          Row + sum and write-back sum + sum side by side, the        merge
            select last
M3          Write back from the pins                                    merge
R1 to R3    Readout tag and capture, shift decoded at R2                merge,
                                                                        output
S1, S2      Shift with round decision, increment and saturate           output
==========  ==========================================================  ==========

Lanes. The lanes stand in slices of four. Each slice has its own copies of
the weight, the first flag and every stage's valid bit, loaded from the single
gather registers beside the window macros, so no register drives the logic of
more than four lanes, and each stage of a slice is behind a clock gate whose
enable is the slice's valid bit of the stage before. The multiply takes two
stages. The accumulate loop holds only the adder and the first-edge select.

Merge. The arbitration of release 1.0 stays whole, but its result is
registered into the pin registers, so the macros act one cycle after the
decision. The write that the arbitration gives priority to is that of the
flush now in M2, which reaches the pins as M3 in the next cycle. A
read-add-write still takes 4 cycles at the pins, from the read at M0 in cycle
c to the write at M3 in cycle c+3, and the forwarding cases are those of
release 1.0: a flush one cycle behind another of its row adds onto the write-
back stage's sum, and one two cycles behind captures that sum in place of the
row it read, which the write-back stage held in M3 in that cycle. A first
flush captures zero. The adders then start from registers: the row register,
the write-back register and the flush's sum, which leaves the queue at M1. The
only one-cycle loop is the write-back sum through its adder and the select.
An interval is complete once its last write has been decided, and a readout
decided from the next cycle on reaches the pins after that write.

Scaling. The merge presents a beat's shift one cycle ahead of the beat. The
output unit decodes it into a one-hot select and a limit mask and registers
both once for each group of four lanes, so that stage S1 starts from
registers next to its lanes.

Ingest. Each 8-bit field of the edge read (destination, slot, weight) has
its own one-hot copies of the entry and edge read pointers, beside the binary
pointers that drive the control. The CONFIG row count D*C is formed beside
each of the two skid entries and selected with the read slice, so that the
multiply does not wait for the select.

Credits at the new depths
~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ==============  ==============  ================
Loop                              Release 1.0     Grade           Effect
================================  ==============  ==============  ================
Flush credits (2)                 9 cycles        10 cycles       Runs of 5 edges
                                                                  or more never
                                                                  wait
Flush queue entry, pop to last    2 cycles        2 cycles        Rewritten no
read of its sum                                                   earlier than 9
                                                                  cycles after
                                                                  the pop
Readout credits (6)               5 cycles        6 cycles        One read per
                                                                  cycle, with no
                                                                  spare credit
Edge queue over a FEATURE block   4 beats of up   4 beats of up   Covers the 32
                                  to 16 edges     to 16 edges     cycles of a
                                  (64 in full     (64 in full     FEATURE block
                                  beats)          beats)          at F = 32
================================  ==============  ==============  ================

A flush queue entry is rewritten no earlier than its credit's way round the
loop allows: the pop in cycle t returns the credit at t+1, the issue stage can
use it at t+2, and six register stages lie between the issue and the push.
The flush's sum is read at M1, two cycles after the pop, as in release 1.0.
The readout loop runs from the decision through the three readout stages, the
push into the output queue and the pop, so a seventh stage in flight would cut
the readout to 6 reads in 7 cycles.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.0's outline, so its starting utilization is what its
cells give in that outline rather than 56%: 57.74% in run 10b, against a
ceiling of 59% in the grade's floorplan check. The outline is fixed so that
the tile drops into the chip floorplan unchanged, and its die cost is that of
the 1.0 tile. Soft blockages cover the rows west and east of the macro row,
so that global placement keeps the lane slices in order under the row, and
legalization and repair may still use those rows.

Size of the grade
~~~~~~~~~~~~~~~~~

The grade's first synthesis (run 10b) gave 64,367 cells and 12,601 flops,
against the planned 65,000 and the ceiling of 130,000:

==========  =============  ============  =============  ============
Unit        Cells, 1.0     Cells, grade  Flops, 1.0     Flops, grade
==========  =============  ============  =============  ============
Ingest       9,741          7,944         3,006          3,066
Window       1,251          1,251           305            305
Issue          602            602            73             73
Lanes       21,554         20,512         1,617          2,460
Merge       14,640         22,350         4,198          4,284
Output      13,666         11,692         2,157          2,405
Top             16             16             8              8
Total       61,470         64,367        11,364         12,601
==========  =============  ============  =============  ============

The merge's second set of 32 adders gives most of the growth. The decoded
shift of the scaling and the one-hot pointers of the edge queue replace wide
shifters and multiplexers, so those units shrink.

Scan and clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the registers of every port, ``scan_in`` and ``scan_out``
among them, to 5% of the period from the mean clock arrival in functional
mode, where ``scan_out`` also keeps its 500 ps output budget. The first and
the last flop of each of the 16 chains are therefore taken from the flops
nearest the south pins, at most 40 um from their pin, and the rest of each
chain follows the placement as in release 1.0.

The tree builder takes the clock gates for macros and balances the gated
trees only loosely. In the grade, each clock gate and each ungated branch
that spreads by more than 30 ps gets a feed buffer at a tap of the tree ahead
of the gates, within 120 um, chosen so that its registers line up with one
common target. The tree is built without obstruction awareness and then
legalized, so that branch buffers stay beside their registers along the
macro row. Port registers that stay late are moved to copies of their leaf
buffers in batches, measured again after each round. The SRAM taps steer the
middle of each macro's two leads to 55 ps, between the floor of 40 ps over the
earliest launching register and the ceiling of 70 ps over the latest.

A macro's two leads differ by the spread of its launching registers, and
the bounds leave 30 ps for it. On run 11's routed layout the window macros'
registers spread over 30.5 to 34.3 ps: the ingest row's 136 registers lay
within 18 ps, and a dozen of the issue unit's and the window's stood 20 to
25 ps after them on five leaves of the ungated tree. The grade's clock tree
stage therefore moves a macro's launching registers that arrive more than
12 ps after its earliest to a copy of their leaf buffer, placed among them
and fed from the leaf's input or from one of its ancestors, whichever
brings them nearest 6 ps after the earliest, in up to three rounds, each
measured afresh.

The taps stand a tree stage apart, 40 to 45 ps at FF, which is coarser than
the room the spread leaves. Each branch therefore has a trim buffer between
its feed and the macro's leaf buffer, and a macro whose middle stays off
55 ps after the tap search is sized on its tap, and on an earlier one when
its clock is too late: the trim buffer among BUFx12, x8, x6f, x4, x3 and
x2, the feed among the strong BUFx12, x8 and x6f, keeping the choice within
the bounds nearest the middle. Routing moves the leads again (by 0.7 to
19.4 ps over the latest register in release 1.0 between the tree and the
routed layout, and up to 13 ps on run 11's branches with a BUFx2 feed), so
the first ECO round times the leads on the routed parasitics and, for a
macro off its bounds or more than 5 ps off the middle, sizes the leaf, feed
and trim buffers of its branch again, keeping the macro's clock pin slew
under the clock pin limit. Only cell sizes change in that round, never a
tap, so the extracted wires still hold while the choices are timed.

Verification
------------

The reference model (``model/agg_model.py``) gives the result beats of a
packet stream bit-exactly. The self-checking testbench (``tb/penghu_agg_tb.sv``)
was written from the interface document alone. It predicts every result beat
with its own scoreboard, which a generated table of scaling cases ties to the
model, and compares every beat that leaves. Its runs are listed in the README.
The sustained workload run measures the MAC rate and gives the activity for
power.
