# Grade 1200 without hold repair

# Leave every hold path as the tree and routing leave it, to compare setup paths with the
# repaired layout. The SRAM leaves stay where the tree builder put them, since their moves are
# judged on the same margin.
source grades/1200/settings.tcl
set hold_margin -1000
set eco_hold_margin -1000
