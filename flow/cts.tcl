# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, with the SRAM clocks led ahead
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The gate in front of each SRAM clock pin, and the register group that the
# SRAM serves (its bank in the slice, the vector buffer at the top).
set sram_gates {}
foreach sram [insts_of_master $sram_master] {
    set net [[$sram findITerm $sram_clock_pin] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "SRAM [$sram getName]: its clock pin is not behind a clock gate"
    }
    if {![regexp $sram_group_regexp [string map {\\ {}} [$sram getName]] -> group]} {
        error "SRAM [$sram getName]: no register group in its name"
    }
    lappend sram_gates [list $gate $sram $group]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The blocks are taken off the clock for the builder and fed from the
# trunk afterwards.
set block_clock_pins {}
if {[info exists block_master]} {
    set clock_net [[$block findBTerm clk] getNet]
    foreach inst [insts_of_master $block_master] {
        set iterm [$inst findITerm $sram_clock_pin]
        if {[$iterm getNet] ne $clock_net} {
            error "[$inst getName]: its clock pin is not on the clk port's net"
        }
        $iterm disconnect
        lappend block_clock_pins $iterm
    }
}

# The record input flops are taken off as well, for a branch of their own.
set port_clock_pins {}
if {[info exists port_clock_group]} {
    foreach inst [$block getInsts] {
        if {[string match $port_flops [string map {\\ {}} [$inst getName]]]} {
            set iterm [$inst findITerm CLK]
            lappend port_clock_pins $iterm
            $iterm disconnect
        }
    }
}

if {[info exists port_flops]} {
    foreach cell [get_cells -hierarchical $port_flops] {
        set master [get_property [get_lib_cells -of_objects $cell] name]
        regsub {_[A-Z]+$} $master _$port_flop_vt twin
        if {$twin ne $master} {
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        }
    }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -max_skew $cts_max_skew -no_inverters

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

# The nets from a gate's clock input back up the tree to the port.
proc tree_path {net} {
    set path [list $net]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $path
        }
        lappend path $next
        set net $next
    }
}

