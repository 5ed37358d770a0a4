Run 05: flow again with the pins along their layers
===================================================

The floorplan script now draws each pin along its layer's direction (run 04),
so the flow ran again from the floorplan on the same netlist and settings.
Every stage up to global route repeated cleanly, and the detailed router got
past pin access.

=====================================  =============  =============
Figure                                 Runs 02 to 04  Run 05
=====================================  =============  =============
Utilization at floorplan               55.82%         55.82%
Setup WNS at SS, placement             +77.2 ps       +40.4 ps
Hold WNS at FF, placement (ideal)      -8.0 ps        -8.7 ps
SRAM leads at FF                       51 to 64 ps    50 to 65 ps
Setup WNS at SS, clock tree            +2.2 ps        +5.6 ps
Hold WNS at FF, clock tree             +9.7 ps        +9.7 ps
Hold buffers                           3,891          3,766
Clock pins over 60 ps at TT            4              1
Global-route overflow                  0              0
Wire length, global route              800 mm         791 mm
Setup WNS at SS, global route          +1.3 ps        +1.0 ps
Hold WNS at FF, global route           +2.1 ps        -36.1 ps
Area, global route                     24,216 um2     24,193 um2
=====================================  =============  =============

The placed setup slack moved from +77.2 to +40.4 ps with nothing but the pin
shapes changed, so placement is sensitive to small changes at this density;
both runs meet the 5% target of the period with room. The clock tree's setup
repair again worked only on merge macro address pins (50 endpoints at -115 ps
before repair).

The one clock pin still over the slew limit is the ``out_ready`` capture flop
at the east edge::

    register clock pins 11356 at TT, over 60 ps: 1
         169.2  u_output.captured_ready_reg/CLK

The hold miss after global route is one scan path inside the merge capture
register (``u_merge.read_row[*]`` QN to the next SI), left by the repair that
runs after global route, which repairs setup only.

Detailed route
--------------

Pin access now completes with no pin left without an access point::

    #stdCellPinNoAp        = 0
    #macroNoAp             = 0
    [INFO DRT-0166] Complete pin access.

Detailed routing was running on 8 threads when this record was written; its
result, the fill, the GDS and the sign-off run belong to the next run.
