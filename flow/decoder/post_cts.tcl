# port budgets follow the built tree: read the constraints again before repair
set ::clock_tree_built 1
source $::env(DECODER_SDC)
repair_timing_helper
detailed_placement
