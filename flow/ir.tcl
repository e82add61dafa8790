# ----------------------------------------------------------------------------
# ir.tcl  Static IR drop with the bump or pin feed of a level
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# Power is taken at the typical corner, as the sign-off's power check does,
# on the final database and its parasitics.
set ::clock_tree_built 1
load_stage final typical
read_spef $out_dir/final/$level.spef

set block  [ord::get_db_block]
set corner [lindex [sta::scenes] 0]
set file [open [lindex $::env(TYPICAL_LIBS) 0]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $file] -> supply]} {
    error "no nominal voltage in the typical library"
}
close $file

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# No workload activity is read into the layout: the data nets toggle in
# ir_activity of the cycles and the record inputs in half of them, with
# clocks and their gates as propagated.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_input_activity

proc instance_total {inst} {
    with_output_to_variable text {report_power -instances [get_cells $inst] -digits 6}
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line \
                 -> internal switching leakage total name] && [string map {\\ {}} $name] eq [string map {\\ {}} $inst]} {
            return $total
        }
    }
    error "no power reported for $inst"
}

with_output_to_variable power_text {report_power -digits 6}
if {![regexp -line {^Total\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} $power_text \
          -> internal switching leakage cells_total]} {
    error "report_power gave no total"
}
set report [open $stage_dir/ir.rpt w]
puts $report $power_text

# Each SRAM draws its Liberty power plus the fixed array power.
set sram_added 0.0
foreach sram [insts_of_master $sram_master] {
    set name [$sram getName]
    set power [expr {[instance_total $name] + $ir_sram_power}]
    set_pdnsim_inst_power -inst $name -power $power
    set sram_added [expr {$sram_added + $ir_sram_power}]
}

# A hardened block draws what its own level's analysis found.
set block_total 0.0
if {[info exists block_master]} {
    set file [open $::env(IR_BLOCK_POWER)]
    set text [read $file]
    close $file
    if {![regexp -line {^total_w ([-0-9.e+]+)$} $text -> block_power]} {
        error "$::env(IR_BLOCK_POWER): no total"
    }
    foreach inst [insts_of_master $block_master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $block_power
        set block_total [expr {$block_total + $block_power}]
    }
}
set total [expr {$cells_total + $sram_added + $block_total}]
puts "figure ir supply_v [format %.3f $supply]"
puts "figure ir power_cells_mw [format %.2f [expr {$cells_total * 1e3}]]"
puts "figure ir power_sram_added_mw [format %.2f [expr {$sram_added * 1e3}]]"
puts "figure ir power_blocks_mw [format %.2f [expr {$block_total * 1e3}]]"
puts "figure ir power_total_mw [format %.2f [expr {$total * 1e3}]]"

# The level's own total, for the level above.
set file [open $stage_dir/power.txt w]
puts $file "total_w $total"
close $file

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The shapes of a supply net on one layer, as {x1 y1 x2 y2} in DBU.
proc net_shapes {net_name layer_name} {
    set shapes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $shapes
}

