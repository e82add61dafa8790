# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-outs, taps and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_physical
read_verilog $out_dir/synth/$level.v
link_design $level

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [dbu_to_um [$site getWidth]]
set row_height  [dbu_to_um [$site getHeight]]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_timing

set block [ord::get_db_block]
puts "figure core [format %.3f $core_width] x [format %.3f $core_height] um"

# ----------------------------------------------------------------------------
# SRAM rows of the partition
# ----------------------------------------------------------------------------

if {[info exists sram_rows]} {
    set srams [insts_of_master $sram_master]
    set sram_width  [dbu_to_um [[[lindex $srams 0] getMaster] getWidth]]
    set sram_height [dbu_to_um [[[lindex $srams 0] getMaster] getHeight]]
    set strip_width [expr {($core_width - 6 * $sram_width) / 3.0}]
    puts "figure strip_width [format %.3f $strip_width] um"
    puts "figure band_height [format %.3f [expr {$core_height - 2 * $sram_height}]] um"

    foreach inst $srams {
        set name [$inst getName]
        if {![regexp $sram_bank_regexp $name -> bank] || ![regexp $sram_index_regexp $name -> index]} {
            error "SRAM $name: no bank or SRAM index in its name"
        }
        dict set sram_of $bank $index $inst
    }

    foreach {row settings} $sram_rows {
        set y [expr {$row eq "south" ? 0.0 : $core_height - $sram_height}]
        set position 0
        foreach bank [dict get $settings banks] {
            for {set index 0} {$index < 3} {incr index} {
                set inst [dict get $sram_of $bank $index]
                set pair [expr {$position / 2}]
                if {$position % 2 == 0} {
                    set x [expr {$pair * (2 * $sram_width + $strip_width)}]
                    set orient [dict get $settings pins_east]
                } else {
                    set x [expr {$pair * (2 * $sram_width + $strip_width) + $sram_width + $strip_width}]
                    set orient [dict get $settings pins_west]
                }
                place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
                $inst setPlacementStatus FIRM
                incr position
            }
        }
    }

    set strips {}
    for {set strip 0} {$strip < 3} {incr strip} {
        set x [expr {$strip * (2 * $sram_width + $strip_width) + $sram_width}]
        lappend strips [list $x [expr {$x + $strip_width}]]
    }
}

# ----------------------------------------------------------------------------
# Hardened blocks and SRAMs of the top
# ----------------------------------------------------------------------------

if {[info exists block_master]} {
    set blocks [insts_of_master $block_master]
    set lef_width  [dbu_to_um [[[lindex $blocks 0] getMaster] getWidth]]
    set lef_height [dbu_to_um [[[lindex $blocks 0] getMaster] getHeight]]
    if {abs($lef_width - $block_width) > 0.001 || abs($lef_height - $block_height) > 0.001} {
        error "$block_master is $lef_width x $lef_height um, the outline wants $block_width x $block_height"
    }
    set row_width [expr {[llength $blocks] * $block_width + ([llength $blocks] - 1) * $block_channel}]
    set x0 [expr {round(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
    set y0 [expr {$core_height - $block_height}]

    foreach inst $blocks {
        regexp {([0-9]+)} [$inst getName] -> slot
        set x [expr {round(($x0 + $slot * ($block_width + $block_channel)) * 1000.0) / 1000.0}]
        place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation $block_orient
        $inst setPlacementStatus FIRM
    }

    puts "figure block_row [format %.3f $x0] .. [format %.3f [expr {$x0 + $row_width}]] um"
}

if {[info exists top_srams]} {
    set srams [insts_of_master $sram_master]
    set sram_width [dbu_to_um [[[lindex $srams 0] getMaster] getWidth]]
    set x [expr {$core_width - [llength $srams] * ($sram_width + $top_sram_strip) + $top_sram_strip}]
    foreach inst $srams {
        place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $top_sram_orient
        $inst setPlacementStatus FIRM
        set x [expr {$x + $sram_width + $top_sram_strip}]
    }
}

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

# Rows end this far from an SRAM or block. On an SRAM's pin side the wider
# margin keeps cells off the pins, so every pin has room for its first via.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

# The channels between blocks and the ends of the block row carry wires
# only: their rows go, with the taps on them.
if {[info exists block_master]} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [um $y0] - [um $macro_row_halo_y]} {
            foreach inst [$block getInsts] {
                if {[string match PHY_* [$inst getName]] || [string match TAP_* [$inst getName]]} {
                    set ibox [$inst getBBox]
                    if {[$ibox yMin] >= [$box yMin] && [$ibox yMax] <= [$box yMax]} {
                        odb::dbInst_destroy $inst
                    }
                }
            }
            odb::dbRow_destroy $row
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_regions {}
if {[info exists pin_mouths]} {
    foreach {strip patterns} $pin_mouths {
        lassign [lindex $strips $strip] x1 x2
        lappend pin_regions [list bottom [expr {$x1 + $pin_mouth_margin}] \
                                 [expr {$x2 - $pin_mouth_margin}] $patterns]
    }
}
if {[info exists pin_edges]} {
    set pin_regions [concat $pin_regions $pin_edges]
}

set placed {}
foreach region $pin_regions {
    lassign $region edge begin end patterns
    set names {}
    foreach pattern $patterns {
        foreach name [ports_with_prefix $pattern] {
            if {$name ni $placed} {
                lappend names $name
                lappend placed $name
            }
        }
    }
    set_io_pin_constraint -pin_names $names \
        -region $edge:[format %.3f $begin]-[format %.3f $end]
}

# Buses are not held together in bit order: the stretches between the
# straps are shorter than the wider buses, and an ordered group must fit
# one stretch.

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "port [$bterm getName] has no pin region"
    }
}

# Pins keep clear of the supply straps on their own layers. The straps and
# their via stacks run to the die edge, and a pin beside them left shorts
# and end-of-line faults at the edge after detailed routing.
set excluded 0
foreach stripe $pdn_core_stripes {
    lassign $stripe layer width spacing pitch offset
    if {$spacing eq "followpins"} {
        continue
    }
    if {$layer in $pin_ver_layers} {
        set edges {bottom top}
        set length $core_width
    } elseif {$layer in $pin_hor_layers} {
        set edges {left right}
        set length $core_height
    } else {
        continue
    }
    for {set start $offset} {$start < $length} {set start [expr {$start + $pitch}]} {
        set begin [expr {max(0.0, $start - $pin_strap_clearance)}]
        set end   [expr {min($length, $start + 2 * $width + $spacing + $pin_strap_clearance)}]
        foreach edge $edges {
            exclude_io_pin_region -region $edge:[format %.3f $begin]-[format %.3f $end]
        }
        incr excluded
    }
}
puts "figure floorplan pin_strap_exclusions $excluded"

# A revision takes every signal pin from its base's DEF, shapes and places
# as they are, since its netlist would draw another order.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set text [read [set file [open $def_file]]]
    close $file
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "$def_file: no PINS section"
    }
    set copied 0
    foreach entry [regexp -all -inline {\n\s+- [^;]*;} $pins] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$def_file: pin $name is not a port of the design"
        }
        if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N} \
                  $entry -> layer x1 y1 x2 y2 x y]} {
            error "$def_file: pin $name has no single shape placed in N"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no pin in $def_file"
        }
    }
    puts "figure floorplan pins_copied $copied"
}

if {[info exists ::env(PINS_DEF)] && $::env(PINS_DEF) ne ""} {
    copy_pins $::env(PINS_DEF)
} else {
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
}

save_stage floorplan
