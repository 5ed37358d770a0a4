Run 02: first floorplan and placement
=====================================

The synthesized netlist of run 01 was taken through ``make place``: floorplan
with the macro row, pins and taps, scan swap, power grid, timing-driven global
placement with scan stitching, repair and detailed placement. Timing is at SS
for setup and FF for hold, with placement parasitics, ideal clocks, 5% derate,
10% on the SRAMs and 30 ps of setup uncertainty, in the functional mode.

Outline
-------

``scripts/outline.py`` sized the core from run 01 at 56% and 1.4:1: 240.84 x
172.80 um (41,617 um2), with a die margin of 2.16 um, so the die is 245.16 x
177.12 um. The plan's 233 x 167 um core was too small for 61,500 cells and
11,356 flops. At the floorplan, with scan flops and taps, utilization is
55.82% and the aspect ratio 1.394. The macro row has five channels of
6.986 um and four gaps of 0.992 um, and no placement rows.

First try: macros upright
-------------------------

With the macros upright (``MY`` and ``R0``), the read data pins faced the logic
band and the address, enable and clock pins sat 78 to 84 um up each pin edge.
Setup met with little margin, and every one of the worst paths ended at a merge
macro's enable or address::

    worst slack max 9.84
    u_merge.u_mrg_5.u_macro/ce_in (fakeram_256x128)  920.00  910.16    9.84 (MET)
    u_merge.u_mrg_4.u_macro/ce_in (fakeram_256x128)  920.00  909.21   10.79 (MET)
    u_merge.u_mrg_5.u_macro/addr_in[6] (fakeram_256x128)  920.00  873.32   46.68 (MET)

The path from the flush-queue head through the row compare to the port select
took 415 ps, and the remaining 495 ps were buffers and wire up the channels to
the six enable pins (347 ps of slew at the pin). A trial clock tree on this
placement, with the SRAM branch 60 ps ahead as the plan asks, took the same
paths to -94 ps.

Fix: macros upside down
-----------------------

The read data has about 600 ps to spare (240 ps access, then one register), so
the far end of the pin edge costs nothing there. The macros were turned
``R180`` and ``MX``, which keeps the pins facing in pairs and puts address,
enable, write and clock next to the band. Turned over, the pins sit half an M4
pitch off the tracks, so the row stands 0.024 um below the core top.

==========================  ============  =============
Figure                      Upright       Upside down
==========================  ============  =============
Setup WNS at SS             +9.8 ps       +77.2 ps
Setup TNS at SS             0             0
Hold WNS at FF (ideal)      -9.0 ps       -8.0 ps
Utilization at floorplan    55.99%        55.82%
Area after repair           57%           57% (23,561 um2)
==========================  ============  =============

The worst setup path is now inside the lanes (the run's first flag to the 24-bit
accumulator)::

    4_2_dpl.odb, mode func, corner ss, placement parasitics
    setup  worst slack     77.2 ps  wns      0.0 ps  tns        0.0 ps  failing endpoints 0
    hold   worst slack     -4.3 ps  wns     -4.3 ps  tns    -1038.1 ps  failing endpoints 462

Hold at FF fails by up to 8 ps on ``rst_n`` and ``in_data`` into their first
flops with ideal clocks; it is repaired after the clock tree. Every clock-gate
enable meets setup at SS with at least 504 ps.

Scan and checks
---------------

All 11,356 flops are scan flops. The 16 chains hold 709 or 710 flops each, with
33 crossings between clock-gate domains. Global placement now stops when the SDC
names an object that is not in the design, and when an endpoint is unconstrained
after stitching; both checks were seen to fail on a spoiled SDC (an unknown port,
and ``in_ready`` without an output delay). ``make check-floorplan`` reports no
miss, and its self-test catches a moved macro and a pin on the north edge. The
early sign-off run on ``4_2_dpl.odb`` passes lock, placement (taps), sdc,
constrained and exceptions.

Not checked here
----------------

Global-route overflow was estimated only on the upright placement (0 overflow,
M3 at 33% usage). The static drop estimate of 1.5% (VDD) and 1.6% (VSS) on the
upright placement used 20% input activity and 3 mW for each SRAM, not the
workload; it is an estimate resting on the SRAMs' typical-only power figure.
