# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of one level's clocks
# ----------------------------------------------------------------------------

set level      $::env(LEVEL)
set corner     $::env(CLOCK_CORNER)
set report_dir $::env(STAGE_DIR)
set tag        "$level [dict get {slow ss fast ff} $corner]"
set port_limit $::env(CLOCK_PORT_LIMIT)
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach {what name} {netlist CLOCK_NETLIST SPEF CLOCK_SPEF} {
    set file $::env($name)
    if {$file eq "" || ![file exists $file]} {
        puts "fail clocks $tag: no $what '$file'; the layout has not reached it"
        exit 1
    }
}
puts "figure clocks $tag parasitics $::env(CLOCK_PARASITICS) ($::env(CLOCK_SPEF))"

# Cells of the macro views (SRAMs, and the slices at the top) are no
# sinks of the tree.
set kind [string toupper $corner]
foreach lib $::env(${kind}_LIBS) {
    read_liberty $lib
}
set standard [dict create]
foreach cell [get_lib_cells */*] {
    dict set standard [get_name $cell] 1
}
foreach lib $::env(${kind}_MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $level
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_clock_skew > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Each register's arrival is taken midway between its early and late
# latency, as the port budgets take it. Macros and clock gates stay out.
proc is_sink {pin} {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $::standard [get_property $cell ref_name]]} {
        return 0
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            return 0
        }
    }
    return 1
}

# Registers that launch to an output port or capture from an input port.
set port_registers {}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}

set failed 0
set table [open $report_dir/arrivals.tsv w]
puts $table "clock\tregister\tarrival_ps\tport_path"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set arrivals {}
    set ports {}
    set on_source 0
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![is_sink $pin]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            incr unclocked
            continue
        }
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
            incr on_source
        }
        set arrival [expr {($early + $late) / 2.0 - $rise}]
        set register [get_full_name [get_cells -of_objects $pin]]
        set on_port [dict exists $port_registers $register]
        lappend arrivals $arrival
        if {$on_port} {
            lappend ports [list $register $arrival]
        }
        puts $table "$name\t$register\t[format %.2f $arrival]\t$on_port"
    }
    if {[llength $arrivals] == 0} {
        puts "fail clocks $tag $name: no register has a clock arrival"
        set failed 1
        continue
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most  [tcl::mathfunc::max {*}$arrivals]
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts "figure clocks $tag $name registers [llength $arrivals]"
    puts "figure clocks $tag $name insertion_mean [format %.1f $mean]"
    puts "figure clocks $tag $name insertion_min [format %.1f $least]"
    puts "figure clocks $tag $name insertion_max [format %.1f $most]"
    puts "figure clocks $tag $name spread [format %.1f [expr {$most - $least}]]"

    if {$unclocked > 0} {
        puts "fail clocks $tag $name: $unclocked registers have no clock arrival"
        set failed 1
    }

    # Behind a tree no register hangs on the clock port's own net.
    if {$on_source > 0} {
        puts "fail clocks $tag $name: no clock tree, $on_source registers are on the port's net"
        set failed 1
    }

    # Port registers against the mean: reported, not judged here.
    set worst 0.0
    set worst_register ""
    set outside 0
    foreach item $ports {
        lassign $item register arrival
        set offset [expr {abs($arrival - $mean)}]
        if {$offset > $port_limit} {
            incr outside
        }
        if {$offset > $worst} {
            set worst $offset
            set worst_register $register
        }
    }
    puts "figure clocks $tag $name port_registers [llength $ports]"
    puts "figure clocks $tag $name port_offset_max [format %.1f $worst] $worst_register"
    puts "figure clocks $tag $name port_registers_over_${port_limit}ps $outside"
}
close $table

# A register that no clock reaches, such as one whose clock pin is tied
# off, is in no clock's list above. Spare flops are tied off by design and
# are counted apart where a tie cell drives their clock pin.
proc tied_spare_flop {pin} {
    if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

set clocked [dict create]
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
}
set off_clock {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[is_sink $pin] && ![dict exists $clocked [get_full_name $pin]]} {
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[tied_spare_flop $pin]} {
            incr spare_flops
        } else {
            lappend off_clock $register
        }
    }
}
puts "figure clocks $tag spare_flops_tied $spare_flops"
if {[llength $off_clock] > 0} {
    puts "fail clocks $tag: [llength $off_clock] registers on no clock, first [lindex [lsort $off_clock] 0]"
    set failed 1
}

set handle [open $report_dir/skew.rpt]
set text [read $handle]
close $handle
foreach side {setup hold} {
    foreach {match value} [regexp -all -inline "(\[-0-9.\]+) $side skew" $text] {
        lappend skews($side) $value
    }
    if {[info exists skews($side)]} {
        puts "figure clocks $tag ${side}_skew_max [tcl::mathfunc::max {*}$skews($side)]"
    } else {
        puts "fail clocks $tag: no $side skew in report_clock_skew"
        set failed 1
    }
}

if {$failed} {
    exit 1
}
puts "pass clocks $tag"
