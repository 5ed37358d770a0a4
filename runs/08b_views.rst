Run 08b: hand-off views of run 08 compared with the block
=========================================================

The views of the run 08 database are gathered for chip integration by
``make handoff``, which copies them under the design's name into
``handoff/``, writes a SHA-256 manifest and compares the Liberty and LEF views
with the block's own timing and layout (``scripts/compare_views.py``). No flow
stage ran again. The database, netlist, SPEF, GDS and views are those of
run 08, and the Liberty and LEF views were rewritten from that database with
the changed ``views.tcl``.

=========================  ===============================  ==================================
Hand-off file              Source                           Content
=========================  ===============================  ==================================
``penghu_agg.gds``         ``final.gds``                    layout, SRAM cells empty
``penghu_agg.lef``         ``penghu_agg.lef``               abstract, pins and obstructions
``penghu_agg_ss.lib``      ``penghu_agg_ss.lib``            timing view at SS, ``func`` mode
``penghu_agg_ff.lib``      ``penghu_agg_ff.lib``            timing view at FF, ``func`` mode
``penghu_agg.v``           ``final.v``                      netlist without physical cells
``penghu_agg_ss.spef``     ``final_ss.spef``                parasitics, slow corner
``penghu_agg_ff.spef``     ``final_ff.spef``                parasitics, fast corner
``penghu_agg_func.sdc``    ``constraints/func.sdc``         functional mode
``penghu_agg_shift.sdc``   ``constraints/shift.sdc``        shift mode
``manifest.sha256``        written by the target            checksums of the nine files
``compare.rpt``            ``scripts/compare_views.py``     comparison report
=========================  ===============================  ==================================

Liberty views without the driving cell
--------------------------------------

``write_timing_model`` times the block with the constraints' driving cell
(``BUFx2_ASAP7_75t_R`` on every input, ``clk`` included) and writes the
result into every arc. The top adds its own driver as well, so the block's
clock-to-output reads late and hold at the top reads better than flat timing.
The views are written from a copy of ``func.sdc`` with ``set_driving_cell``
dropped, one corner a session. OpenSTA has no command that removes a driving
cell, and a ``set_input_transition 0`` after it changes nothing (the timer
still gave ``clk`` the cell's delay in that test).

The table compares views written from ``func.sdc`` as it stands with the views
written from the copy. The views of run 08 in the build folder were already
written from the copy, and the rerun gave byte-identical Liberty and LEF files.

===============  ======  ==========================================
Arc              Corner  With the driving cell less without, ps
===============  ======  ==========================================
clock-to-output  SS      +46.8 (every ``out_data`` bit) to +48.3
setup            SS      -12.3 to -39.5
hold             SS      +15.5 to +42.8
clock-to-output  FF      +17.9 (every ``out_data`` bit) to +18.7
setup            FF      -4.6 to -14.9
hold             FF      +5.7 to +16.1
===============  ======  ==========================================

The change in clock-to-output is more than the driving cell's own delay. On
the clock path to ``u_ingest.in_ready_reg`` at SS, without derates, the clock
reaches the ``clk`` port 30.5 ps late with a 75.8 ps slew, and that slew
slows the first two clock buffers by 16.8 and 1.0 ps::

    with the driving cell     30.489   30.489 ^ clk (in)
                              37.959   68.448 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
    without                    0.000    0.000 ^ clk (in)
                              21.193   21.193 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)

The clock arrives at the register 48.3 ps later in all, which is exactly the
change of ``in_ready``'s arc, and the path from the register to the port is
the same in both. Setup and hold change by that clock share less the data
port's own driving cell, which is smaller because the input nets are short.

Comparison with the block
-------------------------

For each Liberty view, one openroad session loads the final database with the
SPEF and the Liberty of that corner only, and reads ``func.sdc`` with the
driving cells and port budgets dropped. Every compared input gets an input
delay of 0 and every compared output an output delay of 0. ``write_timing_model``
sets the derates, port delays and external loads aside while it times the
block, so the reference is taken without derates too. The block's figures are:

* setup: the worst path from the port, arrival less the capture clock's
  latency plus the library setup time (the same sum that the timing model
  writes),
* hold: capture latency less arrival plus the library hold time,
* clock-to-output: the latest arrival at the port with the constraints'
  10 fF load.

The Liberty's setup and hold arcs are scalars. Its clock-to-output table is
read at the view's own pin capacitance plus 10 fF, which is the load that
OpenSTA at the top sees (checked on a wrapper netlist: ``in_ready`` read
476.06 ps at 16.598 fF). An arc fails when it differs from the block by more
than 2 ps or 2% of the block's value, whichever is larger. The derated column
is the block with the sign-off derates, given for information only.

