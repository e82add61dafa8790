# ----------------------------------------------------------------------------
# function_eco.tcl  Revised register cones on the routed base database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_BASE_ODB)
read_timing
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db    [ord::get_db]
set prefix eco_fn

# Registers whose clock branch and scan chains the new registers join
set neighbour_pattern [expr {[info exists ::env(ECO_NEIGHBOURS)] ? $::env(ECO_NEIGHBOURS) : "u_cfg_regs.*"}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# The base's spare cells, which the revision must keep as they are: they
# drive nothing, so the sweep of dead gates below must pass them by.
proc spare_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
            }
        }
        lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                           [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] $nets]
    }
    return [lsort -index 0 $state]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the base database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName] ([[$inst getMaster] getName])"
    }
    return $iterm
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name is in the base database already"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::touched_nets $name
    return $net
}

# The net behind a pin, made where the pin has none (an unused output).
proc pin_net {inst_name pin} {
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "${::prefix}_[$iterm getInst]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A clock gate of the neighbours, found from one of their registers. Its
# own clock net, a branch of the ungated tree, feeds every new pin that the
# revised netlist clocks straight from the port.
proc neighbour_clock {} {
    if {[info exists ::neighbour_clock]} {
        return $::neighbour_clock
    }
    foreach inst [lsort -command compare_inst_names [$::block getInsts]] {
        if {![string match $::neighbour_pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        set net $leaf
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set ::neighbour_clock [list [[$driver findITerm CLK] getNet] $leaf [$inst getName]]
                puts "figure function_eco neighbour_clock [[[$driver findITerm CLK] getNet] getName] via [$inst getName]"
                return $::neighbour_clock
            }
            if {![regexp {^(BUF|HB|CKBUF)} $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    error "no register of $::neighbour_pattern behind a clock gate"
}

# A tie cell of its own for each constant pin, as the base has them.
proc tie_net {value load_name} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set pin    [expr {$value ? "H" : "L"}]
    set name   "${::prefix}_tie_[incr ::tie_count]"
    set tie [odb::dbInst_create $::block [find_master $master] $name]
    lappend ::new_insts $name
    set net [new_net ${name}_net]
    [$tie findITerm $pin] connect $net
    dict set ::near_of $name $load_name
    return $net
}

# New loads hang on a buffer of their own at the driver, as the base's
# repair left its long branches, so that no timed net of the base gains
# their wire.
proc branch_net {net driver_name} {
    set name [$net getName]
    if {[dict exists $::branch_of $name]} {
        return [$::block findNet [dict get $::branch_of $name]]
    }
    if {$driver_name eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_name [[$iterm getInst] getName]
            }
        }
    }
    set buffer_name "${::prefix}_branch_[incr ::branch_count]"
    set buffer [odb::dbInst_create $::block [find_master $::branch_buffer] $buffer_name]
    lappend ::new_insts $buffer_name
    lappend ::touched_nets $name
    [$buffer findITerm A] connect $net
    set branch [new_net ${buffer_name}_net]
    [$buffer findITerm Y] connect $branch
    if {$driver_name ne ""} {
        dict set ::near_of $buffer_name $driver_name
        dict set ::anchored $buffer_name 1
    }
    dict set ::branch_of $name [$branch getName]
    return $branch
}

# The database net for a source of the edit list.
proc source_net {spec load_name load_pin} {
    switch -- [lindex $spec 0] {
        const {
            return [tie_net [lindex $spec 1] $load_name]
        }
        port {
            set port [lindex $spec 1]
            if {$port eq "clk"} {
                if {$load_pin ne "CLK"} {
                    error "clk reaches $load_name/$load_pin, which is no clock pin"
                }
                return [lindex [neighbour_clock] 0]
            }
            set bterm [$::block findBTerm $port]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no port net $port"
            }
            return [branch_net [$bterm getNet] ""]
        }
        pin {
            return [branch_net [pin_net [lindex $spec 1] [lindex $spec 2]] [lindex $spec 1]]
        }
        net {
            set net [$::block findNet [lindex $spec 1]]
            if {$net eq "NULL"} {
                error "edit list names net [lindex $spec 1] before making it"
            }
            return $net
        }
    }
    error "source '$spec' not understood"
}

proc connect_pin {inst pin spec} {
    set iterm [find_iterm $inst $pin]
    set net [source_net $spec [$inst getName] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        lappend ::old_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

set base_spares [spare_state]

set touched_nets {}
set old_nets     {}
set new_insts    {}
set near_of      {}
set tie_count    0
set branch_of    {}
set branch_count 0
set anchored     {}
set branch_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock gate names
# ----------------------------------------------------------------------------

# Synthesis numbers its inferred clock gates afresh in every run, and the
# checks pair them by name, so the base's gates take the revised names.
# Each goes by a name of its own first, so that no two ever share one.
foreach pair $eco_renames {
    lassign $pair old new
    if {![[find_inst $old] rename ${prefix}_was_$old]} {
        error "clock gate $old could not be renamed"
    }
}
foreach pair $eco_renames {
    lassign $pair old new
    if {![[find_inst ${prefix}_was_$old] rename $new]} {
        error "clock gate $old could not take the name $new"
    }
}
puts "figure function_eco clock_gates_renamed [llength $eco_renames]"

# ----------------------------------------------------------------------------
# New gates and registers
# ----------------------------------------------------------------------------

# Outputs first, so that every net of the edit list exists before a pin
# names it.
foreach cell $eco_new_cells {
    lassign $cell name master inputs outputs
    set inst [odb::dbInst_create $block [find_master $master] $name]
    lappend new_insts $name
    foreach {pin net_name} $outputs {
        [find_iterm $inst $pin] connect [new_net $net_name]
    }
}

# Plain flops become the scan flop of the same size and threshold, as at
# the base's scan swap.
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set new_registers {}
foreach register $eco_new_registers {
    lassign $register name master pins
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size vt]} {
        error "new register $name is a $master, which has no scan twin"
    }
    # Bus brackets are escaped in names, as in every register of the base.
    set inst [odb::dbInst_create $block [find_master SDFHx${size}_ASAP7_75t_$vt] \
                  [string map {[ \\[ ] \\]} $name]]
    lappend new_insts [$inst getName]
    lappend new_registers $inst
    [find_iterm $inst QN] connect [new_net ${prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]_QN]
    [find_iterm $inst SE] connect $scan_enable_net
}

foreach cell $eco_new_cells {
    lassign $cell name master inputs outputs
    set inst [find_inst $name]
    foreach {pin spec} $inputs {
        # Inferred gates open in shift like every gate of the base.
        if {[string match ICG* $master] && $pin eq "SE"} {
            [find_iterm $inst SE] connect $scan_enable_net
            continue
        }
        connect_pin $inst $pin $spec
    }
}
foreach register $eco_new_registers {
    lassign $register name master pins
    set inst [find_inst $name]
    foreach {pin spec} $pins {
        connect_pin $inst $pin $spec
    }
}

# ----------------------------------------------------------------------------
# Reconnected pins and removed registers
# ----------------------------------------------------------------------------

foreach edit $eco_reconnects {
    lassign $edit owner pin spec
    if {$owner eq "port"} {
        error "output port $pin changed, which this script does not handle"
    }
    connect_pin [find_inst $owner] $pin $spec
}

set removed 0
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "figure function_eco registers_removed $removed"

# ----------------------------------------------------------------------------
# Cells left driving nothing
# ----------------------------------------------------------------------------

# A net without loads or ports loses its driver, unless that is a register
# or a block, and the walk goes on through the driver's inputs.
proc net_is_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set todo [lsort -unique $old_nets]
foreach name $eco_dead_candidates {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend todo [[$iterm getNet] getName]
            }
        }
    }
}
set cells_removed 0
while {[llength $todo] > 0} {
    set todo [lassign $todo name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![net_is_dead $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    set keep 0
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            set keep 1
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                && ![net_is_dead [$iterm getNet]]} {
                set keep 1
            }
        }
    }
    if {$keep} {
        continue
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                lappend todo [$input getName]
                lappend touched_nets [$input getName]
            }
        }
        odb::dbInst_destroy $inst
        incr cells_removed
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
puts "figure function_eco cells_new [llength $new_insts]"
puts "figure function_eco branch_buffers $branch_count"
puts "figure function_eco tie_cells $tie_count"
puts "figure function_eco cells_removed $cells_removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to that stand
# already, in passes until every one has a place; detailed placement then
# legalizes them with every other cell held. A branch buffer stands at its
# driver and a tie cell at its load.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The placed pins that pull a new cell, all or only those already placed
proc pull_points {inst placed_only {limit 64}} {
    set name [$inst getName]
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || ([$net getSigType] ne "SIGNAL" && $limit <= 64) || [llength [$net getITerms]] > $limit} {
            continue
        }
        if {[dict exists $::anchored $name] && [$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ($placed_only && ![dict exists $::placed [$other_inst getName]])} {
                continue
            }
            if {[dict exists $::anchored $name] && ![$other isOutputSignal]} {
                continue
            }
            lappend points [iterm_center $other]
        }
    }
    return $points
}

