# Timing repair on the built clock tree

# Time the ports against the propagated clock
# The stage starts from the SDC that the flow wrote at placement, which set the port budgets against
# ideal clocks. Sourcing the project's SDC again with the tree built moves them to the mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the new buffers
repair_timing_helper
detailed_placement
check_placement -verbose
