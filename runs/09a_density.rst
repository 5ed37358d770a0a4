Run 09a: placement density, judged at global route
===================================================

In the picture of run 08 the south fifth of the core holds almost no cells,
while the band under the macro row and the west edge sit at the top of the
density scale. The standard cells fill 40% of the rows, and the placer's
target density of 0.70 lets it pack them into the 57% of the rows nearest
their pins: the macros' M4 pins along the row's south edge, the 512-bit
ingest stream on the west edge and the result stream on the east edge. The
south band has only the reset and scan pins, so nothing draws cells there.

Two runs took the frozen netlist of run 08, with the flow of run 09 (grid cut
at the power-grid stage, port buffers from scan stitching on), from the
floorplan to global route on 4 threads each, one at the target density of
0.70 and one at 0.55, which spreads the cells over about 73% of the rows.

.. image:: 09a_density_70.png
   :alt: placed density at 0.70

.. image:: 09a_density_55.png
   :alt: placed density at 0.55

=====================================  =============  =============
Figure                                 Density 0.70   Density 0.55
=====================================  =============  =============
Legalized HPWL after placement         532,153 um     571,510 um
Setup WNS after placement, SS          +40.7 ps       +10.2 ps
Setup WNS after the clock tree, SS     -0.5 ps        +0.1 ps
Global-route wirelength                784,561 um     831,960 um
Global-route overflow                  0              0
M2 usage                               37.2%          43.5%
M3 usage                               38.3%          43.7%
Setup WNS after global route, SS       +2.6 ps        +0.5 ps
Hold WNS after global route, FF        -3.4 ps        -2.2 ps
=====================================  =============  =============

Spreading costs 7% of wirelength and adds a sixth to the M2 and M3 demand,
with no overflow to remove at either density, and takes 30 ps of setup slack
at placement that the later repairs win back only in part. The dense band
at 0.70 ends with no overflow after global route either. The detailed
route of run 06 started from 22,307 violations at 0.70, but no detailed
route was run at 0.55, so whether the lower peak density would shorten it
was not measured. The tile keeps the density of 0.70.
