Run 06: detailed route and the first whole sign-off
===================================================

Detailed routing of the run 05 database finished on 8 threads in 1 h 52 min,
with a peak of 27.7 GB. It took eight iterations to clear its markers, and
check_antennas found nothing afterwards::

    violations by iteration   22307  3154  2105  91  17  13  13  0
    Total wire length = 662425 um.
    Total number of vias = 761217.
    [INFO FLW-0070] router violations 0, antenna violations 0

Fill, the netlist, the SPEF, the GDS and the LEF and Liberty views followed,
and ``signoff run`` ran whole on that layout, before any engineering change.

=====================================  ==========================
Figure                                 Run 06
=====================================  ==========================
Wire length                            662 mm (M3 206, M4 134)
Vias                                   761,217
Utilization after routing              58.1%
Setup WNS at SS, flow extraction       -17.2 ps (7 endpoints)
Setup WNS at SS, sign-off              -17.2 ps (7 endpoints)
Hold WNS, sign-off                     -3.4 ps at SS, -1.0 ps at FF
Pins over the Liberty slew limit       24 at SS
Clock pin slew at TT                   102.6 ps (one pin)
Port register skew at SS               50.8 ps against 50
Power, workload                        83.0 mW (estimate, 59.2 in the SRAMs)
Static IR drop                         0.33% (2.3 mV)
=====================================  ==========================

Sign-off verdict
----------------

``SIGNOFF FAIL``, with 24 checks passed (bench, coverage, mutants, gate-level
simulation, equivalence, RTL match, structure, crossings, placement, macros,
grid, routing, power, IR drop, LVS, corners, parasitics, constraints and
exceptions among them) and five failed:

* ``drc``: 598 markers of M6.W.2 (an M6 shape over 0.64 um tall) and 190 of
  V7.M7.EN.1 (no M7 enclosure at the ends of a V7 cut), in the 90 of 450
  windows that the deck ran on. Both come from the grid's via stacks between
  the M5 straps and the M8 mesh. pdngen sizes each via of a stack to the
  whole crossing, so the M6 pads are 1.5 um tall and the V7 arrays fill the
  M7 pad to its ends.
* ``slack``: setup at SS on the merge adder (``m2_from_read`` fans out to 768
  bits through four buffers with 90 and 171 ps of wire), and hold on scan
  inputs from the ``scan_in`` ports at both corners. The flow repaired hold
  with a 10 ps margin at global route, and routing took the rest.
* ``clocks``: the ``out_ready`` capture flop hangs at the end of a 100 um
  branch of the port-register tree (102.6 ps slew against 60 at TT), and
  ``out_valid_reg``, behind a leaf buffer on the same net, arrives 50.8 ps
  after the mean (limit 50).
* ``electrical``: 24 pins over the 320 ps slew limit at SS, and seven inputs
  (``in_valid`` and six ``scan_in`` bits) that reach logic with no buffer,
  since scan stitching connects the chain heads to the ports and repair
  removes buffers.
* ``record``: ``runs/signoff.csv`` did not exist yet.

The flow's own extraction gave the same setup WNS as sign-off to 0.1 ps, so
the engineering change repairs on it rather than on sign-off's parasitics.

Fixes
-----

All five go into an ECO stage on the routed database (run 07): the via
arrays of the M5 to M8 stacks are cut down in place to pads that meet both
rules, the long clock branch gets a buffer halfway, the leaf buffer of a
late port register is swapped to SLVT, each bare input gets a buffer, and
slew, setup (5 ps margin) and hold (10 ps) are repaired on the extracted
parasitics before the changed nets are routed again.

The first ECO attempt, with the port buffers only, spent 45 minutes in the
detailed router's first iteration before it was stopped for the complete
set of fixes. The router works through the whole die even when only 500
nets lost their wires.

Not checked
-----------

The DRC deck ran on 90 of the 450 windows, so other windows may hold more
markers of these or other rules. The SRAM timing and power views are
typical only, so every path through a macro and the power figure are
estimates.
