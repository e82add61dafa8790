# ----------------------------------------------------------------------------
# fse_top.sdc  Top level constraints, function and scan shift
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
    error "fse_top.sdc: mode '$mode' is neither func nor shift"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

array set clk_periods     {func  740.74  shift 10000.0}
array set cfg_clk_periods {func 4000.0   shift 10000.0}
set clk_period     $clk_periods($mode)
set cfg_clk_period $cfg_clk_periods($mode)

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 22.0 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Scan and resets by mode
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
    # Shift: the tester holds the core reset inactive
    set_case_analysis 1 [get_ports rst_n]
    # Shift: the tester holds the register-port reset inactive
    set_case_analysis 1 [get_ports cfg_rst_n]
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

# The vector buffer SRAM has a typical view only, so its delays and checks
# get 10% (240 ps clock to data, 55 ps setup and hold). Hold at its inputs
# at the fast corner is closed by the layout flow. The slices have slow,
# typical and fast views and take the 5% above.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late  -cell_check 1.10 $sram

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Outside delays. In shift every port gets 40% of its clock's period.
if {$mode eq "func"} {
    set rec_delay  482.0
    set axis_delay [expr {0.45 * $clk_period}]
} else {
    set rec_delay  [expr {0.40 * $clk_period}]
    set axis_delay [expr {0.40 * $clk_period}]
}
set scan_delay     [expr {0.40 * $clk_period}]
set cfg_delay      [expr {0.40 * $cfg_clk_period}]
set cfg_scan_delay [expr {0.40 * $cfg_clk_period}]

# Scan bit 8s+c is chain c of slice s, bits 32 to 42 are the top's chains
# on clk and bit 43 its chain on cfg_clk.
set clk_scan_in  {}
set clk_scan_out {}
for {set bit 0} {$bit <= 42} {incr bit} {
    lappend clk_scan_in  "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}

source /opt/signoff/sdc.tcl
# Timed flat with the slices, the ports keep the reference register that
# the top alone chose, since chip integration balances to the top's own
# registers (the flat run names it).
if {[info exists ::port_reference_pin]} {
    set clk_at [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
    set clk_at [at_mean_arrival clk]
}
set cfg_clk_at [at_mean_arrival cfg_clk]

# clk: record streams
set_input_delay  {*}$clk_at     -max $rec_delay      [get_ports {rec_valid* rec_data*}]
set_input_delay  {*}$clk_at     -min 0.0             [get_ports {rec_valid* rec_data*}]
set_output_delay {*}$clk_at     -max $rec_delay      [get_ports rec_credit*]
set_output_delay {*}$clk_at     -min 0.0             [get_ports rec_credit*]

# clk: AXI4-Stream export
set_input_delay  {*}$clk_at     -max $axis_delay     [get_ports axis_tready]
set_input_delay  {*}$clk_at     -min 0.0             [get_ports axis_tready]
set_output_delay {*}$clk_at     -max $axis_delay     [get_ports {axis_tvalid axis_tdata* axis_tlast}]
set_output_delay {*}$clk_at     -min 0.0             [get_ports {axis_tvalid axis_tdata* axis_tlast}]

# clk: scan enable and chains 0 to 42
set_input_delay  {*}$clk_at     -max $scan_delay     [get_ports [concat scan_en $clk_scan_in]]
set_input_delay  {*}$clk_at     -min 0.0             [get_ports [concat scan_en $clk_scan_in]]
set_output_delay {*}$clk_at     -max $scan_delay     [get_ports $clk_scan_out]
set_output_delay {*}$clk_at     -min 0.0             [get_ports $clk_scan_out]

# cfg_clk: register port
set_input_delay  {*}$cfg_clk_at -max $cfg_delay      [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$cfg_clk_at -min 0.0             [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_clk_at -max $cfg_delay      [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_clk_at -min 0.0             [get_ports {cfg_ack cfg_rdata*}]

# cfg_clk: chain 43
set_input_delay  {*}$cfg_clk_at -max $cfg_scan_delay [get_ports {scan_in[43]}]
set_input_delay  {*}$cfg_clk_at -min 0.0             [get_ports {scan_in[43]}]
set_output_delay {*}$cfg_clk_at -max $cfg_scan_delay [get_ports {scan_out[43]}]
set_output_delay {*}$cfg_clk_at -min 0.0             [get_ports {scan_out[43]}]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # rst_n asserts asynchronously and drives only the reset synchronizers on
    # clk and cfg_clk. Its release is bounded to one clk period from the pin.
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
    # rst_n has no clock, so its removal is not checked; the synchronizers
    # release it on their own clock edges.
    set_false_path -hold -from [get_ports rst_n]
}

# ----------------------------------------------------------------------------
# Register-port crossing between cfg_clk and clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. The request and the acknowledge each cross
# into a two-stage synchronizer, and address, write flag, write data and
# read data cross as qualified data that the handshake holds stable. The
# bound of one clk period in both directions lets the held data settle
# before a synchronized strobe can use it, at least two edges later.
set crossing_bound 740.74

# cfg_clk to clk: request synchronizer and held address and write data
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $crossing_bound
# cfg_clk to clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# clk to cfg_clk: acknowledge synchronizer and held read data
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $crossing_bound
# clk to cfg_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
