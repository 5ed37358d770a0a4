Penghu-AGG interface
====================

Penghu-AGG takes one 512-bit stream of configuration, source feature rows and
edges on its west edge, multiplies each gathered source row by its INT8 edge
weight in 32 lanes, accumulates the products per destination vertex, and sends
the scaled INT8 sums on a 256-bit stream at its east edge. Everything at the
ports and at the software-visible state is given here, so that the tile can be
verified from this page and the reference model alone.

The interval, shard and window scheme follows *HyGCN: A GCN Accelerator with
Hybrid Architecture*, sections 4.3.2 and 4.3.3.

The tile comes in two grades with the same ports and the same behaviour at
them, cycle for cycle: ``penghu_agg`` at 1.0 GHz and ``penghu_agg_1g2`` at
1.2 GHz. The 1.2 GHz grade takes more cycles from an edge to its result beat,
and no rule on this page depends on that depth.

Ports
-----

All ports are synchronous to the rising edge of ``clk``.

=============  =====  =====  ====  ==========================================
Port           Dir    Width  Edge  Function
=============  =====  =====  ====  ==========================================
``clk``        in     1      S     Clock, 1.0 GHz in functional mode
``rst_n``      in     1      S     Synchronous reset, active low
``in_valid``   in     1      W     Ingest beat valid
``in_data``    in     512    W     Ingest beat
``in_ready``   out    1      W     Ingest ready, from a flop
``out_valid``  out    1      E     Result beat valid, from a flop
``out_data``   out    256    E     Result beat, from flops
``out_ready``  in     1      E     Stop request from the downstream buffer
``scan_en``    in     1      S     Scan shift enable; 0 in functional mode
``scan_in``    in     16     S     Scan chain inputs
``scan_out``   out    16     S     Scan chain outputs
=============  =====  =====  ====  ==========================================

Ingest stream
~~~~~~~~~~~~~

The ingest stream is an ordinary valid/ready stream. A beat is transferred at a
rising edge of ``clk`` where both ``in_valid`` and ``in_ready`` are high. Once
``in_valid`` is high, the sender holds it and ``in_data`` until the beat is
transferred. ``in_ready`` comes straight from a flop, so it never depends on
``in_valid`` in the same cycle.

Result stream
~~~~~~~~~~~~~

A result beat is transferred in every cycle in which ``out_valid`` is high; the
tile does not wait for ``out_ready``. The downstream buffer holds four beats,
and ``out_ready`` low asks the tile to stop. ``out_ready`` is captured in a flop
at the east edge before it acts, which gives this rule:

* ``out_valid`` can be high in cycle t only if ``out_ready`` was high in cycle
  t-2.

So when ``out_ready`` is first low in cycle t, beats can still leave in cycles t
and t+1, and none leaves from t+2 until ``out_ready`` has been high again. The
downstream buffer must accept those two beats. The specification's limit is
four.

Apart from a reset, ``out_data`` changes only at the start of a cycle in which
``out_valid`` is high, and between beats it holds the last beat sent. When
``rst_n`` is first low in cycle t, ``out_data`` is undefined from cycle t+3
until the first beat after the reset.

Packets
-------

Every packet is one header beat followed by its payload beats. Bits that no
table names are reserved: the sender drives them to zero and the tile ignores
them. Every header carries its kind and the interval parity.

=========  ============  =====================================================
Bits       Field         Value
=========  ============  =====================================================
[3:0]      kind          1 CONFIG, 2 FEATURE, 3 EDGE
[4]        parity        Interval parity; consecutive intervals alternate
=========  ============  =====================================================

A feature length F of 32 to 256 elements is a multiple of 32. A source row is
C = F/32 chunks of 32 INT8 elements (256 bits), and every window row and every
result beat holds one chunk.

CONFIG
~~~~~~

A CONFIG packet is a header alone. It opens an interval.

=========  ===================  ==============================================
Bits       Field                Value
=========  ===================  ==============================================
[10:8]     chunks               C - 1, so F = 32 * (chunks + 1)
[15:12]    shift                Right shift of the results, 0 to 15
[23:16]    destinations         D - 1; D is 1 to 256
[29:24]    shards               N - 1; N is 1 to 64
[63:32]    first destination    Global number of local destination 0
[95:64]    first source         Global number of shard 0's first source
[103:96]   shard width          Sources in each shard, less one
[191:128]  occupancy            Bit k is set when shard k has edges
=========  ===================  ==============================================

