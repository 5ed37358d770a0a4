Run 04: global route and the first detailed-route attempt
=========================================================

The clock-tree database of run 03 was taken through ``make route``.

Global route
------------

Signals were limited to M1 to M7 and clocks to M4 to M7. The router needed 13
extra iterations to clear the overflow and ended with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              505143        187743           37.17%             0 /  0 /  0
    M3              896772        346340           38.62%             0 /  0 /  0
    M4              777084        221075           28.45%             0 /  0 /  0
    Total          5229374       1160209           22.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 799657 um

No antenna violation was found. Repair on the global-route parasitics fixed 20
slew violations with 27 buffers. Timing on global-route parasitics::

    setup at SS  worst slack      1.3 ps  tns        0.0 ps
    hold at FF   worst slack      2.1 ps  tns        0.0 ps

Detailed route: pin access
--------------------------

The detailed router stopped before its first iteration::

    [ERROR DRT-0074] No access point for PIN/out_data[89].
    ...
    [ERROR DRT-0074] No access point for PIN/out_ready.

All 772 west and east pins failed, and none of the south pins. The floorplan
script drew every pin 0.2 um long across its layer's direction: on the
horizontal M4 and M6 the west and east pins stood upright, one wire wide in x
and 0.2 um tall, so each covered several tracks and gave the router no legal
way in. The south pins, on the vertical M5 and M7, had the right shape by
chance.

Fix: ``pin_size`` in ``flow/scripts/floorplan.tcl`` now draws a pin along its
layer's direction, 0.2 um long and one wire wide. The change moves no pin
centre, but it changes the floorplan, so the flow runs again from the
floorplan stage.

Not done in this run
--------------------

Detailed routing, fill, the GDS, the final netlist and parasitics, and the
whole sign-off run. A trial detailed route of an earlier placement, with its
pins reshaped by hand, was still in its first iteration after 50 minutes on
8 threads with about 11,000 violations, so a full detailed route is expected
to take several hours at this size.
