Penghu-AGG integration
======================

Penghu-AGG is a hard block of 245.16 x 177.12 um on ASAP7, hardened flat and
clocked at 1.0 GHz from a single clock pin. The 512-bit ingest stream enters on
the west edge and the 256-bit result stream leaves from the east edge. Clock,
reset and the 16 scan chains are on the south edge, and the north edge has no
pins. Ten SRAM macros (``fakeram_256x128``) stand in one row along the north
edge of the core, and the logic fills the band below them. Signals are routed
on M1 to M7. The supply mesh is on M8 and M9, and the block is fed through
vertical M9 straps.

Every figure is from run 09 unless another run is named beside it. Run 09
is the release run (release 1.0, commit 33b56c4) and ended ``SIGNOFF PASS``.
Figures that run 09 did not measure are kept from run 08, the sign-off run
before it, and name that run. The SRAM macro has a typical view only, so every
figure that rests on it (a path through a macro, power, IR drop) is an
estimate and is marked as one.

Grades
------

The tile has a 1.2 GHz grade, ``penghu_agg_1g2``, with the same outline, macro
row, pins and layers, the same M9 straps and the same behaviour at the ports,
built by ``make handoff LEVEL=penghu_agg_1g2`` into
``build/penghu_agg_1g2/handoff/``. Both grades keep the cell name
``penghu_agg``, because the top module is the same, so their views must never
meet in one library or one netlist: a chip uses the views of exactly one
grade. Apart from the period, the grade's constraints keep release 1.0's
port budgets in picoseconds, uncertainty, derates, driving cell and loads,
so the port timing section below holds for both.

The grade's figures stand beside release 1.0's below. Release 1.0's are
from run 09, the grade's from run 13 (commit ``e29ba52``), each on the
parasitics extracted from its routed layout. Figures that rest on the
SRAM's typical view (the SRAM lead, power, IR drop) are estimates.

===================================  ==========================  ==========================
Item                                 ``penghu_agg`` (run 09)     ``penghu_agg_1g2`` (run 13)
===================================  ==========================  ==========================
Period, ``func`` / ``shift``         1.0 ns / 10 ns              833.3 ps / 10 ns
Mean register clock arrival          370.0 / 270.7 / 214.6 ps    330.0 / 241.6 / 192.3 ps
(insertion delay), SS / TT / FF
Port registers against the mean,     42.2 / 28.6 / 20.9 ps of    28.8 / 20.9 / 16.3 ps of
SS / TT / FF, worst                  1,315, limit 50 ps          1,319, limit 41.7 ps
Clock slew at register pins, worst   46.5 ps                     30.4 ps
at TT (limit 60 ps)
SRAM clock lead at FF                53.3 to 105.9 ps over the   57.8 to 70.5 ps over the
                                     latest launching register   latest (bound 70 ps,
                                                                 missed by 0.5 ps on
                                                                 ``u_win_a_lo``), 47.6 to
                                                                 57.9 ps over the earliest
                                                                 (bound 40 ps)
Setup WNS at SS, ``func``            +14.9 ps                    +24.4 ps
Hold WNS at FF, ``func``             +9.7 ps                     +6.7 ps
Power on the workload, TT            83.0 mW                     102.0 mW
Static IR drop, VDD / VSS            0.40% / 0.44%               0.48% / 0.50%
Scan                                 16 chains, 11,364 flops,    16 chains, 12,608 flops,
                                     10 ns shift                 10 ns shift, every chain
                                                                 end within 24.0 um of its
                                                                 pin
Cells after synthesis                61,487                      64,582
===================================  ==========================  ==========================

The sections below give release 1.0's figures; the grade's are in the
table above and in its run record.

Views
-----

``make handoff`` copies the views of the last build into
``build/penghu_agg/handoff/`` under the design's name and writes their
SHA-256 sums to ``manifest.sha256``. It then times the final database again
at SS and FF and compares it with the views, and ``compare.rpt`` in the same
folder holds the result. The comparison fails when an arc of the west or east
ports in a Liberty view differs from the block's own timing by more than 2 ps
or 2%, and when a pin, supply shape, size or obstruction of the LEF does not
match the layout. The target rebuilds, as far as their inputs changed, every
stage that the views depend on.

