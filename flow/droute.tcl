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
puts "figure droute violations $violations"

save_stage droute
