# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage scan_swap

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage_timing global_place

save_stage global_place