=====================  =====================  ==============================================
View                   File                   Contents
=====================  =====================  ==============================================
Layout                 penghu_agg.gds         Routed and filled layout with the kit's cell
                                              layouts. The ten SRAM cells are empty, because
                                              the kit has no layout for the macro.
Abstract               penghu_agg.lef         ``CLASS BLOCK``, pins and supply pins as
                                              drawn, M1 to M9 obstructed over the die
Timing, slow           penghu_agg_ss.lib      Functional mode at SS, without the tile's
                                              5% derates. Its area attribute (23,669 um2)
                                              is not the die area (43,423 um2).
Timing, fast           penghu_agg_ff.lib      Functional mode at FF
Netlist                penghu_agg.v           Routed netlist with the clock tree and scan
                                              chains, without fill
Parasitics, slow       penghu_agg_ss.spef     Extracted from the routed layout
Parasitics, fast       penghu_agg_ff.spef     The same extraction as the slow file, because
                                              the kit has one set of rules. The two differ
                                              only in their date line.
Constraints            penghu_agg_func.sdc    The tile's own sign-off constraints, one file
                       penghu_agg_shift.sdc   per mode. They source the sign-off command's
                                              helper for the mean clock arrival, so they
                                              time the tile alone and not the chip.
=====================  =====================  ==============================================

The Liberty views model the functional mode only. They were written with the
functional constraints less the driving cell, so ``scan_en`` has no arcs and
shift is timed with the shift constraints below.

======  ==============  ==========================================  ===========================
Corner  Conditions      Models                                      Used for
======  ==============  ==========================================  ===========================
SS      0.63 V, 100 C   ASAP7 7.5-track cells, LVT, RVT and SLVT,   Setup, slow views
                        SS Liberty. SRAM typical view.
FF      0.77 V, 0 C     The same cells, FF Liberty. SRAM typical    Hold, fast views
                        view.
TT      0.70 V, 25 C    The same cells, TT Liberty. SRAM typical    Power, IR drop, clock slew
                        view.
======  ==============  ==========================================  ===========================

The SRAM's typical view (0.70 V, 25 C) is read into every corner, and its arcs
take a derate of 10% early and late in place of a slow and a fast view.

Outline and pins
----------------

==================  ============================================================
Item                Value
==================  ============================================================
Die                 245.16 x 177.12 um, origin at the lower left corner
Core                240.84 x 172.80 um from (2.16, 2.16) um
SRAM row            x = 19.494 to 225.592 um, y = 90.936 to 174.936 um
Pin shapes          0.2 um deep from the die edge, 0.024 um wide on M4 and M5,
                    0.032 um wide on M6 and M7, each on a track of its layer
==================  ============================================================

Positions are pin centres, along y on the west and east edges and along x on
the south edge. The west pins lie at x = 0 to 0.2 um, the east pins at
x = 244.96 to 245.16 um and the south pins at y = 0 to 0.2 um. The buses run
in bit order down the edge, most significant bit at the top, with even bits on
M4 and odd bits on M6. The south pins stand at a pitch of 0.96 um, which the
track grid turns into steps of 0.94 and 0.98 um.

====================  ====  ==========  ========================  =======================
Port                  Edge  Layer       Position, um              Pitch, um
====================  ====  ==========  ========================  =======================
``in_valid``          W     M4          y = 87.756
``in_data[511:0]``    W     M4 even,    y = 3.324 (bit 0) to      0.165 on average, 0.29
                            M6 odd      87.632 (bit 511)          to 0.38 on each layer
``in_ready``          W     M6          y = 3.152
``out_valid``         E     M4          y = 87.756
``out_data[255:0]``   E     M4 even,    y = 3.468 (bit 0) to      0.329 on average, 0.62
                            M6 odd      87.440 (bit 255)          to 0.70 on each layer
``out_ready``         E     M6          y = 3.152
``scan_in[7:0]``      S     M5          x = 106.236 to 119.676    1.92
``scan_out[7:0]``     S     M7          x = 107.216 to 120.656    1.92
``rst_n``             S     M5          x = 121.596
``clk``               S     M7          x = 122.576
``scan_en``           S     M5          x = 123.516
``scan_in[15:8]``     S     M7          x = 124.496 to 137.936    1.92
``scan_out[15:8]``    S     M5          x = 125.436 to 138.876    1.92
====================  ====  ==========  ========================  =======================