# Points every step along the middle of each shape, within a window.
proc points_on_shapes {shapes window step} {
    lassign $window wx1 wy1 wx2 wy2
    set points {}
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        set x1 [expr {max($x1, $wx1)}]
        set y1 [expr {max($y1, $wy1)}]
        set x2 [expr {min($x2, $wx2)}]
        set y2 [expr {min($y2, $wy2)}]
        if {$x1 >= $x2 || $y1 >= $y2} {
            continue
        }
        if {$y2 - $y1 >= $x2 - $x1} {
            set x [expr {($x1 + $x2) / 2}]
            for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {set y [expr {$y + $step}]} {
                lappend points [list $x $y]
            }
        } else {
            set y [expr {($y1 + $y2) / 2}]
            for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {set x [expr {$x + $step}]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

set die [$block getDieArea]
set step [um $ir_point_step]
set feed {}
if {$ir_feed eq "bumps"} {
    # Each rail's bumps stand on a square grid centred on the die, the
    # other rail's offset by half a pitch in x and y. A bump feeds the
    # top-layer straps of its rail that cross its pad.
    set pitch [um $ir_bump_pitch]
    set half  [expr {[um $ir_bump_size] / 2}]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set bumps 0
    foreach net {VDD VSS} offset [list 0 [expr {$pitch / 2}]] {
        set shapes [net_shapes $net $ir_feed_layer]
        set x0 [expr {$centre_x + $offset - $pitch * int(($centre_x + $offset - [$die xMin] - $half) / $pitch)}]
        set y0 [expr {$centre_y + $offset - $pitch * int(($centre_y + $offset - [$die yMin] - $half) / $pitch)}]
        for {set x $x0} {$x + $half <= [$die xMax]} {incr x $pitch} {
            for {set y $y0} {$y + $half <= [$die yMax]} {incr y $pitch} {
                set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
                foreach point [points_on_shapes $shapes $window $step] {
                    dict lappend feed $net $point
                }
                incr bumps
            }
        }
    }
    puts "figure ir bumps $bumps"
} else {
    # A partition is fed over its supply pins, on their layer.
    foreach net {VDD VSS} {
        set shapes {}
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $ir_feed_layer} {
                        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach point [points_on_shapes $shapes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $step] {
            dict lappend feed $net $point
        }
    }
}

# The feed points go to the drop analysis, and for a bump feed also to the
# sign-off configuration's format.
foreach net {VDD VSS} {
    if {![dict exists $feed $net]} {
        error "no feed point on $net"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $stage_dir/$net.vsrc w]
    foreach point [dict get $feed $net] {
        lassign $point x y
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [dbu_to_um $x] [dbu_to_um $y] $ir_point_step $volts]
    }
    close $file
    puts "figure ir ${net}_feed_points [llength [dict get $feed $net]]"
}

if {$ir_feed eq "bumps"} {
    set rule "# [string repeat - 76]"
    set file [open $stage_dir/sources.toml w]
    puts $file $rule
    puts $file "# $::env(LEVEL).bumps.toml  Bump feed points of the top level"
    puts $file $rule
    puts $file "# Generated by flow/ir.tcl from the bump model of the layout settings; do not edit."
    puts $file "# [llength [dict get $feed VDD]] VDD and [llength [dict get $feed VSS]] VSS feed points on $ir_feed_layer."
    puts $file ""
    puts $file {[power]}
    foreach net {VDD VSS} {
        set items [lmap point [dict get $feed $net] {
            lassign $point x y
            format {["%s", %.3f, %.3f]} $ir_feed_layer [dbu_to_um $x] [dbu_to_um $y]
        }]
        puts $file "sources.$net = \[\n    [join $items ",\n    "]\n\]"
    }
    close $file
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# The worst region is the square of one bump pitch that holds the largest
# drop at a cell pin; its mean is given beside it.
foreach net {VDD VSS} {
    tee -variable text [list analyze_power_grid -net $net -corner $corner -vsrc $stage_dir/$net.vsrc \
        -voltage_file $stage_dir/$net.voltage.csv -error_file $stage_dir/$net.errors.rpt]
    puts $report $text
    if {![regexp {Worstcase IR drop:\s+([-0-9.e+]+)} $text -> worst]
        || ![regexp {Average IR drop\s*:\s+([-0-9.e+]+)} $text -> average]} {
        error "analyze_power_grid gave no drop for $net"
    }
    set file [open $stage_dir/$net.voltage.csv]
    set tiles {}
    set tile [um $ir_bump_pitch]
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    foreach line [lrange [split [read $file] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 4} {
            continue
        }
        lassign [lrange $fields end-2 end] x y voltage
        set key [list [expr {int($x * [um 1] / $tile)}] [expr {int($y * [um 1] / $tile)}]]
        dict lappend tiles $key [expr {abs($voltage - $volts)}]
    }
    close $file
    set worst_tile ""
    set worst_max -1.0
    dict for {key drops} $tiles {
        set largest [tcl::mathfunc::max {*}$drops]
        if {$largest > $worst_max} {
            set worst_max  $largest
            set worst_mean [expr {[tcl::mathop::+ {*}$drops] / [llength $drops]}]
            set worst_tile $key
        }
    }
    lassign $worst_tile tx ty
    puts "figure ir ${net}_worst_mv [format %.2f [expr {$worst * 1e3}]]"
    puts "figure ir ${net}_worst_pct [format %.3f [expr {100.0 * $worst / $supply}]]"
    puts "figure ir ${net}_average_mv [format %.2f [expr {$average * 1e3}]]"
    puts "figure ir ${net}_worst_region_um [expr {$tx * $ir_bump_pitch}] [expr {$ty * $ir_bump_pitch}] [expr {($tx + 1) * $ir_bump_pitch}] [expr {($ty + 1) * $ir_bump_pitch}] mean [format %.2f [expr {$worst_mean * 1e3}]] mV"
}
close $report
