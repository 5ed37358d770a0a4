Run 01: first synthesis
=======================

The whole RTL at ``LANES`` = 32 was synthesized with ``make synth``
(``flow/scripts/synth.tcl``): LVT first with RVT and SLVT allowed, no stock
full-adder map, Booth-encoded multipliers, ABC mapped against a 1000 ps target
at SS, and ``DFFHQx4`` kept out so that every flop has a scan twin.

Cells per unit against the plan
-------------------------------

==========================  ===========  ========  ==========  =======
Unit                        Plan, cells  Cells     Area, um2   Flops
==========================  ===========  ========  ==========  =======
Lanes                       18,000       21,554    2,566.5     1,617
Merge and flush queue       9,000        14,699    2,285.4     4,190
Output and output queue     7,000        13,666    1,736.6     2,157
Ingest and edge queue       6,000        9,741     1,437.0     3,006
Window and issue            3,000        1,853     229.8       378
Control, reset              7,000        16        2.7         8
Total                       50,000       61,529    8,258.0     11,356
==========================  ===========  ========  ==========  =======

From ``build/penghu_agg/reports/synth_cells_by_unit.txt``::

    unit          cells     area_um2   flops    slvt  macros
    u_lanes       21554       2566.5    1617    6084       0
    u_merge       14699       2285.4    4190    2813       6
    u_output      13666       1736.6    2157    3848       0
    total         61529       8258.0   11356   14142      10
    slvt share 23.0%

The plan's "control, scan, clock gates and buffers" row counted cells that
appear only later (scan flops are swaps, not additions, and buffers come with
placement and the clock tree), so its 7,000 are not comparable here.

Findings
--------

The design is 23% over the planned 50,000 cells, all of it real function.
The merge holds 4,190 flops: two flush-queue entries of 768 bits, the M1
capture, M3 and M4 rows, and 256 written bits. The output stage holds 2,157:
six queue entries of 256 bits, the east flops and the first scaling stage of
11 bits per lane. The ingest holds two 512-bit skid entries and the edge
queue. The plan had assumed about 8,500 flops, so the scan swap adds
11,356 x 0.073 = 829 um2 rather than 620 um2.

``LANES`` stays 32. It is the only value that keeps all ten macros at their
stated size, and 28 lanes or fewer cannot reach 28 MACs per cycle. The planned
size is corrected to about 62,000 cells instead. The size limit (1.5 times the
locked ``cells`` of 100,000) is far away.

SLVT is 23.0% of cells at synthesis, below the specification's 28%.

The worst SS path of the synthesized netlist, with ideal clocks and no wires,
had +221.6 ps of slack: the lanes' broadcast weight to the product register,
350 ps of it in the buffer chain that fans the group's weight flop out to
8 lanes. At synthesis the single merge address net already showed a slew of
424 ps against the macro's 227 ps limit, which placement must buffer.

Outline
-------

The outline follows from these figures at 56% (``scripts/outline.py``)::

    macros 14,045 + cells 8,258 + scan swap 829 + taps  ->  core at 56%

The resulting core is given in run 02 and in the specification.
