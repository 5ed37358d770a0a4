Run 09: closure, each class fixed at its stage
==============================================

Run 09 is the whole flow again from synthesis, from a clean checkout with an
empty build folder, with the RTL change after the freeze and every class of
fault that runs 06 to 08 showed fixed in the stage that causes it. The ECO
stage is left with the residual repair of setup, hold and slew on extracted
parasitics. It was started with ``make signoff NUM_THREADS=12
RECORD=--record``, which builds every stage and then runs the whole sign-off
and the own checks.

Run 09 reached ``SIGNOFF PASS`` at commit ``33b56c4``, the release commit.
It was built through detailed route with no violation; its first ECO round
stopped on a pin without an access point (DRT-1231), and after two changes
to the ECO stage (commits ``e8201ba`` and ``33b56c4``) both rounds routed
to no violation, each in the third of its route sessions. The run stopped
five times on the way, each recorded below: at the clock tree (an SRAM lead
under 40 ps), at the first ECO round (a variable that the running make had
not read, since its makefiles predated the commit), and three times in that
round's detailed route. The stages through detailed route were kept
across the stops, since their inputs were unchanged by content.

==================================  ============  ====================
Figure                              Run 08        Run 09
==================================  ============  ====================
Setup WNS at SS, placement          +40.4 ps      +72.5 ps
Port-register skew, clock tree      81.8 ps       25.7 ps
Worst clock pin slew, clock tree    169.2 ps      44.2 ps
Setup WNS at SS, global route       +1.0 ps       +7.4 ps
Global-route overflow               0             0
Detailed route                      1 h 52 min,   1 h 10 min,
                                    8 threads     12 threads
Router violations, first iteration  22,307        22,682
Setup WNS at SS, routed             -17.2 ps      +18.6 ps
Hold WNS at FF, routed              -1.4 ps       -1.9 ps
Setup WNS at SS, sign-off           +4.0 ps       +14.9 ps
Hold WNS at FF, sign-off            -0.25 ps      +9.7 ps
Port-register skew, sign-off (SS)   49.8 ps       42.2 ps
Clock pin slew, sign-off (TT)       33.6 ps       46.5 ps
Verdict                             OPEN          PASS
==================================  ============  ====================

The routed figures are timed on each run's own extraction at the start of
its first ECO round. Run 08 kept the placement of run 05 and the route of
run 06, so its column holds their figures.

Power grid
----------

Runs 06 and 07 failed ``drc`` on the grid::

    M6.W.2       598 markers   an M6 shape over 0.64 um tall
    V7.M7.EN.1   190 markers   no M7 enclosure at the ends of a V7 cut

pdngen sizes each via of the M5-to-M8 stacks to the whole crossing of a
0.12 um M5 strap and a 1.6 um M8 strap, so the M6 pads are 1.5 um tall and
the V7 arrays fill their M7 pads to the ends, and it joins the stacked pads
with an M6 patch as tall as the crossing. Run 08 trimmed them in the ECO.
``pdn.tcl`` now cuts the V5 and V6 arrays to eight rows, the V7 arrays by
one row with 11 nm of end enclosure, and the 2,226 M6 patches to 0.6 um,
right after pdngen::

    [INFO FLW-0021] supply via VIA56_20_1_78_78: 20 cut rows to 8
    [INFO FLW-0021] supply via via6_7_120_1600_20_1_78_78: 20 cut rows to 8
    [INFO FLW-0021] supply via via7_8_120_1600_21_1_78_78: 21 cut rows to 20
    [INFO FLW-0021] supply via via7_8_120_424_6_1_78_78: 6 cut rows to 5
    [INFO FLW-0022] 2226 M6 patches cut to 0.6 um

The ECO script holds no grid edit any more.

Hold at FF on a scan hop
------------------------

Run 08 missed hold at FF by 0.25 ps from ``u_merge.read_row[761]_reg/QN`` to
``u_merge.read_row[135]_reg/SI``. The path was not short when the ECO
started. Timed on the routed database of run 06 with its own extraction, it
had +13.3 ps, with 30.4 ps on the SI wire; after the ECO the same wire took
20.2 ps. The ECO had changed another load of the launching flop's net,
which lost its wires and was routed again, shorter. The capture flop hangs
on a leaf of the gated capture tree whose buffer takes 94 ps at FF, so the
hop is clocked 83 ps apart and needs its wire. A larger hold margin was
tried first on run 08's database: at 20 ps the repair wanted 9,017 hold
buffers, since most repaired endpoints sit between 10 and 20 ps, and it was
dropped.

