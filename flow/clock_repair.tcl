# Timing repair on the built clock tree

# Hang the memories on the register tree
set ::clock_tree_built 1
foreach clock [all_clocks] {
    set_propagated_clock $clock
    mark_clock_network [clock_source_net $clock] 0
}
attach_memory_clocks

# Balance the trunk's taps
if {[llength [info commands balance_taps]]} {
    balance_taps
}

# Keep the repair steps off the clock networks
foreach clock [all_clocks] {
    mark_clock_network [clock_source_net $clock] 1
}

# Time the ports against the propagated clock
# The stage starts from the SDC that the flow wrote at placement, which set the port budgets against
# ideal clocks. Sourcing the project's SDC again with the tree built moves them to the mean arrival.
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the new buffers
repair_timing_helper
detailed_placement
check_placement -verbose
