Run 14: the grade's whole sign-off from a clean clone, with the finish stage's SRAM flavour swap and the stall-register report
================================================================================================================================

Commit ``772e75b``, ``make signoff LEVEL=penghu_agg_1g2 NUM_THREADS=12
RECORD=--record`` in a ``git clone`` of the project with an empty build
folder, on a machine that held no earlier result. Against run 13 it adds
three things that change no stage through the second ECO round:

* the finish stage swaps an SRAM clock branch that misses a lead bound to
  other threshold flavours of its cells, after the last route
  (``flow/scripts/sram_trim.tcl``, flavour mode);
* ``make timing-final`` times a third group of endpoints, the data pins of
  the registers loaded under a stall, and in the shift mode counts an
  untimed register pin behind a clock gate as a miss;
* the four-state reset simulation resets for two cycles.

Every stage through the second ECO round gave run 13's figures again, and
the final database draws the same wires: the picture of its signal wires
on M4 to M7 (``scripts/layout_png.py --routed``) is identical byte for byte
to run 13's.

.. image:: 13_final.png
   :alt: signal wires on M4 to M7 of the final layout, the same for runs 13 and 14

Stages
------

==============================  ============  ==========================================
Stage                           Wall time     Result
==============================  ============  ==========================================
Synthesis to detailed place     11 min        64,582 cells after synthesis
Clock tree                      36 min        +36.0 ps setup at SS, +9.6 ps hold at FF
Global route                    4 min         +27.5 / +10.0 ps, no overflow
Detailed route                  46 min        0 violations; router 43 min 15 s, peak
                                              29.4 GB
ECO round 1                     58 min        131 cells new or changed, 255 nets; the
                                              SRAM trim sized ``u_mrg_4`` and
                                              ``u_win_b_lo`` again; 68,718 signal
                                              nets routed again from their guides in
                                              51 min 41 s, 0 violations, peak 29.8 GB
ECO round 2                     58 min        28 cells new or changed, 54 nets; the
                                              trim sized ``u_mrg_0``, ``u_mrg_4`` and
                                              ``u_win_a_lo`` again; 68,943 signal nets
                                              in 51 min 42 s, 0 violations, peak
                                              30.0 GB
Finish, GDS, views              7 min         the flavour swap of one branch (below);
                                              flow's timing on the final parasitics
                                              +24.4 ps setup at SS, +6.7 ps hold at FF
Whole ``signoff run``           16 min        ``SIGNOFF PASS``
Own checks                      24 min        every one passed with its self-test
==============================  ============  ==========================================

From the start of synthesis to the end of the own checks: 4 h 18 min.
CI ran beside its first stages, then release 1.0's stages through global
route, niced, on 12 threads; each in a clone of its own.

Sign-off
--------

