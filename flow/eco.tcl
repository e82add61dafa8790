# ----------------------------------------------------------------------------
# eco.tcl  Last repairs on the routed and filled database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
set ::SDC_SCAN_EN_FREE 1

# A revision laid out by a functional ECO starts from that stage instead.
set previous_stage [expr {[info exists ::env(ECO_PREVIOUS)] ? $::env(ECO_PREVIOUS) : "fill"}]
load_stage $previous_stage {slow fast}
set_false_path -from [get_ports $scan_enable]

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

# The ports' reference register is picked again on the extracted wires.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports $scan_enable]

# New cells are placed with every other cell held, and only the nets whose
# pins changed are routed again.
proc place_new_cells {pattern} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match $pattern [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc route_again {nets report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
    return [detailed_route_num_drvs]
}

set round 0
set violations ""

# ----------------------------------------------------------------------------
# Block clocks on extracted wires
# ----------------------------------------------------------------------------

# The estimates of the global route make the top's deep branches slower
# than extraction finds them, so the blocks' registers came up to 40 ps
# late against the top's registers. Each block pin loses or gains delay
# buffers, as many as its offset holds whole buffer delays.
if {[info exists block_master]} {
    set inside  [block_view_latency $block_master slow]
    set top_at  [mean_clock_arrival clk slow]
    set touched {}
    set report [open $stage_dir/eco.block_clock.rpt w]
    puts $report [format "%-10s %8s %10s %8s %8s %8s" block registers top offset buffer change]
    foreach inst [insts_of_master $block_master] {
        set name  [$inst getName]
        set pin   [get_pins $name/$sram_clock_pin]
        set pin_at [clock_pin_arrival $pin slow]
        set offset [expr {$pin_at + $inside - $top_at}]

        # The delay buffers in front of the pin, nearest first.
        set chain {}
        set net [[$inst findITerm $sram_clock_pin] getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match *clock_delay* [[$iterm getInst] getName]]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        set step $block_clock_step
        if {[llength $chain] > 0} {
            set first [get_pins [[lindex $chain end] getName]/A]
            set step [expr {($pin_at - [clock_pin_arrival $first slow]) / [llength $chain]}]
        }
        set change [expr {int(round($offset / $step))}]
        set change [expr {max(-2, min($change, [llength $chain]))}]
        if {$change > 0} {
            remove_buffers [get_cells [lmap driver [lrange $chain 0 [expr {$change - 1}]] {$driver getName}]]
        } elseif {$change < 0} {
            for {set count 0} {$count < -$change} {incr count} {
                insert_buffer -buffer_cell $block_clock_buffer -load_pins $pin \
                    -buffer_name ${name}_eco_clock_delay -net_name ${name}_eco_clock_delay
            }
        }
        if {$change != 0} {
            set net [[$inst findITerm $sram_clock_pin] getNet]
            lappend touched [$net getName]
            while 1 {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match *clock_delay* [$driver getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
                lappend touched [$net getName]
            }
        }
        puts $report [format "%-10s %8.1f %10.1f %8.1f %8.1f %8d" $name [expr {$pin_at + $inside}] \
                          $top_at $offset $step [expr {-$change}]]
        puts "figure eco ${name}_clock_buffers [expr {-$change}]"
    }
    close $report

    if {[llength $touched] > 0} {
        remove_fillers
        place_new_cells *eco_clock_delay*
        set violations [route_again $touched $stage_dir/eco_clock.drc.rpt]
        puts "figure eco clock_violations $violations"
        filler_placement $fill_cells
        global_connect
        check_placement
        extract_parasitics -ext_model_file $rules -for_timing
        incr round
    }
}

# ----------------------------------------------------------------------------
# Slew and load after a functional ECO
# ----------------------------------------------------------------------------

# The pins on the sign-off limit list of one corner, from the timer's own
# report, which is read line by line: a line that is neither a heading nor
# a row of a violating pin stops the stage.
proc limit_violators {corner} {
    set file [file join $::stage_dir eco.limits_$corner.rpt]
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
    set pins {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)$} $line -> name]} {
            close $handle
            error "line of $file not understood: $line"
        }
        lappend pins $name
    }
    close $handle
    return [lsort -unique $pins]
}

proc pin_of_report {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "pin $name of the limit report not found"
    }
    return $pin
}

