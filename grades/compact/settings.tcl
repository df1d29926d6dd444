# Layout settings of the compact derivative, read over flow/settings.tcl

# The derivative is the spare-cell base's function, with the table lock, in a smaller outline
source grades/1200lp-spare/settings.tcl

# Outline
# The die-area limit of 24,388 um2 sets the outline, not a starting utilization. 1.5 times a die
# height of 127.44 um rounds up past the limit, so the die is one width step narrower.
set frozen_die {190.944 127.44}

# Macros
# The reference channel keeps the released width: global route of the trials left it without
# overflow, with its tightest cells below those of the band above the pair.
set reference_channel_width 20.0
# Centred short of the open-row store, the noise tables stood east of their write logic and
# left the inverse transform's buffers crowded beside the store (run 31), so they are centred
# over the open rows as far as the east edge.
set tables_to_core_edge 1

# Power grid
# Every M6 strap pair takes about a sixth of the layer's tracks where the inverse transform's
# buffers overflowed, so the M6 straps are twice as far apart (run 31). The noise tables are 6 um
# tall and take their supply from the M6 straps over them, so the straps are offset to put a
# pair over the tables' rows: without one the drop there reached 7.3% (run 33).
set m6_pitch 8.64
set m6_offset 6.48

# Placement
# The rows start near 62% full, above the released target density.
set place_density 0.68
# With the macros' larger share of the smaller core, placed cells are bounded by the rows.
set placed_utilization_of rows

# Spare islands
# At the base's 20 um pitch the smaller core gets 36 islands and none in the current window's
# channel, so the grid is finer.
set spare_pitch 17.0

# Hold repair
# The router pads endpoints that already meet the hold margin on the estimates, which placed
# about half of the base's hold buffers and moves the count by hundreds with small changes of
# the tree (run 32). The derivative repairs the endpoints that miss it.
set hold_repair_misses_only 1
