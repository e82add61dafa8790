# ----------------------------------------------------------------------------
# check_flow.tcl  Flow gate on the furthest stage reached
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# The level's last stage, and the stage that the gate may judge at most.
set all_stages $::env(GATE_STAGES)
set stages     $all_stages
set last_stage [lindex $stages end]
if {[info exists ::env(GATE_LAST)] && $::env(GATE_LAST) ne ""} {
    set cut [lsearch $stages $::env(GATE_LAST)]
    if {$cut < 0} {
        puts "fail GATE_LAST '$::env(GATE_LAST)' is not a stage"
        exit 1
    }
    set stages [lrange $stages 0 $cut]
}
set failed     0

# ----------------------------------------------------------------------------
# Open rows
# ----------------------------------------------------------------------------

# A miss passes only under a row of the pending list whose key is
# flow.LEVEL.CHECK, without a colon.
set checks {reached unmatched misses unconstrained macros supply unrouted drc setup hold}
set rows {}
set pending_file $::env(GATE_PENDING)
if {![file readable $pending_file]} {
    puts "fail pending list $pending_file can't be read"
    exit 1
}
set file [open $pending_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set key [lindex [split $line] 0]
    if {[string first : $key] >= 0 || ![string match flow.* $key]} {
        continue
    }
    if {![regexp "^flow\\.$level\\.(\[a-z\]+)\$" $key -> check]} {
        if {![regexp {^flow\.[a-z_]+\.[a-z]+$} $key]} {
            puts "miss $key: not a key of the form flow.LEVEL.CHECK"
            set failed 1
        }
        continue
    }
    if {$check ni $checks} {
        puts "miss $key: no such check (one of: $checks)"
        set failed 1
        continue
    }
    dict set rows $check [string trim [string range $line [string length $key] end]]
}
close $file

set judged {}

# Each check ends here: a miss fails unless a row lists it, and a row
# under which nothing fails is stale.
proc verdict {check missed text} {
    global rows level failed judged
    lappend judged $check
    set key flow.$level.$check
    if {$missed} {
        if {[dict exists $rows $check]} {
            puts "pending $key: $text (listed: [dict get $rows $check])"
        } else {
            puts "miss $key: $text"
            set failed 1
        }
    } elseif {[dict exists $rows $check]} {
        puts "miss $key: met ($text), so its pending row must go"
        set failed 1
    } else {
        puts "pass $key: $text"
    }
}

proc not_judged {check text} {
    global rows level judged
    lappend judged $check
    set listed [expr {[dict exists $rows $check] ? " (listed: [dict get $rows $check])" : ""}]
    puts "note flow.$level.$check: not judged, $text$listed"
}

# ----------------------------------------------------------------------------
# Stage reached
# ----------------------------------------------------------------------------

