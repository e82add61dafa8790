# ----------------------------------------------------------------------------
# views.tcl  Abstract, timing views and constraints of a level
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set view $::env(VIEW)
array set view_name {slow ss typical tt fast ff}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_libraries slow
    read_db $out_dir/final/final.odb
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef.full

    # The blockages of the layers in use are grown past the die by a
    # spacing, which on the pin layer closes the way into every pin from
    # outside. On M3 to M6 they are cut back to the die; what lies beyond it
    # there is only the ends of the supply straps, which the pins keep
    # clear of. M1 and M2 keep theirs, since the rails run along the edge.
    set clipped_layers {M3 M4 M5 M6}
    set die [[ord::get_db_block] getDieArea]
    set width  [dbu_to_um [$die xMax]]
    set height [dbu_to_um [$die yMax]]
    set source [open $stage_dir/$level.lef.full]
    set target [open $stage_dir/$level.lef w]
    set layer ""
    set clipped 0
    foreach line [split [read $source] \n] {
        regexp {^\s*LAYER (\S+) ;} $line -> layer
        if {[regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> head x1 y1 x2 y2]
            && $layer in $clipped_layers} {
            set box [list [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] \
                         [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
            if {$box ne [list $x1 $y1 $x2 $y2]} {
                incr clipped
            }
            set line "$head  [join [lmap value $box {format %.3f $value}] { }] ;"
        }
        puts $target $line
    }
    close $source
    close $target
    file delete $stage_dir/$level.lef.full
    puts "figure views abstract_blockages_clipped $clipped"
} elseif {[regexp {^sdc_(\w+)$} $view -> mode]} {
    # ------------------------------------------------------------------------
    # Constraints of one mode
    # ------------------------------------------------------------------------

    # Written behind the tree, with the port delays counted from the
    # reference register that the layout's own registers give.
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE     $mode
    load_stage final
    read_spef $out_dir/final/$level.spef
    write_sdc $stage_dir/${level}_$mode.sdc
    puts "figure views sdc_$mode written"
} else {
    # ------------------------------------------------------------------------
    # Timing view of one corner
    # ------------------------------------------------------------------------

    # One corner alone is loaded, so that the view gets that corner's own
    # clock-to-output. The constraints leave the driving cell out, which
    # the model would count into every arc.
    set ::clock_tree_built 1
    set ::SDC_NO_DRIVERS   1
    load_stage final $view
    read_spef $out_dir/final/$level.spef

    set name ${level}_$view_name($view)
    write_timing_model -library_name $name -cell_name $level $stage_dir/$name.lib
    report_clock_latency > $stage_dir/$name.latency.rpt

    # The mean arrival at the registers goes beside the view: the top
    # balances its own registers to it, and a view gives only the earliest
    # and latest arrival.
    set mean [format %.1f [mean_clock_arrival clk]]
    set file [open $stage_dir/$name.clock_mean w]
    puts $file $mean
    close $file
    puts "figure views $view clock_mean_arrival $mean"
}
