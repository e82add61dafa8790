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

# Portrait 1:1.2 core sized for 59% partition utilization: standard-cell
# area over the core less the SRAMs, on the routed base. The routed area
# is that of the first 59% outline (153.144 x 183.870 um, final cell area
# 6,822.3 um2), which came out at 60.3% since the routed area grew 2.4%
# past that outline's estimate (runs record 016): 2,850 sites by 684
# rows, 153.900 x 184.680 um. Six SRAM widths and three strips make the
# width, two SRAM rows and the band the height, so strips and band follow
# from the outline.
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.27
set routed_area      6822.3
set utilization      0.59
set sram_area        [expr {12 * 16.72 * 84.0}]
set core_aspect      1.2
set core_area        [expr {$routed_area / $utilization + $sram_area}]
set core_sites       [expr {round(sqrt($core_area / $core_aspect) / $site_width)}]
set core_rows        [expr {round($core_aspect * $core_sites * $site_width / $row_height)}]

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
# The drain mouth holds 131 pins at every second M5 track between the
# straps, which a 1.5 um margin left one slot short of.
set pin_mouth_margin 1.0
set pin_ver_layers   {M5}
set pin_strap_clearance 0.3
set pin_hor_layers   {M4}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6. The M5 straps run over the SRAMs
# and meet their M4 supply bars, and the M6 straps are the slice's supply
# pins, which the top joins from M7.
#
# The rows of strips 0 and 2 end 3.0 to 4.8 um past their outer M5 straps,
# and clock buffers and the record and sweep mouth sit at such ends (run
# 005). An M3 pair over the outermost sites of each of these four row ends
# joins the rails of its strip, so a heavy row shares its load. A pitch
# wider than the die draws one pair an entry. The centers lie on M3 tracks
# of the present outline and must be placed anew if the strips move. M3
# holds no pins, so the mouths keep their slots.
set pdn_pin_layers   {M6}
set pdn_core_stripes {
    {M1 0.018 followpins}
    {M2 0.018 followpins}
    {M3 0.090 0.054 200.0 18.981}
    {M3 0.090 0.054 200.0 32.193}
    {M3 0.090 0.054 200.0 121.581}
    {M3 0.090 0.054 200.0 134.793}
    {M5 0.12  0.072 5.4   0.300}
    {M6 0.288 0.096 5.4   0.513}
}
set pdn_core_connects {{M1 M2 {}} {M2 M3 {}} {M2 M5 {}} {M5 M6 {}}}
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

# After the tree, chains are cut where a leaf changes within this share of
# a chain's length of the even split, and a chain's ends sit on leaves
# within this many ps of the registers' mean.
set scan_balance_window 0.02
set scan_port_offset    12.0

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
# Port stage
# ----------------------------------------------------------------------------

# Every port of the slice is registered on both sides of its link
# (specification, section 8), reset included, except scan: scan_en is
# static and the scan inputs enter their chains' first flops, which stay
# in their chains. The registered inputs' and outputs' flops stand at
# their pins, and the scan inputs and scan_en get a buffer there. The
# hold of a scan input's path is left to repair, since a far flop's wire
# behind two hold cells missed setup in function mode by 35 ps.
set port_stage_inputs   {rst_n rin_valid rin_data* swp_valid swp_addr* swp_now* swp_flush
                         ctl_valid ctl_addr* ctl_data* drn_credit}
set port_stage_outputs  {rin_credit swp_credit drn_valid drn_data* drn_last}
set port_stage_buffered {scan_en scan_in*}
set port_stage_buffer   BUFx4_ASAP7_75t_L