Each chain's input and output pins stand side by side (``scan_in[i]`` just
west of ``scan_out[i]``). The positions were read from the routed layout and
agree with the abstract.

Layers and supply
-----------------

======  ==========================================================  =================
Layer   Use in the tile                                             Over the tile
======  ==========================================================  =================
M1, M2  Cell pins, signals, supply rails 0.018 um wide at 0.54 um   Obstructed
M3, M4  Signals, west and east pins on M4, SRAM supply bars on M4   Obstructed
M5      Signals, south pins, supply straps 0.12 um wide at 2.7 um   Obstructed
        (5.4 um over the macros)
M6, M7  Signals, west and east pins on M6, south pins on M7,        Obstructed
        supply via pads
M8      Supply mesh, horizontal, no pins                            Obstructed
M9      Supply mesh, vertical, the supply pins                      Obstructed apart
                                                                    from the pins
Pad     Not used                                                    Free
======  ==========================================================  =================

The abstract obstructs every layer from M1 to M9 across the die up to
y = 176.711 um, so the top can route over the tile only on Pad. No signal net
of the tile is above M7 and no supply shape is above M9.

The supply pins are the M9 straps of the mesh. Each strap is 1.6 um wide, and
each net repeats every 10.8 um, with VDD 2.0 um east of VSS (0.4 um apart
edge to edge). The first VSS strap is centred 4.16 um from the west edge of the
die, which is 2.0 um from the core edge. The top's grid must land on these
straps from above.

====  =====  ======  =========  =========  =========================  =================
Net   Layer  Straps  Width, um  Pitch, um  Centres, x in um             Extent, y in um
====  =====  ======  =========  =========  =========================  =================
VSS   M9     23      1.6        10.8       4.16 + 10.8 k, to 241.76   2.151 to 174.969
VDD   M9     22      1.6        10.8       6.16 + 10.8 k, to 232.96   2.151 to 174.969
====  =====  ======  =========  =========  =========================  =================

Below them, the M8 mesh has 16 straps of each net, 1.6 um wide at 10.8 um,
with VSS centred at y = 4.16 + 10.8 k um and VDD at y = 6.16 + 10.8 k um, from
x = 2.34 to 242.95 um. The IR-drop figure below takes every M9 strap as an
ideal source along its whole length, so the top should join each strap at
several points along its length rather than at one end.

Clock
-----

The clock enters on ``clk`` and drives a buffered register tree routed on M4
to M7, with 33 integrated clock gates. The ten SRAM clock pins hang on a
branch of their own, a BUFx8 below each macro fed by a BUFx12 that taps the
register tree. Each tap was chosen so that the macro's clock leads its latest
launching register at FF by 50 to 65 ps, and by 40 ps at the least. The top
sees only the pin. For the top, the tile is a clock sink whose insertion delay
is the mean clock arrival over its 11,364 flops.

===================================  ==============================================  ===
Item                                 Value                                           Run
===================================  ==============================================  ===
Pin                                  ``clk``, south edge, M7, x = 122.576 um
Pin capacitance                      11.6 fF at SS, 12.1 fF at FF                    09
Driver assumed at every input        BUFx2_ASAP7_75t_R
Period                               1.0 ns in ``func``, 10.0 ns in ``shift``
Uncertainty                          30 ps setup, 8 ps hold, in both modes
Derate                               5% early and late on cells and nets, 10% on
                                     the SRAM arcs
Mean register clock arrival          370.0 ps at SS, 270.7 ps at TT, 214.6 ps at     09
                                     FF
Clock-tree path in the views         133.6 to 372.7 ps at SS, 86.4 to 252.6 ps at    09
                                     FF, least to greatest on the rising edge
Port registers against the mean      42.2 ps at SS, 28.6 ps at TT, 20.9 ps at FF,    09
                                     worst of 1,315, limit 50 ps
