# 1.2 GHz grade
# Release 1.0's settings in flow/config.mk and the stage files stand, and
# this file changes only what the grade needs. The top module, and so the
# cell name of every view, stays penghu_agg.

# clock and constraints
# test mode keeps its 10 ns clock and shares release 1.0's constraints.
export CLOCK_PERIOD = 833.3
export FUNC_SDC     = constraints/penghu_agg_1g2/func.sdc
export SDC_FILE     = constraints/penghu_agg_1g2/flow.sdc

# scan chain ends
# In functional mode scan_out keeps a 500 ps output budget and sign-off
# holds the registers of both scan ports to the mean clock arrival, so the
# first and the last flop of every chain stand beside the south pins, at
# most this far from their pin (um).
export SCAN_END_REACH = 40

# sram clock lead
# The lead at FF over each macro's earliest launching register sets hold and
# the lead over its latest sets setup at SS, so both are bounded (ps). The
# clock tree steers the middle of the two to the target.
export SRAM_LEAD_EARLIEST_MIN = 40
export SRAM_LEAD_LATEST_MAX   = 70
export SRAM_LEAD_MIDDLE       = 55

# Taps stand a tree stage apart, so each branch has a trim buffer between
# its feed and its leaf, and a branch still off the middle is set by the
# sizes of its trim buffer and feed, from these cells (the feed from the
# strong ones only). The launching registers of a macro that come later
# than SRAM_LAUNCH_SPREAD after its earliest are clocked from higher up the
# tree (ps).
export SRAM_TRIM_CELLS    = $(foreach size,12 8 6f 4 3 2,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT))
export SRAM_FEED_CELLS    = $(foreach size,12 8 6f,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT))
export SRAM_LAUNCH_SPREAD = 12

# port registers
# Sign-off holds the registers of scan_in and scan_out to the mean arrival
# in functional mode, so only scan_en, held there, is left out. The clock
# tree aims at 36 ps against the limit of 5% of the period, 41.7 ps, to
# leave room for routing.
export PORT_REGISTER_SKIP = scan_en
export PORT_SKEW_TARGET   = 36

# Late leaves are copied together and their taps moved up the tree for at
# most this many rounds, each measured afresh.
export LEAF_COPY_ROUNDS = 4

# floorplan check
# The grade keeps release 1.0's core of 240.84 x 172.80 um, and its added
# pipeline registers take the utilization from 56% to about 57 to 58%. The
# check holds it to a ceiling instead of the target. At 59% the placer needs
# a density of about 0.54 (0.51 at 56% in release 1.0), under PLACE_DENSITY.
export UTILIZATION_CEILING        = 59
export UTILIZATION_CEILING_REASON = the outline is fixed so that the tile drops into the chip floorplan unchanged

# clock tree
# The tree builder takes the clock gates for macros and balances the gated
# trees only loosely. Each gate, and each ungated branch spreading over the
# bar (ps), is fed from the tree ahead of the gates at a tap within the
# reach (um), chosen to line its registers up with the others.
export CTS_IGNORE_OBSTRUCTIONS = 1
export CLOCK_GATE_FEED_REACH   = 120
export CLOCK_BRANCH_SPREAD     = 30

# placement
# Global placement stays out of the rows beside the macro row, where run 10c
# found lane slice 4 split between the west and the east ends of the die.
export MACRO_SIDE_SOFT_BLOCKAGE = 1
