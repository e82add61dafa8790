# ----------------------------------------------------------------------------
# final.tcl  Final database, parasitics, netlist and reports
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage eco {slow fast}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog $stage_dir/$level.v
write_verilog -include_pwr_gnd $stage_dir/${level}_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef

# The constraints pick the ports' reference register when they are read,
# so they are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $stage_dir/$level.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage_timing final
report_clock_balance final

# The register that the ports' delays count from, for the flat run
if {[info exists block_master]} {
    set reference [lindex [at_mean_arrival clk] end]
    set file [open $stage_dir/port_reference.txt w]
    puts $file [get_full_name $reference]
    close $file
    puts "figure final port_reference [get_full_name $reference]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final.drv.rpt
report_clock_latency -corner slow > $stage_dir/final.latency_ss.rpt
report_clock_latency -corner fast > $stage_dir/final.latency_ff.rpt

set block [ord::get_db_block]
set die [$block getDieArea]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [dbu_to_um [$box dx]] * [dbu_to_um [$box dy]]}]
    }
}
set core_area [expr {[dbu_to_um [$die dx]] * [dbu_to_um [$die dy]]}]
set cells [std_cell_area]
puts "figure final core [format %.3f [dbu_to_um [$die dx]]] x [format %.3f [dbu_to_um [$die dy]]] um"
puts "figure final utilization [format %.1f [expr {100.0 * $cells / ($core_area - $macro_area)}]]"
drt::check_drc -output_file $stage_dir/final.drc.rpt
set violations [llength [regexp -all -inline {violation type} [read [open $stage_dir/final.drc.rpt]]]]
puts "figure final drc $violations"

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# Worst setup at SS and hold at FF from the input ports and to the output
# ports, and the hold cells that repair put between a port and its
# register: those named hold (the repair stages) or eco_hold (the last
# repair), on the buffers and delay cells that the port reaches first.
set report [open $stage_dir/final.ports.rpt w]
foreach {check corner figure} {max slow port_setup_wns_ss min fast port_hold_wns_ff} {
    set worst ""
    foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach path [find_timing_paths $side $ports -path_delay $check -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no $check path at a port at $corner"
    }
    puts $report [format "%-18s %8.1f" $figure $worst]
    puts "figure final $figure [format %.1f $worst]"
}
foreach {check corner name} {max slow setup min fast hold} {
    report_checks -from [all_inputs -no_clocks] -path_delay $check -corner $corner -group_path_count 3 \
        -format full_clock_expanded > $stage_dir/final.ports_$name.rpt
    report_checks -to [all_outputs] -path_delay $check -corner $corner -group_path_count 3 \
        -format full_clock_expanded >> $stage_dir/final.ports_$name.rpt
}

set repair_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])
                || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[regexp {^(hold|eco_hold)} [$inst getName]]} {
                lappend repair_cells [list [$bterm getName] [$inst getName] [[$inst getMaster] getName]]
            }
            foreach pin [$inst getITerms] {
                set next [$pin getNet]
                if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
                    && (($input && [$pin isOutputSignal]) || (!$input && [$pin isInputSignal]))} {
                    lappend todo $next
                }
            }
        }
    }
}
foreach item [lsort -dictionary -index 0 $repair_cells] {
    puts $report [format "repair_hold %-20s %-20s %s" {*}$item]
}
close $report
puts "figure final port_repair_hold_cells [llength $repair_cells]"
