Run 08: ECO round with the supply patches, output buffers and slew margin
=========================================================================

Run 08 is the ECO stage of run 07 again from the routed database of run 06,
with four additions: the M6 DRCFILL patches of the supply via stacks are cut
to the 0.6 um of the new pads (2,226 of them), the halfway clock buffer of
the ``out_ready`` capture flop is SLVT, an output driven by anything but a
buffer or an inverter gets a buffer at its pin (``scan_out[5]``), and the
slew repair works to 90% of the limit (``ECO_SLEW_MARGIN`` = 10).

A first attempt with a 20% slew margin inserted 84 slew buffers, many on the
``scan_en`` tree, and the detailed router stopped in its third iteration with
DRT-1231 (no access point for ``u_merge.m3_sum[148]_reg/SE``). At 10% the
repair inserted 34 buffers on 24 nets, and the round routed clean in 36
minutes on 14 threads::

    violations by iteration   2385  483  465  9  0
    305 cells new or changed, 574 nets rerouted, 0 router violations

.. image:: 08_final.png
   :alt: final layout, cell density under the macro row

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` in 8 minutes on 14 jobs, then
the own checks. DRC, clocks and electrical now pass, which left the pending
rows of run 07 with nothing under them, so that run ended in
``SIGNOFF FAIL``. With those rows removed and the hold miss listed, the
second whole run ended::

    SIGNOFF OPEN penghu_agg (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

One check is open::

    fail hold/func/FF: -0.000246 ns (at least 0), u_merge.read_row[761]_reg/QN to u_merge.read_row[135]_reg/SI
    fail hold/shift/FF: -0.000246 ns (at least 0), the same path

=====================================  ============  ============
Figure                                 Run 07        Run 08
=====================================  ============  ============
Setup WNS at SS                        +5.5 ps       +4.0 ps
Hold WNS at SS                         +9.2 ps       +8.8 ps
Hold WNS at FF                         +0.3 ps       -0.25 ps
Clock pin slew at TT, worst            33.6 ps       33.6 ps
Port register skew at SS               50.1 ps       49.8 ps
Pins over the Liberty slew limit       1             0
Ports without a buffer                 1             0
DRC markers judged                     598           0
LVS                                    pass          pass
Static IR drop                         0.42%         0.42%
Power, workload (estimate)             83.1 mW       83.1 mW
Cell area                              10,069 um2    10,071 um2
Utilization after routing              58.2%         58.2%
SLVT share of cells                    15.6%         15.6%
=====================================  ============  ============

The own checks pass (floorplan, scan shift simulation, four-state reset
simulation and their self-tests, and the enable-path report's self-test),
except the enable-path report itself, which fails on the same hold path,
since ``read_row[135]_reg`` sits behind a clock gate.

The hold miss is one scan hop inside the merge capture register, whose launch
flop is clocked 83 ps before the capture flop at FF. The ECO's hold repair
reported its 10 ps margin met on the wires it estimates for new nets, and the
stage's own slack summary after the repair already read -0.0 ps at FF. Only
the extracted route shows the 0.25 ps. The miss stands in
``signoff/pending``. A larger hold margin in the ECO, or a hold buffer on
that SI pin, is the fix for the next round.

Not checked
-----------

The DRC deck ran on 90 of 450 windows. The SRAM timing and power views are
typical only, so every path through a macro and the power and drop figures
are estimates.
