# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage global_place

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

set flops_of_clock {}
foreach inst [insts_of_master SDFH*] {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops_of_clock $root $inst
}

# ----------------------------------------------------------------------------
# Chain order by location
# ----------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes a vertical slab of the flops. It runs north through the
# west half of the slab and back south through the east half, so that it
# starts and ends near the scan pins on the south edge.
proc order_chains {flops count} {
    set by_x {}
    foreach inst $flops {
        lappend by_x [concat $inst [center $inst]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set slab  [lrange $by_x $first $last]
        set half  [expr {[llength $slab] / 2}]
        set west  [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
        set east  [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
        set order {}
        foreach item [concat $west $east] {
            lappend order [lindex $item 0]
        }
        lappend chains $order
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage: the last flop that
# is not one moves to the end.
proc fix_chain_end {order} {
    global sync_first_regexp
    if {![regexp $sync_first_regexp [[lindex $order end] getName]]} {
        return $order
    }
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        if {![regexp $sync_first_regexp [$inst getName]]} {
            return [concat [lreplace $order $i $i] [list $inst]]
        }
    }
    error "chain of synchronizer first stages only"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The scan output port loses its tie from the RTL and gets a buffer from
# the last flop, so no functional net is joined to a port.
proc drive_scan_out {bterm from_net chain} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
}

set report [open $stage_dir/chains.rpt w]
set order_file [open $stage_dir/chains.tsv w]
puts $order_file "chain\tclock\tposition\tflop"
set stitched 0
set longest 0
set bit_of_clock [dict create {*}$scan_first_chain]

foreach {clock count} $scan_clocks {
    if {![dict exists $flops_of_clock $clock]} {
        error "no scan flops on clock $clock"
    }
    set bit [dict get $bit_of_clock $clock]
    foreach order [order_chains [dict get $flops_of_clock $clock] $count] {
        set order [fix_chain_end $order]
        set previous [[port_bit_net $scan_in_port $bit] getNet]
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
            puts $order_file "$bit\t$clock\t$position\t[$inst getName]"
            incr position
        }
        drive_scan_out [port_bit_net $scan_out_port $bit] $previous $bit
        puts $report [format "chain %2d  clock %-8s flops %5d  first %s  last %s" $bit $clock \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr stitched [llength $order]
        set longest [expr {max($longest, [llength $order])}]
        incr bit
    }
    dict unset flops_of_clock $clock
}

# Flops on a clock without chains stay unstitched, which is a miss.
dict for {clock flops} $flops_of_clock {
    puts $report "unstitched clock '$clock' flops [llength $flops]"
    puts "miss scan_stitch unstitched clock '$clock' flops [llength $flops]"
}
close $report
close $order_file

puts "figure scan_stitch flops $stitched"
puts "figure scan_stitch longest_chain $longest"
if {$longest > $scan_max_chain} {
    puts "miss scan_stitch longest chain $longest over $scan_max_chain"
}

estimate_parasitics -placement
report_stage_timing scan_stitch

save_stage scan_stitch