# Make writes each stage's stamp afresh beside the one that the stage was
# built from. A stage counts only where the two agree, its product is no
# older than its stamp, and every stage before it counts.
proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set reached ""
foreach stage $stages {
    set product [expr {$stage eq "synth" ? "$out_dir/synth/$level.v" : "$out_dir/$stage/$stage.odb"}]
    set stamp $out_dir/$stage/inputs.md5
    if {![file exists $product] || ![file exists $stamp] || ![file exists $stamp.now]
        || [read_file $stamp] ne [read_file $stamp.now] || [file mtime $product] < [file mtime $stamp]} {
        break
    }
    set reached $stage
}
if {$reached eq "" || $reached eq "synth"} {
    puts "fail $level: no layout stage is built and current"
    exit 1
}
set reached_index [lsearch $all_stages $reached]
proc reached_at_least {stage} {
    return [expr {$::reached_index >= [lsearch $::all_stages $stage]}]
}
puts "figure gate stage $reached"
verdict reached [expr {$reached ne $last_stage}] "furthest current stage $reached, of $last_stage"

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built [reached_at_least cts]
tee -variable sdc_text [list load_stage $reached {slow fast}]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The timer warns when a query finds nothing, or an exception is left with
# an empty list. The gate's own reading and every stage log are searched.
set unmatched_pattern {\[WARNING STA-[0-9]+\] [^\n]*(not found|does nothing|matches nothing|no match)}
set unmatched {}
foreach line [regexp -all -inline -line $unmatched_pattern $sdc_text] {
    if {[string match {\[WARNING*} $line]} {
        dict set unmatched "gate: $line" 1
    }
}
foreach stage [lrange $stages 0 $reached_index] {
    foreach log [glob -nocomplain $out_dir/$stage/*.log] {
        set file [open $log]
        set text [read $file]
        close $file
        foreach line [regexp -all -inline -line $unmatched_pattern $text] {
            if {[string match {\[WARNING*} $line]} {
                dict set unmatched "$stage: $line" 1
            }
        }
    }
}
puts "figure gate unmatched [dict size $unmatched]"
foreach line [lrange [dict keys $unmatched] 0 9] {
    puts "      $line"
}
verdict unmatched [expr {[dict size $unmatched] > 0}] "[dict size $unmatched] unmatched constraint warnings"

# ----------------------------------------------------------------------------
# Misses of the stages
# ----------------------------------------------------------------------------

# A stage flags a target that it did not meet with a line that starts
# with 'miss' in its log, such as a spare cell farther than its limit from
# an island. Each such line of the stages reached is a miss of the gate.
set stage_misses {}
foreach stage [lrange $stages 0 $reached_index] {
    foreach log [lsort [glob -nocomplain $out_dir/$stage/*.log]] {
        foreach line [regexp -all -inline -line {^miss .*$} [read_file $log]] {
            lappend stage_misses "$stage: $line"
        }
    }
}
puts "figure gate stage_misses [llength $stage_misses]"
foreach line [lrange $stage_misses 0 9] {
    puts "      $line"
}
verdict misses [expr {[llength $stage_misses] > 0}] "[llength $stage_misses] miss lines in the stage logs"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The final stage is timed on its own extraction, routed stages are
# extracted here, placed ones estimated. A global route can't be rebuilt
# from a saved database, so that stage's own figures stand.
set timing_source ""
if {$reached eq $last_stage} {
    read_spef $out_dir/$reached/$level.spef
    set timing_source "extracted"
} elseif {[reached_at_least droute]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set timing_source "extracted"
} elseif {$reached eq "groute"} {
    estimate_parasitics -placement
    set timing_source "stage log"
} else {
    estimate_parasitics -placement
    set timing_source "estimated"
}

# The ports' reference register is picked again on these parasitics, as
# the final stage and sign-off pick it.
if {$::clock_tree_built} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set report $stage_dir/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set text [read $file]
close $file
# The timer takes any pin without fanout for an endpoint, so an input
# port whose net reaches no cell (the reserved record bits, whose flops
# synthesis removes) is listed too. Such a port starts no path and ends
# none: it is counted apart, and every other listed pin stays a miss.
# A spare flop's clock pin is tied low, so it is listed as unclocked; it
# is counted apart too, where a tie cell drives it.
proc tied_spare_clock {name} {
    if {![regexp {^(spare_\S+)/CLK$} $name -> inst_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE_TIELOW"} {
            return 1
        }
    }
    return 0
}

set unconstrained 0
set unclocked 0
set unloaded_inputs 0
set spare_clocks 0
set section ""
foreach line [split $text \n] {
    if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $line -> count]} {
        set unconstrained [expr {$unconstrained + $count}]
        set section endpoints
    } elseif {[regexp {There (?:are|is) ([0-9]+) unclocked register/latch pins?} $line -> count]} {
        set unclocked $count
        set section registers
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {$section eq "registers" && [tied_spare_clock $name]} {
            incr spare_clocks
            incr unclocked -1
        }
        if {$section ne "endpoints"} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            incr unloaded_inputs
            incr unconstrained -1
        }
    } elseif {[regexp {^\s*$} $line] || [regexp {^\[INFO [A-Z]+-[0-9]+\]} $line]} {
        continue
    } else {
        puts "fail unparsed line of check_setup: $line"
        exit 1
    }
}
puts "figure gate unloaded_input_ports $unloaded_inputs"
puts "figure gate spare_flop_clocks_tied $spare_clocks"
puts "figure gate unconstrained_endpoints $unconstrained"
puts "figure gate unclocked_register_pins $unclocked"
verdict unconstrained [expr {$unconstrained + $unclocked > 0}] \
    "$unconstrained unconstrained endpoints, $unclocked unclocked register pins (list: $report)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        lappend macro_faults "$name at [dbu_to_um $x] [dbu_to_um $y] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
set placement_faults 0
if {[reached_at_least place]} {
    if {[catch {check_placement -verbose -report_file_name $stage_dir/placement.rpt} message]} {
        set placement_faults 1
        lappend macro_faults "check_placement: $message"
    }
}
puts "figure gate macros [llength $macros]"
puts "figure gate macro_faults [llength $macro_faults]"
foreach fault [lrange $macro_faults 0 9] {
    puts "      $fault"
}
verdict macros [expr {[llength $macro_faults] > 0}] \
    "[llength $macros] macros, [llength $macro_faults] faults[expr {[reached_at_least place] ? ", check_placement run" : ", check_placement not run before placement"}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt} message]} {
        lappend supply_faults "check_power_grid $net: $message"
    }
}
# Cells that repair adds are joined to the supplies at the fill stage, so
# their pins are judged from there on.
set unconnected 0
set judge_pins [reached_at_least fill]
foreach inst [expr {$judge_pins ? [$block getInsts] : {}}] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
puts "figure gate unconnected_supply_pins $unconnected"
foreach fault [lrange $supply_faults 0 9] {
    puts "      $fault"
}
verdict supply [expr {[llength $supply_faults] > 0}] \
    "check_power_grid on VDD and VSS, [expr {$judge_pins ? "$unconnected supply pins off their net" : "cell supply pins not judged before fill"}]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {[reached_at_least droute]} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 5} {
                puts "      unrouted: [$net getName]"
            }
        }
    }
    set wiring_faults [check_wiring]
    puts "figure gate unrouted_nets $unrouted"
    puts "figure gate wiring_faults $wiring_faults"
    verdict unrouted [expr {$unrouted + $wiring_faults > 0}] \
        "$unrouted nets without wires, $wiring_faults opens or dead ends by check_wiring"

    # The newest router report of the stages reached: the final check,
    # else the last detailed route.
    set drc_report ""
    foreach {stage name} {final final.drc.rpt eco eco.drc.rpt antenna antenna.drc.rpt droute droute.drc.rpt} {
        if {[reached_at_least $stage] && [file exists $out_dir/$stage/$name]} {
            set drc_report $out_dir/$stage/$name
            break
        }
    }
    if {$drc_report eq ""} {
        puts "fail no router DRC report in the stages reached"
        exit 1
    }
    set file [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    puts "figure gate router_drc $markers"
    verdict drc [expr {$markers > 0}] "$markers router markers ([file tail $drc_report])"
} else {
    not_judged unrouted "no detailed route yet"
    not_judged drc "no detailed route yet"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_slack {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts "fail no $delay path at $corner"
        exit 1
    }
    return $worst
}

proc failing_ends {delay corner} {
    return [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0.0 \
                         -group_path_count 100000 -endpoint_path_count 1]]
}

if {$timing_source eq "stage log"} {
    set file [open $out_dir/$reached/$reached.log]
    set text [read $file]
    close $file
    if {![regexp -line "^figure $reached wns (\[-0-9.\]+)\$" $text -> setup]
        || ![regexp -line "^figure $reached hold_wns (\[-0-9.\]+)\$" $text -> hold]} {
        puts "fail no slack figures in $reached.log"
        exit 1
    }
    set setup_ends "n/a"
    set hold_ends  "n/a"
} else {
    set setup      [worst_slack max slow]
    set hold       [worst_slack min fast]
    set setup_ends [failing_ends max slow]
    set hold_ends  [failing_ends min fast]
}
puts "figure gate setup_wns_ss [format %.1f $setup]"
puts "figure gate setup_failing_ends_ss $setup_ends"
puts "figure gate hold_wns_ff [format %.1f $hold]"
puts "figure gate hold_failing_ends_ff $hold_ends"
verdict setup [expr {$setup < 0.0}] "WNS [format %.1f $setup] ps at SS, $setup_ends ends failing, $timing_source, $reached"
verdict hold  [expr {$hold < 0.0}]  "WNS [format %.1f $hold] ps at FF, $hold_ends ends failing, $timing_source, $reached"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach check $checks {
    if {$check ni $judged} {
        puts "fail check $check was not made"
        exit 1
    }
}
if {$failed} {
    puts "fail gate $level at $reached"
    exit 1
}
puts "pass gate $level at $reached"