Clock slew at register pins, worst   46.5 ps at TT (``u_window.access_half_reg``),   09
                                     limit 60 ps
SRAM clock lead at FF                53.3 to 105.9 ps, least 40 ps                   09
===================================  ==============================================  ===

The port register furthest from the mean is
``u_lanes.g_group[0].g_lane[5].u_lane.sum[19]_reg`` at every corner.

``make sram-lead`` measures the lead on the routed layout with the FF
parasitics, and fails under 40 ps. The lead protects hold on the SRAM inputs,
and hold at FF on every macro input passes in run 09 (estimate). The check
binds the lead over each macro's latest launching register. Over the
earliest one the lead is 30.6 to 68.9 ps in run 09.

The 30 ps setup and 8 ps hold uncertainty is what the tile was closed with,
on internal and port paths alike. Jitter of the chip's clock beyond that
margin is not covered.

Reset
-----

``rst_n`` is active low and synchronous. It is captured in one flop at the
south edge and spread through a register tree, so it acts three cycles after
the pin. ``clk`` must run throughout. ``rst_n`` must be low for at least two
cycles. The testbench applies resets of 1 to 6 cycles in mid-traffic, the
one-cycle ones below that minimum. Count cycle t as the first in which
``rst_n`` is low at the pin and cycle u as the first in which it is high
again. The cycles are those of the Penghu-AGG interface (Reset).

=================================================  ===========
Event                                              Cycle
=================================================  ===========
``rst_n`` first low at the pin                     t
``in_ready`` and ``out_valid`` low                 From t+3 on
Logic behind the ports in reset                    t+3 to u+2
``rst_n`` first high again at the pin              u
First beat can be transferred (``in_ready`` high)  u+3
=================================================  ===========

=============  ==========================================  ====================================
Port           Until t+3 and during reset                  After reset
=============  ==========================================  ====================================
``in_ready``   Works normally until t+2, then low          High at u+3
``in_valid``   A beat accepted before t+3 is lost,         The sender starts again once
               whatever the length of the reset            ``in_ready`` has fallen and risen,
                                                           and the first packet is a CONFIG
                                                           or a FEATURE block
``in_data``    As ``in_valid``                             As ``in_valid``
``out_valid``  Beats before t+3 are valid, then low        Low until a result is ready
``out_data``   Holds the last beat sent until t+2, then    Undefined until the first beat
               undefined
``out_ready``  No beat leaves from t+3 on, whatever its    As in normal operation
               level
``scan_out``   Not defined in functional mode              Not defined in functional mode
=============  ==========================================  ====================================

Only control state is reset. Datapath registers and the SRAMs keep their
contents, and nothing stale is read afterwards.

Port timing
-----------

The tile was closed to the budgets below, which are the time left outside the
tile on each port. Every budget is measured from the clock edge at the
register whose arrival is nearest the tile's mean register clock arrival
(370.0 ps after the pin at SS in run 09). The top's registers at the tile's
ports are therefore expected at the same arrival, and any skew against it
comes out of the top's side of the budget. The minimum delays of 0 ps mean
that input data must not change before that edge and that the top's capture
of an output needs its own hold margin. Every input was driven by
BUFx2_ASAP7_75t_R and every output loaded with 10 fF. The Liberty views carry
the same timing as setup, hold and clock-to-output arcs against ``clk``, so
the top's timing with the views needs no other reference.

============  ===============================  ======  =================  =================
Interface     Ports                            Delay   Function, ps       Shift, ps
============  ===============================  ======  =================  =================
West ingest   ``in_valid``, ``in_data``        Input   450 max, 0 min     5,000 max, 0 min
West ingest   ``in_ready``                     Output  450 max, 0 min     5,000 max, 0 min
East result   ``out_ready``                    Input   550 max, 0 min     5,000 max, 0 min
East result   ``out_valid``, ``out_data``      Output  400 max, 0 min     5,000 max, 0 min
South         ``rst_n``, ``scan_en``,          Input   500 max, 0 min     5,000 max, 0 min
              ``scan_in``
South         ``scan_out``                     Output  500 max, 0 min     5,000 max, 0 min
============  ===============================  ======  =================  =================

