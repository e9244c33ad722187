# Timing repair on the routed design

# Take the fillers out, so that repair has room
remove_fillers

# Repair setup and hold on extracted wires, with the 20 ps of setup that the top must keep at SS
# Each round is routed and extracted again, and a round that makes timing worse is taken back. The
# margins cover what extraction at sign-off reads differently from the router's own.
repair_routed_timing -setup_margin 20 -hold_margin 10 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Put the fillers back and save the stage's result in place of the plain copy
# The fill stage drops the platform's filler list, so the settings pass it under a name of their own.
filler_placement $::env(FLOW_FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