# Each net with a violating pin gets one buffer: at its driver where that
# is a block's pin (whose slew follows the load it sees), else in front of
# the violating loads. A round routes the new nets and reads the limits
# again on the extracted wires.
if {$previous_stage eq "function_eco" && [info exists eco_slew_buffer]} {
    set slew_buffers 0
    for {set slew_round 1} {$slew_round <= $eco_slew_rounds} {incr slew_round} {
        set pins [lsort -unique [concat [limit_violators slow] [limit_violators fast]]]
        puts "figure eco limit_pins_round_$slew_round [llength $pins]"
        if {[llength $pins] == 0} {
            break
        }
        # Clock nets are the tree's, and the clocks check judges them.
        set by_net {}
        set clock_pins 0
        foreach name $pins {
            set pin [pin_of_report $name]
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} {
                error "pin $name of the limit report is on no net"
            }
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net eq "NULL"} {
                error "no database net [get_full_name $net]"
            }
            if {[$db_net getSigType] eq "CLOCK"} {
                incr clock_pins
                continue
            }
            dict lappend by_net [get_full_name $net] $pin
        }
        puts "figure eco limit_clock_pins_round_$slew_round $clock_pins"
        if {[dict size $by_net] == 0} {
            break
        }
        remove_fillers
        set touched {}
        dict for {net_name violators} $by_net {
            set net [get_nets $net_name]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $driver] != 1 || [llength $loads] == 0} {
                error "net $net_name has [llength $driver] drivers and [llength $loads] loads"
            }
            set driver_cell [get_cells -of_objects $driver]
            set at_driver [get_property $driver_cell is_macro]
            if {!$at_driver} {
                set wanted {}
                foreach pin $violators {
                    if {[get_property $pin direction] eq "input"} {
                        lappend wanted $pin
                    }
                }
                if {[llength $wanted] == 0} {
                    set wanted $loads
                }
            } else {
                set wanted $loads
            }
            set name eco_slew_$slew_buffers
            insert_buffer -buffer_cell $eco_slew_buffer -load_pins $wanted \
                -buffer_name $name -net_name eco_slew_net_$slew_buffers
            incr slew_buffers
            # The new cell starts at the pins it serves.
            set anchors [expr {$at_driver ? [list $driver] : $wanted}]
            set xs {}
            set ys {}
            foreach pin $anchors {
                set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
                if {$iterm eq "NULL"} {
                    error "no database pin for [get_full_name $pin]"
                }
                set box [$iterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            # insert_buffer names the cell from the name given, with a number
            # added where it likes, so the cell is found from its load.
            set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $wanted 0]] \
                                -filter "direction == output"]
            set inst [$block findInst [get_full_name [get_cells -of_objects $new_driver]]]
            if {$inst eq "NULL" || ![string match eco_slew_* [$inst getName]]} {
                error "no new buffer in front of [get_full_name [lindex $wanted 0]]"
            }
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
            lappend touched $net_name
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
        puts "figure eco limit_buffers_round_$slew_round [dict size $by_net]"
        place_new_cells eco_slew_*
        set violations [route_again $touched $stage_dir/eco_slew.drc.rpt]
        puts "figure eco violations $violations"
        filler_placement $fill_cells
        global_connect
        check_placement
        extract_parasitics -ext_model_file $rules -for_timing
        incr round
    }
    set left [llength [lsort -unique [concat [limit_violators slow] [limit_violators fast]]]]
    puts "figure eco limit_buffers $slew_buffers"
    puts "figure eco limit_pins_left $left"
    if {$left > 0} {
        puts "miss eco $left pins still over a slew or capacitance limit"
    }
}

# The wider hold margin after a functional ECO
if {$previous_stage eq "function_eco" && [info exists eco_function_hold_margin]} {
    set eco_hold_margin $eco_function_hold_margin
}

# ----------------------------------------------------------------------------
# Record input flops
# ----------------------------------------------------------------------------

# Repair sizes the record input flops back to LVT for area; they take their
# SLVT twin again, whose pins and outline are the same, so no wire moves.
if {[info exists port_flops]} {
    set swapped 0
    foreach cell [get_cells -hierarchical $port_flops] {
        set master [get_property [get_lib_cells -of_objects $cell] name]
        regsub {_[A-Z]+$} $master _$port_flop_vt twin
        if {$twin ne $master} {
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            incr swapped
        }
    }
    puts "figure eco port_flops_swapped $swapped"
    if {$swapped > 0} {
        extract_parasitics -ext_model_file $rules -for_timing
        incr round
    }
}

