Runs
====

Each run that decided something has a record beside this table.

=====  =============================  ================  ==========  ==========  ===========  ==========  =======  ============
Run    Change                         Stage reached     WNS, ps     TNS, ps     Hold, ps     Overflow    DRC      Area, um2
=====  =============================  ================  ==========  ==========  ===========  ==========  =======  ============
01     First synthesis                synthesis         +221.6      0           n/a          n/a         n/a      8,258 cells
02a    Macros upright                 detailed place    +9.8        0           -9.0 (FF)    0 (est.)    n/a      23,528
02b    Macros upside down             detailed place    +77.2       0           -8.0 (FF)    not run     n/a      23,561
03     Clock tree, SRAM branch        clock tree        +2.2        0           +9.7 (FF)    not run     n/a      24,182
04     Global route                   global route      +1.3        0           +2.1 (FF)    0           n/a      24,216
04     Detailed route                 stopped (pins)    n/a         n/a         n/a          n/a         n/a      n/a
05     Pins along their layers        placement         +40.4       0           -8.7 (FF)    n/a         n/a      23,549
05                                    clock tree        +5.6        0           +9.7 (FF)    n/a         n/a      24,163
05                                    global route      +1.0        0           -36.1 (FF)   0           n/a      24,193
06     Detailed route, sign-off       sign-off run      -17.2       -44.0       -3.4 (SS)    0           788      24,095
07     ECO on the routed database     sign-off run      +5.5        0           +0.3 (FF)    0           598      24,113
08     ECO with supply patches        sign-off run      +4.0        0           -0.25 (FF)   0           0        24,116
08b    Views compared                 hand-off          n/a         n/a         n/a          n/a         n/a      n/a
09a    Density 0.70, frozen RTL       global route      +2.6        0           -3.4 (FF)    0           n/a      n/a
09a    Density 0.55, frozen RTL       global route      +0.5        0           -2.2 (FF)    0           n/a      n/a
09     Closure, clean checkout        placement         +72.5       0           -6.6 (FF)    n/a         n/a      23,384
09                                    clock tree        +2.4        0           +9.9 (FF)    n/a         n/a      23,994
09                                    global route      +7.4        0           +3.1 (FF)    0           n/a      24,029
09                                    detailed route    +18.6       0           -1.9 (FF)    0           0 (r)    24,029
09                                    ECO round 1       +18.6       0           +10.0 (FF)   n/a         475 (r)  n/a
09                                    ECO round 1 (s)   +18.6       0           +10.0 (FF)   n/a         0 (r)    n/a
09                                    ECO round 2       +15.2       0           +10.0 (FF)   n/a         0 (r)    n/a
09     Release 1.0                    sign-off run      +14.9       0           +9.7 (FF)    0           0        23,957
09b    Views of the release           hand-off          n/a         n/a         n/a          n/a         n/a      n/a
=====  =============================  ================  ==========  ==========  ===========  ==========  =======  ============

WNS and TNS are setup at SS; hold is at FF, with ideal clocks before the
clock tree and propagated clocks from run 03 on, and the worse of SS and FF
from run 06 on, where the figures are sign-off's on extracted parasitics.
DRC counts the markers that sign-off judges, in the windows it ran, and
(r) the detailed router's own count. Area is cells, taps and macros at that
stage. The detailed-route row of run 09 is timed on its own extraction at
the start of the first ECO round, and its ECO rows on each round's estimate
after repair. The first round's route failed with 475 violations in the
same session; (s) is the same round routed in sessions of its own (commit
``33b56c4``), which the release run used.

1.2 GHz grade
-------------

Runs from 10 on are of the level ``penghu_agg_1g2`` (833.3 ps), with the same
columns.