# Hold at FF from an input pin costs a tenth of the registers' mean clock
# arrival in derates, 20 ps on the global route's estimate of 196 ps, 8 ps
# of uncertainty and the flop's 6 ps hold time, and repair pads any end
# under its 10 ps margin: 44 ps, and as much again as the port flop's
# clock comes after the reference register's. Setup at SS leaves 226 ps
# from pin to flop: 740.7 ps less the 444.4 ps outside, 22 ps of
# uncertainty, the flop's 17 ps setup time, 26 ps of derates on the
# 262 ps mean and the 5 ps setup margin, less as much as the port flop's
# clock comes before the reference. Two HB4 gave 68 ps at FF, and the
# flops of the middle and east mouths came up to 17 ps late at FF, so
# repair padded eight of their paths on the global route (runs record
# 022). An HB1 behind
# them brings the cells to about 81 ps at FF and 196 ps at SS, room for
# 37 ps of lateness at FF and 30 ps of earliness at SS.
set port_stage_hold_cells {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

# Hold at FF to an output pin costs the same derates and uncertainty, less
# about 7 ps of common clock path, and the 10 ps margin: 31 ps on the
# global route. Each stage chooses the reference register before it
# estimates any wire, and on the global route that register came up to
# 24 ps after the output flops at FF, so 55 ps in all. A flop and inverter
# at the pin give 39 to 50 ps after the clock, the less once repair has
# sized the flop up. An HB2 ahead of the inverter adds about 20 ps at FF
# and 45 ps at SS. With an HB1, repair padded 48 of the burst slice's
# outputs on the global route (runs record 024).
set port_stage_output_cells {HB2xp67_ASAP7_75t_L}

# A port's cells take free sites at most this far from its pin.
set port_stage_reach    15.0

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Each island holds one tie cell, which ties every input low, and the
# logic's most used LVT gates and two plain flops. Islands stand on a grid
# among the logic (flow/spares.tcl), and more are added until every point
# of a sampling of the rows is within the aim of one. The rows are sampled
# at half the gap between aim and limit, so any legal place of a cell is
# within the limit, whatever repair adds.
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_cells {
    INVx1_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    XOR2x2_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_L    1
    DFFHQNx1_ASAP7_75t_L 2
}
set spare_pitch       36.0
set spare_min_cells   20
set spare_aim         32.0
set spare_distance    40.0
set spare_max_added   40
set spare_own_region  ports

# Islands keep off the four rows along each die edge, where the pins'
# first cells and their wires crowd. The burst slice's one router fault
# lay beside an island in a mouth's edge row (runs record 025).
set spare_edge_margin 1.08

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Die and core in um, as frozen at base freeze
set check_die              {0.000 0.000 153.900 184.680}
set check_core             {0.000 0.000 153.900 184.680}
set check_ratio            [expr {1.0 / 1.2}]
set check_sram_count       12
set check_min_strip        10.0
set check_region_max       75.0
set check_top_layer        M6
set check_top_supply_layer M6
set check_max_enable_fanout 48

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree runs, and not at the
# platform's default of 51 ohm/um. The tree is SLVT buffers only, which
# took the registers' mean arrival at SS from 281 to 237 ps at the same
# depth (runs record 016).
set clock_wire_layer M5
set cts_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_max_skew     30.0

# Each SRAM's gate is taken off the clock while the tree is built and then
# hung on the tree net whose arrival puts the SRAM clock pin this far ahead
# of its bank's registers at SS. That gives read data the time and covers
# the SRAM's hold at SS; hold at FF is repaired.
set sram_clock_pin   clk
set sram_clock_lead  50.0
set sram_group_regexp {^(gen_bank\[[0-9]+\]\.u_bank)\.}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup aims a little past zero for the wires still to come. Hold keeps a
# margin for the few picoseconds that flat timing loses against the block.
set setup_margin     5.0
set hold_margin      10.0

# Repair times the bank loop's registers this much short of the period,
# besides its setup margin, for the burst revision's reserve of 80 ps
# (specification, section 8). The routed base keeps 85 ps; aimed at 85,
# it kept 98 ps for 36 um2 more, and the outline's utilization band
# would not hold that (runs record 016).
set bank_reserve     75.0
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The last repair pads each end under this hold slack at FF with one hold
# cell a round. Each cell has its delay at FF (early) and at SS (late) on
# the routed wires, about 1.4 times the tables' at a light load; the SLVT
# ones give the most delay at FF for their delay at SS.
set eco_hold_margin     2.0
set eco_hold_rounds     2
set eco_hold_cells {
    HB1xp67_ASAP7_75t_SL {11.3 28.4}
    HB2xp67_ASAP7_75t_SL {17.1 40.9}
    HB3xp67_ASAP7_75t_SL {22.9 53.8}
    HB4xp67_ASAP7_75t_SL {28.7 68.0}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# No capacity is held back from the global route, so that its overflow
# counts against the tracks that the detailed route has.
set route_adjustments {}
set route_iterations 100
set route_max_overflow 0
set route_min_wns    -15.0
# Further detailed route calls on a route that leaves violations.
set route_more_calls 2

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                      FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# IR analysis
# ----------------------------------------------------------------------------

# The slice is fed over its M6 supply pins. Its SRAMs draw 7 mW each on top
# of their Liberty power.
set ir_feed           pins
set ir_feed_layer     M6
set ir_point_step     2.0
set ir_bump_pitch     50.0
set ir_sram_power     0.007
set ir_activity       0.2
set ir_input_activity 0.5
