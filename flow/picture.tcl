# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a saved stage
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls need the interactive window, so the supply straps,
# which would hide the cells, are taken out of this drawing session instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
# Spare cells
#
# A cell is a pixel wide at this scale, so each spare cell is drawn as a
# box a micron larger on the top metal layer, which carries only straps
# and those are out of this session.
set block [ord::get_db_block]
set top_layer ""
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ($top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel])} {
        set top_layer $layer
    }
}
set marks [odb::dbSWire_create [odb::dbNet_create $block spare_marks] ROUTED]
[$marks getNet] setSpecial
set margin [expr {[$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        odb::dbSBox_create $marks $top_layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] STRIPE
    }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
