# ----------------------------------------------------------------------------
# place.tcl  Design repair and detailed placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# scan_en is held by case analysis in both modes, and a constant net gets
# no slew repair. It is left free here so that its tree meets the slew
# limit at every clock gate and scan flop, and its own paths stay untimed.
set ::SDC_SCAN_EN_FREE 1
load_stage scan_stitch
set block [ord::get_db_block]
set_false_path -from [get_ports $scan_enable]

# Port buffers
if {[info exists port_buffer_cell]} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}

# Record input flops at their pins
#
# Each record input's first flop, its port buffer and its hold cells go
# in the pin's row at the edge, so the path's delay is the cells' and not
# a wire's. The hold cells are chosen by design for the record-input
# window (runs record 016) and kept from repair.
if {[info exists port_flops]} {
    unset_dont_use [get_lib_cells $port_hold_cells]
    set placed 0
    set port_buffers {}
    foreach flop [get_cells -hierarchical $port_flops] {
        set d [get_pins [get_full_name $flop]/D]
        set driver [get_pins -of_objects [get_nets -of_objects $d] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "[get_full_name $flop]: no single driver on its D input"
        }
        set buffer [get_cells -of_objects $driver]
        set port [get_ports -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
        if {[llength $port] != 1} {
            error "[get_full_name $flop]: D is not driven by a port buffer"
        }
        set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x [dbu_to_um [$box xMax]]
        foreach cell $port_hold_cells {
            insert_buffer -buffer_cell $cell -load_pins $d \
                -location [list [expr {$x + $port_flop_offset}] $y] \
                -buffer_name port_hold -net_name port_hold
        }
        place_inst -name [get_full_name $buffer] -location [list [expr {$x + $port_flop_offset}] $y]
        lappend port_buffers $buffer
        place_inst -name [get_full_name $flop] \
            -location [list [expr {$x + 2.0 * $port_flop_offset}] $y]
        incr placed
    }
    set_dont_touch [get_cells port_hold*]
    set_dont_touch $port_buffers
    puts "figure place port_flops_at_pins $placed"
}

# Spare cell islands
source $::env(FLOW_DIR)/spares.tcl

# The new scan ports' buffers and the scan_en tree are sized and buffered
# here with every other net over its slew, load or fanout limit.
set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
report_spares place

estimate_parasitics -placement
report_stage_timing place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/place.drv.rpt

save_stage place
