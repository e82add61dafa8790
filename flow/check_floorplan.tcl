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

# A level changed in metal gives its chain list (CHECK_CHAINS), because a
# flop without a scan input joins a chain there through a mux of spare
# gates, which the trace below must pass. Each traced chain must then
# match the list flop for flop.
set chain_list {}
set listed_flops {}
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    set chains_file $::env(CHECK_CHAINS)
    if {![file readable $chains_file]} {
        puts "fail  chain list $chains_file can't be read"
        exit 1
    }
    set file [open $chains_file]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    if {[lindex $lines 0] ne "chain\tclock\tposition\tflop"} {
        puts "fail  chain list $chains_file has no header chain, clock, position, flop"
        exit 1
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        lassign $fields chain clock position flop
        set expected [expr {[dict exists $chain_list $chain] ? [llength [dict get $chain_list $chain]] : 0}]
        if {[llength $fields] != 4 || ![string is integer -strict $chain] || $position ne $expected
            || $flop eq ""} {
            puts "fail  chain list $chains_file line $number not understood: $line"
            exit 1
        }
        dict lappend chain_list $chain $flop
        dict set listed_flops $flop 1
    }
}

# Spare flops stay off the chains, unless the chain list puts one behind a
# scan mux.
set plain {}
set reset_sync 0
set spare_flops 0
set muxed_flops 0
foreach inst [$block getInsts] {
    if {[is_plain_flop $inst]} {
        if {[regexp $reset_sync_regexp [$inst getName]] && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
            incr reset_sync
        } elseif {[dict exists $listed_flops [$inst getName]]} {
            incr muxed_flops
        } elseif {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            lappend plain "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
}
set scan_flops [insts_of_master SDFH*]
set flop_counts "[llength $scan_flops] scan, $reset_sync reset synchronizer, $spare_flops spare,"
if {$muxed_flops > 0} {
    append flop_counts " $muxed_flops behind a scan mux,"
}
result scan_flops "$flop_counts [llength $plain] other" \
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

# ----------------------------------------------------------------------------
# Scan muxes
# ----------------------------------------------------------------------------

# Nets reached from a net through buffers and inverters, each with its
# value for the value given to the first.
proc buffer_tree {net value} {
    set values [dict create [$net getName] $value]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set value [dict get $values [$net getName]]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
                continue
            }
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] ne "NULL" && ![dict exists $values [[$out getNet] getName]]} {
                set flipped [expr {[string match INV* $master] ? 1 - $value : $value}]
                dict set values [[$out getNet] getName] $flipped
                lappend nets [$out getNet]
            }
        }
    }
    return $values
}

# Liberty function of a cell's output as a Tcl expression with each input
# pin written @PIN@, or "" where it has none that parses.
proc pin_function {master pin} {
    global pin_functions
    set key $master/$pin
    if {![info exists pin_functions($key)]} {
        set text ""
        foreach lib_pin [get_lib_pins -quiet */$key] {
            set text [get_property $lib_pin function]
        }
        set ::tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&|*+^]|\S} $text]
        set pin_functions($key) ""
        if {[llength $::tokens] > 0 && ![catch {function_or} expression] && [llength $::tokens] == 0} {
            set pin_functions($key) $expression
        }
    }
    return $pin_functions($key)
}

# Liberty operators from the loosest: | and +, then & and * (or nothing
# between two terms), then ^, then ! before and ' after a term.
proc next_token {} {
    set token [lindex $::tokens 0]
    set ::tokens [lrange $::tokens 1 end]
    return $token
}

proc function_or {} {
    set left [function_and]
    while {[lindex $::tokens 0] in {| +}} {
        next_token
        set left "($left || [function_and])"
    }
    return $left
}

proc function_and {} {
    set left [function_xor]
    while {[llength $::tokens] > 0 && [lindex $::tokens 0] ni {| + ) ^}} {
        if {[lindex $::tokens 0] in {& *}} {
            next_token
        }
        set left "($left && [function_xor])"
    }
    return $left
}

proc function_xor {} {
    set left [function_not]
    while {[lindex $::tokens 0] eq "^"} {
        next_token
        set left "($left ^ [function_not])"
    }
    return $left
}