Every bit of ``in_data``, ``in_valid``, ``out_ready``, ``out_data``,
``out_valid`` and ``in_ready`` was compared, 2,572 arcs a corner. The table
gives, for each port and edge, the bit that agrees least (ps).

======  ===============  ==============  ====  =========  =========  =======  ========
Corner  Arc              Port            Edge  Liberty    Block      Diff.    Derated
======  ===============  ==============  ====  =========  =========  =======  ========
SS      setup            in_data[482]    fall  -150.97    -150.97    -0.00    -130.09
SS      setup            in_data[458]    rise  -155.64    -155.64    -0.00    -132.25
SS      setup            in_valid        fall  -90.67     -90.67     +0.00    -64.84
SS      setup            in_valid        rise  -75.21     -75.21     -0.00    -48.36
SS      setup            out_ready       fall  -92.98     -92.98     -0.00    -62.69
SS      setup            out_ready       rise  -115.74    -115.74    -0.00    -86.89
SS      hold             in_data[334]    fall  196.10     196.10     +0.00    220.51
SS      hold             in_data[404]    rise  202.05     202.05     -0.00    221.66
SS      hold             in_valid        fall  184.77     183.40     +1.37    206.92
SS      hold             in_valid        rise  182.79     182.60     +0.20    206.16
SS      hold             out_ready       fall  130.65     130.65     +0.00    161.10
SS      hold             out_ready       rise  146.37     146.37     +0.00    175.31
SS      clock-to-output  in_ready        fall  466.23     469.33     -3.11    492.80
SS      clock-to-output  in_ready        rise  476.06     479.74     -3.68    503.72
SS      clock-to-output  out_data[239]   fall  483.63     489.74     -6.10    514.22
SS      clock-to-output  out_data[239]   rise  491.69     498.03     -6.35    522.93
SS      clock-to-output  out_valid       fall  613.42     613.81     -0.38    644.50
SS      clock-to-output  out_valid       rise  611.87     612.38     -0.50    643.00
FF      setup            in_data[325]    fall  -110.86    -110.86    +0.00    -98.97
FF      setup            in_data[328]    rise  -113.11    -113.11    -0.00    -100.98
FF      setup            in_valid        fall  -72.94     -72.94     -0.00    -57.76
FF      setup            in_valid        rise  -69.48     -69.48     +0.00    -53.98
FF      setup            out_ready       fall  -112.01    -112.01    +0.00    -94.65
FF      setup            out_ready       rise  -113.03    -113.03    -0.00    -95.90
FF      hold             in_data[62]     fall  130.34     130.34     +0.00    146.09
FF      hold             in_data[27]     rise  135.14     135.14     +0.00    149.83
FF      hold             in_valid        fall  120.71     120.12     +0.59    134.31
FF      hold             in_valid        rise  125.85     125.81     +0.05    139.72
FF      hold             out_ready       fall  135.11     135.11     -0.00    152.62
FF      hold             out_ready       rise  129.04     129.04     -0.00    146.31
FF      clock-to-output  in_ready        fall  274.57     277.47     -2.90    291.35
FF      clock-to-output  in_ready        rise  276.49     279.71     -3.22    293.69
FF      clock-to-output  out_data[232]   fall  288.93     298.34     -9.40    313.25
FF      clock-to-output  out_data[232]   rise  290.11     299.07     -8.96    314.02
FF      clock-to-output  out_valid       fall  362.56     362.93     -0.37    381.07
FF      clock-to-output  out_valid       rise  364.07     364.55     -0.48    382.78
======  ===============  ==============  ====  =========  =========  =======  ========

The setup arcs agree to 0.01 ps on every bit. The hold arcs of ``in_valid``
differ by up to 1.37 ps because the model is timed without the 10 fF output
loads. With those loads removed from the reference too, the hold arcs of
``in_valid``, ``out_ready`` and ``in_data[0]`` agreed to 0.01 ps.

The comparison fails on 14 clock-to-output arcs at FF, seven ``out_data``
bits between 220 and 239, where the view is 6.5 to 9.4 ps early against a
tolerance of about 6 ps::

    FAIL timing ff clock-to-output out_data[232] fall: liberty 288.93 ps, block 298.34 ps, difference -9.40 ps over 5.97
    compare views: FAIL, 14 failures