The ECO now runs twice, each round on parasitics extracted from the database
it starts from (``6_3_eco`` and ``6_4_eco``). A check of the two rounds on
run 08's routed database showed the mechanism: the first round left FF hold
at -0.2 ps once extracted, the same class as run 08's miss, and the second
round repaired the 13 endpoints under its 10 ps margin with 13 buffers,
changing 14 cells and 28 nets. A round that changes nothing skips the
router. Endpoints that hold repair leaves under half its margin get a buffer
each, unless their setup slack is under 50 ps.

Port buffers and far clock sinks
--------------------------------

Run 06 left seven inputs (``in_valid`` and six ``scan_in`` bits) and later
``scan_out[5]`` without a buffer, because scan stitching joined the chain
ends to the ports and repair removed buffers. ``port_buffers.tcl`` adds the
missing buffer of each signal port by odb after scan stitching and again at
the end of placement, the clock tree and global route, and in the ECO::

    [INFO FLW-0090] 548 port buffers added: {in_data[0]} {in_data[100]} ...   (scan stitching)
    [INFO FLW-0090] 0 port buffers added:                                       (placement)

They are not marked dont_touch: with that, repair_design stopped on the net
in front of an output's buffer (RSZ-3006).

The tree builder serves a lone register at the die's edge from a leaf buffer
far away. In run 06 the ``out_ready`` capture flop had 102.6 ps of clock
slew and ``out_valid_reg`` came 50.8 ps after the mean, and the ECO of runs
07 and 08 put a buffer halfway and swapped 21 leaf buffers to SLVT. The
clock tree stage now gives the registers of a leaf that are late by 60% of
the 50 ps limit, or over 80% of the slew limit, a copy of their leaf buffer
beside them, fed from the leaf's input or from an ancestor, whichever brings
them nearest the mean. A first version that fed each register's copy from
the ancestor nearest the mean, register by register, overshot to -31 ps on
the ingest skid registers and was replaced. In run 09::

    [INFO FLW-0058] clkbuf_leaf_59_clk_regs, 1 registers: 70.2 ps from the mean and 17.6 ps slew,
                   with a copy on clknet_2_3_0_clk_regs -11.5 ps and 10.7 ps, kept
    [INFO FLW-0058] clkbuf_3_4_0_u_merge.capture_clk, 1 registers: 0.0 ps from the mean and 121.8 ps slew,
                   with a copy on clknet_1_1_0_u_merge.capture_clk 0.0 ps and 9.1 ps, kept
    [INFO FLW-0058] clkbuf_3_7__f_clk_regs, 1 registers: 40.9 ps from the mean and 174.0 ps slew,
                   with a copy on clknet_2_3_0_clk_regs 8.4 ps and 12.4 ps, kept

Port-register skew at the clock tree stage was 25.7 ps at SS, 19.6 ps at TT and 16.7 ps at FF on estimated wires (run 08: 81.8 ps at SS after its clock tree), and the ECO's
port-register rule is gone.

Merge select fan-out
--------------------

The worst setup paths of runs 06 and 08 all started at the M2 select
registers of the merge unit (run 08: +4.0 ps from ``m2_index_reg`` to
``m3_sum[548]_reg``, with 200 ps in three buffer levels to a fan-out of 49).
The selects are now held in one copy per macro pair (commit ``2ff416c``).
``scripts/rtl_equiv.sh`` proved the new RTL equal to the frozen one
(37,121 points, 1,642 s) and failed on two spoiled copies. The testbench,
coverage (99.5% of lines, 99.3% of branches) and mutants were run on it.
Setup WNS at placement rose from +40.7 ps (run 09a, frozen RTL) to
+72.5 ps.

SRAM clock taps
---------------

The first start of run 09 stopped at the clock tree::

    [INFO FLW-0056] sram leads at FF 32.3 53.1 53.7 54.7 55.6 57.2 60.3 61.5 62.6 65.8 ps
    [ERROR FLW-0053] sram clock lead under 40 ps at FF

One macro's feed moved between two taps for all ten rounds, one giving
86.6 ps and the other 32.3 ps. The search now runs twenty rounds, logs the
leads of each, and a feed still under the minimum returns to the best tap
it has tried. That rule takes the largest lead when none lies between the
target and the ceiling, which put ``u_mrg_4`` at 98.1 ps and left its input
setup at +2.4 ps at SS after the clock tree. Preferring the smallest lead
above the minimum would have served better.