The tile uses chunks, shift, destinations, shards and occupancy. The first
destination, first source and shard width are the sender's bookkeeping, carried
for the combination engine's trace, and the tile ignores them. Occupancy bits at
N and above are ignored. The last occupied shard is the highest set bit of the
occupancy below N. An interval whose occupancy is zero below N is empty.

FEATURE
~~~~~~~

=========  ===================  ==============================================
Bits       Field                Value
=========  ===================  ==============================================
[15:8]     first row            Window row of the first row in this block
[20:16]    rows                 R_b - 1; a block holds 1 to 32 rows
[24]       last block           This block ends the shard's rows
[37:32]    shard                Shard index, 0 to 63
=========  ===================  ==============================================

The payload is ceil(R_b / 2) beats. Beat j carries row ``first row + 2j`` in
bits [255:0] and row ``first row + 2j + 1`` in bits [511:256]. When R_b is odd,
the upper half of the last beat is ignored. Row numbers wrap modulo 256. Within
a row, element e of the chunk is in bits [8e+7:8e].

A shard holds S live sources, numbered 0 to S-1 as slots. Its rows are
slot-major: chunk p of slot s is window row ``s*C + p``, so a shard has
R = S*C rows and S*C must not exceed 256.

FEATURE blocks carry no configuration and do not depend on one. The parity and
shard fields of a FEATURE header are not used by the tile. The block goes to the
window half after the one that the previous shard's rows went to.

EDGE
~~~~

=========  ===================  ==============================================
Bits       Field                Value
=========  ===================  ==============================================
[10:8]     pass                 Chunk p that this pass accumulates, 0 to C-1
[23:16]    edges                E_b - 1; a block holds 1 to 256 edges
[24]       last block of pass   This block ends the pass
[25]       last pass            Set on every block of the shard's last pass
[37:32]    shard                Shard index, 0 to 63
=========  ===================  ==============================================

The payload is ceil(E_b / 16) beats of 16 edges. Edge k of the block is in beat
k/16, at bits [32m+31:32m] with m = k mod 16:

=========  ==============  ===============================================
Bits       Field           Value
=========  ==============  ===============================================
[7:0]      destination     Local destination d, 0 to D-1
[15:8]     slot            Source slot s, 0 to S-1
[23:16]    weight          Signed INT8 edge weight
[31:24]    (reserved)
=========  ==============  ===============================================

Edges past E_b in the last beat are ignored. The parity selects the
configuration of the interval that the block belongs to.

Stream order
------------

The sender keeps these rules.

1. The intervals come in order and their parities alternate. The first
   interval after a reset may have either parity. An interval's CONFIG comes
   before any of its EDGE blocks.
2. The occupied shards of an interval come in increasing shard index. An
   unoccupied shard sends nothing.
3. Each occupied shard sends all its rows in FEATURE blocks of at most 32
   rows, then its EDGE blocks pass by pass, pass 0 first. Every pass has at
   least one edge, and within a pass the edges are sorted by destination.
4. The FEATURE blocks of the next occupied shard, also one of a later interval,
   may come between the EDGE blocks of the current shard, and before the
   CONFIG of their own interval. A FEATURE block of the shard after that must
   not come before the current shard's last EDGE block.
5. The CONFIG of interval n+2 must not come before the last EDGE block of
   interval n.
6. Within one interval the degree of a destination, over all its shards, is at
   most 256. D*C and S*C are at most 256.

Sorting by destination only affects the rate: unsorted edges give more
flushes but the same sums.

For the full rate at F = 32, each shard's row count R must be at most its edge
count, and the FEATURE blocks of the next shard must be spread between the EDGE
blocks of the current one. The workload in the testbench keeps to this.

Results
-------

For an interval with configuration (C, shift, D), the tile sends D*C beats, one
per merge row, in row order r = 0 to D*C-1. Row r = d*C + p holds chunk p of
destination d. The intervals' results leave in interval order, each interval's
beats together.

For each row and each lane i (0 to 31), the exact sum is

  sum(d, p, i) = the sum, over the occupied shards and over the edges (d, s, w)
  of pass p, of w * x(shard, s*C + p, i)

where x(shard, row, i) is element i of that window row, taken as a signed
INT8. The sum is formed in 24-bit two's complement; the degree limit keeps it
exact, and a sender that breaks the limit gets the sum modulo 2^24. Lane i of
the beat, bits [8i+7:8i], is then

  y = saturate(round_half_even(sum / 2^shift))

* With shift 0, the quotient is the sum itself.
* Otherwise the quotient is rounded to the nearest integer, and a quotient
  exactly halfway between two integers goes to the even one (an arithmetic
  right shift by ``shift`` bits, plus one when the bits shifted out exceed
  half, or equal half while the shifted value is odd).
