# ----------------------------------------------------------------------------
# groute.tcl  Global route, congestion and repair on its wires
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# The bank loop's reserve, where the level keeps one, counts in repair.
if {[info exists bank_reserve]} {
    set ::SDC_BANK_RESERVE $bank_reserve
}
set ::clock_tree_built 1
load_stage hold {slow fast}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The route is kept even with overflow, so that the congestion map can be
# read; detailed routing refuses a route with overflow. The rounds against
# overflow run to their limit: ended early, they stopped while each round
# still halved it.
proc route_overflow {text} {
    set overflow 0
    foreach line [split $text \n] {
        if {[regexp {GRT-9038\] Overflow: ([0-9]+) tracks} $line -> tracks]} {
            set overflow $tracks
        } elseif {[regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> tracks]} {
            set overflow $tracks
        }
    }
    return $overflow
}

tee -variable route_text [list global_route -congestion_report_file $stage_dir/congestion.rpt \
    -allow_congestion -congestion_iterations $route_iterations -verbose]
puts "figure groute_first overflow [route_overflow $route_text]"

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# The tree was balanced on estimated clock wires; on the routed trunks its
# skew grows, so it is evened out first.
repair_clock_tree -max_skew $cts_max_skew
estimate_parasitics -global_routing
report_stage_timing groute_clock

global_route -start_incremental

# On the routed wires the top's deep branches slow down more than the
# trunk to the block pins, so each block is balanced again against the
# top's registers.
if {[info exists block_master]} {
    balance_block_clocks groute slow {estimate_parasitics -global_routing}
}
if {[info exists port_clock_group]} {
    tune_port_clock groute slow {estimate_parasitics -global_routing}
}

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
unset_dont_use [get_lib_cells $hold_cells]
if {[info exists port_flops]} {
    set port_inputs [get_pins -hierarchical $port_flops/D]
    set_false_path -hold -to $port_inputs
    repair_timing -hold -hold_margin $hold_margin
    unset_path_exceptions -hold -to $port_inputs
    repair_timing -hold -hold_margin $port_hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
tee -variable route_text [list global_route -end_incremental \
    -congestion_report_file $stage_dir/congestion.rpt -allow_congestion]
set overflow [route_overflow $route_text]
puts "figure groute overflow $overflow"
write_guides $stage_dir/groute.guide

estimate_parasitics -global_routing
report_stage_timing groute
report_clock_balance groute

save_stage groute
