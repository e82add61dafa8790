# ----------------------------------------------------------------------------
# eco.tcl  Last repairs on the routed and filled database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
set ::SDC_SCAN_EN_FREE 1
load_stage fill {slow fast}
set_false_path -from [get_ports $scan_enable]

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

# ----------------------------------------------------------------------------
# Hold misses at the fast corner
# ----------------------------------------------------------------------------

set misses [find_timing_paths -path_delay min -corner fast -slack_max 0.0 \
                -group_path_count 1000 -endpoint_path_count 1]
set setup_misses [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
                      -group_path_count 1000 -endpoint_path_count 1]
puts "figure eco hold_misses [llength $misses]"
puts "figure eco setup_misses [llength $setup_misses]"

# Each endpoint that misses hold gets a hold cell in front of its pin, on
# a net of its own; only the new cells move, and only the touched nets are
# routed again.
if {[llength $misses] == 0} {
    puts "eco: nothing to do"
} else {
    remove_fillers
    unset_dont_use [get_lib_cells $hold_cells]
    set touched {}
    set count 0
    foreach path $misses {
        set pin [get_property $path endpoint]
        set net [get_nets -of_objects $pin]
        lappend touched [get_full_name $net]
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        incr count
    }
    puts "figure eco hold_cells $count"

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    global_route -start_incremental
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco.drc.rpt -verbose 1
    puts "figure eco violations [detailed_route_num_drvs]"

    filler_placement $fill_cells
    global_connect
    check_placement

    extract_parasitics -ext_model_file $rules -for_timing
    report_stage_timing eco

}

save_stage eco