* The rounded value is clamped to -128 to 127.

A row that no edge reaches is zero. An empty interval sends D*C zero beats.

Shared resources and their outcomes
-----------------------------------

================================  ============================================
Requests that meet                Outcome
================================  ============================================
Two flushes to one merge row, at  Both are added. The second sees the first's
any distance, within an interval  sum, including at 1 and 2 cycles apart, so
                                  the row holds the exact total.
Readout of interval n against     A flush of interval n+1 to row r waits until
flushes of interval n+1           the readout of interval n has read row r.
                                  Each interval's beats carry only its own
                                  sums.
Readouts of two intervals         Readouts run in interval order. An empty
                                  interval's readout starts once the previous
                                  interval's readout has finished, whatever
                                  the order in which the two completed.
Window halves                     Shards alternate between the two halves.
                                  Rows of shard k+1 are written while shard k
                                  is read. A shard's edges wait until all its
                                  rows are written. A FEATURE block waits
                                  while both halves hold shards whose edges are
                                  not all read.
Configuration slots               There is one slot per parity. A CONFIG waits
                                  while its slot is busy, from the acceptance
                                  of the previous CONFIG of that parity until
                                  that interval's readout has read its last
                                  row. The slot's shift travels with each row
                                  read, so the last rows are scaled correctly.
================================  ============================================

Latencies and rates
-------------------

=============================================  ===============================
Item                                           Value
=============================================  ===============================
Edges issued, F = 32                           One per cycle
Edges issued, F = 32 * C                       One edge per pass, so one
                                               source row per C cycles
Merge read-add-write of one row                4 cycles, read request to write
Flushes accepted by the merge                  At most one per 2 cycles on
                                               average
FEATURE rows written to a window half          One per cycle
Beats leaving after ``out_ready`` falls        At most 2
Sustained MACs per cycle, any F, at least 8    At least 28
edges per destination per shard in each pass,
no backpressure
=============================================  ===============================

Reset
-----

``rst_n`` is active low and synchronous. It is captured in a flop at the south
edge and spread through a register tree, so it acts a few cycles after the pin.
Count cycle t as the first cycle in which ``rst_n`` is low at the pin, and cycle
u as the first in which it is high again. ``rst_n`` must be low for at least
two cycles.

================================================  ===========================
Event                                             Cycle
================================================  ===========================
``in_ready`` and ``out_valid`` low                From t+3 on
Logic behind the ports in reset                   From t+3 to u+2
``in_ready`` high, so the first beat can be       u+3
transferred
================================================  ===========================

A beat accepted before cycle t+3 is lost, whatever the length of the reset, so
a sender starts again only once ``in_ready`` has fallen and risen. A beat on
``out_data`` before t+3 is valid. ``in_ready`` and ``out_valid`` take their reset from one level ahead of
the logic behind them, so they are low in every cycle in which that logic is in
reset. Only control state is reset. After a reset the window halves are empty,
the configuration slots are free, the merge rows count as unwritten and no
result is pending, so the next packet must be a CONFIG or a FEATURE block. The
contents of the SRAMs are kept and never read unwritten.

Malformed input
---------------

===============================================  =============================
Case                                             Outcome
===============================================  =============================
A header beat of kind 0 or 4 to 15               The beat is dropped, and the
                                                 next beat is read as a header
A FEATURE block for shard k+2 before the last    The block waits for a window
EDGE block of shard k                            half that is never released.
                                                 ``in_ready`` can stay low
                                                 until reset
The CONFIG of interval n+2 before the last       The CONFIG waits for a slot
EDGE block of interval n                         that is never released.
                                                 ``in_ready`` stays low until
                                                 reset
An EDGE block of a shard whose rows never come   The edges wait for the half;
                                                 once the edge queue is full,
                                                 ``in_ready`` stays low until
                                                 reset
Occupancy bits at N or above                     Ignored
A destination degree over 256 in one interval    Sums wrap modulo 2^24
An EDGE block whose parity has no CONFIG, a      The results are undefined,
destination of D or more, a slot of S or more,   and ``in_ready`` can stay
a pass of C or more, D*C or S*C over 256,        low, until the next reset
two intervals of one parity in succession, or
shard fields that disagree with the occupancy
===============================================  =============================

Scan
----

In shift mode (``scan_en`` high) the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` at up to 100 MHz. Every clock gate is open while ``scan_en`` is
high. The chains use scan flops with an inverted output, so a chain inverts or
not according to its length; the scan shift test gives each chain's length and
polarity. In functional mode ``scan_out`` is not defined.
