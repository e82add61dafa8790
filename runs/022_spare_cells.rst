.. ----------------------------------------------------------------------------
.. 022_spare_cells.rst  Spare cell islands in the slice
.. ----------------------------------------------------------------------------

=====================================
Run 022: spare cell islands
=====================================

1. Runs
=======

Release 1.1 puts spare cells into every level (specification, section
9.3). This record covers the slice and the burst slice. The top was not
laid out, because no top build was at hand, so its islands, the burst top's
ECO check on them and the top's frozen core are untried.

The slice was laid out again from the place stage on
(``make handoff LEVEL=fse_slice``, THREADS = 4) at commit 229425c, on the
synthesis, floorplan and global placement of the release build. For a
baseline at the same thread count, commit 624267c was laid out from the
same place stage input; it gave the figures of run 016 exactly. The burst
slice was laid out from its sources (``make burst-slice``, THREADS = 4) on
the base's spare list. Figures are the flow's, at the final stage on
extracted parasitics, unless the sign-off command is named.

2. Islands
==========

The place stage put 20 islands on the 36 um grid and 10 more next to the
farthest cells, after which no cell was farther than 31.9 um from an
island at global placement. The log of the slice's place stage gives::

    figure place spare_islands_grid 20
    figure place spare_islands_added 10
    figure place spare_distance_global 31.9
    figure place spare_islands 30
    figure place spare_cells 390
    figure place spare_area 45.9
    figure place spare_distance 27.7

The final layout's list (``build/fse_slice/spares.tsv``) gives 27.0 um as
the largest distance. The burst slice took the same 30 islands from that
list. Its place DEF, the base's place DEF and the base's final DEF give
every spare cell the same master, origin and orientation, and the burst
slice's own list equals the base's.

On the first layout the islands could stand in the rows along the die's
edges. The base routed clean, but the burst slice on those islands
routed with one cut spacing fault on V5, on ``drn_data[38]``, whose
driver sat in the row above an island in the edge row of strip 1's mouth.
Two further router passes left it. Islands now keep 1.08 um from every
die edge. Both slices then routed with no fault.

3. Figures
==========

The next table compares the slice with and without spare cells, and the
burst slice with its release layout.

=========================  ==============  ==============  ==============  ==============
Figure                     Base, 624267c   Base, 229425c   Burst (018)     Burst, 229425c
=========================  ==============  ==============  ==============  ==============
Spare cells                0               390             0               390
Setup WNS at SS (flow)     +5.7 ps         +18.9 ps        +33.7 ps        +28.7 ps
Hold WNS at FF (flow)      +7.4 ps         +6.7 ps         +7.0 ps         +8.6 ps
Cell area (flow)           6,855.1 um2     6,838.5 um2     7,255.5 um2     7,267.6 um2
Utilization                59.3%           59.1%           62.7%           62.8%
Hold cells (HB)            10,234          9,402           n/a             9,803
Router violations          0               0               0               0
Bank loop reserve at SS    85.4 ps         97.2 ps         n/a             n/a
Sign-off setup at SS       +7.8 ps         +35.5 ps        +36.4 ps        not run
Sign-off hold at FF        +7.3 ps         +5.1 ps         +7.4 ps         not run
=========================  ==============  ==============  ==============  ==============

The sign-off figures of the base without spare cells are those of run
016, whose layout commit 624267c gives again at the same figures.

The spare cells add 45.9 um2, 0.40% of the free area, yet the slice's
cell area fell, since the new placement needed fewer hold cells. The flow's
cell area leaves out tie cells, as it always has. The tree and the
repairs follow the new placement, so the other figures move by as much as
they do between two placements.

4. Checks
=========

The floorplan check now holds die and core to the frozen outline and
reports the utilization. On a copy of the slice's final DEF whose die was
made 0.108 um wider it failed as it should::

    miss  die_outline  0.000 0.000 154.008 184.680 um  (frozen 0.000 0.000 153.900 184.680)
    fail  1 misses in die_wider.def

The flow gate now fails on any line that starts with ``miss`` in a stage
log. With a log holding ``miss place spare_distance 45.0 um over 40.0 um``
in the slice's place folder it failed::

    miss flow.fse_slice.misses: 1 miss lines in the stage logs
    fail gate fse_slice at final

The next table lists the own checks on the layouts of commit 229425c.

=============================================  ===================================================
Check                                          Result
=============================================  ===================================================
Flow gate, slice and burst slice               pass, 60 spare flop clocks counted apart
Floorplan check, slice final DEF               pass, 59.1%, 60 spare flops off the chains
Floorplan check, burst slice final DEF         pass, 62.8%
Equivalence, synthesized and final netlists    pass, equivalent (exit 0)
Scan shift, placed netlist                     pass, 8 chains, 10,696 flops, 34,231 instances
Clock report, SS and FF                        pass, 60 tied spare flops counted apart
SLVT share                                     pass, 8.3%
Bank loop reserve                              97.2 ps, bank 3
=============================================  ===================================================

The clock report had failed at first on the 60 spare flops as registers
on no clock. It now counts a flop apart where a tie cell drives its clock
pin, and it still fails a copy of the netlist with one spare flop renamed::

    fail clocks fse_slice ss: 1 registers on no clock, first renamed_dffhqnx1_0

The sign-off command ran with the checks that spare cells could touch:
``signoff run signoff/fse_slice.toml -j 3 --only
equiv,rtl,structure,constrained,clocks,electrical,slack,placement --out
build/so_spares``. All eight passed, and the run ended SIGNOFF PARTIAL,
as a run with ``--only`` does::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    figures: ... cell_area_um2=6847.7 ... setup_slack_ns=0.035542 hold_slack_ns=0.00514

5. Unchecked
============

- The top and the burst top were not laid out, so their islands, the
  distance at the top, the top's frozen core (0 0 651.564 139.050 um, the
  rows' extent as the floorplan script makes it) and the ECO's check that
  it leaves the base's spare cells alone have not run.
- The burst slice's equivalence, scan shift and clock checks, the sign-off
  command's other checks on both slices and the size report (which needs
  the top) were not run. The slice's sign-off hold slack fell from +7.3
  to +5.1 ps with the new placement; it is still met.
- The spare distance is judged at the place stage. The list's figure on
  the final layout (27.0 um) is reported, not judged.