# ----------------------------------------------------------------------------
# Record input windows
# ----------------------------------------------------------------------------

# Each record input's window between setup at SS and hold at FF is 14 ps
# or more wide on the extracted wires, but the ports' wires to their first
# cells differ, so some ports sat at the setup end and others at the hold
# end of it. Each port's buffer and hold cells take the threshold of each
# (LVT or SLVT twin, same outline and pins, so no wire moves) that leaves
# the larger of the two slacks' minimum.
proc port_window {pin} {
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    set hold  [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
    return [expr {min([get_property $setup slack], [get_property $hold slack])}]
}

proc port_trim {pins} {
    set moved 0
    set worst ""
    foreach pin $pins {

        # The port's buffer and the hold cells placed by design; cells
        # that repair added stay as they are.
        set cells {}
        set net [get_nets -of_objects $pin]
        for {set depth 0} {[llength [get_ports -quiet -of_objects $net]] == 0} {incr depth} {
            set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            if {[llength $cell] != 1 || $depth >= 8} {
                error "[get_full_name $pin]: no chain of buffers from a port"
            }
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
            if {[string match port_hold* [get_full_name $cell]]
                || [llength [get_ports -quiet -of_objects $net]] > 0} {
                lappend cells $cell
            }
        }
        set masters [lmap cell $cells {get_property [get_lib_cells -of_objects $cell] name}]
        set best_masters $masters
        set best [port_window $pin]
        for {set choice 0} {$choice < (1 << [llength $cells])} {incr choice} {
            set trial {}
            set bit 0
            foreach master $masters {
                regsub {_(L|SL)$} $master [expr {($choice >> $bit) & 1 ? "_L" : "_SL"}] twin
                lappend trial $twin
                incr bit
            }
            if {$trial eq $masters} {
                continue
            }
            foreach cell $cells master $trial {
                unset_dont_touch $cell
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
            }
            set window [port_window $pin]
            if {$window > $best} {
                set best $window
                set best_masters $trial
            }
        }
        foreach cell $cells master $best_masters {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            set_dont_touch $cell
        }
        if {$best_masters ne $masters} {
            incr moved
        }
        set worst [expr {$worst eq "" ? $best : min($worst, $best)}]
    }
    return [list $moved $worst]
}

# Worst setup at SS and hold at FF over the record input flops
proc port_worst {pins} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pins] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pins] 0] slack]
    return [list $setup $hold]
}

if {[info exists port_flops]} {
    set pins [get_pins -hierarchical $port_flops/D]
    lassign [port_worst $pins] setup hold
    puts "figure eco port_window_setup_before [format %.1f $setup]"
    puts "figure eco port_window_hold_before [format %.1f $hold]"
    lassign [port_trim $pins] moved worst

    # Where the ports still end at setup with hold to spare, or the other
    # way round, the flops' branch moves as a whole: its delay buffers take
    # the LVT twin, one at a time, while that raises the worse of the two.
    set shifted 0
    while 1 {
        lassign [port_worst $pins] setup hold
        set best [expr {min($setup, $hold)}]
        set choice ""
        foreach cell [get_cells {clk_port_delay* clk_port_fine*}] {
            set master [get_property [get_lib_cells -of_objects $cell] name]
            if {![regsub {_SL$} $master _L twin]} {
                continue
            }
            unset_dont_touch $cell
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            lassign [port_worst $pins] trial_setup trial_hold
            if {min($trial_setup, $trial_hold) > $best + 0.2} {
                set best [expr {min($trial_setup, $trial_hold)}]
                set choice $cell
            }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            set_dont_touch $cell
        }
        if {$choice eq ""} {
            break
        }
        set master [get_property [get_lib_cells -of_objects $choice] name]
        regsub {_SL$} $master _L twin
        unset_dont_touch $choice
        replace_cell $choice [lindex [get_lib_cells */$twin] 0]
        set_dont_touch $choice
        incr shifted
        lassign [port_trim $pins] moved worst
    }
    lassign [port_worst $pins] setup hold
    puts "figure eco port_window_branch_cells_shifted $shifted"
    puts "figure eco port_window_ports_changed $moved"
    puts "figure eco port_window_setup [format %.1f $setup]"
    puts "figure eco port_window_hold [format %.1f $hold]"
}

