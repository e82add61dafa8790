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

# Landscape 2:1 core. Four slices in one row along the north edge, all in
# R0, with three plain channels between them make the width; the height
# is half of it, and the spine below the slices takes the rest. The
# slice's outline is its own level's (its abstract, which the floorplan
# checks against these figures).
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.27
set block_master     fse_slice
set block_count      4
set block_width      153.900
set block_height     184.680
# Channels of at most 12 um. The macro placement moves a block onto the
# 0.048 um grid of its pin tracks, so the row pitch is a whole number of
# both that grid and the sites (0.432 um): 384 steps, 165.888 um, which
# leaves channels of 11.988 um and keeps every slice on both grids.
set max_channel      12.0
set block_grid       0.432
set block_channel    [expr {floor(($block_width + $max_channel) / $block_grid) * $block_grid - $block_width}]
set block_orient     R0
set core_aspect      2.0
set core_width_um    [expr {$block_count * $block_width + ($block_count - 1) * $block_channel}]
set core_sites       [expr {round($core_width_um / $site_width)}]
# The slices' bottom edge must sit where an M4 and an M6 track of the top
# both cross the middle of the slices' 0.084 um tall M5 pins. With the
# edge 0.006 um off the M4 tracks and the M6 via reaching past a pin's
# top, the router left 85 faults at the pins (runs record 016). The two
# tracks meet every 0.192 um, so the core takes the number of rows
# nearest to half its width that puts the edge there.
set block_pin_middle 0.042
set pin_track_grids  {{0.012 0.048} {0.016 0.064}}
proc off_track {y grids} {
    set worst 0.0
    foreach grid $grids {
        lassign $grid offset pitch
        set d [expr {fmod($y - $offset, $pitch)}]
        set worst [expr {max($worst, min($d, $pitch - $d))}]
    }
    return $worst
}
set block_rows       [expr {round($block_height / $row_height)}]
set aspect_rows      [expr {round($core_sites * $site_width / $core_aspect / $row_height)}]
set core_rows        ""
for {set step 0} {$step <= 32 && $core_rows eq ""} {incr step} {
    foreach rows [list [expr {$aspect_rows - $step}] [expr {$aspect_rows + $step}]] {
        set edge [expr {($rows - $block_rows) * $row_height}]
        if {$core_rows eq "" && [off_track [expr {$edge + $block_pin_middle}] $pin_track_grids] < 0.005} {
            set core_rows $rows
        }
    }
}
if {$core_rows eq ""} {
    error "no core height within 32 rows puts the slices' pins on the M4 and M6 tracks"
}
set spine_height     [expr {$core_rows * $row_height - $block_height}]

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
# the stream leaves on the east edge above the vector buffer, both below
# the slice row. Each slice's scan ports stand under its middle strip
# mouth (the slice's strip 1, 68.020 to 85.880 um from its west edge);
# the register port, clocks, resets and the top's own chains stand at
# mid-spine, west of slice 2's scan ports. Bus bits are matched with ?
# for the brackets.
set pin_top_margin   4.0
set slice_scan_mouth {69.0 84.9}
set slice_scan_bits {
    {scan_in?[0-7]? scan_out?[0-7]?}
    {scan_in?[89]? scan_in?1[0-5]? scan_out?[89]? scan_out?1[0-5]?}
    {scan_in?1[6-9]? scan_in?2[0-3]? scan_out?1[6-9]? scan_out?2[0-3]?}
    {scan_in?2[4-9]? scan_in?3[01]? scan_out?2[4-9]? scan_out?3[01]?}
}
set pin_edges [list \
    [list left  2.0  [expr {$spine_height - $pin_top_margin}] {rec_*}] \
    [list right 90.0 [expr {$spine_height - $pin_top_margin}] {axis_*}]]
