# ----------------------------------------------------------------------------
# metal_eco.tcl  Spare-cell change of the routed base top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(METAL_VARS)

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(METAL_BASE_ODB)
read_timing

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

set edit_cells  {}
set edit_pins   {}
set edit_drives {}
set file [open $::env(METAL_EDITS)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    switch -- [lindex $words 0] {
        cell {
            set pins {}
            foreach item [lrange $words 3 end] {
                lassign [split $item =] pin signal
                dict set pins $pin $signal
            }
            lappend edit_cells [list [lindex $words 1] [lindex $words 2] $pins]
        }
        pin {
            lappend edit_pins [lrange $words 1 2]
        }
        drive {
            lappend edit_drives [lrange $words 1 2]
        }
        "" {}
        default {
            error "edit list: cannot read '$line'"
        }
    }
}
close $file
puts "figure metal_eco edit_cells [llength $edit_cells]"

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set register_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [plain_name [$inst getName]]
        dict set register_of [lindex [split $name \$] 0] $inst
    }
}

proc find_register {name} {
    if {![dict exists $::register_of $name]} {
        error "edit list: no register $name"
    }
    return [dict get $::register_of $name]
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit list: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The fixed object that a signal names: a net or the register it sits on
proc signal_net {signal} {
    set value [join [lrange [split $signal :] 1 end] :]
    switch -- [lindex [split $signal :] 0] {
        net {
            set net [$::block findNet $value]
            if {$net eq "NULL"} {
                error "edit list: no net $value"
            }
            return $net
        }
        reg {
            lassign [split $value /] register pin
            return [[find_iterm [find_register $register] $pin] getNet]
        }
        d {
            return [[find_iterm [find_register $value] D] getNet]
        }
        clock {
            return [[find_iterm [find_register $value] CLK] getNet]
        }
    }
    return NULL
}

proc signal_point {signal} {
    set kind [lindex [split $signal :] 0]
    set value [join [lrange [split $signal :] 1 end] :]
    switch -- $kind {
        net {
            set driver [net_driver [signal_net $signal]]
            return [expr {$driver eq "NULL" ? "" : [centre $driver]}]
        }
        reg {
            return [centre [find_register [lindex [split $value /] 0]]]
        }
        d {
            set driver [net_driver [signal_net $signal]]
            return [expr {$driver eq "NULL" ? "" : [centre $driver]}]
        }
        clock {
            return [centre [find_register $value]]
        }
    }
    return ""
}

# Nets of a buffer tree from a register pin or a port, with their polarity
proc tree_nets {source} {
    if {[string first / $source] >= 0} {
        lassign [split $source /] register pin
        set net [[find_iterm [find_register $register] $pin] getNet]
    } else {
        set bterm [$::block findBTerm $source]
        if {$bterm eq "NULL"} {
            error "edit list: no port $source"
        }
        set net [$bterm getNet]
    }
    set found {}
    set todo [list $net 1]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net polarity]
        lappend found $net $polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend todo $output [expr {[string match INV* $master] ? !$polarity : $polarity}]
            }
        }
    }
    return $found
}

# The tree's net of the wanted polarity with a pin nearest to a point
proc nearest_tree_net {source polarity point} {
    set best ""
    foreach {net sign} [tree_nets $source] {
        if {$sign != $polarity} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance $point [centre [$iterm getInst]]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
        }
    }
    if {$best eq ""} {
        error "edit list: no net of polarity $polarity in the tree of $source"
    }
    return [lindex $best 1]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare cell of the base, by master, with its island
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        dict lappend free [lindex [split [[$inst getMaster] getName] _] 0] $inst
    }
}

proc island_of {inst} {
    return [join [lrange [split [$inst getName] _] 0 end-2] _]
}

# Points that each role is drawn to: the fixed objects on its pins and the
# registers whose pins move onto its nets
set fixed_points {}
set roles_on_net {}
foreach cell $edit_cells {
    lassign $cell role master pins
    set points {}
    dict for {pin signal} $pins {
        if {[string match new:* $signal]} {
            dict lappend roles_on_net $signal $role
        } else {
            set point [signal_point $signal]
            if {$point ne ""} {
                lappend points $point
            }
        }
    }
    dict set fixed_points $role $points
}
foreach item $edit_pins {
    lassign $item target signal
    set register [lindex [split $target /] 0]
    foreach role [dict get $roles_on_net $signal] {
        dict lappend fixed_points $role [centre [find_register $register]]
    }
}
foreach item $edit_drives {
    lassign $item old signal
    foreach role [dict get $roles_on_net $signal] {
        dict lappend fixed_points $role [signal_point $old]
    }
}