The whole ``signoff run`` of ``make signoff`` ended ``SIGNOFF PASS
penghu_agg_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` and wrote its figures to ``runs/signoff.csv``; they are
run 13's but for power, 101.97 mW against 101.965 mW. Then the clone was
pulled to commit ``ab773cf``, which removes the pending row of the SRAM lead
and changes no input of a stage, and ``signoff run
signoff/penghu_agg_1g2.toml --release`` on the same build ended ``SIGNOFF
PASS penghu_agg_1g2: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, the record among them with 17 of 17 items.

=============================================  ===================================
Figure                                         Run 14, routed and extracted
=============================================  ===================================
Setup WNS, ``func``, SS / TT / FF              +24.4 / +118.4 / +153.7 ps
Hold WNS, ``func``, SS / TT / FF               +30.0 / +16.1 / +6.7 ps
Timed endpoints                                66,507
Clock pin slew, TT                             30.4 ps (limit 60)
IR drop, worst rail                            0.50% (estimate)
Power on the workload, TT                      101.97 mW (estimate)
Sustained rate                                 31.27 MACs per cycle
=============================================  ===================================

The worst setup and hold paths are run 13's (``runs/13_grade_signoff.rst``).

Own checks of ``make signoff``, on the same build:

=============================  ======  ===============================================
Check                          Result  Figures
=============================  ======  ===============================================
``check-floorplan``            pass
``scan-sim``                   pass
``reset-x-sim``                pass    reset of two cycles
``timing-final``               pass    enable paths at SS and FF in both modes,
                                       483 stall-register data pins among them
``sram-lead``                  pass    10 macros, least lead over the earliest
                                       register 47.6 ps, most over the latest
                                       66.4 ps
``handoff``                    pass
=============================  ======  ===============================================

Each check's ``-selftest`` passed, that is, each check failed on its
spoiled input.

SRAM clock lead at FF
---------------------

The finish stage read the parasitics extracted from ``6_4_eco.odb``, found
``u_window.u_win_a_lo`` at 56.7 / 70.5 ps over its earliest / latest
launching register, over the 70 ps bound, and swapped its branch: leaf
BUFx8 LVT to RVT, feed BUFx8 LVT to RVT, trim BUFx12 LVT to SLVT, giving
49.1 / 62.8 ps. No other branch was touched. ``make sram-lead`` on
``final.odb`` with ``final_ff.spef`` (estimate, on the macros' typical-only
model):

==========================  ===========  =============  ======
Macro                       Over latest  Over earliest  Spread
==========================  ===========  =============  ======
``u_merge.u_mrg_0``         63.6         55.0           8.6
``u_merge.u_mrg_1``         64.7         50.2           14.4
``u_merge.u_mrg_2``         66.4         53.3           13.1
``u_merge.u_mrg_3``         57.7         51.5           6.2
``u_merge.u_mrg_4``         64.8         57.9           7.0
``u_merge.u_mrg_5``         62.3         55.6           6.7
``u_window.u_win_a_hi``     64.6         49.4           15.3
``u_window.u_win_a_lo``     62.8         49.1           13.7
``u_window.u_win_b_hi``     65.6         50.3           15.3
``u_window.u_win_b_lo``     61.3         47.6           13.7
==========================  ===========  =============  ======

Bounds: at least 40 ps over the earliest, at most 70 ps over the latest.

Enable paths
------------

``make timing-final`` on ``final.odb`` with the extracted SS and FF
parasitics. In each mode it times 53 clock-gate enable pins, the 34,599
data and scan-enable pins of the registers behind the gates, and the 483
data pins of the 71 registers loaded under a stall, which
``flow/scripts/stall_registers.py`` found in the grade's RTL by fan-out from
the stall enables; all 483 were found in the final database. Worst slack
(ps), with the endpoints timed:

=================================  ======  ==============  ==============  ==============  ==============
Group                              Mode    SS setup        SS hold         FF setup        FF hold
=================================  ======  ==============  ==============  ==============  ==============
Clock-gate enables                 func    +175.5, 53      +159.8, 53      +474.1, 53      +81.6, 53
Registers behind clock gates       func    +24.4, 23,066   +30.0, 23,066   +184.1, 23,066  +6.7, 23,066
Registers loaded under a stall     func    +67.5, 483      +50.0, 483      +198.5, 483     +18.9, 483
Clock-gate enables                 shift   +9,342.2, 53    +159.8, 53      +9,640.8, 53    +81.6, 53
Registers behind clock gates       shift   +3,228.5, all   +30.0, all      +3,765.0, all   +6.7, all
Registers loaded under a stall     shift   +4,684.2, 483   +50.0, 483      +4,815.2, 483   +18.9, 483
=================================  ======  ==============  ==============  ==============  ==============

In the functional mode 11,533 of the pins behind the gates are untimed:
the scan-enable pins, which ``scan_en`` held at 0 makes constant, the one
class that the report lets stand untimed. In the shift mode every one of
the 34,599 is timed. The worst stall registers are the ingest's skid count
and edge-queue head at SS setup (``u_ingest.skid_count[1]_reg``, +67.5 ps;
``u_ingest.edge_destination[2]_reg``, +70.7 ps) and the window's half
state and the ``in_ready`` register at FF hold (``u_window.half_state[3]_reg``,
+18.9 ps; ``u_ingest.in_ready_reg``, +22.9 ps).

The self-tests, each on the same final database:

* a 10 ps maximum delay to ``u_issue.current_valid_reg/D`` added to a copy
  of the functional constraints: ``registers loaded under a stall ss max:
  1 failing, 0 untimed; registers loaded under a stall ff max: 1 failing``,
  caught;
* ``scan_en`` held at 1 in a copy of the shift constraints: ``registers
  behind clock gates ss max: 0 failing, 34599 untimed``, caught;
* the period set to 400 ps: every group failing, caught.

Not run
-------

Release 1.0's ``make timing-final`` on a final database of its own was not
run: its stages through global route were rebuilt beside this run (+7.4 ps
setup at SS and +3.1 ps hold at FF, as in run 09), but its detailed route
and ECO rounds need about 30 GB each, as this run's do, so they cannot run
beside them on this machine's 48 GB.
