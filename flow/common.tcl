# ----------------------------------------------------------------------------
# common.tcl  Kit, design and database handling for every stage
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set out_dir   $::env(OUT)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/$level.vars.tcl

# ----------------------------------------------------------------------------
# Kit and design
# ----------------------------------------------------------------------------

# Corners are slow (SS), fast (FF) and typical (TT). With one corner the
# session keeps the timer's default corner, as a timing view wants.
proc read_libraries {{corners slow}} {
    set ::corners $corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set kind [string toupper $corner]
        foreach lib [concat $::env(${kind}_LIBS) $::env(${kind}_MACRO_LIBS)] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# A stage behind the tree sets ::clock_tree_built first, so that the port
# budgets count from the registers' mean clock arrival.
proc read_timing {} {
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    read_sdc $::env(SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach {layer resistance} $::layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {stage {corners slow}} {
    read_libraries $corners
    read_db $::out_dir/$stage/$stage.odb
    read_timing
}

proc save_stage {stage} {
    write_db  $::stage_dir/$stage.odb
    write_def $::stage_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# A standard-cell flop that is neither a scan flop nor a clock gate.
proc is_plain_flop {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    return [expr {[$master getType] eq "CORE" && [$master isSequential]
                  && ![string match SDFH* $name] && ![string match ICG* $name]}]
}

# Walks from a clock pin back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_root {net} {
    global root_of_net
    set path {}
    set root ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists root_of_net($name)]} {
            set root $root_of_net($name)
            break
        }
        lappend path $name
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    set next [[$inst findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    foreach name $path {
        set root_of_net($name) $root
    }
    return $root
}

# A scan flop's QN net, made for a flop whose QN the logic leaves open.
proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

proc port_bit_net {port bit} {
    set bterm [[ord::get_db_block] findBTerm "$port\[$bit\]"]
    if {$bterm eq "NULL"} {
        error "no port $port\[$bit\]"
    }
    return $bterm
}

# Buffers and delay cells left without a load after an edit, removed
# until none is left. Spare cells and cells kept from repair stay.
proc remove_unloaded_buffers {} {
    set removed 0
    while 1 {
        set dead {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
                || [$inst isDoNotTouch]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
                continue
            }
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                lappend dead $inst
            }
        }
        if {[llength $dead] == 0} {
            return $removed
        }
        foreach inst $dead {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {[llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }
}

proc compare_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc ports_with_prefix {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Setup at the slow corner and hold at the fast one, where both are loaded.
proc report_stage_timing {stage} {
    set setup_corner [lindex $::corners 0]
    set hold_corner  [expr {"fast" in $::corners ? "fast" : $setup_corner}]
    set corner_args  [expr {[llength $::corners] > 1}]
    set setup_scene  [expr {$corner_args ? [list -corner $setup_corner] : {}}]
    set hold_scene   [expr {$corner_args ? [list -corner $hold_corner] : {}}]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded {*}$setup_scene \
        > $::stage_dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded {*}$hold_scene \
        > $::stage_dir/$stage.hold.rpt
    report_tns > $::stage_dir/$stage.summary.rpt
    report_wns >> $::stage_dir/$stage.summary.rpt
    report_wns -min >> $::stage_dir/$stage.summary.rpt
    report_design_area >> $::stage_dir/$stage.summary.rpt
    report_clock_skew >> $::stage_dir/$stage.summary.rpt
    puts "figure $stage wns [format %.1f [sta::worst_slack -max]]"
    puts "figure $stage tns [format %.1f [sta::total_negative_slack -max]]"
    puts "figure $stage hold_wns [format %.1f [sta::worst_slack -min]]"
    puts "figure $stage hold_tns [format %.1f [sta::total_negative_slack -min]]"
    puts "figure $stage cell_area [format %.1f [std_cell_area]]"
}

# Standard cells without fill and taps, as the utilization target counts them.
proc std_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match PHY_* [$inst getName]]
            || [string match TAP_* [$inst getName]]} {
            continue
        }
        set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late.
proc clock_pin_arrival {pin {corner ""}} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_pin_arrival {pins {corner ""}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_pin_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A block's mean clock arrival at its registers, from its clock pin, at
# one corner: the figure that its views' run writes beside each view.
proc block_view_latency {master corner} {
    array set suffix {slow ss fast ff typical tt}
    set kind [string toupper $corner]
    foreach lib $::env(${kind}_MACRO_LIBS) {
        if {[file tail $lib] ne "${master}_$suffix($corner).lib"} {
            continue
        }
        set name [file rootname $lib].clock_mean
        if {![file exists $name]} {
            error "no register mean of $master at $corner: $name is missing"
        }
        set value [string trim [read [set file [open $name]]]]
        close $file
        if {![string is double -strict $value]} {
            error "$name: not a number: $value"
        }
        return $value
    }
    error "no $corner timing view of $master"
}

# The registers that a net reaches through repeaters alone: its drivers
# (upstream) or its loads.
proc registers_on_net {net upstream {skip NULL}} {
    set found {}
    set seen {}
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {$cell eq $skip || ($upstream && ![$iterm isOutputSignal])
                || (!$upstream && ![$iterm isInputSignal])} {
                continue
            }
            set master [$cell getMaster]
            if {[$master isSequential]} {
                set clock [get_pins -quiet [$cell getName]/CLK]
                if {[llength $clock] > 0} {
                    dict set found [$cell getName] $clock
                }
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach pin [$cell getITerms] {
                    set next [$pin getNet]
                    if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
                        && (($upstream && [$pin isInputSignal]) || (!$upstream && [$pin isOutputSignal]))} {
                        lappend todo $next
                    }
                }
            }
        }
    }
    return $found
}

# The registers of the top on a block's links, scan aside.
proc link_register_clock_pins {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq $::sram_clock_pin
            || [string match scan* $pin]} {
            continue
        }
        set found [dict merge $found [registers_on_net $net [$iterm isInputSignal] $inst]]
    }
    return [dict values $found]
}

