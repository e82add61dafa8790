# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_physical
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [dbu_to_um [$die dx]]
set die_height [dbu_to_um [$die dy]]
set misses 0

# A miss passes only under a row floorplan.LEVEL.NAME of the pending list,
# and a row over an item that is met is a miss of its own.
set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {![file readable $pending_file]} {
    puts "fail  pending list $pending_file can't be read"
    exit 1
}
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
    if {[regexp "^floorplan\\.${level}\\.(\\S+)\\s+(.*)$" $line -> name text]} {
        dict set pending $name $text
    }
}
close $file

proc result {name value limit ok} {
    set listed [dict exists $::pending $name]
    if {$ok && !$listed} {
        puts "pass  $name  $value  ($limit)"
    } elseif {$ok} {
        puts "miss  $name  $value  ($limit), met, so its pending row must go"
        incr ::misses
    } elseif {$listed} {
        puts "pending  $name  $value  ($limit): [dict get $::pending $name]"
    } else {
        puts "miss  $name  $value  ($limit)"
        incr ::misses
    }
}

proc is_physical_only {inst} {
    return [expr {[string match PHY_* [$inst getName]] || [string match TAP_* [$inst getName]]}]
}

proc box_um {box} {
    return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core (the rows' extent) must equal the outline frozen at base
# freeze, to the database unit.
proc same_box {box frozen} {
    foreach value [box_um $box] limit $frozen {
        if {[um $value] != [um $limit]} {
            return 0
        }
    }
    return 1
}

foreach {name box frozen} [list die_outline $die $check_die core_outline [$block getCoreArea] $check_core] {
    result $name [format "%.3f %.3f %.3f %.3f um" {*}[box_um $box]] "frozen $frozen" [same_box $box $frozen]
}

set ratio [expr {$die_width / $die_height}]
result outline_ratio [format "%.4f (%.3f x %.3f um)" $ratio $die_width $die_height] \
    "$check_ratio +-1%" [expr {abs($ratio / $check_ratio - 1.0) <= 0.01}]

proc cell_area_in {x1 y1 x2 y2} {
    set area 0.0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set cx [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set cy [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
            set area [expr {$area + [dbu_to_um [$box dx]] * [dbu_to_um [$box dy]]}]
        }
    }
    return $area
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

# SRAM pins are on the west edge of the master, so R0 and MX face west.
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set srams [insts_of_master $sram_master]
set sram_area 0.0
set sram_boxes {}
foreach inst $srams {
    set sram_area [expr {$sram_area + [dbu_to_um [[$inst getBBox] dx]] * [dbu_to_um [[$inst getBBox] dy]]}]
    lappend sram_boxes [box_um [$inst getBBox]]
}
result sram_count [llength $srams] $check_sram_count [expr {[llength $srams] == $check_sram_count}]

# Each SRAM's pin edge must face open core: no macro and no die edge
# within a strip's width.
set facing_misses {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[pin_side $inst] eq "west"} {
        set probe [list [expr {$x1 - $check_min_strip}] $y1 $x1 $y2]
    } else {
        set probe [list $x2 $y1 [expr {$x2 + $check_min_strip}] $y2]
    }
    lassign $probe px1 py1 px2 py2
    set blocked [expr {$px1 < -0.001 || $px2 > $die_width + 0.001}]
    foreach other $macros {
        lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
        if {$other ne $inst && $ox1 < $px2 - 0.001 && $ox2 > $px1 + 0.001 && $oy1 < $py2 && $oy2 > $py1} {
            set blocked 1
        }
    }
    if {$blocked} {
        lappend facing_misses "[$inst getName] [$inst getOrient]"
    }
}
result sram_pins_face_logic "[expr {[llength $srams] - [llength $facing_misses]}] of [llength $srams]" \
    "all, $check_min_strip um clear" [expr {[llength $facing_misses] == 0}]
foreach item $facing_misses {
    puts "      turned: $item"
}

if {[info exists sram_rows]} {
    set south 0
    set north 0
    foreach box $sram_boxes {
        lassign $box x1 y1 x2 y2
        if {abs($y1) < 0.05} {
            incr south
        } elseif {abs($y2 - $die_height) < 0.05} {
            incr north
        }
    }
    result sram_rows_flush "south $south north $north" "6 and 6 at the edges" \
        [expr {$south == 6 && $north == 6}]
}

# No standard cell within the row halo of an SRAM.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [is_physical_only $inst]} {
        continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $sram_boxes {
        lassign $box sx1 sy1 sx2 sy2
        if {$x2 > $sx1 - $macro_row_halo_x + 0.001 && $x1 < $sx2 + $macro_row_halo_x - 0.001
            && $y2 > $sy1 - $macro_row_halo_y + 0.001 && $y1 < $sy2 + $macro_row_halo_y - 0.001} {
            incr intruders
        }
    }
}
result sram_keepout $intruders "0 cells within $macro_row_halo_x x $macro_row_halo_y um" \
    [expr {$intruders == 0}]

# ----------------------------------------------------------------------------
# Hardened blocks of the top
# ----------------------------------------------------------------------------

if {[info exists block_master]} {
    set blocks [lsort -command compare_x [insts_of_master $block_master]]
    set orients {}
    set flush 0
    foreach inst $blocks {
        lappend orients [$inst getOrient]
        if {abs([dbu_to_um [[$inst getBBox] yMax]] - $die_height) < 0.05} {
            incr flush
        }
    }
    result block_count [llength $blocks] 4 [expr {[llength $blocks] == 4}]
    result block_orientation $orients "all R0" [expr {[lsort -unique $orients] eq "R0"}]
    result block_row_north "$flush of [llength $blocks]" "all flush with north edge" \
        [expr {$flush == [llength $blocks]}]
    set widest 0.0
    set channels {}
    for {set i 1} {$i < [llength $blocks]} {incr i} {
        set gap [dbu_to_um [expr {[[[lindex $blocks $i] getBBox] xMin] - [[[lindex $blocks [expr {$i - 1}]] getBBox] xMax]}]]
        lappend channels [format %.3f $gap]
        set widest [expr {max($widest, $gap)}]
    }
    result block_channels $channels "at most $check_max_channel um" \
        [expr {$widest <= $check_max_channel + 0.001}]

    # The channels and the ends of the block row hold no cells.
    set row_bottom [dbu_to_um [[[lindex $blocks 0] getBBox] yMin]]
    set in_row [cell_area_in 0 [expr {$row_bottom - $macro_row_halo_y + 0.001}] $die_width $die_height]
    result block_row_cells [format "%.1f um2" $in_row] "none beside the blocks" [expr {$in_row == 0.0}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area [cell_area_in 0 0 $die_width $die_height]
set free_area [expr {$die_width * $die_height - $sram_area}]
if {[info exists block_master]} {
    foreach inst [insts_of_master $block_master] {
        set free_area [expr {$free_area - [dbu_to_um [[$inst getBBox] dx]] * [dbu_to_um [[$inst getBBox] dy]]}]
    }
}
# The outline is frozen, so utilization is reported and not judged: the
# spare cells raise it, and fewer hold cells lower it.
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + [dbu_to_um [$box dx]] * [dbu_to_um [$box dy]]}]
        incr spare_cells
    }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "figure  utilization  %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $free_area]
