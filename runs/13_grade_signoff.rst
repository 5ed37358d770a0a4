Run 13: the grade's first whole sign-off run, ECO rounds routed from guides
===========================================================================

Commit ``e29ba52``, ``make LEVEL=penghu_agg_1g2 route NUM_THREADS=12`` from
an empty build folder (synthesis to detailed route at commit ``c9eefb9``,
whose stages through detailed route read the same files as ``e29ba52``),
then ``make signoff LEVEL=penghu_agg_1g2 NUM_THREADS=12 RECORD=--record``
at ``e29ba52``, in the project's own checkout. The one change against run
12 is in the ECO rounds: each round's router is given every signal net
again, from its global-route guides (``ECO_ROUTE_ALL = 1``), in place of
only the nets whose pins changed, whose sessions had stopped on DRT-1231.

.. image:: 13_final.png
   :alt: signal wires on M4 to M7 of the final layout

Stages
------

Synthesis to detailed route gave run 12's figures again: the same SRAM
leads after the clock tree (47.7 to 62.2 ps, 0 bounds missed), port
registers at 16.8 / 12.7 / 10.1 ps at SS / TT / FF, +27.5 ps setup at SS and
+10.0 ps hold at FF after global route with no overflow, 0 router
violations, and +26.7 ps setup at SS and +3.0 ps hold at FF on the extracted
parasitics before ECO. Release 1.0's synthesis to global route ran beside
it on 12 threads from 13:07 to 13:41.

==============================  ============  ==========================================
Stage                           Wall time     Result
==============================  ============  ==========================================
Synthesis to detailed place     10 min        64,582 cells after synthesis
Clock tree                      33 min        +36.0 ps setup at SS, +9.6 ps hold at FF
Global route                    2 min         +27.5 / +10.0 ps, no overflow
Detailed route                  39 min 36 s   0 violations, peak 29.8 GB
ECO round 1, repair             5 min         131 cells new or changed, 255 nets; the
                                              SRAM trim sized ``u_mrg_4`` and
                                              ``u_win_b_lo`` again; +26.7 ps setup,
                                              +10.0 ps hold at FF, 0 slew misses
ECO round 1, route              53 min 52 s   68,718 signal nets routed again from
                                              their guides in one session,
                                              0 violations, peak 30.2 GB
ECO round 2, repair             6 min         before: +32.9 ps setup at SS, +27.8 /
                                              +9.0 ps hold at SS / FF, 0 slew misses;
                                              28 cells new or changed, 54 nets; the
                                              trim sized ``u_mrg_0`` and
                                              ``u_win_a_lo`` again
ECO round 2, route              58 min 45 s   68,943 signal nets in one session,
                                              0 violations, peak 30.2 GB
Finish, GDS, views              5 min         flow's timing on the final parasitics:
                                              +24.4 ps setup at SS, +6.7 ps hold at FF
Whole ``signoff run``           13 min        see below
==============================  ============  ==========================================

Neither round's route stopped on a pin without access point. Routing every
signal net again took about 15 to 20 minutes longer than the whole detailed
route, and moved setup at SS from +26.7 to +32.9 ps and hold at FF from
+10.0 to +9.0 ps in round 1 (the second round's repair took FF back to
+10.0 ps before its own route).

Sign-off
--------

The whole ``signoff run`` of ``make signoff`` ended ``SIGNOFF FAIL`` with
25 checks passed, and each of its four failed checks (slack, clocks,
electrical, record) failed only on its pending row, because nothing under
the row failed any more: the rows were removed from ``signoff/pending`` and
``signoff run signoff/penghu_agg_1g2.toml --record`` was run again on the
same build: ``SIGNOFF PASS``, 28 checks passed (frozen, antenna, rebuilt,
levels, faults and record not applicable), with the same figures, which it
wrote to ``runs/signoff.csv``.

Own checks of ``make signoff``, on the same build:

=============================  ======  ===============================================
Check                          Result  Figures
=============================  ======  ===============================================
``check-floorplan``            pass    SLVT 16.8% of 64,461 placed cells; 32 chain
                                       ends, the farthest 24.0 um from its pin
``scan-sim``                   pass    12,608 scan flops on 16 chains
``reset-x-sim``                pass
``timing-final``               pass    enable paths at SS and FF in both modes
``sram-lead``                  fail    ``u_win_a_lo`` 70.5 ps over its latest
                                       launching register, bound 70 ps
``handoff``                    pass    852 of 852 LEF pin rectangles in the GDS;
                                       2,572 Liberty arcs a corner within 2 ps
=============================  ======  ===============================================

Each check's ``-selftest`` passed, that is, each check failed on its
spoiled input (for the hand-off, a Liberty arc scaled by 1.1 and a LEF
pin moved 1.08 um north were both caught).

SRAM clock lead at FF on the final database (``make sram-lead``, estimate):

==========================  ===========  =============  ======
Macro                       Over latest  Over earliest  Spread
==========================  ===========  =============  ======
``u_merge.u_mrg_0``         63.6         55.0           8.6
``u_merge.u_mrg_1``         64.7         50.2           14.4
``u_merge.u_mrg_2``         66.4         53.3           13.1
``u_merge.u_mrg_3``         57.8         51.6           6.2
``u_merge.u_mrg_4``         64.9         57.9           7.0
``u_merge.u_mrg_5``         62.3         55.6           6.7
``u_window.u_win_a_hi``     64.7         49.4           15.3
``u_window.u_win_a_lo``     70.5         56.7           13.7
``u_window.u_win_b_hi``     65.6         50.3           15.3
``u_window.u_win_b_lo``     61.3         47.6           13.7
==========================  ===========  =============  ======

The second ECO round's trim sized ``u_win_a_lo``'s branch from 52.9 / 68.9
ps to an expected 50.9 / 66.9 ps on the parasitics it read (over earliest /
latest); after that round's route of every signal net it stood at
56.7 / 70.5 ps, 3.8 and 1.6 ps later than before the trim instead of 2 ps
earlier. The trim's estimate keeps the old parasitics of the nets whose
pins it changes, and those nets were routed again after it. A swap of the
branch's buffers to another threshold flavour of the same size changes no
pin shape, so it can follow the last route without routing.

Probe 13b: the finish stage with such a swap
--------------------------------------------

The finish stage was then given that step (``flow/scripts/sram_trim.tcl``
in flavour mode, called from ``flow/scripts/finish.tcl`` on parasitics
extracted from ``6_4_eco.odb``, only for a macro that misses a bound). It
was run by hand, not through ``make``, in a scratch build folder on a copy
of run 13's ``6_4_eco.odb`` with the level's environment on 3 threads:
``extract_routed.tcl``, ``finish.tcl``, then ``sram_lead.tcl``, the script
of ``make sram-lead``.

* The step swapped one branch, ``u_win_a_lo``'s: leaf BUFx8 LVT to RVT,
  feed BUFx8 LVT to RVT, trim BUFx12 LVT to SLVT; its leads went from
  56.7 / 70.5 ps to 49.1 / 62.8 ps over earliest / latest.
* The finish stage's own timing stayed at +24.4 ps setup at SS and +6.7 ps
  hold at FF.
* ``sram_lead.tcl`` passed: 10 macros, least lead over the earliest register
  47.6 ps, most over the latest 66.4 ps.

A first probe on the final database, one cell at a time, read 64.5 / 50.8
ps for the feed alone in RVT and 64.7 / 51.0 ps for the trim alone. No
GDS, views or sign-off run were made from the probe's database, and the
grade's ``make signoff`` has not run with the step.

The window macros' spreads (13.7 to 15.3 ps) are above the 12 ps at which
the clock tree stage moves late launching registers up the tree; it measured
them at 5.1 to 8.8 ps on estimated wires.