=====  =============================  ================  ==========  ==========  ===========  ==========  =======  ============
Run    Change                         Stage reached     WNS, ps     TNS, ps     Hold, ps     Overflow    DRC      Area, um2
=====  =============================  ================  ==========  ==========  ===========  ==========  =======  ============
10a    Release 1.0 timed at 833.3 ps  timing only       -151.9      n/a         not timed    n/a         n/a      23,957
10b    Release RTL, grade settings    detailed place    +1.1        0           -6.9 (FF)    n/a         n/a      23,550
10b    Grade RTL                      synthesis         n/a         n/a         n/a          n/a         n/a      8,965 cells
10b    Grade RTL                      detailed place    +2.4        0           -0.7 (FF)    n/a         n/a      24,191
10c    Release 1.0's clock tree       clock tree        +0.3        0           +9.7 (FF)    n/a         n/a      24,863
10c                                   global route      +6.9        0           +9.8 (FF)    0           n/a      24,889
10c                                   sign-off run      -4.0        -6.9        -12.6 (SS)   0           0        24,889
10d    Grade clock tree stage         clock tree        +2.4        0           +10.0 (FF)   n/a         n/a      n/a
10e    Grade flow, blockages          detailed place    +48.8       0           -1.2 (FF)    n/a         n/a      24,153
10e                                   clock tree        +39.0       0           +9.7 (FF)    n/a         n/a      24,712
10e                                   global route      +3.0        0           +10.0 (FF)   0           n/a      24,726
10f    CONFIG row count per entry     detailed place    +86.1       0           -1.2 (FF)    n/a         n/a      n/a
10f                                   clock tree        +38.9       0           +9.6 (FF)    n/a         n/a      n/a
10f                                   global route      +22.1       0           +10.0 (FF)   0           n/a      24,722
10g    Tap search after a delay       clock tree        +40.4       0           +9.6 (FF)    n/a         n/a      n/a
10g                                   global route      +20.7       0           +10.0 (FF)   0           n/a      24,722
11     SRAM branch trim               clock tree        +41.4       0           +9.6 (FF)    n/a         n/a      n/a
11                                    global route      +2.3        0           +10.0 (FF)   0           n/a      24,722
11                                    detailed route    +43.1       0           +1.5 (FF)    0           0 (r)    24,722
12     Launch copies, trim buffers    clock tree        +36.0       0           +9.6 (FF)    n/a         n/a      n/a
12                                    global route      +27.5       0           +10.0 (FF)   0           n/a      n/a
12                                    detailed route    +26.7       0           +3.0 (FF)    0           0 (r)    n/a
12                                    ECO round 1       +26.7       0           +10.0 (FF)   n/a         failed   n/a
13     ECO routes from guides         clock tree        +36.0       0           +9.6 (FF)    n/a         n/a      n/a
13                                    global route      +27.5       0           +10.0 (FF)   0           n/a      n/a
13                                    detailed route    +26.7       0           +3.0 (FF)    0           0 (r)    n/a
13                                    ECO round 1       +32.9       0           +9.0 (FF)    n/a         0 (r)    n/a
13                                    ECO round 2       +24.4       0           +6.7 (FF)    n/a         0 (r)    n/a
13     First grade sign-off           sign-off run      +24.4       0           +6.7 (FF)    0           0        24,643
14     Clean clone, flavour swap      global route      +27.5       0           +10.0 (FF)   0           n/a      n/a
14                                    ECO round 2       +24.4       0           +6.7 (FF)    n/a         0 (r)    n/a
14     Grade sign-off, clean clone    sign-off run      +24.4       0           +6.7 (FF)    0           0        24,643
=====  =============================  ================  ==========  ==========  ===========  ==========  =======  ============

Run 10a's WNS is on release 1.0's extracted parasitics with propagated
clocks; its TNS was not summed. Run 10b's placements have ideal clocks. Runs
10c to 10g are timed with the flow's constraints on placement and
global-route estimates, except run 10c's sign-off row, which is sign-off's
on extracted parasitics. Run 11's detailed-route row is the flow's own
timing on the routed layout's extracted parasitics, before any ECO round.
Run 13's ECO rows are each round's result after its route, as the next
stage read it on extracted parasitics (round 2's from the finish stage).
Run 14 repeated run 13 from an empty build folder in a clean clone, with
the finish stage's swap of an SRAM branch to other threshold flavours; its
stages through the second ECO round gave run 13's figures.
