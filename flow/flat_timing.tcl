# ----------------------------------------------------------------------------
# flat_timing.tcl  Top and slices timed flat at one corner and mode
# ----------------------------------------------------------------------------

set corner     $::env(FLAT_CORNER)
set mode       $::env(SIGNOFF_MODE)
set report_dir $::env(STAGE_DIR)
set top        $::env(FLAT_TOP)
set block      $::env(FLAT_BLOCK)
set tag        "$mode [dict get {slow ss fast ff} $corner]"
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A missing netlist or SPEF ends the run, so that no level goes untimed.
foreach {what name} {
    "top netlist"   FLAT_TOP_NETLIST
    "top SPEF"      FLAT_TOP_SPEF
    "slice netlist" FLAT_BLOCK_NETLIST
    "slice SPEF"    FLAT_BLOCK_SPEF
} {
    set file $::env($name)
    if {$file eq "" || ![file exists $file]} {
        puts "fail flat $tag: no $what '$file'; the layout has not reached it"
        exit 1
    }
}
puts "figure flat $tag top_parasitics $::env(FLAT_TOP_PARASITICS) ($::env(FLAT_TOP_SPEF))"

# Rising clock arrival at a pin, midway between early and late
proc clock_pin_arrival_flat {name} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $name]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts "fail flat: no rising clock arrival at $name"
        exit 1
    }
    return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Liberty alone links the design for timing. The slice's own view is left
# out, so that its netlist stands in every copy.
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

set copies [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
if {[llength $copies] == 0} {
    puts "fail flat $tag: no instance of $block in $top"
    exit 1
}
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Drivers without parasitics are allowed only where nothing loads them,
# such as unused SRAM outputs and tie cells.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set handle [open $report_dir/annotation.rpt w]
puts $handle $annotation
close $handle
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$driver eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
        if {$unannotated < 5} {
            puts "miss flat $tag: no parasitics on loaded driver $name"
        }
        incr unannotated
    }
}
if {$unannotated > 0} {
    puts "fail flat $tag: $unannotated loaded drivers have no parasitics"
    exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints time every level: the slice's own add no exception.
# Port budgets count from the register that the top's own layout chose,
# nearest the mean of the top's registers, which chip integration
# balances to; the mean of all registers is reported beside it.
set name $::env(FLAT_REFERENCE)
if {$name eq "" || ![file exists $name]} {
    puts "fail flat $tag: no port reference '$name'; the layout has not reached it"
    exit 1
}
set ::port_reference_pin [string trim [read [set handle [open $name]]]]
close $handle
if {[llength [get_pins -quiet $::port_reference_pin]] != 1} {
    puts "fail flat $tag: port reference '$::port_reference_pin' is no pin of the flat design"
    exit 1
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set reference_at [clock_pin_arrival_flat $::port_reference_pin]
puts "figure flat $tag port_reference $::port_reference_pin [format %.1f $reference_at]"
puts "figure flat $tag all_register_mean [format %.1f [mean_clock_arrival clk]]"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set boundary [get_pins -of_objects [get_cells $copies]]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $report_dir/hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 20 -format full_clock_expanded \
    > $report_dir/crossing_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 20 -format full_clock_expanded \
    > $report_dir/crossing_hold.rpt
report_clock_skew > $report_dir/skew.rpt

proc worst_through {pins side} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set failed 0
set pending_file $::env(FLAT_PENDING)
foreach {check side} {setup max hold min} {
    set worst    [sta::worst_slack -$side]
    set total    [sta::total_negative_slack -$side]
    set crossing [worst_through $boundary $side]
    puts "figure flat $tag ${check}_wns [format %.1f $worst]"
    puts "figure flat $tag ${check}_tns [format %.1f $total]"
    puts "figure flat $tag ${check}_crossing_wns [expr {$crossing eq "" ? "none" : [format %.1f $crossing]}]"
    if {$crossing eq ""} {
        puts "fail flat $tag: no $check path crosses the $block boundary"
        set failed 1
    }
    if {$worst >= 0.0} {
        puts "pass flat $tag $check"
        continue
    }

    # A miss passes only while the pending list names it for this mode and
    # corner.
    set key "flat.$top.[string map {" " _} $tag].$check"
    set reason ""
    if {[file exists $pending_file]} {
        set handle [open $pending_file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^(\S+)\s+(.*\S)} $line -> name text] && $name eq $key} {
                set reason $text
            }
        }
        close $handle
    }
    if {$reason ne ""} {
        puts "miss flat $tag $check [format %.1f $worst] ps, pending as $key: $reason"
    } else {
        puts "fail flat $tag $check [format %.1f $worst] ps, and $key is not pending"
        set failed 1
    }
}

if {$failed} {
    exit 1
}
puts "pass flat $tag"
