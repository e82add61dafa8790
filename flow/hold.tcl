# ----------------------------------------------------------------------------
# hold.tcl  Hold repair at the fast corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# scan_en stays free here, so that the shift paths from scan output to
# scan input get hold repair as well as the functional ones. scan_en
# itself is static in both modes, so its own paths are left untimed in
# this stage alone; the constraints time it by mode.
set ::clock_tree_built 1
set ::SDC_SCAN_EN_FREE 1
load_stage setup {slow fast}
set_false_path -from [get_ports $scan_enable]

# The record inputs get their hold padding at the global route, on the
# routed clock (groute.tcl).
if {[info exists port_flops]} {
    set_false_path -hold -to [get_pins -hierarchical $port_flops/D]
}

# The hold buffers of the kit give more delay for their area than plain
# buffers, which the general list bars.
unset_dont_use [get_lib_cells $hold_cells]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement

# SRAM inputs at the fast corner, where the SRAM clock lead is smallest.
set sram_inputs {}
foreach sram [insts_of_master $sram_master] {
    foreach pin {ce_in we_in addr_in* wd_in*} {
        set sram_inputs [concat $sram_inputs [get_pins [$sram getName]/$pin]]
    }
}
report_checks -path_delay min -to $sram_inputs -corner fast -group_path_count 10 \
    -format full_clock_expanded > $stage_dir/sram_hold.rpt
foreach path [find_timing_paths -path_delay min -to $sram_inputs -corner fast -group_path_count 1] {
    puts "figure hold sram_input_hold_ff [format %.1f [get_property $path slack]]"
}

report_stage_timing hold

save_stage hold
