# ----------------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered along the built clock tree
# ----------------------------------------------------------------------------

# The chains stitched by location cross the tree's branches at most hops,
# and hold repair padded those hops in shift mode. Once the tree stands,
# each chain is restitched in the tree's depth-first order: the flops of
# one leaf in a row, then those of the next leaf under the same driver, so
# that a hop crosses a branch only where the order has to.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc is_clock_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc clock_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index of a point on a Hilbert curve over the die, so that items sorted
# by it run through neighbouring places.
proc hilbert_index {x y} {
    set side [expr {1 << 16}]
    set x [expr {int(double($x - $::die_x0) / $::die_width * ($side - 1))}]
    set y [expr {int(double($y - $::die_y0) / $::die_height * ($side - 1))}]
    set index 0
    for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
        set rx [expr {($x & $half) > 0}]
        set ry [expr {($y & $half) > 0}]
        incr index [expr {$half * $half * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$half - 1 - $x}]
                set y [expr {$half - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Depth-first order of the chained flops below a net. Each load, flop or
# subtree, is taken in Hilbert order of its place (a subtree's is the mean
# of its flops), and the result is a list of {flop leaf_net} pairs with
# the subtree's flop count and centre.
proc tree_order {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::chained [$inst getName]]} {
            lassign [inst_center $inst] x y
            lappend items [list [hilbert_index $x $y] [list [list $inst [$net getName]]] 1 $x $y]
        } elseif {[is_clock_cell $inst]} {
            set output [clock_cell_output $inst]
            if {$output eq "NULL"} {
                continue
            }
            lassign [tree_order $output] flops count x y
            if {$count > 0} {
                lappend items [list [hilbert_index $x $y] $flops $count $x $y]
            }
        }
    }
    set flops {}
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach item [lsort -integer -index 0 $items] {
        lassign $item index below number x y
        lappend flops {*}$below
        incr count $number
        set sum_x [expr {$sum_x + $x * $number}]
        set sum_y [expr {$sum_y + $y * $number}]
    }
    if {$count == 0} {
        return [list {} 0 0 0]
    }
    return [list $flops $count [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Clock cells between a net and the port, leaf first.
proc tree_ancestors {net} {
    set path {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_clock_cell [$iterm getInst]]} {
                set inst [$iterm getInst]
                lappend path [$inst getName]
                set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
                set next [[$inst findITerm $input] getNet]
            }
        }
        set net $next
    }
    return $path
}

# Levels of the tree that a hop between two leaf nets climbs: 0 on one
# leaf, 1 between leaves of one driver, and so on.
proc hop_levels {from to} {
    if {$from eq $to} {
        return 0
    }
    foreach leaf [list $from $to] {
        if {![dict exists $::ancestors $leaf]} {
            dict set ::ancestors $leaf [tree_ancestors [$::block findNet $leaf]]
        }
    }
    set up [dict get $::ancestors $from]
    set down [dict get $::ancestors $to]
    for {set level 1} {$level < [llength $up]} {incr level} {
        if {[lsearch -exact $down [lindex $up $level]] >= 0} {
            return $level
        }
    }
    return [llength $up]
}

# Distance of a leaf's clock arrival from the registers' mean.
proc leaf_offset {pair} {
    lassign $pair inst leaf
    if {![dict exists $::offset_of_leaf $leaf]} {
        with_output_to_variable text {report_arrival -digits 3 [get_pins [$inst getName]/CLK]}
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [$inst getName]/CLK"
        }
        dict set ::offset_of_leaf $leaf [expr {abs(($early + $late) / 2.0 - $::mean)}]
    }
    return [dict get $::offset_of_leaf $leaf]
}

proc hop_histogram {hops} {
    set count {0 0 0 0}
    foreach levels $hops {
        lset count [expr {min($levels, 3)}] [expr {[lindex $count [expr {min($levels, 3)}]] + 1}]
    }
    return $count
}

# ----------------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_width  [expr {[$die xMax] - $die_x0}]
set die_height [expr {[$die yMax] - $die_y0}]

