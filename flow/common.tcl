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