# The registers on clk at the top's ports, scan aside.
proc port_register_clock_pins {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan* [$bterm getName]]} {
            continue
        }
        set found [dict merge $found [registers_on_net $net [expr {[$bterm getIoType] eq "OUTPUT"}]]]
    }
    set corner [expr {[llength $::corners] > 1 ? [lindex $::corners 0] : ""}]
    set pins {}
    foreach pin [dict values $found] {
        if {![catch {clock_pin_arrival $pin $corner}]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock balance of the top: the registers' mean, the lead of the port
# flops, and for each block the arrival at its registers, by its view,
# against the top's registers on its links.
proc report_clock_balance {stage} {
    set corners [expr {[llength $::corners] > 1 ? $::corners : [list ""]}]
    set report [open $::stage_dir/$stage.clock_balance.rpt w]
    foreach corner $corners {
        set view_corner [expr {$corner eq "" ? [lindex $::corners 0] : $corner}]
        set mean [mean_clock_arrival clk {*}[expr {$corner eq "" ? {} : [list $corner]}]]
        puts $report "corner $view_corner: register mean [format %.1f $mean] ps"
        puts "figure $stage clock_mean_$view_corner [format %.1f $mean]"
        # The record input flops lead on purpose and are reported apart.
        set led {}
        if {[info exists ::port_flops]} {
            set led [lmap pin [get_pins -hierarchical $::port_flops/CLK] {get_full_name $pin}]
        }
        set worst_port 0.0
        set counted 0
        foreach pin [port_register_clock_pin_list] {
            if {[get_full_name $pin] in $led} {
                continue
            }
            set worst_port [expr {max($worst_port, abs([clock_pin_arrival $pin $corner] - $mean))}]
            incr counted
        }
        puts $report [format "  port registers $counted, farthest from the mean %.1f" $worst_port]
        puts "figure $stage port_register_offset_worst_$view_corner [format %.1f $worst_port]"
        if {[info exists ::port_flops]} {
            set port_mean [mean_pin_arrival [get_pins -hierarchical $::port_flops/CLK] $corner]
            puts $report [format "  port flops %8.1f  lead %6.1f" $port_mean [expr {$mean - $port_mean}]]
            puts "figure $stage port_flop_lead_$view_corner [format %.1f [expr {$mean - $port_mean}]]"
        }
        if {![info exists ::block_master]} {
            continue
        }
        set inside [block_view_latency $::block_master $view_corner]
        set worst 0.0
        set worst_link 0.0
        set sum 0.0
        puts $report [format "  %-10s %8s %8s %10s %10s %8s %8s" block pin inside registers links offset link]
        foreach inst [insts_of_master $::block_master] {
            set name [$inst getName]
            set pin_at [clock_pin_arrival [get_pins $name/$::sram_clock_pin] $corner]
            set links [mean_pin_arrival [link_register_clock_pin_list $inst] $corner]
            set offset [expr {$pin_at + $inside - $mean}]
            set sum [expr {$sum + $pin_at + $inside}]
            set worst [expr {max($worst, abs($offset))}]
            set worst_link [expr {max($worst_link, abs($pin_at + $inside - $links))}]
            puts $report [format "  %-10s %8.1f %8.1f %10.1f %10.1f %8.1f %8.1f" $name $pin_at $inside \
                              [expr {$pin_at + $inside}] $links $offset [expr {$pin_at + $inside - $links}]]
        }
        set block_mean [expr {$sum / [llength [insts_of_master $::block_master]]}]
        puts $report [format "  blocks' register mean %.1f ps, %.1f ps from the top's" $block_mean \
                          [expr {$block_mean - $mean}]]
        puts "figure $stage block_register_mean_$view_corner [format %.1f $block_mean]"
        puts "figure $stage block_offset_worst_$view_corner [format %.1f $worst]"
        puts "figure $stage link_offset_worst_$view_corner [format %.1f $worst_link]"
    }
    close $report
}

proc link_register_clock_pin_list {inst} {
    global link_pins_of
    set name [$inst getName]
    if {![info exists link_pins_of($name)]} {
        set link_pins_of($name) [link_register_clock_pins $inst]
    }
    return $link_pins_of($name)
}

# Buffers go in front of each block's clock pin while the block's
# registers, by the mean arrival of its views' run, come earlier than the
# top's registers by more than half a buffer's delay.
proc balance_block_clocks {stage corner estimate} {
    set inside [block_view_latency $::block_master $corner]
    set scene  [expr {[llength $::corners] > 1 ? $corner : ""}]
    set report [open $::stage_dir/$stage.block_clock.rpt w]
    puts $report [format "%-10s %8s %8s %10s %10s %8s" block pin inside registers top buffers]
    foreach inst [insts_of_master $::block_master] {
        set name  [$inst getName]
        set pin   [get_pins $name/$::sram_clock_pin]
        set buffers 0
        while 1 {
            set pin_at [clock_pin_arrival $pin $scene]
            set top_at [mean_clock_arrival clk {*}$scene]
            set gap [expr {$top_at - $pin_at - $inside}]
            if {$gap < $::block_clock_step / 2.0 || $buffers >= 4} {
                break
            }
            insert_buffer -buffer_cell $::block_clock_buffer -load_pins $pin \
                -buffer_name ${name}_${stage}_clock_delay -net_name ${name}_${stage}_clock_delay
            incr buffers
            {*}$estimate
        }
        puts $report [format "%-10s %8.1f %8.1f %10.1f %10.1f %8d" $name $pin_at $inside \
                          [expr {$pin_at + $inside}] $top_at $buffers]
        puts "figure $stage ${name}_clock_buffers $buffers"
    }
    close $report
}

# The record input flops' branch: the tuned cell behind the clk pin takes
# each of its kinds in turn, and keeps the one that brings the flops' mean
# nearest to its lead on the top's registers.
proc tune_port_clock {stage scene estimate} {
    set fine [get_cells -quiet clk_port_fine*]
    if {[llength $fine] != 1} {
        error "no tuned cell on the record input flops' branch"
    }
    unset_dont_touch $fine
    unset_dont_use [get_lib_cells $::port_clock_fine_cells]
    set pins [get_pins -hierarchical $::port_flops/CLK]
    set added 0
    while 1 {
        set best ""
        foreach master $::port_clock_fine_cells {
            replace_cell $fine [lindex [get_lib_cells */$master] 0]
            {*}$estimate
            set aim [expr {[mean_clock_arrival clk {*}$scene] - $::port_clock_lead}]
            set error [expr {[mean_pin_arrival $pins $scene] - $aim}]
            if {$best eq "" || abs($error) < abs($best_error)} {
                set best $master
                set best_error $error
            }
        }
        # The routed tree can slow the registers' mean past the tuned
        # cell's range, so the branch then takes another delay buffer.
        if {$best_error > -$::port_clock_step / 2.0 || $added >= $::spine_delay_limit} {
            break
        }
        set fine_input [get_pins -of_objects $fine -filter "direction == input"]
        set location [[[ord::get_db_block] findInst [get_full_name $fine]] getLocation]
        insert_buffer -buffer_cell $::spine_delay_buffer -load_pins $fine_input \
            -location [list [dbu_to_um [lindex $location 0]] [dbu_to_um [lindex $location 1]]] \
            -buffer_name clk_port_delay -net_name clk_port_delay
        set_dont_touch [get_cells clk_port_delay*]
        incr added
    }
    replace_cell $fine [lindex [get_lib_cells */$best] 0]
    {*}$estimate
    set_dont_touch $fine
    puts "figure $stage port_clock_delay_buffers_added $added"
    puts "figure $stage port_clock_cell $best"
    puts "figure $stage port_clock_error [format %.1f $best_error]"
    return $best
}

proc port_register_clock_pin_list {} {
    if {![info exists ::port_register_pins]} {
        set ::port_register_pins [port_register_clock_pins]
    }
    return $::port_register_pins
}
