# Top settings before the first global placement

source $::env(PNR_HOOKS)/noise_cures.tcl

# Place the spare cells while the standard cells are still free to move around them
source $::env(FLOW_DIR)/spare_cells.tcl
