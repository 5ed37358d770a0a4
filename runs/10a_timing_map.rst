Run 10a: release 1.0 timed at 833.3 ps
======================================

Run 09's final database (``final.odb`` and ``final_ss.spef`` of release 1.0,
commit ``33b56c4``) was timed at SS with the grade's functional constraints
(``constraints/penghu_agg_1g2/func.sdc``, which differ from release 1.0's
only in the period), in an OpenROAD session of its own with
``scripts/timing_map.tcl``. The script groups the failing endpoints by the
register names of their start and end points, with every index replaced by
``*``. Hold was not timed, since the period does not move it. The same
script on release 1.0's own constraints finds no failing endpoint.

The grade misses on 1,054 endpoints, worst -151.9 ps::

     count      worst  start group -> end group
        41     -151.9  u_merge.m2_from_m4[*]_reg -> u_merge.m3_sum[*]_reg
       230     -148.1  u_lanes.g_group[*].broadcast_weight[*]_reg -> u_lanes.g_group[*].g_lane[*].u_lane.product[*]_reg
       210     -143.5  u_lanes.g_group[*].product_first_reg -> u_lanes.g_group[*].g_lane[*].u_lane.sum[*]_reg
       211     -133.5  u_merge.m2_index[*]_reg -> u_merge.m3_sum[*]_reg
        49     -130.2  u_merge.m2_from_read[*]_reg -> u_merge.m3_sum[*]_reg
        32     -119.1  u_merge.readout_shift[*]_reg -> u_output.u_scale.stage_below[*]_reg
        32     -116.4  u_merge.readout_shift[*]_reg -> u_output.u_scale.stage_above[*]_reg
        31     -115.6  u_merge.readout_shift[*]_reg -> u_output.u_scale.stage_round[*]_reg
        20     -106.7  u_merge.m2_from_m3[*]_reg -> u_merge.m3_sum[*]_reg
        16     -106.7  u_merge.u_flush_queue.head_index_reg -> u_merge.MACRO/addr_in[*]
       134     -101.7  u_merge.readout_shift[*]_reg -> u_output.u_scale.stage_low[*]_reg
         3      -97.3  u_merge.u_flush_queue.head_index_reg -> u_merge.MACRO/ce_in
        14      -85.7  u_merge.u_flush_queue.entry_0_row[*]_reg -> u_merge.MACRO/addr_in[*]
         9      -71.0  u_lanes.g_group[*].g_lane[*].u_lane.product[*]_reg -> u_lanes.g_group[*].g_lane[*].u_lane.sum[*]_reg
         7      -70.6  u_lanes.g_group[*].g_lane[*].element[*]_reg -> u_lanes.g_group[*].g_lane[*].u_lane.product[*]_reg
         1      -59.3  u_merge.u_flush_queue.entry_0_row[*]_reg -> u_merge.MACRO/ce_in
         4      -54.5  u_ingest.queue_read_entry[*]_reg -> u_ingest.edge_slot[*]_reg
         4      -54.0  u_ingest.queue_read_entry[*]_reg -> u_ingest.edge_destination[*]_reg
         4      -52.3  u_ingest.queue_read_entry[*]_reg -> u_ingest.edge_weight[*]_reg
         1      -12.5  u_output.out_data[*]_reg -> scan_out[*]
         1       -7.2  u_ingest.g_skid[*].entry_data[*]_reg -> scan_out[*]

Where the time goes
-------------------

The worst path of each class was read in full. In most of them the
arithmetic is not the problem, the fan-out ahead of it is:

* Merge add. ``m2_from_m4[2]`` reaches its 256 select loads through four
  buffers (226 ps), the OA222 select then takes 141 ps on its slow input,
  and the 24-bit add behind it 447 ps. The launch register sits on the
  ungated clock at 446 ps of insertion, the capture register behind the
  ``u_cg_sum`` gate at 329 ps, so the path also loses 118 ps of skew.
* Weight broadcast. One ``broadcast_weight`` bit feeds the Booth encoding of
  eight lanes, which synthesis shares, so one NAND2 drives 48 loads and the
  OAI22 behind it takes 173 ps. The multiplier itself is about 440 ps.
* Accumulate. ``product_first`` reaches the 192 sum bits of its group
  through three buffers (235 ps) before the adder starts.
* Scaling. ``readout_shift`` passes six buffers (420 ps) before the first
  shifter gate.
* SRAM inputs. The merge address is chosen in the cycle it is used from the
  flush queue's head, the readout pointer and the write-back row, and the
  macro's clock leads the launching register by about 220 ps at SS, so the
  path has 540 ps for 16 gate levels and the wire to six macros.
* Edge queue. ``queue_read_entry`` reaches the 64 to 1 read mux through five
  buffer levels (450 ps).
* ``scan_out``. The chains end wherever placement stitches them, here on an
  ``out_data`` register at the east edge, about 120 um from the south pins,
  which the 500 ps output budget of the functional mode does not cover.

Clock insertion is 330 to 450 ps at SS, so the 5% derates cost about 35 ps
on every path, and the skew between registers on the ungated clock and
registers behind a gate reaches 120 ps.

What follows
------------

The RTL of the grade takes each class at its cause, under the define
``PENGHU_AGG_1G2``: registers at the SRAM pins with the port choice made a
cycle earlier, the forwarding add split into sums formed in parallel and
selected last, replicated weight, first-edge and shift registers, a
multiply in two stages, the first-edge select after the lane adder, and a
shorter edge-queue read. The chain ends move beside the south pins in the
grade's scan stitching, and the clock tree is to bring the gated and ungated
branches together. Nothing in this run was placed or routed again.