proc move_to_mean {inst points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        dict set placed [$inst getName] 1
    }
}
# A loop of new cells whose only placed ends are on clock nets or nets of
# wide fanout (enables, resets) takes those nets too, once nothing else
# moves.
set limit 64
set last_left -1
for {set pass 0} {$pass < 200} {incr pass} {
    set left 0
    foreach name $new_insts {
        if {[dict exists $placed $name]} {
            continue
        }
        set inst [find_inst $name]
        set points [pull_points $inst 1 $limit]
        if {[llength $points] == 0} {
            incr left
            continue
        }
        move_to_mean $inst $points
        dict set placed $name 1
    }
    if {$left == 0} {
        break
    }
    set limit [expr {$left == $last_left ? 1000000 : 64}]
    set last_left $left
}
if {$left > 0} {
    foreach name $new_insts {
        if {![dict exists $placed $name]} {
            puts "unplaced $name"
        }
    }
    error "$left new cells have no placed neighbour"
}

# Then each free new cell moves to the mean of all its pins' other ends,
# new ones included, which settles near the least squared wire length.
for {set pass 0} {$pass < 40} {incr pass} {
    foreach name $new_insts {
        if {[dict exists $anchored $name] || [dict exists $near_of $name]} {
            continue
        }
        set inst [find_inst $name]
        set points [pull_points $inst 0]
        if {[llength $points] > 0} {
            move_to_mean $inst $points
        }
    }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach name $new_insts {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock branch
# ----------------------------------------------------------------------------

# The edits hang every new clock pin on the neighbours' clock net, which
# the tree builder never balanced for them. They get a branch of their
# own instead: a leaf at the middle of each group of nearby pins and a
# tuned root cell at the middle of the leaves, fed from the net of the
# top's tree whose arrival, with the branch's own delay, brings the new
# registers' mean at SS nearest the top's register mean.
proc new_clock_pins {} {
    if {![info exists ::neighbour_clock]} {
        return {}
    }
    set net [lindex $::neighbour_clock 0]
    set pins {}
    foreach name $::new_insts {
        set iterm [[find_inst $name] findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] eq $net} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A net of the tree builder's own tree, reached from the clk port through
# buffers alone. The flow's hand-built branches (clk_trunk*, clk_spine*,
# clk_port*) and the gated subtrees feed nothing new.
proc on_tree {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
        return 0
    }
    while {$driver ne "NULL"} {
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [driver_of $net]
    }
    return 0
}

# The tree's nets within reach of the root, each with its arrival at SS
# at its load nearest the root, where the root's wire would join it.
proc tree_candidates {root_inst} {
    lassign [inst_center $root_inst] root_x root_y
    set reach [um $::eco_clock_reach]
    set candidates {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![on_tree $net]} {
            continue
        }
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match ${::prefix}_clock_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [iterm_center $iterm] x y
            set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
            if {$distance <= $reach && ($nearest eq "" || $distance < $nearest_distance)} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} {
            lappend candidates [list $net [clock_pin_arrival [sta_pin $nearest] slow] $nearest_distance]
        }
    }
    if {[llength $candidates] == 0} {
        error "no net of the clock tree within $::eco_clock_reach um of the new clock pins"
    }
    return $candidates
}