In the functional mode ``scan_en`` is held at 0 by case analysis, so the top
must hold it at 0 whenever the tile runs at 1.0 GHz.

Every port is registered inside the tile, and the views hold no
combinational arc through it. Every input enters a buffer at its pin, and
every output is driven by a buffer or an inverter. In the final netlist of
run 09, ``INVx1_ASAP7_75t_R`` drives 216 of the 256 ``out_data`` bits, and
``BUFx2_ASAP7_75t_L`` drives the other 40, ``out_valid`` and ``in_ready``.
The views give each output's delay against its load.

=====================  ===================================================
Port                   Register in the final netlist
=====================  ===================================================
``in_data[i]``         ``u_ingest.g_skid[0].entry_data[i]_reg`` and
                       ``u_ingest.g_skid[1].entry_data[i]_reg``, the two
                       skid-buffer entries
``in_valid``           The skid buffer's control flops, behind two gates
``in_ready``           ``u_ingest.in_ready_reg``
``out_valid``          ``u_output.out_valid_reg``
``out_data[i]``        ``u_output.out_data[i]_reg``
``out_ready``          ``u_output.captured_ready_reg``
``rst_n``              ``u_reset.capture_rst_n_reg``
``scan_in[i]``         Scan input of the first flop of chain i
``scan_out[i]``        Output of the last flop of chain i
=====================  ===================================================

The result stream does not wait for ``out_ready``. When ``out_ready`` is first
low at the pin in cycle t, beats can still leave in cycles t and t+1, and none
leaves from t+2 until ``out_ready`` has been high again (Penghu-AGG interface,
Result stream). The specification's limit is four beats after ``out_ready``
falls. Every register stage that the top adds on ``out_ready`` or on the
result stream between the tile and the downstream buffer adds one beat in
flight, so at most two such stages fit in all.

Scan
----

Every flop is a scan flop (``SDFHx1``), stitched after placement into 16
chains from ``scan_in[i]`` to ``scan_out[i]`` in placement order. The scan
flop has only an inverted output and the chains hold no other inverter, so a
chain of odd length inverts. The lengths were counted in the final netlist
of run 09, and the scan shift simulation of run 09 shifted every chain of the
placed netlist with no wrong bit.

=====  ======================  ======================  =====  ============
Chain  ``scan_in``, x in um    ``scan_out``, x in um   Flops  Output
=====  ======================  ======================  =====  ============
0      106.236 (M5)            107.216 (M7)            710    Not inverted
1      108.156 (M5)            109.136 (M7)            710    Not inverted
2      110.076 (M5)            111.056 (M7)            711    Inverted
3      111.996 (M5)            112.976 (M7)            710    Not inverted
4      113.916 (M5)            114.896 (M7)            710    Not inverted
5      115.836 (M5)            116.816 (M7)            710    Not inverted
6      117.756 (M5)            118.736 (M7)            710    Not inverted
7      119.676 (M5)            120.656 (M7)            711    Inverted
8      124.496 (M7)            125.436 (M5)            710    Not inverted
9      126.416 (M7)            127.356 (M5)            710    Not inverted
10     128.336 (M7)            129.276 (M5)            710    Not inverted
11     130.256 (M7)            131.196 (M5)            711    Inverted
12     132.176 (M7)            133.116 (M5)            710    Not inverted
13     134.096 (M7)            135.036 (M5)            710    Not inverted
14     136.016 (M7)            136.956 (M5)            710    Not inverted
15     137.936 (M7)            138.876 (M5)            711    Inverted
=====  ======================  ======================  =====  ============

The chains hold 11,364 flops in all. They shift at up to 100 MHz on ``clk``
with ``scan_en`` high. ``scan_en`` drives the scan enable of all 11,364 flops
and the test enable of all 33 clock gates through a tree of 216 buffers
(final netlist, run 09), so every gate is open while it is high.

The shift constraints leave ``scan_en`` free. Shift, capture and the enable
network to every scan enable and clock-gate test enable are therefore timed at
the 10 ns test clock, and ``scan_en`` takes the south edge's budget like
``scan_in`` (5,000 ps maximum, 0 ps minimum). Capture is timed only at 10 ns,
and no at-speed capture is signed off. Run 09 was signed off with these
constraints.

