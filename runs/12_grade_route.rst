Run 12: launching registers clocked from higher up, a trim buffer on every SRAM branch
======================================================================================

Commit ``b0f5e13``, ``make LEVEL=penghu_agg_1g2 route NUM_THREADS=12`` from
synthesis in a clean worktree of that commit, then ``make
LEVEL=penghu_agg_1g2 gds views NUM_THREADS=12``, which failed in the first
ECO round's detailed route. The changes against run 11 take the two causes
of run 11's SRAM lead misses: late launching registers move to copies of
their leaf buffers fed from higher up the tree, and every SRAM branch has a
trim buffer, sized together with a strong feed against both bounds.

.. image:: 12_route.png
   :alt: signal wires on M4 to M7 of the routed layout

=============================================  ==============  ==============
Figure                                         Run 11          Run 12
=============================================  ==============  ==============
Setup WNS at SS after the clock tree           +41.4 ps        +36.0 ps
Hold WNS at FF after the clock tree            +9.6 ps         +9.6 ps
Launching register spread at FF, per macro     4.1 to 25.6 ps  4.2 to 10.2 ps
(after the clock tree)
SRAM leads after the clock tree, over          40.8 to 66.4    47.7 to 62.2
earliest to over latest                        ps              ps
SRAM lead bounds missed after the clock tree   0               0
Setup WNS at SS after global route             +2.3 ps         +27.5 ps
Hold WNS at FF after global route              +10.0 ps        +10.0 ps
Global-route overflow                          0               0
Detailed route                                 37 min 33 s,    33 min 8 s,
                                               0 violations    0 violations,
                                                               peak 29.5 GB
Setup WNS at SS, routed, extracted             +43.1 ps        +26.7 ps
Hold WNS at SS / FF, routed, extracted         +26.0 / +1.5    +16.1 / +3.0
                                               ps              ps
Slew misses, routed                            1               22
SRAM leads on routed parasitics                6 macros out    every macro
                                               of bounds       within bounds
Port registers, SS / TT / FF (clock tree)      17.0 / 12.8 /   16.8 / 12.7 /
                                               10.2 ps         10.1 ps
Worst register clock pin slew at TT            27.5 ps         27.5 ps
=============================================  ==============  ==============

The routed figures are those the first ECO round read at its start on the
extracted parasitics (``eco.log``, ``before``). The five worst paths of the
routed layout were not listed for this run.

On the routed parasitics every macro's two leads lie within 40 ps over its
earliest and 70 ps over its latest launching register. The ECO round's
trim sized two branches again, those whose middle stood more than 5 ps off
55 ps: ``u_mrg_4`` from 57.0 / 63.3 ps to 55.1 / 61.4 ps and ``u_win_b_lo``
from 53.6 / 68.5 ps to 51.6 / 66.4 ps. After the round's repair, setup at
SS stood at +26.7 ps, hold at +28.6 ps at SS and +10.0 ps at FF, with no
slew miss (131 cells new or changed, 255 nets to route again).

The placed database's own checks passed: the floorplan check (utilization
and SLVT 16.8% of 64,461 cells, chain ends at most 24.0 um from their pins)
and its self-tests, the four-state reset simulation and the scan shift
simulation through all 16 chains, each with its self-test.

The ECO round's detailed route failed: each of its four sessions stopped on
DRT-1231 (a pin without access point) on the scan enable pin of a
different flop the round did not touch (``u_ingest.g_skid[1]``,
``u_ingest.g_entry[1]``, ``u_lanes.g_slice[7]`` and ``u_output.g_queue[3]``
registers), and the round gave up after four, as written. Release 1.0's
rounds needed three sessions each. The finish, views and whole sign-off of
this layout were not run.
