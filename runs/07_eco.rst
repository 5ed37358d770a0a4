Run 07: engineering change on the routed database
=================================================

The ECO stage (``flow/scripts/eco.tcl``) reads the routed database of run 06
and the parasitics that a separate session extracted from it, with the flow
SDC (``scan_en`` free). It makes the fixes that the whole sign-off of run 06
called for, routes the changed nets again and writes ``6_3_eco.odb``, which
the finish stage fills, extracts and streams. Its report::

    before   setup at SS   -17.2 ps (tns    -44.0), hold at SS    -2.5 ps, at FF    -1.4 ps (tns     -2.2), 24 slew misses
    supply via VIA56_20_1_78_78: 20 cut rows to 8
    supply via via6_7_120_1600_20_1_78_78: 20 cut rows to 8
    supply via via7_8_120_1600_21_1_78_78: 21 cut rows to 20
    supply via via7_8_120_424_6_1_78_78: 6 cut rows to 5
    clock pin u_output.captured_ready_reg/CLK at 11.7 ps slew: clkbuf_eco_014033 halfway
    port register u_output.out_valid_reg/CLK 76.8 ps after the mean: clkbuf_leaf_62_clk_regs to BUFx8_ASAP7_75t_SL
    1 clock buffers added, 21 clock buffers swapped, 4 port buffers added
    repaired setup at SS     6.2 ps (tns      0.0), hold at SS    10.1 ps, at FF    -0.0 ps (tns     -0.0), 3 slew misses
    281 cells new or changed, 530 nets rerouted, 0 router violations

=====================================  ==========================
Fix                                    Change
=====================================  ==========================
M5 to M8 via stacks                    M6 pads 1.536 to 0.600 um
                                       tall, V7 arrays one row
                                       shorter with 11 nm of M7
                                       at each end
``out_ready`` capture flop clock       BUFx12 halfway along the
                                       100 um branch
Late port registers                    21 leaf buffers to SLVT
Inputs without a buffer                4 BUFx2 at the pins
Slew                                   12 buffers on 7 nets, 1
                                       cell resized
Setup (5 ps margin)                    11 cells resized, 7 of
                                       them to a faster Vt
Hold (10 ps margin)                    235 buffers
=====================================  ==========================

The report's slew figure for the clock pin is read after the buffer was
inserted, on a new net that has no parasitics yet. The pin was over 60 ps
before (104.5 ps at SS in run 06). The lateness of a port register is
measured here on the late arrival, with the 5% derate, against sign-off's
mean of early and late, so it reads about 20 ps high. That is why 21 leaf
buffers were swapped where run 06 showed one register over the limit. The
swaps only make those clocks earlier.

The port buffers go in after the hold repair. Inserted before it, the hold
repair stopped with RSZ-3009 on ``scan_in[9]``, which then drove a new
buffer. Setup repair runs with ``-skip_buffer_removal`` so that it cannot
take them out again.

Detailed route
--------------

The router works through the whole die in each of its first two iterations,
although only 530 nets lost their wires, so the round took 58 minutes on 8
threads with a peak of 31.8 GB::

    violations by iteration   1797  461  455  7  3  3  0

Sign-off
--------

The whole ``signoff run`` on the result (``make signoff``) took 15 minutes
on 14 jobs. Setup, hold, LVS, routing and the rest passed, and three checks
failed::

    fail rule/M6.W.2: 598 of 'Max. vertical width of M6 : 640nm' at (188.89, 60.16) ...
    fail port_skew/func/SS/clk: 0.050094 ns (at most 0.05), u_output.captured_ready_reg/CLK at 0.4176, mean 0.3675
    fail slew/func/SS: 1 pins over; worst u_window.gather_row[84]_reg/SI 0.3441 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]

=====================================  ============  ============
Figure                                 Run 06        Run 07
=====================================  ============  ============
Setup WNS at SS                        -17.2 ps      +5.5 ps
Hold WNS (worst corner)                -3.4 ps       +0.3 ps (FF)
Pins over the Liberty slew limit       24            1
Clock pin slew at TT, worst            102.6 ps      33.6 ps
Port register skew at SS               50.8 ps       50.1 ps
DRC markers judged                     788           598
Static IR drop                         0.33%         0.42%
Cell area                              10,050 um2    10,069 um2
=====================================  ============  ============

* The M6 markers stand where they stood in run 06, with the same 0.054 x
  1.536 um shape. The via pads did shrink (the GDS holds the new ones), but
  pdngen also joins the two M6 pads of each stack with a special wire of
  shape DRCFILL, as tall as the crossing (2,256 of them). The V7 markers are
  gone.
* The halfway buffer cured the slew at the ``out_ready`` capture flop but
  added its own delay, which put the flop 50.1 ps after the mean. It was an
  LVT buffer.
* The slew repair split the load of the flop that drives ``scan_out[5]``,
  which left the port on the flop's own output. The one pin over the slew
  limit is 7.5% over.
* Drop rose from 0.33 to 0.42%, since each stack between M5 and M8 now has
  8 cuts in place of 20 at V5 and V6.

Run 08 adds three things to the ECO stage: the M6 patches are cut to the
0.6 um of the new pads, the halfway clock buffer is SLVT, and an output
driven by anything but a buffer or an inverter gets a buffer at its pin.
The slew repair works to 90% of the limit (``ECO_SLEW_MARGIN``).
