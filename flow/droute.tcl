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
set log [open $out_dir/groute/groute.log r]
set overflow ""
foreach line [split [read $log] \n] {
    regexp {^figure groute overflow ([0-9]+)} $line -> overflow
}
close $log
if {$overflow eq "" || $overflow > $route_max_overflow} {
    error "global route overflow '$overflow' over $route_max_overflow: no detailed route"
}
estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
if {$wns < $route_min_wns} {
    error "setup WNS [format %.1f $wns] ps under $route_min_wns ps: no detailed route"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

read_guides $out_dir/groute/groute.guide
detailed_route -output_drc $stage_dir/droute.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "figure droute violations $violations"

save_stage droute