puts [format "figure  spare_cells  %d, %.1f um2, %.2f%% of the free area" $spare_cells $spare_area \
          [expr {100.0 * $spare_area / $free_area}]]

# The strips are the gaps between the SRAM pairs of each row, the band
# the full width between the rows.
if {[info exists sram_rows]} {
    set sram_height [dbu_to_um [[[lindex $srams 0] getMaster] getHeight]]
    set south_boxes [lsort -real -index 0 [lmap box $sram_boxes {
        expr {[lindex $box 1] < 1.0 ? $box : [continue]}
    }]]
    set strips {}
    for {set i 1} {$i < [llength $south_boxes]} {incr i} {
        set left  [lindex [lindex $south_boxes [expr {$i - 1}]] 2]
        set right [lindex [lindex $south_boxes $i] 0]
        if {$right - $left > 1.0} {
            lappend strips [list $left $right]
        }
    }
    result strip_count [llength $strips] 3 [expr {[llength $strips] == 3}]

    set strip_number 0
    foreach strip $strips {
        lassign $strip x1 x2
        set area [expr {[cell_area_in $x1 0 $x2 $sram_height]
                        + [cell_area_in $x1 [expr {$die_height - $sram_height}] $x2 $die_height]}]
        set region [expr {2.0 * ($x2 - $x1) * $sram_height}]
        set value [expr {100.0 * $area / $region}]
        result strip${strip_number}_utilization [format "%.1f%% (%.3f um wide)" $value [expr {$x2 - $x1}]] \
            "at most $check_region_max%" [expr {$value <= $check_region_max}]
        incr strip_number
    }
    set band_area [cell_area_in 0 $sram_height $die_width [expr {$die_height - $sram_height}]]
    set band_region [expr {$die_width * ($die_height - 2.0 * $sram_height)}]
    set value [expr {100.0 * $band_area / $band_region}]
    result band_utilization [format "%.1f%% (%.3f um tall)" $value [expr {$die_height - 2.0 * $sram_height}]] \
        "at most $check_region_max%" [expr {$value <= $check_region_max}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set x1 [dbu_to_um [$box xMin]]
    set y1 [dbu_to_um [$box yMin]]
    set x2 [dbu_to_um [$box xMax]]
    set y2 [dbu_to_um [$box yMax]]
    if {$y1 < 0.001} {
        return [list bottom [expr {($x1 + $x2) / 2}]]
    } elseif {$y2 > $::die_height - 0.001} {
        return [list top [expr {($x1 + $x2) / 2}]]
    } elseif {$x1 < 0.001} {
        return [list left [expr {($y1 + $y2) / 2}]]
    }
    return [list right [expr {($y1 + $y2) / 2}]]
}

set pin_regions {}
if {[info exists pin_mouths]} {
    foreach {strip patterns} $pin_mouths {
        lassign [lindex $strips $strip] x1 x2
        lappend pin_regions [list bottom $x1 $x2 $patterns]
    }
}
if {[info exists pin_edges]} {
    set pin_regions [concat $pin_regions $pin_edges]
}

set checked {}
set astray {}
foreach region $pin_regions {
    lassign $region edge begin end patterns
    foreach pattern $patterns {
        foreach name [ports_with_prefix $pattern] {
            if {$name in $checked} {
                continue
            }
            lappend checked $name
            lassign [pin_edge [$block findBTerm $name]] side place
            if {$side ne $edge || $place < $begin - 0.001 || $place > $end + 0.001} {
                lappend astray "$name $side [format %.2f $place] (wants $edge $begin-$end)"
            }
        }
    }
}
set ports [llength [ports_with_prefix *]]
result pin_sides "[expr {[llength $checked] - [llength $astray]}] of $ports in place" \
    "every port in its region" [expr {[llength $astray] == 0 && [llength $checked] == $ports}]
foreach item [lrange $astray 0 9] {
    puts "      astray: $item"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $check_top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $check_top_supply_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
set high {}
if {[[$tech findLayer $signal_top] getRoutingLevel] > $top_level} {
    lappend high "signal layers $signal_layers"
}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set limit [expr {[$net isSpecial] ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
result routing_layers "[llength $high] above" \
    "signals to $check_top_layer, supply to $check_top_supply_layer" [expr {[llength $high] == 0}]
foreach item [lrange [lsort -unique $high] 0 9] {
    puts "      high: $item"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Spare flops stay off the chains.
set plain {}
set reset_sync 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_plain_flop $inst]} {
        if {[regexp $reset_sync_regexp [$inst getName]] && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
            incr reset_sync
        } elseif {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            lappend plain "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
}
set scan_flops [insts_of_master SDFH*]
result scan_flops "[llength $scan_flops] scan, $reset_sync reset synchronizer, $spare_flops spare,\
    [llength $plain] other" \
    "no other flop" [expr {[llength $plain] == 0}]
foreach item [lrange $plain 0 9] {
    puts "      plain: $item"
}

# Loads reached from a net through buffers and inverters.
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    return $loads
}

# Chains are traced from each scan input to its scan output.
set on_chain 0
set chain_misses {}
set chain_lengths {}
foreach {clock count} $scan_clocks {
    set first [dict get [dict create {*}$scan_first_chain] $clock]
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
        set length 0
        set last ""
        set clocks {}
        while 1 {
            set next ""
            set end 0
            foreach load [loads_through_buffers $net] {
                if {[string match *dbBTerm* $load]} {
                    if {[$load getName] eq "$scan_out_port\[$bit\]"} {
                        set end 1
                    }
                } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                    lappend next [$load getInst]
                }
            }
            if {[llength $next] > 1} {
                lappend chain_misses "chain $bit forks after $length flops"
                break
            }
            if {[llength $next] == 0} {
                if {!$end} {
                    lappend chain_misses "chain $bit ends after $length flops off its scan output"
                }
                break
            }
            set last [lindex $next 0]
            lappend clocks [clock_root [[$last findITerm CLK] getNet]]
            incr length
            set net [[$last findITerm QN] getNet]
            if {$length > 100000} {
                lappend chain_misses "chain $bit loops"
                break
            }
        }
        lappend chain_lengths $length
        incr on_chain $length
        if {[lsort -unique $clocks] ne $clock} {
            lappend chain_misses "chain $bit on clocks [lsort -unique $clocks], wants $clock"
        }
        if {$length > $scan_max_chain} {
            lappend chain_misses "chain $bit has $length flops"
        }
        if {$last ne "" && [regexp $sync_first_regexp [$last getName]]} {
            lappend chain_misses "chain $bit ends on synchronizer first stage [$last getName]"
        }
    }
}
result scan_chains "lengths $chain_lengths" \
    "one clock each, under $scan_max_chain, none ending on a first stage" \
    [expr {[llength $chain_misses] == 0}]
foreach item $chain_misses {
    puts "      chain: $item"
}
result scan_flops_stitched "$on_chain of [llength $scan_flops]" "every scan flop on a chain" \
    [expr {$on_chain == [llength $scan_flops]}]

# The scan enable reaches its loads through a tree of buffers.
set enable_net [[$block findBTerm $scan_enable] getNet]
set widest 0
set nets [list $enable_net]
set enable_loads 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set net_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr net_loads
        }
    }
    set widest [expr {max($widest, $net_loads)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {![$iterm isOutputSignal]} {
            incr enable_loads
        }
    }
}
result scan_enable_tree "$enable_loads loads, widest net $widest loads" \
    "at most $check_max_enable_fanout loads a net" [expr {$widest <= $check_max_enable_fanout}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses > 0} {
    puts "fail  $misses misses in [file tail $::env(CHECK_DEF)]"
    exit 1
}
puts "pass  floorplan and scan targets met in [file tail $::env(CHECK_DEF)]"