Shift mode times scan_en
------------------------

Both sign-off modes held ``scan_en`` by case analysis, so the enable network
and capture were timed only in the flow's SDC. ``constraints/shift.sdc`` now
leaves ``scan_en`` free with the south edge's 5 ns budget, so shift, capture
and the enable network to every SE and TE pin are timed at 10 ns in that
mode. No exception was needed.

Routed timing
-------------

The five worst paths of the routed database, on its own extraction, before
the ECO::

    setup at SS
      +18.6  u_lanes.g_group[1].broadcast_weight[1]_reg -> u_lanes.g_group[1].g_lane[5].u_lane.product[14]_reg
      +22.4  u_lanes.g_group[2].product_first_reg -> u_lanes.g_group[2].g_lane[7].u_lane.sum[18]_reg
      +23.1  u_lanes.g_group[2].product_first_reg -> u_lanes.g_group[2].g_lane[7].u_lane.sum[22]_reg
      +27.6  u_lanes.g_group[1].broadcast_weight[1]_reg -> u_lanes.g_group[1].g_lane[5].u_lane.product[13]_reg
      +27.7  u_merge.m2_from_m4[2]_reg -> u_merge.m3_sum[694]_reg
    hold at FF
      -1.9   scan_in[4] -> u_ingest.g_entry[0].entry_edges[28]_reg
      +2.7   u_window.gather_row[56]_reg -> u_window.gather_row[147]_reg
      +2.8   u_window.gather_row[175]_reg -> u_lanes.g_group[2].g_lane[5].element[7]_reg
      +4.3   scan_in[15] -> u_output.g_queue[4].beat[77]_reg
      +4.3   scan_in[0] -> u_ingest.g_skid[0].entry_data[58]_reg

The merge selects no longer set the worst setup path. The worst is the
lanes' weight broadcast into the multiplier: the weight register drives 42
and 48 loads through two buffers (100 ps), and its clock arrives 38 ps after
the capture flop's. The hold misses are scan inputs and scan hops, which the
first ECO round repaired to its 10 ps margin::

    before   setup at SS    18.6 ps (tns 0.0), hold at SS  -4.1 ps, at FF  -1.9 ps (tns -1.9), 35 slew misses
    repaired setup at SS    18.6 ps (tns 0.0), hold at SS  10.5 ps, at FF  10.0 ps (tns  0.0),  3 slew misses
    [INFO FLW-0101] eco: 345 cells new or changed, 671 nets rerouted

The round buffered 41 outputs at their pins (``in_ready``, most of them
``out_data`` bits), whose drivers stood more than 15 um away.

Stops
-----

The first ECO round stopped before its edits the first time::

    Error: eco.tcl, 98 can't read "::env(PORT_BUFFER_REACH)": no such variable

The make process of the run had read its makefiles before the commit that
added ``PORT_BUFFER_REACH`` to ``flow/finish.mk`` and was pulled into the
checkout while it ran; the script, read later, was new. The run was started
again from the same commit, and every stage up to detailed route was kept,
since their inputs were unchanged by content.

The second time the round's detailed route stopped in its third iteration::

    [ERROR DRT-1231] Pin u_ingest.g_skid\[0\].entry_data\[37\]_reg/D does not have access point

The pin's net was not one the round had touched; the round's new cells
stood beside it. The ECO now tees the router's log, takes the wires off the
nets of the named pin's cell, and routes again, up to four times. In run 09
the second route, in the same session, went 2,649, 959, 939, 489 and then
475 violations, and stayed at 475 for the remaining 60 iterations::

    [INFO FLW-0103] no access to u_ingest.g_skid\[0\].entry_data\[37\]_reg/D, the nets of
                    u_ingest.g_skid[0].entry_data[37]_reg are routed again
    [ERROR FLW-0102] eco route left 475 violations, see build/penghu_agg/reports/6_3_eco_drc.rpt

The first route had gone 2,169 and 486 before it stopped, and the same
round on run 08's database had gone 2,213, 497, 473, 10, 1 and 0, with the
router's guide and stubborn-tile passes after the fourth iteration. The
second route ran optimization passes only, so the router does not start its
schedule afresh in a session where it has already run. The 475 markers
(380 metal spacing, 81 shorts, mostly on M1 and M2) are spread over the whole
die. A detailed route of the failed database in a session of its own, on 12
threads, stood at 152 violations at 70% of its first iteration when it was
stopped.

