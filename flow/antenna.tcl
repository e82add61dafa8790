# ----------------------------------------------------------------------------
# antenna.tcl  Antenna check on the routed wires
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage droute

# The technology LEF of the kit states no antenna rules, so the check has
# nothing to find; it stays in the flow for a kit or a LEF that has them.
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
puts "figure antenna violations $violations"
if {$violations > 0} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $stage_dir/antenna.drc.rpt -verbose 1
    set violations [check_antennas -report_file $stage_dir/antenna_after.rpt]
    puts "figure antenna violations_after_repair $violations"
}

save_stage antenna
