Run 10f: the grade's flow to global route with the CONFIG decode fixed
======================================================================

Commit ``c009346`` (stage inputs as at ``60f8096``), ``make
LEVEL=penghu_agg_1g2 build/penghu_agg_1g2/6_1_grt.odb NUM_THREADS=6`` from
synthesis. The one change against run 10e is the CONFIG row count, now formed
beside each skid entry and selected last.

.. image:: 10f_global_route.png
   :alt: density after global route, the rows beside the macro row left empty

=============================================  ==============  ==============
Figure                                         Run 10e         Run 10f
=============================================  ==============  ==============
Cells after synthesis                          64,384          64,565
Utilization at floorplan                       57.74%          57.79%
Setup WNS at SS after placement, ideal clocks  +48.8 ps        +86.1 ps
Setup WNS at SS after the clock tree           +39.0 ps        +38.9 ps
Hold WNS at FF after the clock tree            +9.7 ps         +9.6 ps
Setup WNS at SS after global route             +3.0 ps         +22.1 ps
Hold WNS at FF after global route              +10.0 ps        +10.0 ps
Global-route overflow                          0               0
Worst register clock pin slew at TT            43.3 ps         27.5 ps
Port registers from the mean, SS / TT / FF     22.8 / 15.7 /   17.0 / 12.8 /
                                               11.7 ps         10.2 ps
SRAM lead bounds missed after the tree         2               7
Design area after global route                 24,726 um2      24,722 um2
=============================================  ==============  ==============

Worst paths after global route
------------------------------

Setup at SS::

    22.1  u_window.access_half_copy[4]_reg -> u_window.gather_row[133]_reg
    30.6  u_lanes.g_slice[1].broadcast_weight[5]_reg -> u_lanes.g_slice[1].g_lane[3].u_lane.half_high[9]_reg
    33.7  u_window.access_half_copy[4]_reg -> u_window.gather_row[144]_reg
    34.3  out_ready -> u_output.captured_ready_reg
    35.6  u_merge.u_flush_queue.head_index_reg -> u_merge.pin_address[19]_reg

Hold at FF::

    10.0  u_lanes.g_slice[5].g_lane[0].u_lane.product[3]_reg -> u_lanes.g_slice[5].g_lane[0].u_lane.sum[3]_reg
    10.0  u_merge.u_flush_queue.entry_0_sum[710]_reg -> u_merge.u_flush_queue.entry_0_sum[711]_reg
    10.0  u_merge.u_flush_queue.entry_1_sum[715]_reg -> u_merge.u_flush_queue.entry_1_sum[719]_reg
    10.0  u_output.g_queue[2].beat[101]_reg -> u_output.g_queue[2].beat[92]_reg
    10.0  u_merge.u_flush_queue.entry_1_sum[337]_reg -> u_merge.u_flush_queue.entry_1_sum[344]_reg

The CONFIG decode is gone from the worst paths. The next setup paths are
spread over four classes: the window's half select into the gathered row,
a weight copy into its half product, the ``out_ready`` port and the merge's
pin address. The hold paths stand at the repair margin.

The SRAM tap search did not settle in this run. Its eight rounds swung the
middle of the leads between 39.7 and 69.8 ps, and it ended with seven bounds
missed: the lead of ``u_mrg_2`` over its latest launching register is
90.7 ps and that of ``u_mrg_3`` 72.5 ps, the window macros' 74.4 to 78.7 ps
(their spread is 20.7 to 25.6 ps, against 13.7 to 13.9 ps in run 10e), and
``u_mrg_1`` and ``u_win_b_lo`` stand at 40.0 and 39.6 ps over their earliest.
Setup on the SRAM inputs is not among the worst paths, since the pin
registers sit beside the macros, so these are misses of the grade's lead
bounds, which ``make sram-lead`` fails on, rather than of timing. The feeds
move together between rounds, so the search needs the gate feeds' rule of
keeping each feed's best tap and stopping on repeated taps, or smaller steps.

The detailed route of this database was started at the end of the session
and is not part of this record.

The clock tree stage again, measurements reset after a delay buffer
--------------------------------------------------------------------

In run 10f the search found no tap early enough in its first round, put a
delay buffer ahead of the register tree, and went on. The leads it had
recorded for each feed before that buffer were still used afterwards, when
the search went back to each feed's best tap: ``u_mrg_2`` was sent back to a
tap measured one delay buffer earlier and ended 90.7 ps over its latest
launching register. The search now forgets its measurements when it adds a
delay buffer. Release 1.0's search added none, so its stage is unchanged.

The stage run again from the same placement (6 threads, scripts copied from
the working tree) gave:

=============================================  ==============  ==============
Figure                                         Run 10f         Again
=============================================  ==============  ==============
SRAM lead bounds missed                        7               5
``u_mrg_2`` lead over its latest register      90.7 ps         73.3 ps
Setup WNS at SS after the stage's repair       +38.9 ps        +40.4 ps
Hold WNS at FF after the stage's repair        +9.6 ps         +9.6 ps
Port registers, SS / TT / FF                   17.0 / 12.8 /   17.0 / 12.8 /
                                               10.2 ps         10.2 ps
=============================================  ==============  ==============

The five misses left are leads over the latest register of 73.2 to 79.4 ps
(``u_mrg_2``, ``u_mrg_3`` and three window macros). The window macros'
launching registers spread 20.7 to 25.6 ps, which leaves 2.5 ps of tolerance
around the target middle, while the taps the search can choose lie 40 to
45 ps apart; the search needs finer steps, such as a choice of feed buffer
size, to place those leads. This stage was not routed.

The same stage at commit ``150e929`` in the grade's build folder, on 12
threads, then global route (run 10g in the run table), gave the same leads
and 5 bounds missed, +40.4 ps setup and +9.6 ps hold after the clock tree,
and +20.7 ps setup at SS and +10.0 ps hold at FF after global route with no
overflow; the worst setup paths are the window's half select into the
gathered row (+20.7 to +29.2 ps). That database, ``6_1_grt.odb``, is where
the grade's detailed route starts next.