Commit ``e8201ba`` split the round: ``eco.tcl`` ends after legalization and
incremental global route and writes ``6_3_eco_placed.odb``;
``eco_route.tcl`` routes that database in a session of its own, and
``eco_round.sh`` starts a new session for each pin the router stops on, at
most four, with the stuck pins listed in a file. The round's new and resized
cells were also given one site of padding on either side when legalized.
The first session stopped on the same pin at the same point (2,334 and 487
violations, then DRT-1231 in the third iteration), so the padding did not
reach the cause: none of the round's cells stands within a row of that
register. The second session then stopped on the lookup of the stuck
cell, which the database holds by its name with the escapes::

    [ERROR FLW-0104] no instance u_ingest.g_skid[0].entry_data[37]_reg for the stuck pin ...

Commit ``33b56c4`` looks the cell up by the name as the router prints it,
and takes the wires off its own nets and the signal nets of the cells within
a row and 1 um of it. The round then needed three sessions::

    session 1   2,334   487   DRT-1231 on u_ingest.g_skid[0].entry_data[37]_reg/D
    session 2   2,345   486   DRT-1231 on u_output.out_data[61]_reg/SE         (20 nets cleared)
    session 3   2,525   500   458   3   0                                      (33 more nets cleared)

    0 router violations after 3 route sessions

The third session took 38 minutes and 30.1 GB at its peak; each stopped
session took about 30 minutes to reach its stop. In the router's source
the error is raised when none of a pin's access points lies inside the
route box of the worker that holds the pin's net, and the third iteration is
the first that rips up every net of a worker, including nets the round did
not touch. A pin access run on the round's placed database (``pin_access``,
3 threads, 11.5 minutes) found an access point for every pin (``#stdCellPinNoAp
= 0``), and only two preferred access points differed from those the first
route had stored, both on new cells without wires, so a stale access point
is not the cause either. Why the two pins had none inside their worker's box
was not found; the session retry is what the flow relies on, and each stuck
pin costs a session of about 30 minutes.

Second ECO round
----------------

The second round started from the first round's database with parasitics
extracted from it. The first round's reroute had moved FF hold from its
+10.0 ps estimate to -3.7 ps, the class of run 08's miss, and the second
round repaired it::

    before   setup at SS    15.2 ps (tns 0.0), hold at SS  10.7 ps, at FF  -3.7 ps (tns -3.7), 0 slew misses
    repaired setup at SS    15.2 ps (tns 0.0), hold at SS  10.7 ps, at FF  10.0 ps (tns  0.0), 0 slew misses
    16 cells new or changed, 31 nets rerouted
    0 router violations after 3 route sessions