=============================================  ===================================
Figure                                         Run 13, routed and extracted
=============================================  ===================================
Setup WNS, ``func``, SS / TT / FF              +24.4 / +118.4 / +153.8 ps
Hold WNS, ``func``, SS / TT / FF               +30.0 / +16.1 / +6.7 ps
Setup WNS, ``shift``, SS                       +3,229 ps (``scan_en`` to an SE pin)
Port register skew, SS / TT / FF               28.8 / 20.9 / 16.3 ps (1,319
                                               registers, limit 41.7 ps)
Worst register clock pin slew, TT              30.4 ps (limit 60)
Slew, capacitance                              0 pins over; worst slew 282.9 ps at
                                               SS (limit 320)
IR drop, VDD / VSS                             0.48% / 0.50% (estimate)
Power on the workload, TT                      102.0 mW (estimate)
DRC, LVS, routing                              0 markers of the 258 rules run,
                                               0 shorts, 0 of 70,967 nets open
Cells after synthesis                          64,582
Wire length                                    666,702 um
=============================================  ===================================

Five worst setup paths, ``func`` at SS
--------------------------------------

=======  ==============================================  ==================================================
Slack    Start                                           End
=======  ==============================================  ==================================================
+24.4    ``u_lanes.g_slice[1].broadcast_weight[5]_reg``  ``u_lanes.g_slice[1].g_lane[3].u_lane.half_high[9]_reg``
+34.0    ``u_lanes.g_slice[1].broadcast_weight[5]_reg``  ``u_lanes.g_slice[1].g_lane[3].u_lane.half_high[7]_reg``
+34.3    ``u_lanes.g_slice[1].broadcast_weight[5]_reg``  ``u_lanes.g_slice[1].g_lane[2].u_lane.half_high[9]_reg``
+44.2    ``u_lanes.g_slice[1].broadcast_weight[5]_reg``  ``u_lanes.g_slice[1].g_lane[1].u_lane.half_high[10]_reg``
+49.3    ``out_ready``                                   ``u_output.captured_ready_reg``
=======  ==============================================  ==================================================

Cause of the first four: one weight bit of slice 1 drives the half
products of its four lanes. The weight register's QN (an SDFHx1, 125 ps
into 14 fF) feeds two fan-out buffers of 29 loads each (153 ps together),
and the half product takes eleven gates after them (436 ps). The launching
register's clock, on the slice's element-gate branch, arrives 67 ps after
the capturing register's, on the half-gate branch, and the path loses
that, less 21 ps of reconvergence pessimism given back. The fifth is the ``out_ready`` input with its 550 ps budget
into the captured-ready register.

Five worst hold paths, ``func`` at FF
-------------------------------------

=======  ==========================================================  ==========================================================
Slack    Start                                                       End
=======  ==========================================================  ==========================================================
+6.7     ``u_lanes.g_slice[5].g_lane[0].u_lane.product[14]_reg``     ``u_lanes.g_slice[5].g_lane[0].u_lane.sum[14]_reg``
+7.6     ``u_lanes.g_slice[5].g_lane[0].u_lane.product[8]_reg``      ``u_lanes.g_slice[5].g_lane[0].u_lane.sum[8]_reg``
+7.7     ``u_window.gather_row[159]_reg``                            ``u_lanes.g_slice[4].g_lane[3].element[7]_reg``
+7.9     ``u_window.gather_row[138]_reg``                            ``u_lanes.g_slice[4].g_lane[1].element[2]_reg``
+7.9     ``u_lanes.g_slice[5].g_lane[3].u_lane.product[3]_reg``      ``u_lanes.g_slice[5].g_lane[3].u_lane.sum[3]_reg``
=======  ==========================================================  ==========================================================

Cause: short register-to-register paths inside a lane (product into the
accumulator) and from the window's gather row into the lane's element
registers. The ECO repair held hold at FF to its 10 ps margin on the
parasitics it read, and round 2's full route of the signal nets took
3.3 ps of it back on the final parasitics; no repair follows the last
route.