The last buffer of each of these bits stands 55 to 66 um from its pin
(``place5877`` at (242.19, 142.56) drives ``out_data[232]`` at y = 79.87 on
the east edge). With the 10 fF load at the far end of that wire, the rising
edge at FF takes 33.8 ps from the buffer to the pin instead of 14.4 ps, and
the buffer 1.1 ps more, 20.5 ps in all. The view adds only what the buffer's
own table gives for 10 fF more at its output (11.6 ps), so it misses the
wire's share. At SS the same bits are 6.1 to 6.4 ps early, inside their
2% tolerance, and 58 arcs at FF and 60 at SS differ by more than 2 ps. An
early clock-to-output makes setup at the top optimistic on these bits by up to
9.4 ps and hold pessimistic. The fix lies in the layout. From run 09 on,
the ECO puts a buffer at the pin of every output driven from more than
15 um away; run 09 did not reach its views, so the fix is not yet compared.
Until then the top should time these bits with the block's netlist and
SPEF, or allow 10 ps.

The views carry no on-chip-variation derate. With the sign-off derates the
block's setup arcs are 19.1 to 30.3 ps larger at SS and 10.9 to 17.4 ps at
FF, and its hold arcs 18.0 to 30.5 ps and 11.4 to 17.5 ps. The top's
``set_timing_derate -cell_delay`` scales the clock-to-output arcs but does
not reach check arcs, so the top's constraints must cover that margin on the
inputs.

The views written with the driving cell fail all 5,144 arcs of the same
comparison, by 4.6 to 47.9 ps.

Abstract
--------

The LEF is read in full, and a statement that the parser does not know (an
antenna attribute, for example) fails the check. Against the final database
and the GDS it agrees on every point::

    size 245.16 x 177.12 um, die 245.16 x 177.12 um at (0, 0)
    signal pins: 807 compared by name, direction, use, layer and rectangle
    supply VDD on M8: 16 straps, no pins, inside the M8 obstruction
    supply VDD on M9: 22 LEF rectangles, the same 22 straps
    supply VSS on M8: 16 straps, no pins, inside the M8 obstruction
    supply VSS on M9: 23 LEF rectangles, the same 23 straps
    routing layers drawn in the GDS: M1 M2 M3 M4 M5 M6 M7 M8 M9
    routing layers obstructed in the LEF: M1 M2 M3 M4 M5 M6 M7 M8 M9
    LEF pin rectangles found as pin shapes of the GDS: 852 of 852

Every GDS shape on M1 to M9 lies inside that layer's obstruction or a pin.
The obstructions cover 0 to 176.711 um in y, 0.409 um short of the die's top
edge, which is where the highest M3 shape ends. The supply
pins are the M9 straps only. The M8 mesh is obstructed and not exported.

Self-test
---------

``make handoff-selftest`` spoils two copies of the hand-off views and passes
only when the comparison fails on each for that reason::

    wrote .../handoff_selftest/liberty/penghu_agg_ss.lib: the clock-to-output rise of out_valid at ss scaled by 1.1
    FAIL timing ss clock-to-output out_valid rise: liberty 673.06 ps, block 612.38 ps, difference +60.68 ps over 12.25
    wrote .../handoff_selftest/lef/penghu_agg.lef: pin in_valid moved 1.08 um north
    FAIL abstract pin in_valid: LEF [('M4', (0, 88824, 200, 88848))] against the database [('M4', (0, 87744, 200, 87768))] (dbu)
    FAIL abstract pins in the GDS: 1 of 852 LEF rectangles have no pin shape: ['in_valid M4']
    selftest: both spoiled views caught

A missing LEF, a LEF with an added ``ANTENNAGATEAREA`` line and a Liberty
file with a stray line each failed as well (exit 1, or a parse error for the
Liberty file read alone).

Three runs of each target on the shared machine took:

=====================================  ==========================
Step, 3 threads                        Time
=====================================  ==========================
Views, one corner a session            51 s each, 1.9 GB
``make handoff``                       5 min 36 s to 7 min 25 s, 1.8 GB
``make handoff-selftest``              6 min 47 s to 10 min 58 s
=====================================  ==========================

Not compared
------------

The comparison covers the six functional ports of the two streams. It does not
compare ``rst_n``, ``scan_en`` and the scan ports, the shift mode (the views
are written in ``func`` mode only), the views' output slew tables, the input
pin capacitances, the clock tree latency arcs of ``clk`` or the area. The
timing model gives clock-to-output at the latest path only, so no early
clock-to-output exists to compare, and its setup and hold arcs are scalars
taken at a zero input slew. The netlist, the SPEF and the SDC files are only
copied and checksummed. In the LEF, the implant obstructions (LVTN to SLVTP)
have no GDS counterpart in the kit's layer map and are not compared, and the
cut layers, which the LEF does not obstruct, are not checked. The SRAM cells
are empty in the GDS, so the layer comparison does not see their own shapes.
