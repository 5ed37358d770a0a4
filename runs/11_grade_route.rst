Run 11: the grade's flow routed in detail, with the SRAM branch trim
=====================================================================

Commit ``adf81db``, ``make LEVEL=penghu_agg_1g2 route NUM_THREADS=12`` from
synthesis, then ``make LEVEL=penghu_agg_1g2 signoff NUM_THREADS=12``, which
was stopped in the first ECO round's second route session. The change
against run 10g is the clock tree stage's fine trim of the SRAM branches
(feed buffer sized, a trim buffer where the feed alone did not reach) and
the ECO round's sizing of the branch cells on routed parasitics.

.. image:: 11_route.png
   :alt: signal wires on M4 to M7 of the routed layout

=============================================  ==============  ==============
Figure                                         Run 10g         Run 11
=============================================  ==============  ==============
Setup WNS at SS after the clock tree           +40.4 ps        +41.4 ps
Hold WNS at FF after the clock tree            +9.6 ps         +9.6 ps
SRAM lead bounds missed after the clock tree   5               0
Setup WNS at SS after global route             +20.7 ps        +2.3 ps
Hold WNS at FF after global route              +10.0 ps        +10.0 ps
Global-route overflow                          0               0
Detailed route                                 not run         37 min 33 s,
                                                               0 violations,
                                                               peak 29.0 GB
Setup WNS at SS, routed, extracted             not run         +43.1 ps
Hold WNS at SS / FF, routed, extracted         not run         +26.0 / +1.5 ps
Port registers from the mean, SS / TT / FF     17.0 / 12.8 /   17.0 / 12.8 /
(after the clock tree)                         10.2 ps         10.2 ps
Worst register clock pin slew at TT            27.5 ps         27.5 ps
=============================================  ==============  ==============

The routed timing is the flow's own (``report_timing.tcl`` on
``6_2_drt.odb`` with its extracted parasitics, the functional constraints);
no sign-off run was made on this layout.

Worst paths, routed and extracted
---------------------------------

Setup at SS::

    43.1  u_lanes.g_slice[1].broadcast_weight[5]_reg -> u_lanes.g_slice[1].g_lane[3].u_lane.half_high[9]_reg
    50.4  out_ready -> u_output.captured_ready_reg
    51.6  u_lanes.g_slice[1].broadcast_weight[5]_reg -> u_lanes.g_slice[1].g_lane[3].u_lane.half_high[7]_reg
    52.9  u_lanes.g_slice[1].broadcast_weight[5]_reg -> u_lanes.g_slice[1].g_lane[2].u_lane.half_high[9]_reg
    60.8  u_merge.ro_row[1]_reg -> u_merge.ro1_zero_reg

Hold at FF::

    1.5  u_lanes.g_slice[2].g_lane[2].u_lane.half_high[10]_reg -> u_lanes.g_slice[2].g_lane[2].u_lane.product[14]_reg
    2.2  u_lanes.g_slice[2].g_lane[2].u_lane.half_low[0]_reg -> u_lanes.g_slice[2].g_lane[2].u_lane.product[0]_reg
    2.4  u_lanes.g_slice[2].g_lane[3].u_lane.half_low[2]_reg -> u_lanes.g_slice[2].g_lane[3].u_lane.product[2]_reg
    2.7  u_lanes.g_slice[2].g_lane[1].u_lane.half_high[0]_reg -> u_lanes.g_slice[2].g_lane[1].u_lane.product[4]_reg
    3.1  u_lanes.g_slice[2].g_lane[1].u_lane.half_high[11]_reg -> u_lanes.g_slice[2].g_lane[1].u_lane.product[15]_reg

Setup stands 43 ps clear after routing, 41 ps better than the global
route's estimate: the window's half select into the gathered row, worst at
global route (+2.3 ps), is no longer among the five worst. The worst class is
a lane slice's weight copy into its half products. The hold paths are the
two-stage multiply's short paths from the half products to the product,
1.5 to 3.1 ps above zero at FF before the ECO round's repair (margin 10 ps),
which the first round brought to +10.0 ps.

SRAM leads on the routed layout
-------------------------------

The first ECO round timed each macro's lead at FF on the extracted
parasitics and sized its branch cells (leaf, feed and trim buffer) again:

==========================  =================  =================
Macro                       Lead over earliest / latest, ps
--------------------------  ------------------------------------
\                           routed             after the sizing
==========================  =================  =================
``u_mrg_0``                 46.3 / 51.6        52.5 / 57.8
``u_mrg_1``                 40.7 / 52.6        48.4 / 60.3
``u_mrg_2``                 59.0 / 75.3        59.0 / 75.3
``u_mrg_3``                 65.7 / 72.0        65.7 / 72.0
``u_mrg_4``                 59.9 / 66.4        51.3 / 57.7
``u_mrg_5``                 58.4 / 64.7        51.6 / 57.8
``u_win_a_hi``              40.7 / 72.5        38.9 / 70.7
``u_win_a_lo``              44.0 / 74.5        39.7 / 70.2
``u_win_b_hi``              38.9 / 72.2        38.9 / 72.2
``u_win_b_lo``              37.8 / 69.9        39.1 / 71.2
==========================  =================  =================

Two causes remain, each read from the routed layout (launching registers'
arrivals by leaf buffer at FF):

* The window macros' launching registers spread over 30.5 to 34.3 ps, more
  than the 30 ps that the two bounds leave, so no branch delay can meet
  both. 136 of each macro's 148 registers (the ingest row's) lie within
  18 ps; the rest, the issue unit's read address and enable and the
  window's fill half, stand 20 to 25 ps after them on five leaves of the
  ungated tree (``clkbuf_leaf_40``, ``44``, ``45``, ``46`` and ``47``).
* ``u_mrg_2`` and ``u_mrg_3``, whose feed the tree stage had made a BUFx2,
  came out 11 to 13 ps earlier against their registers than on estimated
  wires (the other branches 1 to 8 ps), and neither the feed, already the
  smallest, nor the leaf, held by the clock pin slew limit, could slow them.

The next run (run 12) takes both at their cause in the clock tree stage:
a macro's launching registers later than 12 ps after its earliest move to
a copy of their leaf buffer fed from higher up the tree, and every branch
has a trim buffer from the start while its feed keeps to BUFx12, x8 and
x6f, so that the ECO round can move each lead both ways.

The first ECO round also added 23 port buffers and brought hold at FF to
+10.0 ps with setup unchanged (+43.1 ps); its detailed route stopped on a
pin without access point (DRT-1231) in the first session, as release 1.0's
rounds did, and the run was stopped in the second session to give the
machine to run 12.
