# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC)

repair_timing_helper
detailed_placement