# Mean clock arrival of the registers of a group.
proc group_mean {group} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string first "$group." [get_full_name $pin]] == 0 && ![get_property $cell is_macro]} {
            set sum [expr {$sum + [rise_arrival $pin]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

set mean_of_group {}
foreach group [lsort -unique [lmap item $sram_gates {lindex $item 2}]] {
    dict set mean_of_group $group [group_mean $group]
}

# The builder balances each SRAM clock pin, behind its gate, against the
# registers. The gate's clock input then moves up its own branch of the
# tree, to the net whose driver is early by about the wanted lead. The
# new net's other loads are the buffer that the gate left, so the wire
# grows little and the rest of the tree keeps its timing.
foreach item $sram_gates {
    lassign $item gate sram group
    set clock_in [$gate findITerm CLK]
    set path     [tree_path [$clock_in getNet]]
    set at_sram  [rise_arrival [get_pins [$sram getName]/$sram_clock_pin]]
    set wanted   [expr {$at_sram - ([dict get $mean_of_group $group] - $sram_clock_lead)}]
    set leaf_at  [rise_arrival [driver_pin [lindex $path 0]]]
    set best     [lindex $path 0]
    set best_error [expr {abs($wanted)}]
    foreach net [lrange $path 1 end] {
        set gain [expr {$leaf_at - [rise_arrival [driver_pin $net]]}]
        if {abs($gain - $wanted) < $best_error} {
            set best_error [expr {abs($gain - $wanted)}]
            set best $net
        }
    }
    if {$best ne [$clock_in getNet]} {
        $clock_in disconnect
        $clock_in connect $best
    }
}

# Tree buffers that fed only a moved gate now drive nothing.
puts "figure cts clock_buffers_removed [remove_unloaded_buffers]"
estimate_parasitics -placement

set report [open $stage_dir/sram_clock.rpt w]
puts $report [format "%-44s %10s %8s %8s" sram group_mean sram_clk lead]
set worst_error 0.0
foreach item $sram_gates {
    lassign $item gate sram group
    set mean [dict get $mean_of_group $group]
    set at [rise_arrival [get_pins [$sram getName]/$sram_clock_pin]]
    set lead [expr {$mean - $at}]
    set worst_error [expr {max($worst_error, abs($lead - $sram_clock_lead))}]
    puts $report [format "%-44s %10.1f %8.1f %8.1f" [$sram getName] $mean $at $lead]
}
close $report
puts "figure cts sram_lead_worst_error [format %.1f $worst_error]"

# ----------------------------------------------------------------------------
# Clock trunk to the blocks
# ----------------------------------------------------------------------------

# The builder's tree over the whole row reached the block pins through 11
# to 15 levels on M5-priced wires, 250 to 285 ps at SS. The blocks are fed
# instead by a trunk of large buffers: from the clk pin at mid-edge up to
# a node below the block row, then out along the spine, with a repeater
# where a stretch is longer than trunk_span, to one node for each side
# whose wires reach its blocks' pins. Every trunk net runs on the clock
# layers, which are the upper ones, and its cells are kept from repair.
proc trunk_buffer {pins x y name} {
    insert_buffer -buffer_cell $::trunk_buffer -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [$box yMin]]]
}

if {[info exists block_master]} {
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set port_x [dbu_to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    foreach iterm $block_clock_pins {
        $iterm connect $clock_net
    }
    set pins [lmap iterm $block_clock_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set pin_y [lindex [pin_center [lindex $block_clock_pins 0]] 1]
    set trunk_y [expr {$pin_y - $trunk_drop}]

    trunk_buffer $pins $port_x $trunk_root_y clk_trunk_root
    trunk_buffer $pins $port_x $trunk_y clk_trunk_node
    foreach side {west east} {
        set side_pins {}
        set side_x {}
        foreach iterm $block_clock_pins pin $pins {
            set x [lindex [pin_center $iterm] 0]
            if {($side eq "west") == ($x < $port_x)} {
                lappend side_pins $pin
                lappend side_x $x
            }
        }
        if {[llength $side_pins] == 0} {
            continue
        }
        set node_x [expr {([tcl::mathfunc::min {*}$side_x] + [tcl::mathfunc::max {*}$side_x]) / 2.0}]
        set stretches [expr {int(ceil(abs($node_x - $port_x) / $trunk_span))}]
        for {set i 1} {$i < $stretches} {incr i} {
            set x [expr {$port_x + ($node_x - $port_x) * $i / $stretches}]
            trunk_buffer $side_pins $x $trunk_y clk_trunk_${side}_$i
        }
        trunk_buffer $side_pins $node_x $trunk_y clk_trunk_$side
    }
    set_dont_touch [get_cells clk_trunk*]
    estimate_parasitics -placement
    foreach pin $pins {
        puts "figure cts [get_full_name $pin]_arrival [format %.1f [clock_pin_arrival $pin]]"
    }

    # The blocks' registers come later than the top's, whose tree is
    # shorter than trunk and block together, so the top's tree waits
    # behind delay buffers beside the clk pin until its mean meets the
    # blocks'.
    set inside [block_view_latency $block_master slow]
    set spine_delays 0
    while 1 {
        set blocks_at [expr {[mean_pin_arrival $pins] + $inside}]
        set top_at [mean_clock_arrival clk]
        if {$blocks_at - $top_at < $block_clock_step / 2.0 || $spine_delays >= $spine_delay_limit} {
            break
        }
        set roots {}
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isInputSignal] && ![string match clk_trunk* [[$iterm getInst] getName]]} {
                lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell $spine_delay_buffer -load_pins $roots \
            -location [list [expr {$port_x + 2.0}] $trunk_root_y] \
            -buffer_name clk_spine_delay -net_name clk_spine_delay
        incr spine_delays
        estimate_parasitics -placement
    }
    if {$spine_delays > 0} {
        set_dont_touch [get_cells clk_spine_delay*]
    }
    puts "figure cts spine_delay_buffers $spine_delays"
    puts "figure cts blocks_register_mean [format %.1f $blocks_at]"
    puts "figure cts top_register_mean [format %.1f $top_at]"

    # A block that still comes early gets its own delay.
    balance_block_clocks cts slow {estimate_parasitics -placement}
}

# ----------------------------------------------------------------------------
# Record input flops' branch
# ----------------------------------------------------------------------------

# The record inputs' window is about 20 ps wide between setup at SS and
# hold at FF, and under the builder their flops' mean moved 16 ps from one
# placement to the next (runs record 016). They get a branch of their own
# from the clk pin: a root, repeaters west along the south edge, a node in
# the middle of their column and one leaf for each group of flops. Delay
# buffers and one tuned cell behind the pin set the flops' mean to lead the
# top's registers by port_clock_lead.
if {[llength $port_clock_pins] > 0} {
    foreach iterm $port_clock_pins {
        $iterm connect $clock_net
    }
    set pins [lmap iterm $port_clock_pins {get_pins [[$iterm getInst] getName]/CLK}]
    set xs [lmap iterm $port_clock_pins {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $port_clock_pins {lindex [pin_center $iterm] 1}]
    set column_x [expr {[tcl::mathfunc::min {*}$xs] + 2.0}]
    set column_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

    proc port_buffer {cell pins x y name} {
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name $name
    }
    port_buffer $trunk_buffer $pins [expr {$port_x - 2.0}] $trunk_root_y clk_port_root
    set run_x [expr {abs($port_x - $column_x)}]
    set run [expr {$run_x + abs($column_y - $trunk_root_y)}]
    set stretches [expr {int(ceil($run / $trunk_span))}]
    for {set i 1} {$i < $stretches} {incr i} {
        set along [expr {$run * $i / $stretches}]
        if {$along <= $run_x} {
            set x [expr {$port_x - $along}]
            set y $trunk_root_y
        } else {
            set x $column_x
            set y [expr {$trunk_root_y + $along - $run_x}]
        }
        port_buffer $trunk_buffer $pins $x $y clk_port_$i
    }
    port_buffer $trunk_buffer $pins $column_x $column_y clk_port_column
    set order [lsort -real -index 1 [lmap pin $pins x $xs y $ys {list $pin $y $x}]]
    for {set first 0} {$first < [llength $order]} {incr first $port_clock_group} {
        set group [lrange $order $first [expr {$first + $port_clock_group - 1}]]
        set gy [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2.0}]
        port_buffer $port_clock_leaf [lmap item $group {lindex $item 0}] $column_x $gy clk_port_leaf
    }
    set root_input [get_pins -of_objects [get_cells clk_port_root*] -filter "direction == input"]
    port_buffer [lindex $port_clock_fine_cells 0] $root_input [expr {$port_x - 2.0}] $trunk_root_y clk_port_fine
    estimate_parasitics -placement

    # Whole delay buffers while the flops come earlier than their aim by more
    # than the tuned cell's range can take, then the tuned cell.
    set port_delays 0
    while {$port_delays < $spine_delay_limit} {
        set aim [expr {[mean_clock_arrival clk] - $port_clock_lead}]
        set early [expr {$aim - [mean_pin_arrival $pins]}]
        if {$early < $port_clock_coarse} {
            break
        }
        set fine_input [get_pins -of_objects [get_cells clk_port_fine*] -filter "direction == input"]
        port_buffer $spine_delay_buffer $fine_input [expr {$port_x - 2.0}] $trunk_root_y clk_port_delay
        incr port_delays
        estimate_parasitics -placement
    }
    puts "figure cts port_clock_delay_buffers $port_delays"
    tune_port_clock cts {} {estimate_parasitics -placement}
}

# ----------------------------------------------------------------------------
# Clock pin buffer
# ----------------------------------------------------------------------------

# The builder placed its root buffer 70 um from the clk pin in one slice
# run, so that the pin presented 12.3 fF to the top's trunk. A buffer of
# the root's kind stands beside the pin and drives that wire, and every
# register's clock gains the same delay. The top's clk pin feeds its trunk
# and delay buffers and keeps its own arrangement.
if {![info exists block_master]} {
    set clock_port [$block findBTerm clk]
    set loads [lmap iterm [[$clock_port getNet] getITerms] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set root [[[lindex [[$clock_port getNet] getITerms] 0] getInst] getMaster]
    set box [[lindex [$clock_port getBPins] 0] getBBox]
    insert_buffer -buffer_cell [$root getName] -load_pins $loads \
        -location [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [$box yMax]]] \
        -buffer_name clk_pin_buffer -net_name clk_pin_buffer
    set_dont_touch [get_cells clk_pin_buffer*]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

detailed_placement
check_placement

# Port budgets now count from the registers' mean arrival.
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency > $stage_dir/cts.latency.rpt
report_stage_timing cts
report_clock_balance cts
puts "figure cts register_mean_arrival [format %.1f [mean_clock_arrival clk]]"

save_stage cts
