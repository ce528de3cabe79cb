# Port budgets count from the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(TICAL_FLOW_SDC)
repair_timing_helper
detailed_placement
