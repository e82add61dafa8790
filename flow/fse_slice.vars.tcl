# ----------------------------------------------------------------------------
# fse_slice.vars.tcl  Layout settings of the slice partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set layer_resistance {}
set signal_layers    M2-M6
set clock_layers     M4-M6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Portrait 1:1.2 core. Six SRAM widths and three logic strips make the width
# (6 x 16.72 + 3 x 23.008), two SRAM heights and the band make the height.
set core_sites       3136
set core_rows        753
set site_name        asap7sc7p5t

# Each row holds two banks, three SRAMs each, in pairs that face a strip.
# Banks 0 and 1 take the south row. The north row is flipped about the x
# axis so that address, enable and clock pins of both rows face the band,
# which holds the issue logic and the port registers' sources.
set sram_master      fakeram_256x128
set sram_bank_regexp {bank[^0-9]*([0-9]+)}
set sram_index_regexp {sram[^0-9]*([0-9]+)}
set sram_rows {
    south {banks {0 1} pins_east MY   pins_west R0}
    north {banks {2 3} pins_east R180 pins_west MX}
}

# Rows stay this far from an SRAM. Only the pin sides face rows in x.
set macro_row_halo_x 2.16
set macro_row_halo_y 1.08

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All ports stand in the mouths of the three strips on the south edge, by
# strip from west to east. The records and sweeps come from the distributor
# and sweep unit in the west of the spine, the drain goes east to the
# vector buffer, and clock, reset, register writes and scan share the middle.
set pin_mouths {
    0 {rin_* swp_*}
    1 {clk rst_n ctl_* scan_*}
    2 {drn_*}
}
set pin_mouth_margin 1.5
set pin_ver_layers   {M5}
set pin_hor_layers   {M4}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6. The M5 straps run over the SRAMs
# and meet their M4 supply bars, and the M6 straps are the slice's supply
# pins, which the top joins from M7.
set pdn_pin_layers   {M6}
set pdn_core_stripes {
    {M1 0.018 followpins}
    {M2 0.018 followpins}
    {M5 0.12  0.072 5.4 0.300}
    {M6 0.288 0.096 5.4 0.513}
}
set pdn_core_connects {{M1 M2 {}} {M2 M5 {}} {M5 M6 {}}}
set pdn_macro_grids {
    sram {cells fakeram_256x128 halo 1.0 stripes {} connects {{M4 M5 {}}}}
}
set write_abstract   1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_clocks      {clk 8}
set scan_first_chain {clk 0}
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
set place_density    0.68

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

set check_ratio            [expr {1.0 / 1.2}]
set check_sram_count       12
set check_min_strip        10.0
set check_utilization      {59.0 3.0}
set check_region_max       75.0
set check_top_layer        M6
set check_top_supply_layer M6
set check_max_enable_fanout 48
