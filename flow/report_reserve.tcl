# ----------------------------------------------------------------------------
# report_reserve.tcl  Setup slack of each bank's forwarding loop
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage final slow
read_spef $out_dir/final/$level.spef

# The specification keeps 80 ps of U-stage slack for the burst revision's
# run-length logic (Tondela-FSE specification, section 8 Timing budgets).
# RESERVE_LIMIT overrides it only to exercise the check.
set reserve_limit 80.0
if {[info exists ::env(RESERVE_LIMIT)] && $::env(RESERVE_LIMIT) ne ""} {
    set reserve_limit $::env(RESERVE_LIMIT)
}

proc fail {message} {
    puts "fail reserve: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Stage registers
# ----------------------------------------------------------------------------

# Register names of one bank, as the RTL gives them
set f_stage {
    f_word_q f_time_q f_gap_q f_gap_bin_q f_size_bin_q f_word_addr_q f_length_q
    f_record_q f_eof_q f_flush_q f_first_gap_q f_below_minimum_q f_above_maximum_q
    f_size_bin_full_q f_gap_bin_full_q
}
set u_stage      {u_word_q u_word_addr_q u_clear_q u_writes_q u_claims_q u_reason_q}
set u_forward    {u_word_q u_clear_q}
set compare_from {f_word_addr_q f_time_q u_word_addr_q u_word_q}
set compare_to   {r_select_u_q r_select_w_q r_select_r_q r_gap1_q r_gap2_q}

# Every name must match at least one register, so that a renamed or
# removed register ends the run instead of shrinking the path set.
proc bank_registers {bank names} {
    set cells {}
    foreach name $names {
        set found [get_cells -quiet "gen_bank\\\[$bank\\\].u_bank.$name*"]
        if {[llength $found] == 0} {
            fail "no register gen_bank\[$bank\].u_bank.$name"
        }
        lappend cells {*}$found
    }
    return $cells
}

proc data_pins {cells} {
    set pins [get_pins -quiet -of_objects $cells -filter "name == D"]
    if {[llength $pins] != [llength $cells]} {
        fail "[llength $cells] registers but [llength $pins] data pins"
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Segments of the loop
# ----------------------------------------------------------------------------

# The bank loop (section 4.4 Forwarding and write skipping) has three
# segments. Update is the U stage, from F to U. Forward is the word that
# U hands back through the F-stage select. Compare is the address match
# and time difference against the operations in F and U, loaded into R.
# The limit applies to the worst of the three, so it is stricter than
# the specification's U stage alone. Each segment's figure is printed too.
set segments {update forward compare}

proc segment_ends {segment bank} {
    switch $segment {
        update  {return [list [bank_registers $bank $::f_stage] [bank_registers $bank $::u_stage]]}
        forward {return [list [bank_registers $bank $::u_forward] [bank_registers $bank $::f_stage]]}
        compare {return [list [bank_registers $bank $::compare_from] [bank_registers $bank $::compare_to]]}
    }
}

# Worst setup path of a segment, or a failed run where there is none
proc worst_path {segment bank} {
    lassign [segment_ends $segment $bank] from to
    set ends [find_timing_paths -path_delay max -from $from -to [data_pins $to] \
                  -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        fail "no constrained $segment path in gen_bank\[$bank\]"
    }
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || ![string is double $slack]} {
            fail "$segment path in gen_bank\[$bank\] has no slack"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst [llength $from] [llength $to]]
}

# ----------------------------------------------------------------------------
# Slack by bank
# ----------------------------------------------------------------------------

set banks {}
foreach cell [get_cells -quiet gen_bank*] {
    if {[regexp {^gen_bank\[([0-9]+)\]\.u_bank\.} [get_full_name $cell] -> bank]} {
        dict set banks $bank 1
    }
}
set banks [lsort -integer [dict keys $banks]]
if {$banks ne {0 1 2 3}} {
    fail "banks found '$banks', four expected"
}

set report [open $stage_dir/reserve.rpt w]
puts $report "Setup slack at SS on the routed slice, with its extracted parasitics"
puts $report "Limit [format %.1f $reserve_limit] ps on each bank's worst segment"
puts $report ""
foreach {segment from to} [list update $f_stage $u_stage forward $u_forward $f_stage \
                            compare $compare_from $compare_to] {
    puts $report "$segment from: [join $from]"
    puts $report "[string repeat " " [string length $segment]] to:   [join $to]"
}
puts $report ""
puts $report [format "%-12s %-8s %10s %10s %10s" bank segment from to slack]

set worst_bank    ""
set worst_segment ""
set worst_slack   ""
set misses        0
foreach bank $banks {
    set bank_slack ""
    foreach segment $segments {
        lassign [worst_path $segment $bank] slack from_count to_count
        puts $report [format "%-12s %-8s %10d %10d %10.1f" gen_bank\[$bank\] $segment \
                          $from_count $to_count $slack]
        puts "figure reserve gen_bank\[$bank\] ${segment}_slack_ss [format %.1f $slack]"
        if {$bank_slack eq "" || $slack < $bank_slack} {
            set bank_slack $slack
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_bank    $bank
            set worst_segment $segment
            set worst_slack   $slack
        }
    }
    puts "figure reserve gen_bank\[$bank\] fwd_slack_ss [format %.1f $bank_slack]"
    if {$bank_slack < $reserve_limit} {
        incr misses
    }
}

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

lassign [segment_ends $worst_segment $worst_bank] from to
puts $report ""
puts $report "Worst path: $worst_segment segment of gen_bank\[$worst_bank\]"
puts $report ""
close $report
report_checks -path_delay max -from $from -to [data_pins $to] -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $stage_dir/reserve.rpt

puts "figure reserve worst gen_bank\[$worst_bank\] $worst_segment [format %.1f $worst_slack]"
if {$misses > 0} {
    puts "miss reserve: $misses of [llength $banks] banks below [format %.1f $reserve_limit] ps,\
          worst gen_bank\[$worst_bank\] [format %.1f $worst_slack] ps on $worst_segment"
    exit 1
}
puts "pass reserve: every bank at or above [format %.1f $reserve_limit] ps, worst gen_bank\[$worst_bank\]\
      [format %.1f $worst_slack] ps on $worst_segment"
