# ----------------------------------------------------------------------------
# fse_slice.sdc  Slice partition constraints, function and scan shift
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode and settings
# ----------------------------------------------------------------------------

# A setting comes from a Tcl variable, else the environment, else its default
proc sdc_setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set mode         [sdc_setting SIGNOFF_MODE     func]
set scan_en_free [sdc_setting SDC_SCAN_EN_FREE 0]
set no_drivers   [sdc_setting SDC_NO_DRIVERS   0]

if {$mode ni {func shift}} {
    error "fse_slice.sdc: mode '$mode' is neither func nor shift"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

array set period {func 740.74  shift 10000.0}
set clk_period $period($mode)

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 22.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan and reset by mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # scan_en is held low in function. The layout flow sets SDC_SCAN_EN_FREE
    # to leave it free, so that shift paths also get hold repair.
    if {!$scan_en_free} {
        set_case_analysis 0 [get_ports scan_en]
    }
} else {
    # Shift: the tester holds scan_en high through the whole load and unload
    set_case_analysis 1 [get_ports scan_en]
    # Shift: the tester holds the synchronous reset inactive
    set_case_analysis 1 [get_ports rst_n]
}

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------

# Timing views are written with SDC_NO_DRIVERS set, since a driver on the
# clock port would be counted into every arc of the view.
if {!$no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its delays and checks get 10%
# (240 ps clock to data, 55 ps setup and hold). Hold at its inputs at the
# fast corner is closed by the layout flow.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late  -cell_check 1.10 $sram

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

# Every slice port is registered in the slice and on the top's side of the
# link, so each link is one period from register to register. The link's
# wire and repeaters may take 60% of it outside the slice (444.44 ps in
# function). The slice keeps the other 40% (296.30 ps) for its own
# pin-to-register or register-to-pin path, uncertainty and derate.
set outside [expr {0.60 * $clk_period}]

source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# Bank loop reserve
#
# The burst revision's run logic lands on the bank loop, so the layout's
# repair times the loop's registers this much short of the period
# (specification, section 8). Sign-off and the views time the period.
# The port budgets count from the register chosen above, so that register
# keeps the plain uncertainty: on it, the reserve would shorten every port
# path too.
set bank_reserve [sdc_setting SDC_BANK_RESERVE 0.0]
if {$bank_reserve > 0.0} {
    set reference_name ""
    set at [lsearch -exact $clk_at -reference_pin]
    if {$at >= 0} {
        set reference_name [get_full_name [lindex $clk_at [expr {$at + 1}]]]
    }
    set loop_pins {}
    set loop_regexp {^gen_bank\[[0-9]+\]\.u_bank\.(f_|u_word_q|u_word_addr_q|u_clear_q|u_writes_q|u_claims_q|u_reason_q|r_select_|r_gap)}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {$name eq $reference_name} {
            continue
        }
        if {[regexp $loop_regexp $name]} {
            lappend loop_pins $pin
        }
    }
    if {[llength $loop_pins] == 0} {
        error "fse_slice.sdc: no bank loop register for the reserve"
    }
    set_clock_uncertainty -setup [expr {22.0 + $bank_reserve}] $loop_pins
}

# Reset from the top's reset registers
set_input_delay  {*}$clk_at -max $outside [get_ports rst_n]
set_input_delay  {*}$clk_at -min 0.0      [get_ports rst_n]

# Records from the distributor
set_input_delay  {*}$clk_at -max $outside [get_ports {rin_valid rin_data*}]
set_input_delay  {*}$clk_at -min 0.0      [get_ports {rin_valid rin_data*}]
set_output_delay {*}$clk_at -max $outside [get_ports rin_credit]
set_output_delay {*}$clk_at -min 0.0      [get_ports rin_credit]

# Sweep requests
set_input_delay  {*}$clk_at -max $outside [get_ports {swp_valid swp_addr* swp_now* swp_flush}]
set_input_delay  {*}$clk_at -min 0.0      [get_ports {swp_valid swp_addr* swp_now* swp_flush}]
set_output_delay {*}$clk_at -max $outside [get_ports swp_credit]
set_output_delay {*}$clk_at -min 0.0      [get_ports swp_credit]

# Register writes
set_input_delay  {*}$clk_at -max $outside [get_ports {ctl_valid ctl_addr* ctl_data*}]
set_input_delay  {*}$clk_at -min 0.0      [get_ports {ctl_valid ctl_addr* ctl_data*}]

# Drain beats
set_input_delay  {*}$clk_at -max $outside [get_ports drn_credit]
set_input_delay  {*}$clk_at -min 0.0      [get_ports drn_credit]
set_output_delay {*}$clk_at -max $outside [get_ports {drn_valid drn_data* drn_last}]
set_output_delay {*}$clk_at -min 0.0      [get_ports {drn_valid drn_data* drn_last}]

# Scan
set_input_delay  {*}$clk_at -max $outside [get_ports {scan_en scan_in*}]
set_input_delay  {*}$clk_at -min 0.0      [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_at -max $outside [get_ports scan_out*]
set_output_delay {*}$clk_at -min 0.0      [get_ports scan_out*]
