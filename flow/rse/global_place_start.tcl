# Top settings before the first global placement

source $::env(PNR_HOOKS)/noise_cures.tcl

# Place the spare cells while the standard cells are still free to move around them
# The flow sources this hook inside a procedure, and the spare-cell script keeps its tables in global
# variables, so it runs at the global level.
uplevel #0 [list source $::env(FLOW_DIR)/spare_cells.tcl]
