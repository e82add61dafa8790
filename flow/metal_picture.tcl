# ----------------------------------------------------------------------------
# metal_picture.tcl  Used spares and rerouted nets of the metal top
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc read_column {path column} {
    set file [open $path]
    gets $file
    set values [lmap line [split [string trim [read $file]] \n] {lindex [split $line \t] $column}]
    close $file
    return $values
}

set used    [read_column $::env(METAL_USED) 0]
set touched [split [string trim [read [set file [open $::env(METAL_TOUCHED)]]]] \n]
close $file

# Only the rerouted nets keep their wires, and the straps and fill go too,
# so that the drawing shows the logic and the nets that the change touched.
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
    } elseif {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Each used spare gets a box half a micron larger on M9, which carries only
# straps, and the drawing is framed on the used spares.
set marks [odb::dbSWire_create [odb::dbNet_create $block used_spare_marks] ROUTED]
[$marks getNet] setSpecial
set top_layer [[ord::get_db_tech] findLayer M9]
set margin [expr {$micron / 2}]
set frame {}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "used spare $name is not in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    odb::dbSBox_create $marks $top_layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] STRIPE
    lappend frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $frame {lindex $box 0}]] / double($micron) - 15}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $frame {lindex $box 1}]] / double($micron) - 15}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $frame {lindex $box 2}]] / double($micron) + 15}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $frame {lindex $box 3}]] / double($micron) + 15}]
puts "figure picture area [format {%.1f %.1f %.1f %.1f} $x1 $y1 $x2 $y2] um"

save_image -area [list $x1 $y1 $x2 $y2] -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