proc function_not {} {
    set token [next_token]
    if {$token eq "!"} {
        return "(![function_not])"
    } elseif {$token eq "("} {
        set value [function_or]
        if {[next_token] ne ")"} {
            error "unbalanced"
        }
    } elseif {$token in {0 1}} {
        set value $token
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        set value "@$token@"
    } else {
        error "unexpected $token"
    }
    while {[lindex $::tokens 0] eq "'"} {
        next_token
        set value "(!$value)"
    }
    return $value
}

# The cone of D is followed back through combinational cells up to a
# depth. It stops at the scan enable tree, at the chain net and its
# buffers, and at flops, ports and the depth limit, where the net is left
# free. A free net takes every value, so a proof on a shallow cone also
# holds for the deeper one.
set scan_mux_depth     6
set scan_mux_free_nets 12
set enable_value [buffer_tree [[$block findBTerm $scan_enable] getNet] 1]

proc cone_order {index} {
    upvar node node state state order order
    if {$state($index) eq "done"} {
        return
    }
    if {$state($index) eq "open"} {
        error "combinational loop"
    }
    set state($index) open
    foreach input [lindex $node($index) 3] {
        cone_order $input
    }
    set state($index) done
    lappend order $index
}

# D for each value of the chain and of the free nets, scan_en at 1 or 0.
# Returns the first assignment where D isn't the chain value, or "".
proc cone_counterexample {enable} {
    upvar node node order order free free names names
    set count [llength $free]
    foreach chain {0 1} {
        for {set assignment 0} {$assignment < (1 << $count)} {incr assignment} {
            foreach index [array names node] {
                lassign $node($index) kind value
                switch $kind {
                    enable {set v($index) [expr {$enable ? $value : 1 - $value}]}
                    chain  {set v($index) [expr {$chain ^ $value}]}
                }
            }
            set bit 0
            foreach index $free {
                set v($index) [expr {($assignment >> $bit) & 1}]
                incr bit
            }
            foreach index $order {
                if {[lindex $node($index) 0] eq "cell"} {
                    set v($index) [expr [lindex $node($index) 1]]
                }
            }
            if {$v(0) != $chain} {
                set text "chain $chain"
                foreach index [lrange $free 0 3] {
                    append text ", [lindex $names $index] $v($index)"
                }
                return "$text gives D $v(0)"
            }
        }
    }
    return ""
}

proc scan_mux_verdict {flop d_net depth chain} {
    set nets [list $d_net]
    set names [list [$d_net getName]]
    set depths [list 0]
    set positions [dict create [$d_net getName] 0]
    set cut 0
    set cells {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set name [lindex $names $index]
        set node($index) free
        if {$net eq ""} {
            continue
        } elseif {[dict exists $::enable_value $name]} {
            set node($index) [list enable [dict get $::enable_value $name]]
            continue
        } elseif {[dict exists $chain $name]} {
            set node($index) [list chain [dict get $chain $name]]
            continue
        } elseif {[llength [$net getBTerms]] > 0} {
            continue
        } elseif {[lindex $depths $index] >= $depth} {
            set cut 1
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            continue
        }
        set inst [[lindex $drivers 0] getInst]
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master isSequential]} {
            continue
        }
        set function [pin_function [$master getName] [[[lindex $drivers 0] getMTerm] getName]]
        if {$function eq ""} {
            continue
        }
        set map {}
        set inputs {}
        foreach pin [lsort -unique [regexp -all -inline {@[A-Za-z_][A-Za-z0-9_]*@} $function]] {
            set iterm [$inst findITerm [string trim $pin @]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                set input [llength $nets]
                lappend nets ""
                lappend names "[$inst getName]/[string trim $pin @] (open)"
                lappend depths [expr {[lindex $depths $index] + 1}]
            } elseif {[dict exists $positions [[$iterm getNet] getName]]} {
                set input [dict get $positions [[$iterm getNet] getName]]
            } else {
                set input [llength $nets]
                dict set positions [[$iterm getNet] getName] $input
                lappend nets [$iterm getNet]
                lappend names [[$iterm getNet] getName]
                lappend depths [expr {[lindex $depths $index] + 1}]
            }
            lappend map $pin "\$v($input)"
            lappend inputs $input
        }
        set node($index) [list cell [string map $map $function] [$inst getName] $inputs]
        lappend cells [$inst getName]
    }

    set free {}
    foreach index [array names node] {
        set state($index) new
        if {$node($index) eq "free"} {
            lappend free $index
        }
    }
    set free [lsort -integer $free]
    if {[llength $free] > $::scan_mux_free_nets} {
        return [list miss "[$flop getName] D has a cone of [llength $free] free nets at depth $depth"]
    }
    set order {}
    if {[catch {cone_order 0} message]} {
        return [list miss "[$flop getName] D: $message"]
    }

    set example [cone_counterexample 1]
    if {$example ne ""} {
        set verdict [expr {$cut ? "deeper" : "miss"}]
        return [list $verdict "[$flop getName] D isn't the chain net while scan_en is 1: $example"]
    }
    if {[cone_counterexample 0] eq ""} {
        return [list miss "[$flop getName] D is the chain net whatever scan_en is, so no mux selects"]
    }
    return [list pass [lsort $cells]]
}

