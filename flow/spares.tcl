# ----------------------------------------------------------------------------
# spares.tcl  Spare cell islands among the placed logic
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------------

# Free spans are looked up row by row. Macros, fixed cells, cells kept
# from repair, the record inputs' flops at their pins and a margin along
# the die's edges are obstacles, and so is every island placed so far.
proc spare_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::spare_row_offset [expr {[tcl::mathfunc::min {*}[dict keys $rows]] % $::spare_row_height}]
    set ::spare_row_list $rows
    set ::spare_taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} {
            spare_take [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        spare_take [$blockage getBBox]
    }
    if {[info exists ::port_flops]} {
        foreach cell [get_cells -hierarchical $::port_flops] {
            spare_take [[$block findInst [get_full_name $cell]] getBBox]
        }
    }

    # The pins' first cells and wires crowd the rows along the die's edges.
    set die [$block getDieArea]
    set margin [um $::spare_edge_margin]
    spare_take_area [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $margin}]
    spare_take_area [$die xMin] [expr {[$die yMax] - $margin}] [$die xMax] [$die yMax]
    spare_take_area [$die xMin] [$die yMin] [expr {[$die xMin] + $margin}] [$die yMax]
    spare_take_area [expr {[$die xMax] - $margin}] [$die yMin] [$die xMax] [$die yMax]
}

proc spare_take {box} {
    spare_take_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_take_area {x1 y1 x2 y2} {
    set height $::spare_row_height
    set y [expr {$y1 - ($y1 - $::spare_row_offset) % $height}]
    for {} {$y < $y2} {incr y $height} {
        dict lappend ::spare_taken $y [list $x1 $x2]
    }
}

# The free span of a row, on its sites, nearest to x and at least width wide.
proc spare_span {y x1 x2 site width x} {
    set taken [expr {[dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {}}]
    set best ""
    set start $x1
    foreach item [concat [lsort -integer -index 0 $taken] [list [list $x2 $x2]]] {
        lassign $item from to
        set end [expr {min($from, $x2)}]
        set low  [expr {$x1 + (($start - $x1 + $site - 1) / $site) * $site}]
        set high [expr {$x1 + (($end - $width - $x1) / $site) * $site}]
        if {$high >= $low} {
            set want [expr {$x1 + round(double($x - $width / 2 - $x1) / $site) * $site}]
            set left [expr {min(max($want, $low), $high)}]
            if {$best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
                set best $left
            }
        }
        set start [expr {max($start, $to)}]
        if {$start >= $x2} {
            break
        }
    }
    return $best
}

# The legal place of an island nearest to a point, within reach of it.
proc spare_spot {x y width reach} {
    set best ""
    dict for {row_y segments} $::spare_row_list {
        set dy [expr {abs($row_y + $::spare_row_height / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        foreach segment $segments {
            lassign $segment x1 x2 orient site
            set left [spare_span $row_y $x1 $x2 $site $width $x]
            if {$left eq ""} {
                continue
            }
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $left $row_y $orient]
            }
        }
    }
    return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

proc spare_stub {master} {
    return [string tolower [lindex [split $master _] 0]]
}

# Cells of an island, tie cell first, as name and master.
proc spare_island_cells {island} {
    set cells [list [list ${island}_[spare_stub $::spare_tie_cell]_0 $::spare_tie_cell]]
    foreach {master count} $::spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${island}_[spare_stub $master]_$index $master]
        }
    }
    return $cells
}

proc spare_island_width {} {
    set width 0
    foreach cell [spare_island_cells spare] {
        set width [expr {$width + [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]}]
    }
    return $width
}

# Every input of the island's cells goes to its tie cell. Outputs stay
# open. Gates, tie cell and tie net are kept from repair; the flops are
# not, since the tree builder stops on a kept flop.
proc spare_make {island placements} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set net [odb::dbNet_create $block ${island}_tie]
    foreach item $placements {
        lassign $item name master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare island $island: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "spare island $island: $name could not be made"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$master_name eq $::spare_tie_cell || [$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        spare_take [$inst getBBox]
    }
    $net setDoNotTouch 1
}

# The cells of an island abutted in one row from its left edge.
proc spare_layout {island left y orient} {
    set placements {}
    set x $left
    foreach cell [spare_island_cells $island] {
        lassign $cell name master
        lappend placements [list $name $master $x $y $orient]
        set x [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}]
    }
    return $placements
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A region is the module at the first level of a register's name; the
# level's own registers form a region of their own.
proc spare_region {name} {
    set name [string map {\\ {}} $name]
    set dot [string first . $name]
    if {$dot < 0} {
        return $::spare_own_region
    }
    set region [regsub {^(u_|gen_)} [string range $name 0 [expr {$dot - 1}]] {}]
    return [regsub -all {[^A-Za-z0-9_]} $region {}]
}

# Centres of the level's standard cells, spares and physical cells aside,
# and of its registers with their regions.
proc spare_logic {} {
    set ::spare_points {}
    set ::spare_registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match PHY_* $name] || [string match TAP_* $name]
            || [string match spare_* $name]} {
            continue
        }
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend ::spare_points $point
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend ::spare_registers [concat $point [spare_region $name]]
        }
    }
}

