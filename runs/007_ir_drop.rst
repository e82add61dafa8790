.. ----------------------------------------------------------------------------
.. 007_ir_drop.rst  Static IR drop of both levels with the bump feed
.. ----------------------------------------------------------------------------

=================================
Run 007: static IR drop
=================================

1. Model
========

The drop was taken on the final databases of both levels at the typical
corner (0.70 V), as the sign-off's power check takes power. No workload
activity was read into the layout, so the power is an estimate: data nets
toggle in 20% of the cycles, the record inputs in 50%, and clocks and
clock gates switch as propagated. Each SRAM draws its Liberty power plus
7 mW. Each slice at the top draws the total of its own analysis.

The top is fed by bumps. Each rail's bumps stand on a 50 um grid centred
on the die, and the VSS grid is offset from the VDD grid by 25 um in x and
in y. Each bump is a 16 um pad, and its feed points lie every 2 um along
the middle of each M9 strap of its rail that crosses the pad. The slice is
fed the same way along its M6 supply pins. M8 and M9, which the platform
leaves without resistance, take the extraction rules' 8.4 and 8.9 ohm per
um of the narrowest wire.

The next table gives the power that the analysis rests on.

========================  ==========  ==========
Item                      Slice       Top
========================  ==========  ==========
Standard cells and SRAMs  92.9 mW     89.2 mW
SRAM array, 7 mW each     84.0 mW     21.0 mW
Four slices               n/a         707.4 mW
Total                     176.9 mW    817.6 mW
Bumps (both rails)        n/a         163
========================  ==========  ==========

2. Top grid
===========

On the routed top of run 006 with the first grid (M5 to M7 straps at a
10.8 um pitch, M8 and M9 straps of 1.6 um at 12.8 um), the drop was 4.2%
on VDD and 5.0% on VSS against a share of 2.2%. The map showed three
causes: the rails of the spine's busiest corners (the distributor at the
west end, the vector buffer at the south-east) were 5 to 8 um from the
nearest M5 strap, the edges of the die lie up to 50 um from the nearest
bump of one rail, and M8 and M9 spread the current of the slice row too
thinly. The same placed and routed top was analysed with other grids,
rebuilt on the final database for the analysis alone.

=========================================  =========  =========
Grid of the top                            VDD        VSS
=========================================  =========  =========
M5 to M7 at 10.8, M8/M9 1.6 at 12.8 um     29.3 mV    34.7 mV
M5, M6 at 5.4 um                           15.0 mV    30.4 mV
M5 to M7 at 5.4, M8/M9 2.0 at 6.4 um       11.8 mV    16.3 mV
=========================================  =========  =========

The last grid is now the top's (2.0 um is the widest strap that the rules
allow on M8 and M9). Runs 006d and 006e were placed and routed on it. The
next table gives the drop of run 006e, and of the slice on the route that
its views come from. The worst region is the 50 um square that holds the
worst pin.

======  ====  ==========  =====  ======================  ===========
Level   Rail  Worst drop  Share  Worst region (x, y um)  Region mean
======  ====  ==========  =====  ======================  ===========
Top     VDD   11.50 mV    1.64%  500-550, 100-150        2.14 mV
Top     VSS   13.90 mV    1.99%  600-650, 0-50           7.46 mV
Slice   VDD   5.79 mV     0.83%  50-100, 0-50            1.03 mV
Slice   VSS   5.76 mV     0.82%  0-50, 50-100            1.51 mV
======  ====  ==========  =====  ======================  ===========

The top is within its 2.2%, with 0.2% to spare on VSS. Its worst VSS
region is the vector buffer's SRAMs in the south-east corner, 50 um from
the nearest VSS bump, and its worst VDD pin lies at the top of the spine
under slice 3. The average drop is 0.49 mV (VDD) and 0.74 mV (VSS) at the
top and 1.4 mV in the slice.

On this vectorless power the slice reads 0.83%, over its 0.8%. Sign-off,
on the workload's activity, read 102.6 mW and 0.35% for the same grid
(run 005), so the slice's power taken here, and the top's drop that rests
on it, are high by about 1.7 times.

3. Weaknesses
=============

The analysis takes each slice as one instance on its supply pins, and
reports one voltage for it: 3.1 mV (VDD) and 4.3 to 10.6 mV (VSS) on the
present grid, slices 0 and 3 the worst, against 30.5 mV (VSS) for slice 0
on the first grid, where it was the worst region. How the sign-off
spreads a block's current over its pins is not known here. The drop
inside a slice comes on top of the top's, as the split of the budget
assumes.

In the slice the worst pins lie at the ends of the rows beside the SRAMs
and under the clock tree's buffers. Before the M3 pairs of run 005 the
same analysis read 8.49 mV (1.21%).

The power is vectorless. The sign-off's power check takes the workload's
activity, which is not read here. The bump grid's alignment to the die is
this run's choice, and the slices' SRAM rows are not separated out.

4. Feed points for the sign-off
===============================

The flow writes the feed points of the top in the sign-off configuration's
format to ``ir/sources.toml`` beside the top's final stage, from the same
bump model (script ``flow/ir.tcl``, ``make ir LEVEL=fse_top``, after
``make ir LEVEL=fse_slice``).
