Run 10e: the grade's own flow to global route
=============================================

The first run of the grade's whole flow: commit ``3d7a147``, ``make
LEVEL=penghu_agg_1g2 build/penghu_agg_1g2/6_1_grt.odb NUM_THREADS=5`` from
synthesis, with the chain ends beside the south pins, the soft blockages
beside the macro row, the half-select copies in the window, and the clock
tree stage of run 10d.

.. image:: 10e_global_route.png
   :alt: density after global route

=============================================  ==============  ==============
Figure                                         Run 10c         Run 10e
=============================================  ==============  ==============
Utilization at floorplan                       57.74%          57.74%
Setup WNS at SS after placement, ideal clocks  +2.4 ps         +48.8 ps
Setup WNS at SS after the clock tree           +0.3 ps         +39.0 ps
Hold WNS at FF after the clock tree            +9.7 ps         +9.7 ps
Setup WNS at SS after global route             +6.9 ps         +3.0 ps
Hold WNS at FF after global route              +9.8 ps         +10.0 ps
Global-route overflow                          0               0
Register clock pins over 60 ps at TT           4               0 (43.3 ps)
Port registers from the mean, SS / TT / FF     not reported    22.8 / 15.7 / 11.7 ps
SRAM leads over the latest register at FF      50.8 to 64.0    54.8 to 73.3 ps
SRAM leads over the earliest register at FF    17.5 to 47.7    40.9 to 66.4 ps
Design area after global route                 24,889 um2      24,726 um2
=============================================  ==============  ==============

Port-register offsets are the stage's own, on placement estimates. The
soft blockages keep slice 4 of the lanes under the macro row (its registers
at x = 80 to 140 um, against the west and east ends of the die in run
10c), which removed both the lane paths and the slow clock pins of run 10c.

Worst paths after global route
------------------------------

Setup at SS::

     3.0  u_ingest.skid_read_slice[0]_reg -> u_ingest.slot_rows_m1[4]_reg
     3.2  u_ingest.skid_read_slice[0]_reg -> u_ingest.slot_rows_m1[12]_reg
     4.5  u_ingest.skid_read_slice[0]_reg -> u_ingest.slot_rows_m1[15]_reg
     4.9  u_ingest.skid_read_slice[0]_reg -> u_ingest.slot_rows_m1[7]_reg
     5.9  u_ingest.skid_read_slice[0]_reg -> u_ingest.slot_rows_m1[13]_reg

Hold at FF::

    10.0  u_window.gather_row[130]_reg -> u_lanes.g_slice[4].g_lane[0].element[2]_reg
    10.0  u_merge.m3_sum[170]_reg -> u_merge.m3_sum[169]_reg
    10.0  u_output.g_queue[0].beat[234]_reg -> u_output.g_queue[0].beat[240]_reg
    10.0  u_ingest.g_skid[1].entry_data[149]_reg -> u_ingest.g_skid[1].entry_data[148]_reg
    10.0  u_window.gather_row[55]_reg -> u_lanes.g_slice[1].g_lane[2].element[7]_reg

The hold paths stand at the repair margin. Eight setup endpoints lie under
14 ps, all of them one path class: the CONFIG decode, in which the skid
buffer's read select ``skid_read_slice[0]`` reaches 90 loads through two
buffers (211 ps, with the capture register 53 ps earlier on the tree) before
the destination count and the chunk count are multiplied into the slot's row
count. The next class is 26 ps away (a lane weight copy to its half
product, +29.7 ps). Commit ``60f8096`` forms the row count beside each of the
two skid entries and selects it last, so the select no longer stands ahead
of the multiply; it was not placed again here.

SRAM leads after the clock tree stage: the merge macros ``u_mrg_4`` and
``u_mrg_5`` are 3.3 and 1.3 ps over the 70 ps ceiling over their latest
launching register (``m3_sum``); every lead over the earliest register is
above the 40 ps floor, the window macros' spread is 13.7 to 13.9 ps.

Not run: detailed route and everything after it.