# The net and root kind whose offset from the target comes nearest zero,
# leaving out the pairs already tried, with a table of every candidate in
# the branch's report.
proc choose_source {candidates delays target report {tried {}}} {
    puts $report [format "aim %.1f ps at SS" $target]
    puts $report [format "%-24s %s" root "delay to the new registers' mean"]
    dict for {master delay} $delays {
        puts $report [format "%-24s %6.1f" $master $delay]
    }
    puts $report [format "%-28s %8s %8s %8s  %s" net arrival distance offset root]
    set best ""
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate net arrival distance
        set nearest ""
        dict for {master delay} $delays {
            if {[dict exists $tried [list [$net getName] $master]]} {
                continue
            }
            set error [expr {$arrival + $delay - $target}]
            if {$nearest eq "" || abs($error) < abs([lindex $nearest 2])} {
                set nearest [list $net $master $error]
            }
        }
        if {$nearest eq ""} {
            continue
        }
        puts $report [format "%-28s %8.1f %8.1f %8.1f  %s" [$net getName] $arrival [dbu_to_um $distance] \
                          [lindex $nearest 2] [lindex $nearest 1]]
        if {$best eq "" || abs([lindex $nearest 2]) < abs([lindex $best 2])} {
            set best $nearest
        }
    }
    puts $report ""
    return $best
}

