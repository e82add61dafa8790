# ----------------------------------------------------------------------------
# setup.tcl  Setup repair behind the clock tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# The constraints are read again behind the tree, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1

# scan_en is held by case analysis in both modes, and a constant net gets
# no slew repair. It is left free here so that its tree meets the slew
# limit at every clock gate and scan flop, and its own paths stay untimed.
# The bank loop's reserve, where the level keeps one, counts in repair.
if {[info exists bank_reserve]} {
    set ::SDC_BANK_RESERVE $bank_reserve
}
set ::SDC_SCAN_EN_FREE 1
load_stage cts {slow fast}
set_false_path -from [get_ports $scan_enable]

set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design

repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing setup

save_stage setup
