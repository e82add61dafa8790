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

# The first flops behind the record pins are clocked ahead of the rest.
# Their port budget counts from the registers' mean arrival with no
# common-path credit, so hold at FF needs about 50 ps of padding, which
# costs about twice that at SS. A lead of L at SS lowers that padding by
# about 0.65 L at FF and the setup budget by about 0.95 L, a net gain of
# about 0.4 L at SS.
set skew_args {}
if {[info exists port_flops]} {
    foreach cell [get_cells -hierarchical $port_flops] {
        set master [get_property [get_lib_cells -of_objects $cell] name]
        regsub {_[A-Z]+$} $master _$port_flop_vt twin
        if {$twin ne $master} {
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        }
    }
    set_clock_latency [expr {-$port_flop_lead}] [get_pins -hierarchical $port_flops/CLK]
    set skew_args -latency_as_skew
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -max_skew $cts_max_skew -no_inverters {*}$skew_args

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
# Hardened blocks
# ----------------------------------------------------------------------------

# The builder balances a block's clock pin by the latest insertion delay of
# its view, so the block's registers come early by about half the spread
# of its tree. Each block pin gets buffers in front of it until the mean
# of the view's earliest and latest delay lands on the mean of the top's
# registers on that block's links.
if {[info exists block_master]} {
    balance_block_clocks cts slow {estimate_parasitics -placement}
}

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