proc move_root {root net master} {
    set iterm [[$::block findInst [get_full_name $root]] findITerm A]
    lappend ::touched_nets [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
    replace_cell $root [lindex [get_lib_cells */$master] 0]
}

proc place_only {names} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc branch_offset {pins corner} {
    return [expr {[mean_pin_arrival $pins $corner] - [mean_clock_arrival clk $corner]}]
}

set clock_pins [new_clock_pins]
if {[llength $clock_pins] > 0} {
    set root_name ${prefix}_clock_root
    set leaf_name ${prefix}_clock_leaf

    # Leaves, by rows of pins
    set order [lsort -real -index 2 [lmap iterm $clock_pins {concat [list $iterm] [iterm_center $iterm]}]]
    set leaf_xs {}
    set leaf_ys {}
    for {set first 0} {$first < [llength $order]} {incr first $eco_clock_group} {
        set group [lrange $order $first [expr {$first + $eco_clock_group - 1}]]
        set x [dbu_to_um [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]]
        set y [dbu_to_um [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]]
        insert_buffer -buffer_cell $eco_clock_leaf -load_pins [lmap item $group {sta_pin [lindex $item 0]}] \
            -location [list $x $y] -buffer_name $leaf_name -net_name $leaf_name
        lappend leaf_xs $x
        lappend leaf_ys $y
    }
    set root_x [expr {[tcl::mathop::+ {*}$leaf_xs] / [llength $leaf_xs]}]
    set root_y [expr {[tcl::mathop::+ {*}$leaf_ys] / [llength $leaf_ys]}]
    insert_buffer -buffer_cell [lindex $eco_clock_root_cells 0] \
        -load_pins [get_pins -of_objects [get_cells $leaf_name*] -filter "direction == input"] \
        -location [list $root_x $root_y] -buffer_name $root_name -net_name $root_name
    set root [get_cells $root_name*]
    set root_input [get_pins -of_objects $root -filter "direction == input"]
    set branch_cells [concat [get_full_name $root] [lmap cell [get_cells $leaf_name*] {get_full_name $cell}]]
    puts "figure function_eco clock_branch_leaves [llength $leaf_xs]"

    # The branch's delay from the root's input to the new registers' mean,
    # for each kind of root cell, on placement estimates.
    set register_pins [lmap inst $new_registers {get_pins [$inst getName]/CLK}]
    unset_dont_use [get_lib_cells $eco_clock_root_cells]
    estimate_parasitics -placement
    set delays {}
    foreach master $eco_clock_root_cells {
        replace_cell $root [lindex [get_lib_cells */$master] 0]
        estimate_parasitics -placement
        dict set delays $master [expr {[mean_pin_arrival $register_pins slow] - [clock_pin_arrival $root_input slow]}]
    }

    set branch_report [open $stage_dir/function_eco.clock_branch.rpt w]
    puts $branch_report "placement estimates"
    set best [choose_source [tree_candidates [$block findInst [get_full_name $root]]] $delays \
                  [mean_clock_arrival clk slow] $branch_report]
    lassign $best source_net root_master predicted
    move_root $root $source_net $root_master
    set_dont_touch [get_cells $branch_cells]
    puts "figure function_eco clock_branch_estimated_offset_slow [format %.1f $predicted]"

    # The branch's nets are clock nets with the tree's rule, and the new
    # gates' outputs are clock nets like the base's gated nets, so that
    # the router keeps all of them on the clock layers.
    foreach name $branch_cells {
        set net [output_net [$block findInst $name]]
        $net setSigType CLOCK
        $net setNonDefaultRule [$source_net getNonDefaultRule]
        lappend touched_nets [$net getName]
    }
    foreach name $new_insts {
        set inst [find_inst $name]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            [output_net $inst] setSigType CLOCK
        }
    }

    place_only $branch_cells
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register goes into the chain just ahead of the nearest
# neighbour's scan flop on its clock, taking that flop's scan input and
# feeding it from its own QN. Another inverting stage is harmless, since
# the shift test counts the inversions of each chain.
set chains_in [open $::env(ECO_BASE_CHAINS)]
gets $chains_in header
set chain_rows {}
while {[gets $chains_in line] >= 0} {
    lappend chain_rows [split $line \t]
}
close $chains_in

# A chain's head takes its scan input from a port, and a register spliced
# ahead of it would become a port register of the clock's budget, so heads
# are left out.
set cfg_flops {}
foreach row $chain_rows {
    lassign $row bit clock position name
    set name [string map {\\ {}} $name]
    if {$clock eq "clk" && $position > 0 && [string match $neighbour_pattern $name]} {
        lappend cfg_flops $name
    }
}
if {[llength $cfg_flops] == 0} {
    error "no flop of $neighbour_pattern on a clk chain"
}

set spliced 0
set before_of {}
foreach inst $new_registers {
    lassign [inst_center $inst] x y
    set best ""
    foreach name $cfg_flops {
        lassign [inst_center [find_inst $name]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set target [find_inst $best]
    set si [find_iterm $target SI]
    set chain_net [$si getNet]
    lappend touched_nets [$chain_net getName]
    [find_iterm $inst SI] connect $chain_net
    $si disconnect
    set own [[find_iterm $inst QN] getNet]
    $si connect $own
    lappend touched_nets [$own getName]
    dict lappend before_of $best [$inst getName]
    incr spliced
}
puts "figure function_eco scan_spliced $spliced"

# chains.tsv in the scan stitch's format, positions renumbered
set chains_out [open $stage_dir/chains.tsv w]
puts $chains_out $header
set longest 0
set last_bit ""
foreach row $chain_rows {
    lassign $row bit clock position name
    if {$bit ne $last_bit} {
        set index 0
        set last_bit $bit
    }
    set plain [string map {\\ {}} $name]
    if {[dict exists $before_of $plain]} {
        foreach new [dict get $before_of $plain] {
            puts $chains_out "$bit\t$clock\t$index\t$new"
            incr index
        }
    }
    puts $chains_out "$bit\t$clock\t$index\t$name"
    incr index
    set longest [expr {max($longest, $index)}]
}
close $chains_out
puts "figure function_eco longest_chain $longest"
if {$longest > $scan_max_chain} {
    puts "miss function_eco longest chain $longest over $scan_max_chain"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Only the nets whose pins changed are routed again.
global_route -start_incremental
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$net ne "NULL"} {
        incr rerouted
    }
}
global_route -end_incremental
puts "figure function_eco nets_rerouted $rerouted"
detailed_route -output_drc $stage_dir/function_eco.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "figure function_eco violations $violations"

filler_placement $fill_cells
global_connect
check_placement

set spares [spare_state]
puts "figure function_eco spare_cells [llength $spares]"
if {$spares ne $base_spares} {
    error "the ECO changed the base's spare cells ([llength $base_spares] before, [llength $spares] after)"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# ----------------------------------------------------------------------------
# Clock branch on extracted wires
# ----------------------------------------------------------------------------

# The choice on estimates missed by about 10 ps once extracted, and the
# root's wire slows the net that it joins, which the candidates' arrivals
# leave out. The choice is therefore tried on the extracted wires: each
# round measures the branch, takes the miss of its prediction as the cost
# of joining another net, and moves the root to the untried pair predicted
# nearest. The best pair tried is kept.
proc reroute_root {root net master round} {
    set old [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == input"]]]
    remove_fillers
    unset_dont_touch $root
    move_root $root $net $master
    set_dont_touch $root
    place_only [list [get_full_name $root]]
    set nets [list $old [$net getName] [[output_net [$::block findInst [get_full_name $root]]] getName]]
    global_route -start_incremental
    foreach name $nets {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/function_eco.clock_branch.drc.rpt -verbose 1
    puts "figure function_eco clock_branch_violations_round_$round [detailed_route_num_drvs]"
    filler_placement $::fill_cells
    global_connect
    check_placement
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

if {[llength $clock_pins] > 0} {
    set tried {}
    for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
        set current [get_nets -of_objects $root_input]
        set master [get_property [get_lib_cells -of_objects $root] name]
        set measured [branch_offset $register_pins slow]
        dict set tried [list [get_full_name $current] $master] $measured
        puts "figure function_eco clock_branch_offset_round_$round [format %.1f $measured]"
        if {abs($measured) <= $eco_clock_tolerance || $round == $eco_clock_rounds} {
            break
        }

        # Other kinds on the same net differ by their delays alone.
        set routed [expr {[mean_pin_arrival $register_pins slow] - [clock_pin_arrival $root_input slow]}]
        set shift [expr {$routed - [dict get $delays $master]}]
        set best ""
        dict for {kind delay} $delays {
            set error [expr {$measured + $delay - [dict get $delays $master]}]
            if {![dict exists $tried [list [get_full_name $current] $kind]]
                && ($best eq "" || abs($error) < abs([lindex $best 2]))} {
                set best [list [$block findNet [get_full_name $current]] $kind $error]
            }
        }

        set extracted {}
        dict for {kind delay} $delays {
            dict set extracted $kind [expr {$delay + $shift}]
        }
        set join [expr {$measured - $predicted}]
        set others {}
        foreach candidate [tree_candidates [$block findInst [get_full_name $root]]] {
            if {[[lindex $candidate 0] getName] ne [get_full_name $current]} {
                lappend others $candidate
            }
        }
        puts $branch_report [format "extracted wires, round %d, joining cost %.1f ps" $round $join]
        set other [choose_source $others $extracted [expr {[mean_clock_arrival clk slow] - $join}] \
                       $branch_report $tried]
        if {$other ne "" && ($best eq "" || abs([lindex $other 2]) < abs([lindex $best 2]))} {
            set best $other
        }
        if {$best eq ""} {
            break
        }
        lassign $best source_net root_master predicted
        reroute_root $root $source_net $root_master $round
    }

    # Back to the best pair tried where the last missed by more
    set kept [lindex [lsort -real -index 1 [lmap {pair miss} $tried {list $pair [expr {abs($miss)}]}]] 0 0]
    lassign $kept kept_net kept_master
    if {$kept_net ne [get_full_name [get_nets -of_objects $root_input]]
        || $kept_master ne [get_property [get_lib_cells -of_objects $root] name]} {
        reroute_root $root [$block findNet $kept_net] $kept_master back
    }
    close $branch_report
    puts "figure function_eco clock_branch_source [get_full_name [get_nets -of_objects $root_input]]"
    puts "figure function_eco clock_branch_root [get_property [get_lib_cells -of_objects $root] name]"
}

report_stage_timing function_eco

# New registers against the top's register mean, on the extracted wires
if {[llength $clock_pins] > 0} {
    foreach corner {slow fast} {
        set arrivals [lmap pin $register_pins {clock_pin_arrival $pin $corner}]
        set offset($corner) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [mean_clock_arrival clk $corner]}]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts "figure function_eco new_register_mean_offset_$corner [format %.1f $offset($corner)]"
        puts "figure function_eco new_register_spread_$corner [format %.1f $spread]"
    }
    if {abs($offset(slow)) > $eco_clock_tolerance} {
        puts "miss function_eco new registers' mean [format %.1f $offset(slow)] ps from the top's at SS"
    }
}

save_stage function_eco
