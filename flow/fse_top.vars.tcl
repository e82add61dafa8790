# ----------------------------------------------------------------------------
# fse_top.vars.tcl  Layout settings of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set signal_layers    M2-M7
set clock_layers     M4-M7

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, so that drop analysis and reports can run.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Landscape 2:1 core, 725.976 x 362.88 um.
set core_sites       13444
set core_rows        1344
set site_name        asap7sc7p5t

# The four slices stand in one row along the north edge, slice 0 in the
# west, all in R0, with plain channels between them.
set block_master     fse_slice
set block_channel    12.0
set block_orient     R0

# The vector buffer's SRAMs stand at the east end of the spine, flush with
# the south edge, each with its pins facing a strip of logic to its west.
set sram_master      fakeram_256x128
set top_srams        1
set top_sram_strip   12.0
set top_sram_orient  R0

set macro_row_halo_x 2.16
set macro_row_halo_y 1.08

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Records enter at the west end of the spine, beside the distributor, and
# the stream leaves on the east edge above the vector buffer. Each slice's
# scan ports stand under its middle strip mouth; the register port, clocks,
# resets and the top's own chains stand at mid-spine.
# Bus bits are matched with ? for the brackets.
set pin_edges {
    {left    2.0 150.0 {rec_*}}
    {right  90.0 155.0 {axis_*}}
    {bottom  79.0 103.0 {scan_in?[0-7]? scan_out?[0-7]?}}
    {bottom 260.0 284.0 {scan_in?[89]? scan_in?1[0-5]? scan_out?[89]? scan_out?1[0-5]?}}
    {bottom 442.0 466.0 {scan_in?1[6-9]? scan_in?2[0-3]? scan_out?1[6-9]? scan_out?2[0-3]?}}
    {bottom 623.0 647.0 {scan_in?2[4-9]? scan_in?3[01]? scan_out?2[4-9]? scan_out?3[01]?}}
    {bottom 300.0 430.0 {clk rst_n cfg_* scan_*}}
}
set pin_ver_layers   {M5 M7}
set pin_hor_layers   {M4 M6}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# A dense M8 and M9 mesh of wide straps carries the current of the slice
# row down to M7 straps over each slice, which meet the slices' M6 pins.
# The spine's cells reach the mesh through M5, M6 and M7 straps.
set pdn_pin_layers   {M9}
set pdn_core_stripes {
    {M1 0.018 followpins}
    {M2 0.018 followpins}
    {M5 0.12  0.072 10.8 0.300}
    {M6 0.288 0.096 10.8 0.513}
    {M7 0.544 0.128 10.8 1.000}
    {M8 1.6   1.6   12.8 2.000}
    {M9 1.6   1.6   12.8 2.000}
}
set pdn_core_connects {
    {M1 M2 {}} {M2 M5 {}} {M5 M6 {}} {M6 M7 {0.078 0.078}} {M7 M8 {}} {M8 M9 {0.114 0.114}}
}
set pdn_macro_grids {
    slice {cells fse_slice halo 0.0
           stripes {{M7 0.544 0.128 5.4 1.000}}
           connects {{M6 M7 {0.078 0.078}} {M7 M8 {}}}}
    sram  {cells fakeram_256x128 halo 1.0 stripes {} connects {{M4 M5 {}}}}
}
set write_abstract   0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_clocks      {clk 11 cfg_clk 1}
set scan_first_chain {clk 32 cfg_clk 43}
set scan_max_chain   1500
set scan_enable      scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_buffer      BUFx2_ASAP7_75t_L

# Synchronizer first stages: never the last flop of a chain.
set sync_first_regexp {stage1_q}

# Reset synchronizer flops keep their asynchronous reset and no scan.
set reset_sync_regexp {u_stage[12]$}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A fanout limit of its own, since Liberty gives none; it also shapes the
# scan_en tree.
set place_max_fanout 48
set place_density    0.60

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

set check_ratio            2.0
set check_sram_count       3
set check_min_strip        10.0
# The spine is sized by the outline, not by its logic: utilization is
# reported without a limit.
set check_utilization      {}
set check_region_max       100.0
set check_max_channel      12.0
set check_top_layer        M7
set check_top_supply_layer M9
set check_max_enable_fanout 48
