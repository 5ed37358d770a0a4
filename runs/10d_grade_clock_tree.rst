Run 10d: the grade's clock tree stage
=====================================

The grade's first clock tree stage (commit ``1d94dcc``: chain ends beside the
south pins, SRAM lead bounded on both sides, port registers aimed at 36 ps)
did not end. Its late-leaf move for port registers took the leaves of the
late gated domain ``u_ingest.g_skid[0]`` one at a time; each copy loaded the
domain's root, so the leaves not yet moved drifted later (103 to 137 ps from
the mean), and after 26 leaves in 71 minutes on 4 threads the run was
stopped. On a tree built alone, the four window macros' launching registers
(``u_issue.read_address`` and ``u_ingest.row_data``) spread 37.9 ps at FF,
more than the 30 ps between the lead bounds, so the stage would have stopped
on FLW 69 in any case.

A study of the tree on the grade's placement found the cause of the spread.
The tree builder takes the clock gates for macros, clusters them four to a
leaf over up to 168 um, builds each gated net as a tree of its own and lines
the trees up with delay buffers; the gates' clock pins arrived at 200 to
340 ps at SS and the gated domains' mean arrivals spread from 373 to 441 ps.
Branch buffers meant for the rows beside the macro row were pushed away from
them, and one leaf 83 um from its registers gave 101 ps of clock slew at TT.
Leaf fan-out and leaf wires were not the cause (about 8 sinks and 12 um).

The stage now (commit ``43b97cc``) builds the tree without obstruction
awareness and legalizes it, gives every clock gate and every ungated branch
that spreads by more than 30 ps a feed buffer at the tap ahead of the gates
that lines its registers up with one target, copies late port-register
leaves in batches measured again each round, and reports a missed SRAM lead
bound and goes on, since ``make sram-lead`` is the check. Measured on the
grade's placement of run 10b with the grade's chain ends, 6 threads:

=========================================  ==========================  ==========================
Figure                                     Release 1.0's tree commands Grade's stage
=========================================  ==========================  ==========================
Register arrival at SS, late               359.9 to 479.3 ps           331.4 to 422.4 ps
Spread, mean                               119.4 ps, 426.2 ps          90.9 ps, 386.0 ps
Gated domains against the ungated mean     -57.0 to +31.6 ps           -27.3 to +14.1 ps
Port registers, SS / TT / FF               41.8 / 30.7 / 24.5 ps       33.9 / 27.0 / 22.9 ps
Clock pin slew at TT                       139.8 ps, 51 pins over 60   47.9 ps, none over 60
Window macros' launching-register spread   37.9 ps                     11.7 ps
Setup WNS at SS after repair               not run                     +2.4 ps
Hold WNS at FF after repair                not run                     +10.0 ps
Stage time                                 71 min (stopped), 4 threads 13.5 min, 6 threads
=========================================  ==========================  ==========================

The left column is release 1.0's tree commands on the same placement,
measured right after the tree and before the SRAM, port and repair steps,
because the first grade stage had not ended. Repair added 3,711 hold
buffers. Three gated domains stay more than 20 ps off the ungated mean:
``u_lanes.g_slice[5].u_cg_half`` (-27.3 ps) and the flush queue's two gates
(-25.6 and -23.6 ps), whose own registers spread by about 55 ps. After
repair the lead of ``u_merge.u_mrg_5`` over its latest launching register is
72.3 ps, over the 70 ps ceiling; the bounds are checked before repair only.

Release 1.0's clock tree stage run with this ``cts.tcl`` on release 1.0's
``4_2_dpl.odb`` at 12 threads wrote a ``5_cts.odb`` identical byte for byte
to release 1.0's, and so did its ``place_global.tcl`` and ``floorplan.tcl``
for their stages.

Not run here: routing of this tree, and ``make sram-lead`` on a routed
database of the grade.
