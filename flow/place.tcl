# ----------------------------------------------------------------------------
# place.tcl  Design repair and detailed placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# scan_en is held by case analysis in both modes, and a constant net gets
# no slew repair. It is left free here so that its tree meets the slew
# limit at every clock gate and scan flop, and its own paths stay untimed.
set ::SDC_SCAN_EN_FREE 1
load_stage scan_stitch
set_false_path -from [get_ports $scan_enable]

# Port buffers
if {[info exists port_buffer_cell]} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}

# The new scan ports' buffers and the scan_en tree are sized and buffered
# here with every other net over its slew, load or fanout limit.
set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/place.drv.rpt

save_stage place