=====  ======  ========  ======================================================  ===
Check  Corner  Slack     Worst path in the shift mode                            Run
=====  ======  ========  ======================================================  ===
Setup  SS      +2.66 ns  ``scan_en`` to ``u_window.gather_row[202]_reg/SE``      09
Hold   FF      +9.7 ps   ``u_window.gather_row[217]_reg/QN`` to                  09
                         ``u_lanes.g_group[3].g_lane[3].element[1]_reg/D``
=====  ======  ========  ======================================================  ===

The hold path is the functional mode's worst hold path as well.

Shifting overwrites every flop, the reset and port flops included, so
``in_ready`` and ``out_valid`` toggle with the shifted data. The top must
ignore both streams while ``scan_en`` is high and reset the tile before
functional traffic follows a test.

Power and IR drop
-----------------

Power is taken at TT on the activity of the testbench's workload run (F = 32,
D = 256, no backpressure, 23,727 ns), which sustains 31.27 MACs per cycle. The
activity comes from a simulation without cell delays, so glitch power is left
out. Each SRAM is assumed to take 3 mW on top of what its typical Liberty view
gives.

===============================================  ==========  ===
Part                                             Power, mW   Run
===============================================  ==========  ===
Clock network                                    4.6         09
Sequential cells                                 6.6         09
Combinational cells                              12.7        09
SRAMs, from their Liberty view (estimate)        29.1        09
SRAMs, assumed 3 mW each                         30.0        09
Total (estimate)                                 83.0        09
===============================================  ==========  ===

The total is 1,970 nJ over the run, or about 119 mA from the 0.70 V supply on
average (estimate).

Static drop is taken at TT with that power, each rail fed at the supply
voltage over every one of its M9 straps. The specification's limit is 3% per
rail.

====  ===================  ================================================  ===
Rail  Worst drop           Where, um                                         Run
====  ===================  ================================================  ===
VDD   0.40% (2.79 mV)      ``u_window.u_win_a_hi.u_macro``, (69.27, 133.03)  09
VSS   0.44% (3.05 mV)      ``clkbuf_2_1_0_u_lanes.g_group[2].element_clk``,  09
                           (52.65, 88.02)
====  ===================  ================================================  ===

Both figures are estimates. The drop of the top's grid up to the M9 straps
adds to them, so the chip's budget must be shared between the two levels. If
the chip holds the whole path to the same 3% (21 mV at 0.70 V), the top's grid
may drop at most about 18 mV at the tile's straps while the tile draws its
workload power.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Item
     - Figure
     - Cause
   * - SRAM timing and power views
     - Every path through a macro, the 83.0 mW and the 0.44% (run 09)
     - The kit's macro has a typical view only, with a 10% derate in place of
       SS and FF views.
   * - DRC coverage
     - 0 markers judged in the 90 of 450 windows drawn (run 09)
     - The sign-off deck draws 90 windows, so rules may be broken in the
       others.
   * - SRAM layout
     - Ten empty cells in the GDS (run 09)
     - The kit has no layout for the macro. DRC and LVS took it as a black box
       of its LEF pins.
   * - Liberty views, shift mode
     - No arcs on ``scan_en`` and no shift timing in the views (run 09)
     - The views are written from the functional constraints, which hold
       ``scan_en`` at 0. Shift is covered by the tile's sign-off in the shift
       mode only.
   * - Liberty views, derates
     - Arcs 21 to 27 ps shorter than the block's derated timing at SS, 12 to
       16 ps at FF (run 09)
     - ``write_timing_model`` leaves the 5% derates out, so the views carry
       the tile's nominal timing. The top must add its own derate on the
       views' arcs.
   * - View comparison
     - Every compared arc within 2 ps of the block in run 09 (worst
       ``out_data[50]`` clock-to-output, 1.8 ps early), the LEF matching the
       database and the GDS
     - The ECO of run 09 buffers every output driven from more than 15 um
       away at its pin (40 ``out_data`` bits and ``in_ready``), which removed
       run 08's 6.5 to 9.4 ps on seven ``out_data`` bits. Only the west and
       east ports' setup, hold and clock-to-output arcs are compared.
