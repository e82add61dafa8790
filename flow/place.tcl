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

# Spare cell islands, fixed before the port stage so that its cells take
# the free sites around them
source $::env(FLOW_DIR)/spares.tcl

# Port stage
#
# Each registered input's first flop stands at its pin behind hold cells,
# and each registered output's flop stands at its pin with a hold cell
# ahead of its inverter, so that a pin sees one cell's input and a port
# path's delay is that of the cells chosen for it. Inputs without a flop
# of their own get a buffer at the pin. Hold cells and pin buffers are
# kept from repair. Each port's cells take the free sites nearest its pin,
# side by side in one row, and are held while the rest of the placement
# is legalized around them.
if {[info exists port_stage_hold_cells]} {
    unset_dont_use [get_lib_cells [concat $port_stage_hold_cells $port_stage_output_cells $port_stage_buffer]]
    set port_groups {}
    set unloaded 0

    # Registered inputs
    foreach port [get_ports $port_stage_inputs -filter "direction == input"] {
        set name [get_full_name $port]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        if {[llength $loads] == 0} {
            incr unloaded
            continue
        }
        set flop [get_cells -of_objects $loads]
        if {[llength $loads] != 1 || ![get_property $flop is_sequential]
            || [get_property $loads lib_pin_name] ne "D"} {
            error "$name: its net reaches [llength $loads] pins, not one register's D input"
        }
        set cells {}
        foreach cell $port_stage_hold_cells {
            lappend cells [insert_buffer -buffer_cell $cell -load_pins $loads \
                               -buffer_name port_stage_hold -net_name port_stage_hold]
        }
        lappend cells [$block findInst [get_full_name $flop]]
        lappend port_groups [list $name $cells]
    }

    # Registered outputs, from the flop through its inverter to the pin
    foreach port [get_ports $port_stage_outputs -filter "direction == output"] {
        set name [get_full_name $port]
        set cells {}
        set input ""
        set net [get_nets -of_objects $port]
        while 1 {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                error "$name: no single driver on [get_full_name $net]"
            }
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell is_sequential]} {
                break
            }
            if {![regexp {^(BUF|INV)} [get_property [get_lib_cells -of_objects $cell] name]]} {
                error "$name: [get_full_name $cell] lies between the pin and its register"
            }
            set cells [linsert $cells 0 [$block findInst [get_full_name $cell]]]
            set input [get_pins [get_full_name $cell]/A]
            set net [get_nets -of_objects $input]
        }
        if {$input eq ""} {
            error "$name: its register drives the pin with no inverter or buffer"
        }
        set holds {}
        foreach hold $port_stage_output_cells {
            lappend holds [insert_buffer -buffer_cell $hold -load_pins $input \
                               -buffer_name port_stage_hold -net_name port_stage_hold]
        }

        # The flop's other loads, such as its chain neighbour's scan input,
        # may lie far from the pin, and hang behind a buffer of their own.
        set kept [get_full_name [get_pins [[lindex $holds 0] getName]/A]]
        set others {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            if {[get_full_name $pin] ne $kept} {
                lappend others $pin
            }
        }
        if {[llength $others] > 0} {
            lappend holds [insert_buffer -buffer_cell $port_stage_buffer -load_pins $others \
                               -buffer_name port_stage_buffer -net_name port_stage_buffer]
        }
        set flop [$block findInst [get_full_name $cell]]
        lappend port_groups [list $name [concat [list $flop] $holds $cells]]
    }

    # Unregistered inputs
    foreach port [get_ports $port_stage_buffered -filter "direction == input"] {
        set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        set buffer [insert_buffer -buffer_cell $port_stage_buffer -load_pins $loads \
                        -buffer_name port_stage_buffer -net_name port_stage_buffer]
        lappend port_groups [list [get_full_name $port] [list $buffer]]
    }
    set_dont_touch [get_cells {port_stage_hold* port_stage_buffer*}]

    # Free sites of the rows near the pins, fixed cells taken out
    set reach [um $port_stage_reach]
    set order {}
    foreach group $port_groups {
        set box [[lindex [[$block findBTerm [lindex $group 0]] getBPins] 0] getBBox]
        lappend order [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                           {*}$group]
    }
    set pin_xs [lmap item $order {lindex $item 0}]
    set pin_ys [lmap item $order {lindex $item 1}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > [tcl::mathfunc::max {*}$pin_ys] + $reach
            || [$box yMax] < [tcl::mathfunc::min {*}$pin_ys] - $reach
            || [$box xMin] > [tcl::mathfunc::max {*}$pin_xs] + $reach
            || [$box xMax] < [tcl::mathfunc::min {*}$pin_xs] - $reach} {
            continue
        }
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [[$row getSite] getWidth] [$row getOrient]]
    }
    set used {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
                dict lappend used $x0,$y0 [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Each port takes the nearest run of free sites that holds its cells.
    # Ports nearest the end of their rows go first, since they have room
    # on one side only.
    set ranked {}
    foreach item $order {
        lassign $item pin_x pin_y
        set room ""
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$pin_x >= $x0 - $reach && $pin_x <= $x1 + $reach && abs(($y0 + $y1) / 2 - $pin_y) <= $reach} {
                set side [expr {min($pin_x - $x0, $x1 - $pin_x)}]
                set room [expr {$room eq "" ? $side : max($room, $side)}]
            }
        }
        lappend ranked [list $room {*}$item]
    }
    set farthest 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
        lassign $item room pin_x pin_y name cells
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set best ""
        foreach row $rows {
            lassign $row x0 y0 x1 y1 site orient
            set row_cost [expr {abs(($y0 + $y1) / 2 - $pin_y)}]
            if {$row_cost > $reach} {
                continue
            }
            set edge $x0
            set taken [lsort -integer -index 0 [expr {[dict exists $used $x0,$y0] ? [dict get $used $x0,$y0] : {}}]]
            foreach gap [concat $taken [list [list $x1 $x1]]] {
                lassign $gap gap_end next
                if {$gap_end - $edge >= $width} {
                    set x [expr {$pin_x - $width / 2}]
                    set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
                    set x [expr {min(max($x, $edge), $gap_end - $width)}]
                    set cost [expr {$row_cost + abs($x + $width / 2 - $pin_x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y0 $x0 $orient]
                    }
                }
                set edge [expr {max($edge, $next)}]
            }
        }
        if {$best eq "" || [lindex $best 0] > $reach} {
            error "$name: no free sites for its cells within $port_stage_reach um of its pin"
        }
        lassign $best cost x y x0 orient
        dict lappend used $x0,$y [list $x [expr {$x + $width}]]
        set farthest [expr {max($farthest, $cost)}]
        foreach inst $cells {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            incr x [[$inst getMaster] getWidth]
        }
    }
    detailed_placement
    foreach group $port_groups {
        foreach inst [lindex $group 1] {
            $inst setPlacementStatus PLACED
        }
    }
    puts "figure place port_stage_ports [llength $port_groups]"
    puts "figure place port_stage_unloaded_inputs $unloaded"
    puts "figure place port_stage_farthest_um [format %.2f [dbu_to_um $farthest]]"
}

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
