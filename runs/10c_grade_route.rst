Run 10c: the grade's RTL on release 1.0's clock tree and routing stages
======================================================================

The placed database of run 10b (the grade's RTL, release 1.0's floorplan,
scan stitching and placement) went on through release 1.0's clock tree and
global route stages, from a checkout of commit ``77d63cd``, with ``make
LEVEL=penghu_agg_1g2`` on 8 threads. That commit has the grade's RTL and
constraints but none of the grade's flow settings: its chains end wherever
placement stitches them, its SRAM taps hold release 1.0's lead of 40 to
65 ps over the latest launching register, and its port-register rule leaves
the scan ports out. The run shows what the RTL gives on a known flow.

.. image:: 10c_global_route.png
   :alt: density after global route

=============================================  ============  ============
Figure                                         Clock tree    Global route
=============================================  ============  ============
Setup WNS at SS, after repair                  +0.3 ps       +6.9 ps
Hold WNS at FF, after repair                   +9.7 ps       +9.8 ps
Global-route overflow                          n/a           0
Design area                                    24,863 um2    24,889 um2
Clock buffers                                  1,964         n/a
Register clock pins over 60 ps slew at TT      4             n/a
=============================================  ============  ============

The stages time with the flow's constraints, in which ``scan_en`` is free.
Layer usage after global route is 39.4% on M2 and 38.8% on M3 (run 09a at
1.0 GHz: 37.2% and 38.3%).

Worst paths after global route
------------------------------

Setup at SS::

     6.9  u_lanes.g_slice[4].g_lane[3].u_lane.product[0]_reg -> u_lanes.g_slice[4].g_lane[3].u_lane.sum[23]_reg
     7.4  u_lanes.g_slice[4].g_lane[3].u_lane.product[0]_reg -> u_lanes.g_slice[4].g_lane[3].u_lane.sum[16]_reg
     7.7  u_lanes.g_slice[4].g_lane[3].u_lane.product[0]_reg -> u_lanes.g_slice[4].g_lane[3].u_lane.sum[17]_reg
     8.3  u_ingest.g_entry[2].entry_edges[67]_reg -> scan_out[2]
     8.4  u_window.access_half_reg -> u_window.gather_row[233]_reg

Hold at FF::

     9.8  in_data[10] -> u_ingest.g_skid[1].entry_data[10]_reg
    10.0  u_lanes.flush_row[1]_reg -> u_merge.u_flush_queue.entry_0_row[1]_reg
    10.0  u_lanes.g_slice[6].g_lane[1].u_lane.half_low[2]_reg -> u_lanes.g_slice[6].g_lane[1].u_lane.product[2]_reg
    10.0  u_ingest.g_entry[0].entry_edges[199]_reg -> u_ingest.g_entry[0].entry_edges[295]_reg
    10.0  u_lanes.g_slice[7].g_lane[3].u_lane.sum[3]_reg -> u_merge.u_flush_queue.entry_0_sum[747]_reg

The hold paths sit at the repair margin of 10 ps. Every setup path within
10 ps belongs to one of two causes.

* Slice 4 of the lanes is split across the die. Its registers stand in the
  strip west of the macro row (x under 20 um) and, for part of its product
  and sum registers, in the strip east of it (x over 220 um), while slices 0
  to 3 and 5 to 7 stand in order from west to east under the row. In the worst
  path ``product[0]`` is clocked at 426.6 ps with 70.5 ps of slew at its clock
  pin, and its sum register at 352.6 ps, so the path gives away 74 ps to a
  leaf that spans the die. The same leaves give the four clock pins over
  60 ps at TT, all of them ``u_lanes.g_slice[4]`` product registers (72.4 ps
  the worst). Release 1.0's placement had 23 named lane cells in the strips
  beside the macro row; the grade's has 163, all of slice 4.
* The chain ends. ``scan_out`` and ``scan_in`` paths from flops anywhere on
  the die take the 500 ps budget of the functional mode, which the grade's
  scan stitching removes by ending every chain beside the south pins.

SRAM clock lead at FF
---------------------

Release 1.0's tap search put the lead over each macro's latest launching
register at 50.8 to 64.0 ps. Over the earliest the lead is 17.5 to 25.4 ps
for the window macros and 32.1 to 47.7 ps for the merge macros, under the
grade's floor of 40 ps for seven of the ten. Hold at FF on every macro pin is
met (+23.6 ps the least, ``u_win_a_lo``, estimate on the macro's typical
view). The window macros' launching registers (``u_issue.read_address`` and
the feature write queue's ``u_ingest.row_data``) spread 35 ps at FF in this
run, more than the 30 ps between the grade's two bounds, so no single tap can
meet both for them.

Detailed route and a whole sign-off run before any ECO
------------------------------------------------------

The same checkout routed the database in detail (``6_2_drt.odb``, 0 router
violations, 1 h 19 min on 10 threads beside other runs). No ECO round was
run: ``finish.tcl`` was run on the routed database in place of the second
ECO round's, then ``gds.py``, and ``signoff run signoff/penghu_agg_1g2.toml
-D build=...`` from the same checkout. The verdict is ``SIGNOFF FAIL``: 24
checks pass, and slack, clocks, electrical and record fail. The finish
stage's own report read -4.0 ps setup at SS and -5.8 ps hold at FF.

=====================================  =========================================
Check                                  Result
=====================================  =========================================
slack                                  setup -4.0 ps at SS, 2 endpoints
                                       (``u_lanes.g_slice[4].g_lane[3]``
                                       product to sum); hold -12.6 ps at SS and
                                       -6.6 ps at TT on ``scan_in[0]``, -5.8 ps
                                       at FF on 6 endpoints
                                       (``u_window.gather_row[207]`` to a lane
                                       element)
clocks                                 clock pin slew 95.6 ps at TT on six
                                       product registers of lane slice 4;
                                       port-register skew 37.8 ps at SS,
                                       27.1 ps at TT, 22.2 ps at FF (limit
                                       41.7 ps)
electrical                             16 pins over the 320 ps slew limit at SS
record                                 no row of the grade in
                                       ``runs/signoff.csv``
ir                                     0.55% on VDD, 0.61% on VSS (estimate)
power                                  102.7 mW on the workload (estimate)
drc, lvs, routing, gatesim, rtl,       pass
equiv, coverage, mutants, sdc,
constrained, exceptions, goals
=====================================  =========================================

Every failure but the record is of a kind that release 1.0's ECO rounds
repair (hold, slew) or that run 10e has already removed at its cause (the
split lane slice 4, which gave the setup miss and the slow clock pins). The
grade's own flow was not routed in detail in this run.
