Run 09b: hand-off views of the release
======================================

``make handoff`` gathered the views of run 09's final database into
``build/penghu_agg/handoff/`` with their SHA-256 manifest and compared them
with the block (``handoff/compare.rpt``, 398 s on 12 threads). Each Liberty
view was written in a session of its own, one corner loaded, from the
functional constraints less the driving cell.

The abstract matched the database and the GDS::

    signal pins: 807 compared by name, direction, use, layer and rectangle
    supply VDD on M9: 22 LEF rectangles, the same 22 straps
    supply VSS on M9: 23 LEF rectangles, the same 23 straps
    GDS shapes outside the obstructions and pins: none on M1 M2 M3 M4 M5 M6 M7 M8 M9
    LEF pin rectangles found as pin shapes of the GDS: 852 of 852

The timing views were compared arc by arc (2,572 arcs a corner) with the
block timed again at the same corner, without derates as the views are
written. The worst arc of each kind, in ps:

===============  ==============  ======  =========  =========  =====  =======
Arc              Port            Edge    Liberty    Block      Diff   Derated
===============  ==============  ======  =========  =========  =====  =======
SS setup         in_data[27]     rise    -144.69    -144.69    0.00   -121.30
SS hold          in_data[473]    fall    194.74     194.74     0.00   218.63
SS clock-to-Q    out_data[50]    rise    495.43     497.26     -1.83  522.13
SS clock-to-Q    out_valid       rise    520.03     520.59     -0.56  546.62
FF setup         out_ready       fall    -114.40    -114.40    0.00   -101.88
FF hold          in_data[206]    fall    133.01     133.01     0.00   147.73
FF clock-to-Q    out_data[50]    rise    282.88     284.69     -1.82  298.93
FF clock-to-Q    out_valid       fall    298.56     299.06     -0.50  314.01
===============  ==============  ======  =========  =========  =====  =======

Every arc lies within the 2 ps tolerance. Run 08's views had seven
``out_data`` bits 6.5 to 9.4 ps early at FF, and the ECO's buffer at the pin
of every output driven from more than 15 um away (40 ``out_data`` bits and
``in_ready`` in run 09) took them to under 2 ps. The views still carry no
derate, and the derated block differs from them by 21 to 27 ps at SS and 12
to 16 ps at FF. Obstructions on the threshold-voltage layers, the GDS's
cut layers and its front-end layers were not compared, nor were arcs of the
south edge's ports.
