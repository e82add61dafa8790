# ----------------------------------------------------------------------------
# stage_export.tcl  Netlist and estimated parasitics of a stage
# ----------------------------------------------------------------------------

# For a stage before final, which writes neither: the netlist as final.tcl
# writes it, and the wires as the stage's own reports estimate them.
source $::env(FLOW_DIR)/common.tcl

set stage $::env(EXPORT_STAGE)
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan_swap global_place scan_stitch place}}]
load_stage $stage

write_verilog $::env(EXPORT_NETLIST)

if {[info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF) ne ""} {
    if {$stage in {groute droute antenna fill eco}} {
        estimate_parasitics -global_routing -spef_file $::env(EXPORT_SPEF)
    } else {
        estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
    }
    puts "figure $stage estimated_parasitics $::env(EXPORT_SPEF)"
}
