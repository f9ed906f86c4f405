# Port budgets count from the mean clock arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(HOG_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
