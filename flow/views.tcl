# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing views of a partition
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
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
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
    puts "figure views $view clock_mean_arrival [format %.1f [mean_clock_arrival clk]]"
}
