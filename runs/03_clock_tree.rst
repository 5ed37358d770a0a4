Run 03: clock tree with the SRAM branch
=======================================

The placed database of run 02 (macros upside down) was taken through
``make cts``: a register tree of BUFx8 and BUFx12 cells with clock wires
estimated on M5, the SRAM clock pins on a branch of their own ahead of the
register tree, the SDC sourced again once the tree was built so that port
budgets follow it, setup repair at SS, hold repair at FF with a 10 ps margin,
and detailed placement.

The tree has 1,737 buffers for 11,389 sinks (11,356 flops, 10 macros and the
gates' own pins). At SS the macros' clock arrives at 138 to 243 ps and the
latest flop at 462 ps.

SRAM lead
---------

The lead at FF is the early clock arrival of the launching register less the
macro's late arrival. From ``5_cts_sram.rpt``::

    macro                                lead_latest lead_early  setup_ss   hold_ff
    u_merge.u_mrg_3.u_macro                    59.6       29.6       8.8      49.5
    u_merge.u_mrg_4.u_macro                    59.7       29.9       3.7      33.0
    u_merge.u_mrg_5.u_macro                    56.8       27.7       5.8      34.0
    u_window.u_win_b_lo.u_macro                51.0       30.4     411.6      40.2

Every macro has a lead of 51 to 64 ps at FF against its latest launching
register, above the plan's 40 ps. Against the earliest launching register the
lead is 26 to 44 ps, and hold on every macro input at FF still has at least
33 ps. The merge macros' setup at SS, with the larger lead, has 3.7 to 66 ps;
with the macros upright the same tree had put those paths at -94 ps (run 02).

Timing after repair
-------------------

=============================  ===========  ===========
Figure                         Before       After repair
=============================  ===========  ===========
Setup WNS at SS                -64.1 ps     +2.2 ps
Hold WNS at FF                 -91.7 ps     +9.7 ps
Hold endpoints failing at FF   1,934        0
=============================  ===========  ===========

Setup repair touched 29 endpoints, all at merge macro address pins. Hold repair
inserted 3,891 buffers (+1.2% of cell area), mostly on ``in_data`` into the
skid entries and on scan paths, which the flow's SDC times with ``scan_en``
free.

Misses left
-----------

Four register clock pins have a slew above the ASAP7 limit of 60 ps at TT
(``5_cts_clock_slew.rpt``)::

    register clock pins 11356 at TT, over 60 ps: 4
         109.0  u_output.captured_ready_reg/CLK
         104.7  u_merge.read_row[302]_reg/CLK
          96.4  u_merge.read_row[310]_reg/CLK
          60.1  u_window.access_half_reg/CLK

These are leaves on long branches and must be rebuffered before sign-off.
Setup at SS has only 2.2 ps of margin on the estimated parasitics, so routing
may take it negative; the route run decides whether an ECO is needed.
