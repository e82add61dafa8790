# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------

set top          $::env(SYNTH_TOP)
set out_dir      $::env(SYNTH_OUT)
set sources      $::env(SYNTH_SOURCES)
set includes     $::env(SYNTH_INCLUDES)
set blackboxes   $::env(SYNTH_BLACKBOXES)
set sdc_file     $::env(SYNTH_SDC)
set clock_gating $::env(SYNTH_CLOCK_GATING)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first so that flops and clock buffers are LVT. The macro views
# come last because the first file sets the time unit (ps).
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options {}
foreach dir $includes {
    lappend rtl_options -include $dir
}
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options $sources

# Registers stay as the RTL names them, in their own polarity, so that the
# equivalence check and the rtl sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Only the wrappers instantiate clock gates; more are inferred on the
# remaining enables, on the same cell.
if {$clock_gating} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# The constraints source the sign-off command's SDC helper.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
