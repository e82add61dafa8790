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
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
