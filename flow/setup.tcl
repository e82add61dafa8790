# ----------------------------------------------------------------------------
# setup.tcl  Setup repair behind the clock tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# The constraints are read again behind the tree, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_stage cts {slow fast}

set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design

repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing setup

save_stage setup