proc role_points {role pins} {
    set points [dict get $::fixed_points $role]
    dict for {pin signal} $pins {
        if {![string match new:* $signal]} {
            continue
        }
        foreach other [dict get $::roles_on_net $signal] {
            if {$other ne $role && [dict exists $::chosen $other]} {
                lappend points [centre [dict get $::chosen $other]]
            }
        }
    }
    return $points
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each role takes the free spare of its master nearest to the mean of its
# points. The first round places roles as their neighbours become known,
# and the second places each again with all of them known.
set chosen {}
for {set round 1} {$round <= 2} {incr round} {
    set todo $edit_cells
    set guard 0
    while {[llength $todo] > 0 && [incr guard] < 100} {
        set cell [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lassign $cell role master pins
        set points [role_points $role $pins]
        if {[llength $points] == 0} {
            lappend todo $cell
            continue
        }
        if {[dict exists $chosen $role]} {
            dict lappend free $master [dict get $chosen $role]
            dict unset chosen $role
        }
        set target [mean_point $points]
        set best ""
        foreach inst [dict get $free $master] {
            set gap [distance $target [centre $inst]]
            if {$best eq "" || $gap < [lindex $best 0]
                || ($gap == [lindex $best 0] && [$inst getName] < [[lindex $best 1] getName])} {
                set best [list $gap $inst]
            }
        }
        if {$best eq ""} {
            error "no free spare $master for $role"
        }
        dict set chosen $role [lindex $best 1]
        set list [dict get $free $master]
        set index [lsearch -exact $list [lindex $best 1]]
        dict set free $master [lreplace $list $index $index]
    }
    if {[llength $todo] > 0} {
        error "roles with no fixed object in reach: [lmap cell $todo {lindex $cell 0}]"
    }
}

# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------

# Every signal is found before anything changes, since the pin lines move
# the pins that the d: signals name.
set net_of {}
set new_nets {}
foreach cell $edit_cells {
    lassign $cell role master pins
    set point [centre [dict get $chosen $role]]
    dict for {pin signal} $pins {
        if {[string match new:* $signal]} {
            continue
        }
        if {[string match tree:* $signal]} {
            regexp {^tree:(.*):([+-])$} $signal -> source sign
            set net [nearest_tree_net $source [expr {$sign eq "+"}] $point]
        } else {
            set net [signal_net $signal]
        }
        if {$net eq "NULL"} {
            error "edit list: $role/$pin: $signal has no net"
        }
        dict set net_of $role/$pin $net
    }
}

set driver_of {}
foreach item $edit_drives {
    lassign $item old signal
    set net [signal_net $old]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "edit list: $old has no driver"
    }
    dict set driver_of $old $driver
}

# A clock leaf must be fed from the clock port through buffers alone, so
# that the flag's clock is never gated
proc check_ungated {net} {
    set path [$net getName]
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "clock net $path has no driver"
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            error "clock net $path passes $master [$driver getName], which is no buffer"
        }
        set net [[$driver findITerm A] getNet]
        lappend path [$net getName]
    }
    puts "figure metal_eco clock_leaf [lindex $path 0] ungated, [expr {[llength $path] - 1}] buffers from [[lindex [$net getBTerms] 0] getName]"
}

foreach cell $edit_cells {
    lassign $cell role master pins
    dict for {pin signal} $pins {
        if {[string match clock:* $signal]} {
            check_ungated [dict get $net_of $role/$pin]
        }
    }
}