# A listed flop without a scan input must take the chain net at D,
# unchanged, whenever scan_en is 1.
proc scan_mux_problem {flop chain_net} {
    set d_pin [$flop findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
        return [list miss "[$flop getName] has no scan input and no net at D"]
    }
    set chain [buffer_tree $chain_net 0]
    for {set depth 1} {$depth <= $::scan_mux_depth} {incr depth} {
        set verdict [scan_mux_verdict $flop [$d_pin getNet] $depth $chain]
        if {[lindex $verdict 0] ne "deeper"} {
            return $verdict
        }
    }
    return [list miss "[lindex $verdict 1] (cone followed $::scan_mux_depth cells deep)"]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are traced from each scan input to its scan output.
set on_chain 0
set muxed_on_chain 0
set mux_notes {}
set traced {}
set chain_misses {}
set chain_lengths {}
foreach {clock count} $scan_clocks {
    set first [dict get [dict create {*}$scan_first_chain] $clock]
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend traced $bit
        set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
        set length 0
        set muxed 0
        set last ""
        set clocks {}
        set listed [expr {[dict exists $chain_list $bit] ? [dict get $chain_list $bit] : {}}]
        set differs 0
        set misses_before [llength $chain_misses]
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
            set flop_name [lindex $listed $length]
            set flop [expr {$flop_name eq "" ? "NULL" : [$block findInst $flop_name]}]
            if {$flop ne "NULL" && [[$flop getMaster] findMTerm SI] eq "NULL"} {
                if {[llength $next] > 0} {
                    lappend chain_misses "chain $bit position $length: $flop_name has no scan input,\
                        yet the chain net reaches [[lindex $next 0] getName]"
                    break
                }
                lassign [scan_mux_problem $flop $net] verdict detail
                if {$verdict ne "pass"} {
                    lappend chain_misses "chain $bit position $length: $detail"
                    break
                }
                set next [list $flop]
                incr muxed
                lappend mux_notes "chain $bit position $length $flop_name through [join $detail {, }]"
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
            if {$chain_list ne {} && !$differs && [$last getName] ne $flop_name} {
                lappend chain_misses "chain $bit position $length is [$last getName],\
                    the chain list has [expr {$flop_name eq {} ? {none} : $flop_name}]"
                set differs 1
            }
            lappend clocks [clock_root [[$last findITerm CLK] getNet]]
            incr length
            set net [[$last findITerm QN] getNet]
            if {$length > 100000} {
                lappend chain_misses "chain $bit loops"
                break
            }
        }
        if {$chain_list ne {} && [llength $chain_misses] == $misses_before && $length != [llength $listed]} {
            lappend chain_misses "chain $bit has $length flops, the chain list [llength $listed]"
        }
        lappend chain_lengths $length
        incr on_chain [expr {$length - $muxed}]
        incr muxed_on_chain $muxed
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
foreach bit [dict keys $chain_list] {
    if {$bit ni $traced} {
        lappend chain_misses "chain $bit of the chain list is no scan port bit of $level"
    }
}
result scan_chains "lengths $chain_lengths" \
    "one clock each, under $scan_max_chain, none ending on a first stage" \
    [expr {[llength $chain_misses] == 0}]
foreach item $chain_misses {
    puts "      chain: $item"
}
foreach item $mux_notes {
    puts "      muxed: $item"
}
set stitched "$on_chain of [llength $scan_flops]"
if {$muxed_on_chain > 0} {
    append stitched ", $muxed_on_chain more behind a scan mux"
}
result scan_flops_stitched $stitched "every scan flop on a chain" \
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