# The region with the most registers within reach of a point, else that of
# the nearest register.
proc spare_region_at {x y reach} {
    set count {}
    set nearest ""
    foreach register $::spare_registers {
        lassign $register rx ry region
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance <= $reach} {
            dict incr count $region
        }
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $region]
        }
    }
    if {[dict size $count] == 0} {
        return [lindex $nearest 1]
    }
    set best ""
    foreach region [lsort [dict keys $count]] {
        if {$best eq "" || [dict get $count $region] > [dict get $count $best]} {
            set best $region
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Distance
# ----------------------------------------------------------------------------

# Centres of the islands made so far, from the spare cells' boxes.
proc spare_island_centres {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set island [join [lrange [split $name _] 0 end-2] _]
        set box [$inst getBBox]
        if {[dict exists $boxes $island]} {
            lassign [dict get $boxes $island] x1 y1 x2 y2
            dict set boxes $island [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    dict for {island box} $boxes {
        lassign $box x1 y1 x2 y2
        dict set centres $island [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
    return $centres
}

# Each point's distance to its nearest island, in database units.
proc spare_distances {centres points} {
    set distances {}
    foreach point $points {
        lassign $point x y
        set best ""
        foreach {island centre} $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
    }
    return $distances
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Points over the rows, so that every legal place of a cell lies within
# half the gap between aim and limit of one of them.
proc spare_row_points {} {
    set step [expr {[um [expr {($::spare_distance - $::spare_aim) / 2.0}]]}]
    set points {}
    set next_y ""
    foreach row_y [lsort -integer [dict keys $::spare_row_list]] {
        if {$next_y ne "" && $row_y < $next_y} {
            continue
        }
        set next_y [expr {$row_y + $step}]
        set y [expr {$row_y + $::spare_row_height / 2}]
        foreach segment [dict get $::spare_row_list $row_y] {
            lassign $segment x1 x2
            for {set x $x1} {$x < $x2} {incr x $step} {
                lappend points [list $x $y]
            }
            lappend points [list $x2 $y]
        }
    }
    return $points
}

# Islands go on a grid over the core, each at the legal spot nearest the
# centre of the cells of its tile. A tile with too few cells gets none, and
# nor does one whose centre lies within half a pitch of an island's, as
# where a strip of the slice straddles two tiles. Where a point of the
# rows is still farther than the aim from every island, one more island
# goes next to it, until none is. Repair adds buffers after this, on long
# nets away from the logic too, so the rows are covered and not only the
# cells.
proc spare_place_grid {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pitch [um $::spare_pitch]
    set aim   [um $::spare_aim]
    set width [spare_island_width]

    set tiles {}
    foreach point $::spare_points {
        lassign $point x y
        set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
        dict lappend tiles $key $point
    }

    set islands {}
    foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
        set points [dict get $tiles $key]
        if {[llength $points] < $::spare_min_cells} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend islands [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }

    set made 0
    set kept {}
    foreach target $islands {
        lassign $target x y
        set near 0
        foreach other $kept {
            if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $pitch / 2} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        lappend kept $target
        set spot [spare_spot $x $y $width $pitch]
        if {$spot eq ""} {
            continue
        }
        spare_add $spot $x $y
        incr made
    }

    set targets [spare_row_points]
    set distances [spare_distances [spare_island_centres] $targets]
    set added 0
    while 1 {
        set worst -1
        set index 0
        set far 0
        foreach distance $distances {
            if {$distance > $worst} {
                set worst $distance
                set far $index
            }
            incr index
        }
        if {$worst <= $aim} {
            break
        }
        lassign [lindex $targets $far] x y
        set spot [spare_spot $x $y $width $aim]
        if {$spot eq "" || $added >= $::spare_max_added} {
            break
        }
        set island [spare_add $spot $x $y]
        set centre [dict get [spare_island_centres] $island]
        set updated {}
        foreach point $targets distance $distances {
            set to [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
            lappend updated [expr {min($distance, $to)}]
        }
        set distances $updated
        incr added
    }
    puts "figure place spare_islands_grid $made"
    puts "figure place spare_islands_added $added"
    puts "figure place spare_distance_global [format %.1f [dbu_to_um $worst]]"
}

proc spare_add {spot x y} {
    lassign $spot left row_y orient
    set region [spare_region_at $x $y [um $::spare_pitch]]
    set index 0
    while {[[ord::get_db_block] findInst spare_${region}_${index}_[spare_stub $::spare_tie_cell]_0] ne "NULL"} {
        incr index
    }
    set island spare_${region}_$index
    spare_make $island [spare_layout $island $left $row_y $orient]
    return $island
}

# A revision placed anew takes its base's islands from the base's list, so
# that they stand exactly where the base's do. The list gives DEF's
# orientations.
set spare_def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}

proc spare_place_from {path} {
    set file [open $path]
    set islands {}
    set header ""
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            if {$header ne {island name master x_um y_um orient}} {
                error "$path: header '$line' is not island name master x_um y_um orient"
            }
            continue
        }
        if {[llength $fields] != 6} {
            error "$path: line '$line' has [llength $fields] fields"
        }
        lassign $fields island name master x y orient
        if {![dict exists $::spare_def_orients $orient]} {
            error "$path: $name has orientation '$orient', which is not a DEF orientation"
        }
        dict lappend islands $island [list $name $master [um $x] [um $y] [dict get $::spare_def_orients $orient]]
    }
    close $file
    if {[dict size $islands] == 0} {
        error "$path: no spare cells"
    }
    dict for {island placements} $islands {
        foreach item $placements {
            lassign $item name master x y orient
            spare_check_spot $name $master $x $y $orient
        }
        spare_make $island $placements
    }
    puts "figure place spare_islands_from_list [dict size $islands]"
}

# A cell of the list must stand on a row's site, in the row's orientation,
# clear of every obstacle.
proc spare_check_spot {name master_name x y orient} {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {![dict exists $::spare_row_list $y]} {
        error "spare $name: no row at y [dbu_to_um $y] um"
    }
    set fits 0
    foreach segment [dict get $::spare_row_list $y] {
        lassign $segment x1 x2 row_orient site
        if {$x >= $x1 && $x + $width <= $x2 && ($x - $x1) % $site == 0 && $orient eq $row_orient} {
            set fits 1
        }
    }
    if {!$fits} {
        error "spare $name: [dbu_to_um $x] [dbu_to_um $y] um $orient is not a site of a row"
    }
    if {[dict exists $::spare_taken $y]} {
        foreach item [dict get $::spare_taken $y] {
            lassign $item from to
            if {$from < $x + $width && $to > $x} {
                error "spare $name: [dbu_to_um $x] [dbu_to_um $y] um is taken"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Islands, cells, area and the largest distance from a standard cell to its
# nearest island, by centres, on the placement as it stands.
proc report_spares {stage} {
    spare_logic
    set centres [spare_island_centres]
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            incr cells
            set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
        }
    }
    set worst 0
    if {[dict size $centres] > 0} {
        set worst [tcl::mathfunc::max {*}[spare_distances $centres $::spare_points]]
    }
    set worst [dbu_to_um $worst]
    puts "figure $stage spare_islands [dict size $centres]"
    puts "figure $stage spare_cells $cells"
    puts "figure $stage spare_area [format %.1f $area]"
    puts "figure $stage spare_distance [format %.1f $worst]"
    if {[dict size $centres] == 0 || $worst > $::spare_distance} {
        puts "miss $stage spare_distance [format %.1f $worst] um over [format %.1f $::spare_distance] um"
    }
}

# ----------------------------------------------------------------------------
# Islands of this level
# ----------------------------------------------------------------------------

spare_rows
spare_logic
if {[info exists ::env(SPARES_FROM)] && $::env(SPARES_FROM) ne ""} {
    spare_place_from $::env(SPARES_FROM)
} else {
    spare_place_grid
}
