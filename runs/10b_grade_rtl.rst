Run 10b: the grade's RTL, synthesis and trial placement
========================================================

The RTL of the grade (commit ``1aa6741`` and its parents) takes the classes of
run 10a at their causes, under the define ``PENGHU_AGG_1G2``: pin registers
for the merge macros with the port choice a cycle earlier, the forwarding add
as two sums formed side by side and selected last, the flush's sum registered
at M1, the lanes in slices of four with their own weight, first-flag and valid
copies, a two-stage Booth multiply, the first-edge select after the lane
adder, the scaling shift decoded a cycle early into copies per four lanes,
and one-hot edge-queue read pointers per edge field. The specification's
section on the grade gives the pipeline and the credits.

Release 1.0 beside it
---------------------

Without the define the RTL synthesizes to a netlist identical byte for byte
to release 1.0's ``1_synth.v`` (``make synth`` on the release level, compared
with ``cmp``). ``scripts/rtl_equiv.sh`` on a copy of release 1.0's RTL
(commit ``3353005``) against the RTL without the define::

    PASS 37136 equivalence points proven, base case of 4 steps from zero state

(2,441 s). ``signoff run signoff/penghu_agg.toml --only lock,design,bench``
passes, 23,652 cycles, 31.27 MACs per cycle.

Function of the grade
---------------------

``signoff run signoff/penghu_agg_1g2.toml --only lock,design,bench`` passes
all 12 runs of the locked bench: 23,654 cycles, 31.27 MACs per cycle on the
workload and 30.61 at D = 64. Coverage and mutants were run on each branch
before they were merged (lines 99.6%, branches 99.4%; the merge branch caught
28 of 30 and 20 of 20), not yet on the merged RTL.

Synthesis
---------

=============  ===============  ============  ==============  ===========
Unit           Release 1.0      Grade         Flops, 1.0      Flops, grade
=============  ===============  ============  ==============  ===========
Ingest          9,741            7,944         3,006           3,066
Window            1,251            1,251           305             305
Issue               602              602            73              73
Lanes          21,554           20,512         1,617           2,460
Merge          14,640           22,350         4,198           4,284
Output         13,666           11,692         2,157           2,405
Top                16               16             8               8
Total          61,470           64,367        11,364          12,601
Area, um2       8,253.2          8,965.1
=============  ===============  ============  ==============  ===========

The grade has 64,367 cells against the planned 65,000 and the ceiling of
130,000. The merge grows by 7,710 cells, most of them the second set of 32
adders. The scaling and the edge queue shrink, because the decoded shift
and the one-hot pointers replace wide shifters and multiplexers.

Trial placement
---------------

Both trials ran ``make place LEVEL=penghu_agg_1g2 NUM_THREADS=4`` on release
1.0's floorplan and flow. The first used release 1.0's RTL with the grade's
constraints, the second the grade's RTL.

.. image:: 10b_placement.png
   :alt: placed density of the grade's RTL

==============================================  ==============  ==============
Figure                                          Release RTL     Grade RTL
==============================================  ==============  ==============
Utilization at floorplan                        55.81%          57.74%
Setup WNS after placement, SS, ideal clocks     +1.1 ps         +2.4 ps
Endpoints under 60 ps of setup slack            459             29
Hold WNS after placement, FF                    -6.9 ps         -0.7 ps
Design area after placement                     23,550 um2      24,191 um2
==============================================  ==============  ==============

Repair brings both to zero slack at placement, so the WNS alone says
little. The count of endpoints under 60 ps shows the change: with release
1.0's RTL every class of run 10a is still within 60 ps of failing. With the
grade's RTL, 13 of the 29 are ``scan_out`` paths from chain ends anywhere on
the die and one a ``scan_in`` path, one is a weight copy to its half
products (+57.6 ps), and 14 are the sum bits of one lane,
``u_lanes.g_slice[4].g_lane[0]``, whose ``product[1]`` register the placer
put at the west edge, 220 um from its adder at the east edge (+5.1 ps). The
lane paths elsewhere have 90 ps or more, the merge and scaling paths more
than 60 ps. The chain ends move beside the south pins in the grade's scan
stitching. Hold is repaired after the clock tree.

Not run here: the clock tree, routing and any sign-off check beyond the
function checks above.
