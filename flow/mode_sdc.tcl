# Constraints of one mode, written out plain

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDC_DATABASE)

# Read the mode on the routed level
# The port budgets name the register nearest the mean clock arrival, so the tree and its wires are read first.
set ::clock_tree_built 1
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUTPUT)
puts "mode sdc: $::env(SIGNOFF_MODE) written to $::env(SDC_OUTPUT)"