proc new_net {signal} {
    set name metal_[string range $signal 4 end]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Kept flags are lifted only on the cells and nets that the edit touches,
# and set again once it is done.
set touched {}
set kept_insts {}
set kept_nets {}

proc touch_net {net} {
    if {$net eq "NULL"} {
        return
    }
    dict set ::touched [$net getName] $net
    if {[$net isDoNotTouch]} {
        dict set ::kept_nets [$net getName] $net
        $net setDoNotTouch 0
    }
}

proc touch_inst {inst} {
    if {[$inst isDoNotTouch]} {
        dict set ::kept_insts [$inst getName] $inst
        $inst setDoNotTouch 0
    }
}

proc move_iterm {iterm net} {
    touch_inst [$iterm getInst]
    touch_net [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    touch_net $net
    $iterm connect $net
}

# The router follows the edit from here, so that it knows every net that
# gains or loses a pin.
global_route -start_incremental

# A net that a spare cell drives in place of its old driver is freed first
foreach item $edit_drives {
    lassign $item old signal
    move_iterm [dict get $driver_of $old] [new_net $signal]
}

set used [open $stage_dir/used_spares.tsv w]
puts $used "cell\tmaster\tisland\tuse"
foreach cell $edit_cells {
    lassign $cell role master pins
    set inst [dict get $chosen $role]
    touch_inst $inst

    # Every signal pin leaves the island's tie net, and open pins stay open
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pins $pin]} {
            error "$role: [$inst getName] pin $pin is not in the edit list"
        }
        set signal [dict get $pins $pin]
        if {[string match new:* $signal]} {
            move_iterm $iterm [new_net $signal]
        } else {
            move_iterm $iterm [dict get $net_of $role/$pin]
        }
    }
    puts $used "[$inst getName]\t[[$inst getMaster] getName]\t[island_of $inst]\t$role"
    puts "figure metal_eco spare $role [$inst getName]"
}
close $used

foreach item $edit_pins {
    lassign $item target signal
    lassign [split $target /] register pin
    move_iterm [find_iterm [find_register $register] $pin] [new_net $signal]
}

dict for {name inst} $kept_insts {
    $inst setDoNotTouch 1
}

puts "figure metal_eco new_nets [llength $new_nets]"
puts "figure metal_eco touched_nets [dict size $touched]"

# Distance of each used spare to the loads of its output, in microns
set file [open $stage_dir/spare_loads.tsv w]
puts $file "cell\trole\tloads\tmost_um"
foreach cell $edit_cells {
    lassign $cell role master pins
    set inst [dict get $chosen $role]
    set most 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set most [expr {max($most, [distance [centre $inst] [centre [$load getInst]]])}]
                incr count
            }
        }
    }
    puts $file [format "%s\t%s\t%d\t%.1f" [$inst getName] $role $count [dbu_to_um $most]]
    puts "figure metal_eco load_distance $role [format %.1f [dbu_to_um $most]]"
}
close $file
set file [open $stage_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The flag register joins the chain ahead of the register whose scan input
# moves onto its output, behind the register that feeds its scan mux.
set inserted {}
foreach item $edit_pins {
    lassign $item target signal
    lassign [split $target /] register pin
    if {$pin ne "SI"} {
        continue
    }
    foreach cell $edit_cells {
        lassign $cell role master pins
        if {[dict exists $pins QN] && [dict get $pins QN] eq $signal} {
            dict set inserted $register [dict get $chosen $role]
        }
    }
}
set file [open $::env(METAL_BASE_CHAINS)]
set header [gets $file]
set rows [split [string trimright [read $file] \n] \n]
close $file
set chains [open $stage_dir/chains.tsv w]
puts $chains $header
set last_chain ""
set spliced 0
foreach row $rows {
    lassign [split $row \t] chain clock position flop
    if {$chain ne $last_chain} {
        set index 0
        set last_chain $chain
    }
    set register [lindex [split [plain_name $flop] \$] 0]
    if {[dict exists $inserted $register]} {
        puts $chains "$chain\t$clock\t$index\t[[dict get $inserted $register] getName]"
        incr index
        incr spliced
    }
    puts $chains "$chain\t$clock\t$index\t$flop"
    incr index
}
close $chains
if {$spliced != [dict size $inserted]} {
    error "chains: $spliced of [dict size $inserted] spare flops spliced"
}
puts "figure metal_eco spliced_flops $spliced"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# New nets run on the lowest signal layers. Nets that gained or lost a pin
# keep their wire: the router trims what reaches a lost pin and joins the
# new pins where the old wire runs, and moves no other net.
foreach net $new_nets {
    set_net_routing -layers $metal_layers [get_nets [$net getName]]
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/metal_eco.drc.rpt -verbose 1
puts "figure metal_eco violations [detailed_route_num_drvs]"
puts "figure metal_eco wiring_faults [check_wiring]"

dict for {name net} $kept_nets {
    $net setDoNotTouch 1
}

save_stage eco
