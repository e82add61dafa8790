.. ----------------------------------------------------------------------------
.. 005_slice_ir.rst  Slice static IR drop brought under its share
.. ----------------------------------------------------------------------------

==================================
Run 005: slice static IR drop
==================================

1. Cause
========

The full sign-off of the slice passed every item but the static drop on
VSS, which must stay within the slice's 0.8% share of the 3% a rail::

    FAIL ir: drop/VSS: 0.83143 % (at most 0.8), 5.82 mV at clkbuf_leaf_31_clk (31.536, 1.62)

VDD read 0.75% (5.25 mV) at the same buffer. An earlier layout of the same
tree had read 0.73%, so the figure moves by about 0.1% with placement.

Sign-off feeds the slice at its M6 pin shapes, and these cover the whole
M6 straps, so the straps themselves carry no drop in this analysis and a
wider M6 would not help. The voltage and current files of the run put the
drop in the cell rails. Along the VSS rail at y = 1.62 um in strip 0 the
cell pins read 0.95 mV at the M5 strap at x = 21.9, 2.0 mV at the strap at
x = 27.3 and 5.8 mV at the row end at x = 32.13. The next table gives the
worst VSS drop of that layout with one group of resistances set to zero in
turn, on the same powers.

==============================  ==================
Group taken as ideal            Worst VSS drop
==============================  ==================
None (as signed off)            5.82 mV
M1 and M2 rails                 1.64 mV
V2 to V4 stacks under M5        4.76 mV
M5 straps                       5.16 mV
V5 (M5 to M6)                   5.66 mV
==============================  ==================

The rails hold 4.2 of the 5.8 mV. The rows of a strip end about 2.2 um
from the SRAMs, and the M5 straps (5.4 um pitch from 0.300 um) fall inside
the rows of strips 0 and 2 only twice each. Their next straps stand in the
halo or over the SRAMs, where no rail reaches. The rails of strips 0 and 2
thus run 3.0 to 4.8 um past their outer straps, against 1.9 um at most in
strip 1, and the M1 and M2 rails together have about 28 ohm per um. Clock
buffers sit at several of these row ends (clkbuf_leaf_31_clk,
clkbuf_leaf_4_clk, clkbuf_leaf_1_clk). The south end of strip 0 also holds
the record and sweep mouth, whose two 5.4 um tiles beside the edge drew
342 uW, about ten times the mean tile. All ten worst VSS rails ended at the
east row end of strip 0 or the west row end of strip 2.

2. Fix
======

Each of the four long row ends of strips 0 and 2 now has an M3 pair of
0.090 um straps, 0.054 um apart, over its outermost sites, joined to the
M2 rails. The pairs run the full height of the strip and cross the band,
so a heavy row end shares its load with the rows above it. They stand
beside the end caps, on M3 tracks (VSS centered at 18.981, 31.905, 121.077
and 134.037 um, VDD 0.144 um east of each). M3 holds no pins, and the pin
positions of the new layout equal those of the old one. The setting is in
the power section of the slice's layout settings, and the grid script is
unchanged, so the top is not affected.

The variants were compared first on the signed-off layout, with the grid
rebuilt and the drop solved again on the same placement and powers. The
next table gives the worst drops.

=================================================  =========  =========
Grid                                               VSS        VDD
=================================================  =========  =========
As signed off                                      5.82 mV    5.25 mV
M3 pairs every 5.4 um, midway between M5 straps    3.71 mV    3.55 mV
M3 pairs every 5.4 um from 4.2 um                  2.92 mV    2.83 mV
M3 pairs at the four long row ends (chosen)        2.97 mV    3.01 mV
=================================================  =========  =========

Rails extended to the boundary (``-extend_to_boundary``) stayed at the row
ends and changed nothing. The pairs every 5.4 um from 4.2 um were taken
through the flow first. The router then left 78 violations, all on M2
beside M3 pairs inside the rows or the band (57 of them at x = 20.3 um),
and extraction refused the layout::

    violation type: Lef58EolKeepOut
        srcs: net:_05166_ net:net2253
        bbox = (20.2910, 41.6880) - (20.2990, 41.6880) on Layer M2
    [ERROR RCX-0577] 61 faults of the layout; no parasitics are kept.

The four pairs at the row ends routed with no violation.

3. Figures
==========

The next table compares the signed-off layout with the layout built with
the fix, from sign-off (setup at SS and hold at FF in function mode,
power at TT on the workload).

==============================  ===========================  ===========================
Item                            Before                       After
==============================  ===========================  ===========================
Static drop, VSS                0.831% (5.82 mV)             0.347% (2.43 mV)
Worst VSS point                 clkbuf_leaf_31_clk           swp_addr_q[5]
                                (31.536, 1.62)               (30.834, 1.08)
Static drop, VDD                0.751% (5.25 mV)             0.346% (2.42 mV)
Worst VDD point                 clkbuf_leaf_31_clk           clkbuf_2_0__f_clk
                                (31.536, 1.89)               (41.202, 85.59)
Setup WNS, SS                   +41.5 ps                     +36.5 ps
Hold WNS, FF                    +8.1 ps                      +7.0 ps
Router check, shorts, opens     0, 0, 0                      0, 0, 0
DRC deck markers judged         0                            0
Standard-cell area              6,830.6 um2                  6,830.2 um2
Partition utilization           60.4%                        60.4%
Power                           102.6 mW                     102.6 mW
==============================  ===========================  ===========================

The flow's final report of the new layout read setup +23.2 ps at SS, hold
+6.8 ps at FF, no overflow and no DRC marker. Part of the drop's fall comes
from placement. The next table separates it, with each layout solved with
and without the pairs on its own powers.

==================  ======================  ======================
Layout              Without pairs           With pairs
==================  ======================  ======================
Before              5.82 / 5.25 mV          2.97 / 3.01 mV
After               3.68 / 3.51 mV          2.43 / 2.42 mV
==================  ======================  ======================

Figures are VSS / VDD. With the pairs, the worst of both layouts is 3.01 mV
(0.43%). The burst revision's 8% more logic would raise the cell currents
by about as much, which scales that to about 3.3 mV (0.47%), an estimate
only.

4. Not checked
==============

Sign-off ran only its grid, power, IR, routing, slack, electrical,
placement and DRC items on the new layout. The DRC deck ran on 61 of the
die's 304 windows. The same-placement comparisons rebuilt the grid on the
routed database and solved the drop with OpenROAD's static analyzer, on
the sign-off run's instance powers and layer resistances, outside the
flow. They matched sign-off on both layouts
(5.82 mV before, 2.43 and 2.42 mV after), but their scripts are not in
the repository. The top was not rerun, so its own 2.2% share is unchecked
with the new slice. The pair positions are constants of the present
outline (fixed since run 003) and must be placed anew if the strips move.
Current density is not judged, since the kit states no limit. The new
layout also carries the changes made to the tree since the signed-off run
(synthesis ran again), so the setup and hold differences are not the
grid's alone. Hold at FF keeps only 7 ps of margin.