# The net that feeds a chain's first scan input from its port, through
# the port's buffers.
proc chain_head_net {bit} {
    set net [[port_bit_net $::scan_in_port $bit] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set next [clock_cell_output $inst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "chain $bit: no scan input behind port $::scan_in_port\[$bit\]"
}

# The flop that drives a scan input, through repair's buffers.
proc scan_driver {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return NULL
}

set flops_of_clock {}
foreach inst [insts_of_master SDFH*] {
    dict lappend flops_of_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set order_file [open $stage_dir/chains.tsv w]
puts $order_file "chain\tclock\tposition\tflop"
set report [open $stage_dir/chains.rpt w]
set bit_of_clock [dict create {*}$scan_first_chain]
set ancestors {}
set before_hops {}
set after_hops {}
set worst_offset 0.0

foreach {clock count} $scan_clocks {
    set flops [dict get $flops_of_clock $clock]
    set first_bit [dict get $bit_of_clock $clock]
    set chained {}
    foreach inst $flops {
        dict set chained [$inst getName] 1
    }

    foreach inst $flops {
        set driver [scan_driver [$inst findITerm SI]]
        if {$driver ne "NULL"} {
            lappend before_hops [hop_levels [[[$driver findITerm CLK] getNet] getName] \
                                            [[[$inst findITerm CLK] getNet] getName]]
        }
    }

    set heads {}
    set tails {}
    for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
        lappend heads [chain_head_net $bit]
        set buffer [$block findInst scan_out_buffer_$bit]
        if {$buffer eq "NULL"} {
            error "chain $bit: no scan_out_buffer_$bit"
        }
        lappend tails [$buffer findITerm A]
    }

    # The tree's order, then cuts into chains of near equal length. A cut
    # goes where the leaf changes, if one lies close to the even split, and
    # never leaves a synchronizer's first stage at a chain's end. A chain's
    # head and tail count as port registers at sign-off, so they go on
    # leaves near the registers' mean arrival where the window allows.
    lassign [tree_order [[$block findBTerm $clock] getNet]] sequence total
    if {$total != [llength $flops]} {
        error "clock $clock: the tree reaches $total of [llength $flops] scan flops"
    }
    set mean [mean_clock_arrival $clock]
    set offset_of_leaf {}
    set window [expr {max(1, int($total / $count * $scan_balance_window))}]
    set cuts [list 0]
    for {set chain 1} {$chain < $count} {incr chain} {
        set even [expr {round(double($chain) * $total / $count)}]
        set best ""
        set best_cost ""
        for {set cut [expr {$even - $window}]} {$cut <= $even + $window} {incr cut} {
            set tail [lindex $sequence [expr {$cut - 1}]]
            set head [lindex $sequence $cut]
            if {[regexp $sync_first_regexp [[lindex $tail 0] getName]]} {
                continue
            }
            set cost [expr {abs($cut - $even) / double($window)}]
            if {[lindex $tail 1] eq [lindex $head 1]} {
                set cost [expr {$cost + 2.0}]
            }
            if {max([leaf_offset $tail], [leaf_offset $head]) > $scan_port_offset} {
                set cost [expr {$cost + 4.0}]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $cut
                set best_cost $cost
            }
        }
        lappend cuts $best
    }
    lappend cuts $total

    # Restitch
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    foreach tail $tails {
        $tail disconnect
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [expr {$first_bit + $chain}]
        set order [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
        set previous [lindex $heads $chain]
        set previous_leaf ""
        set position 0
        foreach pair $order {
            lassign $pair inst leaf
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
            if {$previous_leaf ne ""} {
                lappend after_hops [hop_levels $previous_leaf $leaf]
            }
            set previous_leaf $leaf
            puts $order_file "$bit\t$clock\t$position\t[$inst getName]"
            incr position
        }
        # The output buffer moves beside the last flop, so that the long
        # wire to the port hangs on the buffer and not on the flop's QN.
        set tail [lindex $tails $chain]
        $tail connect $previous
        lassign [inst_center [lindex $order end 0]] x y
        [$tail getInst] setLocation $x $y
        set offset [expr {max([leaf_offset [lindex $order 0]], [leaf_offset [lindex $order end]])}]
        set worst_offset [expr {max($worst_offset, $offset)}]
        puts $report [format "chain %2d  clock %-8s flops %5d  first %s  last %s  port offset %.1f" \
            $bit $clock [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName] $offset]
    }
}
close $order_file

# Repair's buffers on the old hops now drive nothing.
set removed [remove_unloaded_buffers]

lassign [hop_histogram $before_hops] same_before sibling_before near_before far_before
lassign [hop_histogram $after_hops] same_after sibling_after near_after far_after
puts $report ""
puts $report [format "%-28s %8s %8s" "hops" before after]
puts $report [format "%-28s %8d %8d" "on one leaf" $same_before $same_after]
puts $report [format "%-28s %8d %8d" "between sibling leaves" $sibling_before $sibling_after]
puts $report [format "%-28s %8d %8d" "two levels up" $near_before $near_after]
puts $report [format "%-28s %8d %8d" "three levels up or more" $far_before $far_after]
puts $report [format "%-28s %8d" "unused buffers removed" $removed]
close $report

puts "figure cts scan_hops_off_leaf_before [expr {[llength $before_hops] - $same_before}]"
puts "figure cts scan_hops_off_leaf [expr {[llength $after_hops] - $same_after}]"
puts "figure cts scan_hops_across_branches [expr {$near_after + $far_after}]"
puts "figure cts scan_port_offset_worst [format %.1f $worst_offset]"
puts "figure cts scan_buffers_removed $removed"