for {set slot 0} {$slot < $block_count} {incr slot} {
    set slot_x [expr {$slot * ($block_width + $block_channel)}]
    lassign $slice_scan_mouth begin end
    lappend pin_edges [list bottom [expr {$slot_x + $begin}] [expr {$slot_x + $end}] \
                           [lindex $slice_scan_bits $slot]]
}
# clk stands at mid-edge, the root of the blocks' trunk.
lappend pin_edges [list bottom [expr {$core_width_um / 2.0 - 2.0}] [expr {$core_width_um / 2.0 + 2.0}] {clk}]
lappend pin_edges {bottom 290.0 390.0 {clk rst_n cfg_* scan_*}}
set pin_ver_layers   {M5 M7}
set pin_strap_clearance 0.3
set pin_hor_layers   {M4 M6}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# A dense M8 and M9 mesh of wide straps carries the current of the slice
# row down to M7 straps over each slice, which meet the slices' M6 pins.
# The spine's cells reach the mesh through M5, M6 and M7 straps. The
# pitches are those that brought the drop near its share at the bumps
# (runs record 007): M5 to M7 at 5.4 um, and M8 and M9 at the widest
# strap the rules allow, 2.0 um on a 6.4 um pitch.
set pdn_pin_layers   {M9}
set pdn_core_stripes {
    {M1 0.018 followpins}
    {M2 0.018 followpins}
    {M5 0.12  0.072 5.4  0.300}
    {M6 0.288 0.096 5.4  0.513}
    {M7 0.544 0.128 5.4  1.000}
    {M8 2.0   1.2   6.4  1.000}
    {M9 2.0   1.2   6.4  1.000}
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
# Clock tree
# ----------------------------------------------------------------------------

# The top's registers are balanced to the slices' registers, whose mean
# arrival the slice's views run gives, so that both levels' registers
# share one mean. The tree is SLVT buffers, as in the slice. The vector
# buffer's SRAMs lead their registers as in the slice.
set clock_wire_layer M5
set cts_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_max_skew     30.0
set sram_clock_pin   clk
set sram_clock_lead  50.0
set sram_group_regexp {^(u_vector_buffer)\.}
set block_clock_buffer BUFx8_ASAP7_75t_SL
set block_clock_step 20.0

# The blocks' trunk: BUFx16f cells from the clk pin, at mid-edge, up to a
# node this far below the block pins, then along the spine with a
# repeater at most every trunk_span. At SS a repeater costs about what
# it saves on the 165 um to each side's node, so there is none. The top's own tree waits behind up to
# spine_delay_limit delay buffers at its root for the blocks' registers.
set trunk_buffer       BUFx16f_ASAP7_75t_SL
set trunk_root_y       2.0
set trunk_drop         8.0
set trunk_span         200.0
set spine_delay_buffer BUFx8_ASAP7_75t_SL
set spine_delay_limit  12

# The record input flops take the SLVT flop, whose setup at SS and hold at
# FF are each a few ps shorter. They are clocked with the other registers:
# a lead built by the tree cost its whole tree 70 ps of insertion delay
# and 1,400 buffers (runs record 016).
set port_flops       {gen_port*.u_record_port.in_*_q*}

# Their branch (cts.tcl): leaves of this kind for each group of flops, a
# lead on the top's registers' mean at SS, delay buffers while the flops
# come earlier than their aim by this much, one delay buffer's delay at
# SS, and the kinds of the tuned cell, about 10 to 60 ps at SS.
set port_clock_group  30
set port_clock_leaf   BUFx8_ASAP7_75t_SL
set port_clock_lead   5.0
set port_clock_coarse 45.0
set port_clock_step   18.0
set port_clock_fine_cells {
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
}
set port_flop_vt     SL

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The register counters' carry paths lost 11 ps of setup from the global
# route's estimate to extraction, so the top repairs to a wider margin
# than the slice (runs record 014).
set setup_margin     10.0
set hold_margin      10.0
# The record inputs' hold cells are placed by design (Placement below).
# The repair at the global route pads them only under this margin, and
# the runs record counts what it adds there.
set port_hold_margin 0.0
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The last repair pads each end under this hold slack at FF with one hold
# cell a round. Each cell has its delay at FF (early) and at SS (late) on
# the routed wires, about 1.4 times the tables' at a light load; the SLVT
# ones give the most delay at FF for their delay at SS.
set eco_hold_margin     2.0
set eco_hold_rounds     3

# Before it, each setup path under this margin on the extracted wires
# takes SLVT twins of its cells, for up to this many rounds.
set eco_setup_margin    2.0
set eco_setup_rounds    2
set eco_hold_cells {
    HB1xp67_ASAP7_75t_SL {11.3 28.4}
    HB2xp67_ASAP7_75t_SL {17.1 40.9}
    HB3xp67_ASAP7_75t_SL {22.9 53.8}
    HB4xp67_ASAP7_75t_SL {28.7 68.0}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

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
# Scan
# ----------------------------------------------------------------------------

set scan_clocks      {clk 11 cfg_clk 1}
set scan_first_chain {clk 32 cfg_clk 43}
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
set place_density    0.60

# Every signal port of the top meets a buffer first. Repair had left
# cfg_req, cfg_ack and rst_n joined straight to logic (runs record 015).
set port_buffer_cell BUFx2_ASAP7_75t_L

# The record inputs' first flops stand at their pins, each behind its port
# buffer and these hold cells, this far apart. Hold at FF pays a tenth of
# the clock latency in derates against the reference register, with the
# port flops' own offset about 38 ps, besides uncertainty and the flop's
# hold time: about 60 ps of delay in all. Port buffer and cells give about
# 69 ps at FF for 147 ps at SS; an HB3 in place of the second HB4 left
# 2.0 ps of hold and 18.4 ps of setup, and this choice splits them
# (runs record 016).
set port_hold_cells  {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL}
set port_flop_offset 1.5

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
set spare_max_added   100
set spare_own_region  spine

# Islands keep off the four rows along each die edge, where the pins'
# first cells and their wires crowd. The burst slice's one router fault
# lay beside an island in a mouth's edge row (runs record 025).
set spare_edge_margin 1.08

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Die and core in um, as frozen at base freeze. The rows, which make the
# core, end 1.08 um below the slices.
set check_die              {0.000 0.000 651.564 324.810}
set check_core             {0.000 0.000 651.564 139.050}
set check_ratio            2.0
set check_sram_count       3
set check_min_strip        10.0
set check_region_max       100.0
set check_max_channel      12.0
set check_top_layer        M7
set check_top_supply_layer M9
set check_max_enable_fanout 48

# ----------------------------------------------------------------------------
# IR analysis
# ----------------------------------------------------------------------------

# Bumps of each rail on a 50 um grid, the rails offset by half a pitch,
# each a 16 um pad whose feed points lie on the M9 straps under it.
set ir_feed           bumps
set ir_feed_layer     M9
set ir_point_step     2.0
set ir_bump_pitch     50.0
set ir_bump_size      16.0
set ir_sram_power     0.007
set ir_activity       0.2
set ir_input_activity 0.5

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# Read by the eco stage only where it follows a functional ECO. Sign-off
# read two scan hops of the ECO'd top 2.8 ps below the flow's hold slack
# (runs record 020), so that stage pads hold to a wider margin. The nets
# into the revised blocks, whose views load them otherwise than the base's,
# get a buffer of this cell wherever they break a slew or capacitance
# limit on the extracted wires.
set eco_function_hold_margin 5.0
set eco_slew_buffer          BUFx4_ASAP7_75t_L
set eco_slew_rounds          2

# The new clock pins' own branch (function_eco.tcl): a leaf of this kind
# for each group of pins and a root of one of these kinds, fed from a net
# of the tree within reach. With the root's kinds in both thresholds the
# branch takes about 85 to 140 ps at SS from the root's input to the
# registers, in steps of 1 to 13 ps, and the choice of net fills the
# steps. Each round after the first routes the root's nets again.
set eco_clock_group      8
set eco_clock_leaf       BUFx4_ASAP7_75t_SL
set eco_clock_reach      80.0
set eco_clock_tolerance  3.0
set eco_clock_rounds     4
set eco_clock_root_cells {
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
}
