# ----------------------------------------------------------------------------
# pdn.tcl  Power grid, and the abstract of a partition
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_stripes {grid stripes} {
    foreach stripe $stripes {
        lassign $stripe layer width spacing pitch offset
        if {$spacing eq "followpins"} {
            add_pdn_stripe -grid $grid -layer $layer -width $width -followpins
        } else {
            add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
                -pitch $pitch -offset $offset
        }
    }
}

proc add_connects {grid connects} {
    foreach connect $connects {
        lassign $connect lower upper cut_pitch
        if {$cut_pitch eq ""} {
            add_pdn_connect -grid $grid -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
        }
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_stripes  core $pdn_core_stripes
add_connects core $pdn_core_connects

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

foreach {grid settings} $pdn_macro_grids {
    set halo [dict get $settings halo]
    define_pdn_grid -name $grid -voltage_domains CORE -macro \
        -cells [dict get $settings cells] -halo [list $halo $halo $halo $halo]
    add_stripes  $grid [dict get $settings stripes]
    add_connects $grid [dict get $settings connects]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Outline, pins and supply straps are fixed from here on, so the top can
# be floorplanned from this view while the partition is still placed.
if {$write_abstract} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