Its route stopped twice on DRT-1231, on ``u_ingest.g_skid[0].entry_data[47]_reg/SI``
and ``u_ingest.g_skid[0].entry_data[38]_reg/SI`` (47 and 60 nets cleared),
and the third session went 595, 245, 249, 2 and 0. Three of the four stuck
pins of the two rounds are scan flops of the first ingest skid entry near
the west edge, and the fourth an output register near the east edge.

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` on the final database
(``build/penghu_agg/signoff/full``, 1,042 s on 12 threads)::

    SIGNOFF PASS penghu_agg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=61487 die_area_um2=43423 cell_area_um2=9912.7 wire_length_um=6.5457e+05
             power_mw=83.011 period_ns=1 setup_slack_ns=0.01485 hold_slack_ns=0.009715

The lock check is not applicable in the run's checkout, which lies outside
the project's workspace; CI compares the lock. The five worst paths of the
sign-off timing (``scripts/worst_paths.py`` on ``timing/MODE/CORNER``)::

    setup at SS, func
      +14.8  u_merge.m2_from_m4[2]_reg -> u_merge.m3_sum[694]_reg
      +18.6  u_lanes.g_group[1].broadcast_weight[1]_reg -> u_lanes.g_group[1].g_lane[5].u_lane.product[14]_reg
      +23.2  u_lanes.g_group[2].product_first_reg -> u_lanes.g_group[2].g_lane[7].u_lane.sum[18]_reg
      +23.8  u_lanes.g_group[2].product_first_reg -> u_lanes.g_group[2].g_lane[7].u_lane.sum[22]_reg
      +26.1  u_merge.m2_from_m4[2]_reg -> u_merge.m3_sum[669]_reg
    hold at FF, func and shift alike
      +9.7   u_window.gather_row[217]_reg -> u_lanes.g_group[3].g_lane[3].element[1]_reg
      +10.0  u_merge.read_row[525]_reg -> u_merge.read_row[405]_reg
      +10.0  u_merge.u_flush_queue.entry_1_sum[364]_reg -> u_merge.u_flush_queue.entry_1_sum[388]_reg
      +10.0  u_merge.m3_sum[573]_reg -> u_merge.m3_sum[567]_reg
      +10.0  u_ingest.g_entry[3].entry_edges[62]_reg -> u_ingest.g_entry[3].entry_edges[68]_reg
    setup at SS, shift
      +2,660.8  scan_en -> u_window.gather_row[202]_reg   (the enable at the 10 ns shift clock)

The worst setup path is again a replicated merge select, ``m2_from_m4[2]``,
whose copy drives one macro pair's share of the 768 sum bits; it went from
+27.7 ps before the ECO to +14.8 ps after both rounds rerouted nets around
it. The weight broadcast into the multipliers follows at +18.6 ps, unchanged
by the ECO. The hold paths are register-to-register hops that the ECO
rounds repaired to their 10 ps margin; the worst, +9.7 ps, is a window row
bit into a lane's element register, 0.3 ps under the margin after the
second round's reroute and sign-off's own extraction. Both modes show the same hold paths, since the shift mode
times the same capture edges with ``scan_en`` free.

Other figures of the run: hold +11.5 ps at SS and +16.0 ps at TT; setup
+238.1 ps at TT and +287.7 ps at FF; port-register skew 42.2 ps at SS
(``u_lanes.g_group[0].g_lane[5].u_lane.sum[19]_reg``, limit 50), 28.6 ps at TT
and 20.9 ps at FF; worst clock pin slew 46.5 ps at TT
(``u_window.access_half_reg``); static drop 0.40% on VDD and 0.44% on VSS
(estimate); 83.0 mW on the workload, 59.1 mW of it in the SRAMs (estimate);
68,110 cells placed, 9,912.7 um2 of cells, 654,574 um of wire and 754,640
vias; no router violation; ``drc`` found no marker beyond a stock block's
in the 90 of 450 windows it drew.

Own checks
----------

Each own check of ``make signoff`` ran after the sign-off run, each with
its self-test on a spoiled input:

====================  =========================================================  ============================
Check                 Result                                                     Self-test
====================  =========================================================  ============================
check-floorplan       0 misses, 11,364 scan flops, 16.9% SLVT of 61,742 cells    pin moved north, 100% SLVT
                      placed                                                     and a third defect caught
scan-sim              16 chains of 710 or 711 flops, every bit shifted in and    swapped scan inputs and a
                      out, every clock gate open while shifting                  gate's enable caught
reset-x-sim           396 cycles, ``in_ready`` and ``out_valid`` never unknown   missing reset of
                      after reset, 13 of 13 result beats known                   ``out_valid`` caught
timing-final          every enable path met in both modes at SS and FF           400 ps clock caught
                      (``runs/09_enable_paths.rst``)
sram-lead             least lead over the latest launching register 53.3 ps      0.2 pF on ``u_mrg_0``'s
                      (``u_merge.u_mrg_3``), limit 40                            clock pin caught
handoff               every arc within 2 ps, LEF matching                        scaled arc, moved pin caught
                      (``runs/09b_views.rst``)
====================  =========================================================  ============================

The lead over each macro's earliest launching register, which
``make sram-lead`` reports but does not bind, is 30.6 to 68.9 ps, under the
40 ps of the plan on four macros (``u_merge.u_mrg_1`` to ``u_mrg_3`` at 30.6
to 35.4 ps, and ``u_window.u_win_a_hi`` at 35.8 ps). Hold at FF on every
macro input passes at sign-off (estimate).

Release run
-----------

After ``make signoff``, ``signoff run signoff/penghu_agg.toml --release``
ran in the same checkout on the same build (``build/penghu_agg/signoff/release``,
1,860 s on 6 threads beside the own checks)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS penghu_agg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal those of the first run, and ``runs/signoff.csv`` holds
them. This is release 1.0, at commit ``33b56c4``.

Not run
-------

The detailed route and the later stages were not repeated from an empty
build folder at the release commit. A clean checkout of commit ``e8201ba``
rebuilt synthesis to global route, whose input hashes equal the release
commit's, and its ``6_1_grt.odb`` is identical byte for byte to run 09's;
it was stopped at detailed route, because two detailed routes at once do not
fit in the machine's memory. The DRC deck drew 90 of the die's 450 windows.
