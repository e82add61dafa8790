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

proc read_libraries {} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_timing {} {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach {layer resistance} $::layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {stage} {
    read_libraries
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

proc report_stage_timing {stage} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        > $::stage_dir/$stage.setup.rpt
    report_tns > $::stage_dir/$stage.summary.rpt
    report_wns >> $::stage_dir/$stage.summary.rpt
    report_design_area >> $::stage_dir/$stage.summary.rpt
    puts "figure $stage wns [format %.1f [sta::worst_slack -max]]"
    puts "figure $stage tns [format %.1f [sta::total_negative_slack -max]]"
}
