# ----------------------------------------------------------------------------
# metal_report.tcl  Timing through the used spare cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# The constraints read the mode from the environment (func or shift), and
# set their own variable of that name when they are read
set report_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE) eq "1"} {
    append report_mode _scan_en_free
}

set ::clock_tree_built 1
load_stage final {slow fast}
read_spef $::out_dir/final/$level.spef

# The ports' reference register is picked on the extracted wires, as the
# final stage and sign-off pick it.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $stage_dir/metal_report_$report_mode.rpt w]
puts $report "mode $report_mode"

proc worst {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc show {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# ----------------------------------------------------------------------------
# Whole level
# ----------------------------------------------------------------------------

set setup [worst [find_timing_paths -path_delay max -corner slow -group_path_count 1]]
set hold  [worst [find_timing_paths -path_delay min -corner fast -group_path_count 1]]
puts $report [format "level setup at SS %s ps, hold at FF %s ps" [show $setup] [show $hold]]
puts "figure metal_report $report_mode level_setup_ss [show $setup]"
puts "figure metal_report $report_mode level_hold_ff [show $hold]"

# Hold at the top's SRAM inputs, whose view is typical only
set sram_pins {}
foreach inst [insts_of_master fakeram*] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        lappend sram_pins $pin
    }
}
set sram_hold [worst [find_timing_paths -to $sram_pins -path_delay min -corner fast -group_path_count 1]]
puts $report [format "SRAM inputs hold at FF %s ps" [show $sram_hold]]
puts "figure metal_report $report_mode sram_hold_ff [show $sram_hold]"

# ----------------------------------------------------------------------------
# Used spare cells
# ----------------------------------------------------------------------------

set used {}
if {[info exists ::env(METAL_USED)] && $::env(METAL_USED) ne ""} {
    set file [open $::env(METAL_USED)]
    gets $file
    set used [lmap line [split [string trim [read $file]] \n] {split $line \t}]
    close $file
    if {[llength $used] == 0} {
        error "no used spare cell in $::env(METAL_USED)"
    }
    puts $report [format "\n%-32s %-22s %10s %10s" cell use "setup SS" "hold FF"]
}

set timed {}
foreach row $used {
    lassign $row name master island use
    set cell [get_cells $name]
    if {[llength $cell] == 0} {
        error "used spare $name is not in the design"
    }
    if {[string match DFF* $master]} {
        set through [list -to [get_pins $name/D]]
        set from    [list -from [get_pins $name/CLK]]
        set setup [worst [concat [find_timing_paths {*}$through -path_delay max -corner slow] \
                                 [find_timing_paths {*}$from -path_delay max -corner slow]]]
        set hold  [worst [concat [find_timing_paths {*}$through -path_delay min -corner fast] \
                                 [find_timing_paths {*}$from -path_delay min -corner fast]]]
    } else {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set setup [worst [find_timing_paths -through $output -path_delay max -corner slow]]
        set hold  [worst [find_timing_paths -through $output -path_delay min -corner fast]]
    }
    puts $report [format "%-32s %-22s %10s %10s" $name $use [show $setup] [show $hold]]
    puts "figure metal_report $report_mode spare $name setup_ss [show $setup] hold_ff [show $hold]"
    dict set timed $name [expr {$setup ne "" && $hold ne ""}]
}

# The spare flop's clock against its leaf and the top's register mean
foreach row $used {
    lassign $row name master island use
    if {![string match DFF* $master]} {
        continue
    }
    set clock [get_pins $name/CLK]
    set leaf  [get_nets -of_objects $clock]
    set others {}
    foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
        if {[get_full_name $pin] ne "$name/CLK"} {
            lappend others $pin
        }
    }
    foreach corner {slow fast} {
        set at [clock_pin_arrival $clock $corner]
        set leaf_mean [mean_pin_arrival $others $corner]
        set top_mean [mean_clock_arrival clk $corner]
        puts $report [format "%s clock at %s %.1f ps, leaf mean %.1f (%d registers), top register mean %.1f" \
                          $name $corner $at $leaf_mean [llength $others] $top_mean]
        puts "figure metal_report $report_mode flop_clock_$corner [format %.1f $at] leaf [format %.1f $leaf_mean] top [format %.1f $top_mean]"
    }
}
close $report

# A spare's paths are timed in one mode at least, which the other mode's
# run reports: the scan mux's select side only in shift.
set file [open $stage_dir/timed.tsv w]
dict for {name flag} $timed {
    puts $file "$name\t$flag"
}
close $file
