# ----------------------------------------------------------------------------
# droute.tcl  Detailed route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage groute {slow fast}

# ----------------------------------------------------------------------------
# Entry conditions
# ----------------------------------------------------------------------------

# The detailed route starts only from a global route without overflow and
# with setup nearly met; otherwise the earlier stages need mending first.
# Both figures are the global route stage's own, on its routed wires, since
# a reloaded database has no global route to estimate from.
set log [open $out_dir/groute/groute.log r]
set overflow ""
set wns ""
foreach line [split [read $log] \n] {
    regexp {^figure groute overflow ([0-9]+)} $line -> overflow
    regexp {^figure groute wns ([-0-9.]+)} $line -> wns
}
close $log
if {$overflow eq "" || $overflow > $route_max_overflow} {
    error "global route overflow '$overflow' over $route_max_overflow: no detailed route"
}
if {$wns eq "" || $wns < $route_min_wns} {
    error "global route setup WNS '$wns' ps under $route_min_wns ps: no detailed route"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A route that does not close goes on from where it stopped, with another
# seed, while each call still lowers the count.
read_guides $out_dir/groute/groute.guide
detailed_route -output_drc $stage_dir/droute.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "figure droute violations_first $violations"
for {set call 1} {$call <= $route_more_calls && $violations > 0} {incr call} {
    detailed_route -output_drc $stage_dir/droute.drc.rpt -verbose 1 -or_seed $call
    set before $violations
    set violations [detailed_route_num_drvs]
    puts "figure droute violations_call_[expr {$call + 1}] $violations"
    if {$violations >= $before} {
        break
    }
}

# Markers that further calls leave lie on nets that the router draws the
# same way each time, such as a via pair 64 nm apart at the die's bottom
# edge in a clean top build. Those nets take a rule of double spacing,
# lose their wires and are routed afresh.
set block [ord::get_db_block]
if {$violations > 0} {
    create_ndr -name route_repair -spacing {*2}
}
for {set call 1} {$call <= $route_more_calls && $violations > 0} {incr call} {
    set report [open $stage_dir/droute.drc.rpt r]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
    close $report
    set cleared 0
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            if {[$net getNonDefaultRule] eq "NULL"} {
                assign_ndr -ndr route_repair -net [$net getName]
            }
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    global_route -end_incremental
    puts "figure droute nets_rerouted_call_$call $cleared"
    if {$cleared == 0} {
        break
    }
    detailed_route -output_drc $stage_dir/droute.drc.rpt -verbose 1 -or_seed [expr {$call + $route_more_calls}]
    set violations [detailed_route_num_drvs]
    puts "figure droute violations_after_reroute_$call $violations"
}
puts "figure droute violations $violations"

save_stage droute