# ----------------------------------------------------------------------------
# Setup misses at the slow corner
# ----------------------------------------------------------------------------

# The cells of each path under the margin take their SLVT twin, which has
# the same outline and pins, so no wire moves. Clock cells, blocks and
# cells kept from repair stay.
if {[info exists eco_setup_margin]} {
    set swapped_total 0
    for {set setup_round 1} {$setup_round <= $eco_setup_rounds} {incr setup_round} {
        set misses [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
                        -group_path_count 1000 -endpoint_path_count 1]
        puts "figure eco setup_misses_round_$setup_round [llength $misses]"
        if {[llength $misses] == 0} {
            break
        }
        set swapped 0
        foreach path $misses {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
                    continue
                }
                set cell [get_cells -quiet -of_objects $pin]
                if {[llength $cell] != 1 || [get_property $cell is_macro]} {
                    continue
                }
                set name [get_full_name $cell]
                set inst [$block findInst $name]
                if {[string match clk* $name] || [string match port_* $name]
                    || ($inst ne "NULL" && [$inst isDoNotTouch])} {
                    continue
                }
                set master [get_property [get_lib_cells -of_objects $cell] name]
                if {[string match ICG* $master] || ![regsub {_(L|R)$} $master _SL twin]} {
                    continue
                }
                set lib_twin [get_lib_cells -quiet */$twin]
                if {[llength $lib_twin] > 0} {
                    replace_cell $cell [lindex $lib_twin 0]
                    incr swapped
                }
            }
        }
        puts "figure eco setup_swaps_round_$setup_round $swapped"
        incr swapped_total $swapped
        if {$swapped == 0} {
            break
        }
        extract_parasitics -ext_model_file $rules -for_timing
        incr round
    }
    puts "figure eco setup_swaps $swapped_total"
}

# ----------------------------------------------------------------------------
# Hold misses at the fast corner
# ----------------------------------------------------------------------------

# Each end under the margin gets one hold cell in front of its pin, on a
# net of its own: the smallest whose delay at FF covers the miss, else the
# largest that its setup slack at SS can pay for. Rounds go on while ends
# still miss and cells were added.
proc setup_slack {pin} {
    set paths [find_timing_paths -path_delay max -corner slow -to $pin]
    return [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : ""}]
}

set padded 0
set skipped 0
for {set hold_round 1} {$hold_round <= $eco_hold_rounds} {incr hold_round} {
    set misses [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1]
    puts "figure eco hold_misses_round_$hold_round [llength $misses]"
    if {[llength $misses] == 0} {
        break
    }
    remove_fillers
    unset_dont_use [get_lib_cells [dict keys $eco_hold_cells]]
    set touched {}
    set added 0
    set skipped 0
    foreach path $misses {
        set pin  [get_property $path endpoint]
        set need [expr {$eco_hold_margin - [get_property $path slack]}]
        set room [setup_slack $pin]
        set choice ""
        if {$room ne ""} {
            dict for {cell cost} $eco_hold_cells {
                lassign $cost gain price
                if {$price <= $room} {
                    set choice $cell
                    if {$gain >= $need} {
                        break
                    }
                }
            }
        }
        if {$choice eq ""} {
            incr skipped
            continue
        }
        lappend touched [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $choice -load_pins $pin \
            -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
        incr padded
        incr added
    }
    puts "figure eco hold_cells_round_$hold_round $added"
    if {$added > 0} {
        place_new_cells eco_hold_*
        set violations [route_again $touched $stage_dir/eco.drc.rpt]
        puts "figure eco violations $violations"
        incr round
    }
    filler_placement $fill_cells
    global_connect
    check_placement
    extract_parasitics -ext_model_file $rules -for_timing
    if {$added == 0} {
        break
    }
}
puts "figure eco hold_cells $padded"
puts "figure eco hold_skipped_for_setup $skipped"

if {$round > 0} {
    extract_parasitics -ext_model_file $rules -for_timing
    report_stage_timing eco
    if {[info exists block_master]} {
        report_clock_balance eco
    }
} else {
    puts "eco: nothing to do"
}

save_stage eco
