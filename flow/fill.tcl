# ----------------------------------------------------------------------------
# fill.tcl  Filler cells in every row
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage antenna

# Every gap of every row gets a filler, taps stay; decaps are left out,
# since after routing they can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts "figure fill fillers $fillers"

save_stage fill
