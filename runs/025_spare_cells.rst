.. ----------------------------------------------------------------------------
.. 025_spare_cells.rst  Spare cell islands at every level
.. ----------------------------------------------------------------------------

=====================================
Run 025: spare cell islands
=====================================

1. Runs
=======

Release 1.1 puts spare cells into every level (specification, section
9.3). The slice was laid out again from the place stage on
(``make handoff LEVEL=fse_slice``, THREADS = 4), on the synthesis,
floorplan and global placement of the release build, and the burst slice
from its sources (``make burst-slice``) on the base's spare list. The top
was laid out from its synthesis on these slices (``make handoff
LEVEL=fse_top``). For baselines at the same thread count, commit 624267c
(release 1.0, no spare cells) was laid out from the same inputs; it gave
the figures of run 016 exactly, for the slice and the top. The final
layouts are those of commit d35d74a. Figures are the flow's, at the final
stage on extracted parasitics, unless the sign-off command is named. The
burst top was laid out by its ECO on this top (``make burst-top``).

2. Islands
==========

Three placement rules were tried on the slice and the top. The next table
gives the islands and the largest distance from a cell to an island on
the legal placement of the place stage.

===================================================  ==========  ===========  ===========
Rule                                                 Islands     Slice        Top
===================================================  ==========  ===========  ===========
Cells within 32 um, edge rows allowed                30, none    27.7 um      not run
Cells within 32 um, four rows off the edge           30, 63      27.7 um      92.0 um
Cells and pins within 32 um, four rows off the edge  none, 65    not run      74.3 um
Rows within 32 um, four rows off the edge            20, 107     29.1 um      33.2 um
===================================================  ==========  ===========  ===========

With islands allowed in the rows along the die's edges, the base slice
routed clean, but the burst slice on its islands routed with one cut
spacing fault on V5, on ``drn_data[38]``, whose driver sat in the row
above an island in the edge row of strip 1's mouth. Two further router
passes left it. Islands now keep 1.08 um from every die edge, and both
slices then routed with no fault.

Covering only the cells at global placement left the top at 92.0 um:
repair buffered the scan inputs after the islands were placed, with a
chain of slew buffers (``load_slew7884`` to ``load_slew7889``) along the
spine's south edge, where global placement had left few cells. Covering
the pins as well left 74.3 um, since the chains run between pin and flop.
Islands are now added until every point of a 4 um sampling of the rows is within
32 um of one, so any legal place lies within 36 um. The slice's place log
gives::

    figure place spare_islands_grid 20
    figure place spare_islands_added 0
    figure place spare_distance_global 28.9
    figure place spare_islands 20
    figure place spare_cells 260
    figure place spare_area 30.6
    figure place spare_distance 29.1

and the top's gives 44 grid islands, 63 added, 107 islands, 1,391 cells,
163.8 um2 and 33.2 um. The final layouts' lists (``spares.tsv``) give the
same largest distances, 29.1 um in the slice, 29.1 um in the burst slice
and 33.2 um in the top. The burst slice's place DEF, the base's place DEF
and the base's final DEF give every spare cell the same master, origin
and orientation, and the burst slice's list equals the base's.

3. Figures
==========

The next table compares each level with its layout without spare cells.

=========================  ============  ============  ============  ============  ============  ============
Figure                     Slice,        Slice,        Burst slice   Burst slice,  Top,          Top,
                           624267c       d35d74a       (018)         d35d74a       624267c       d35d74a
=========================  ============  ============  ============  ============  ============  ============
Spare cells                0             260           0             260           0             1,391
Setup WNS at SS (flow)     +5.7 ps       +35.7 ps      +33.7 ps      +40.1 ps      +4.9 ps       -21.0 ps
Setup TNS at SS (flow)     0             0             0             0             0             -118 ps
Hold WNS at FF (flow)      +7.4 ps       +8.7 ps       +7.0 ps       +7.1 ps       +5.5 ps       +6.5 ps
Cell area (flow)           6,855.1 um2   6,787.7 um2   7,255.5 um2   7,291.7 um2   10,078.3 um2  10,419.7 um2
Utilization                59.3%         58.7%         62.7%         63.0%         10.8%         11.1%
Hold cells (HB)            10,234        9,164         n/a           10,287        16,116        17,610
Router violations          0             0             0             0             0             0
Bank loop reserve at SS    85.4 ps       101.2 ps      n/a           n/a           n/a           n/a
Sign-off setup at SS       +7.8 ps       +39.1 ps      +36.4 ps      not run       +11.8 ps      not run
Sign-off hold at FF        +7.3 ps       +8.8 ps       +7.4 ps       not run       +5.7 ps       not run
=========================  ============  ============  ============  ============  ============  ============

The sign-off figures without spare cells are those of run 016 and 018,
whose layouts commit 624267c gives again. The slice's spare cells take
30.6 um2, 0.26% of its free area, yet its cell area fell, since the new
placement needed fewer hold cells. The flow's cell area leaves out tie
cells, as it always has.

The top with spare cells misses setup at SS by 21.0 ps on 52 ends. The
worst paths run from ``scan_in[20]`` and ``scan_in[21]`` into
``u_slice2`` behind five hold cells each, and from record inputs into
their port flops (``rec_data[382]``, -10.9 ps). The top's synthesis
reads the slice's timing view, so on the new slices it gave 38,279 cells
against 38,325. A top with islands on the release slices' views
(``build/top_relslice``) had the release synthesis byte for byte, and
stopped at global route on -21.2 ps of setup, where the top without
islands reads -0.5 ps. The islands of the top therefore take part in the
miss; section 5 gives what is known.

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

The clock report had failed at first on the spare flops as registers on
no clock. It now counts a flop apart where a tie cell drives its clock
pin, and it still fails a copy of the netlist with one spare flop renamed::

    fail clocks fse_slice ss: 1 registers on no clock, first renamed_dffhqnx1_0

The functional ECO of the burst top now stops if it changes any base
spare cell. On the base top with islands it removed 318 dead cells and
kept all 1,391 spare cells as they were (``figure function_eco
spare_cells 1391``), and the burst top's list equals the base top's. With
an edit that ties a spare flop's output, added to a copy of the edit list,
the stage stopped::

    Error: function_eco.tcl, 652 the ECO changed the base's spare cells (1391 before, 1391 after)

An edit that removes a spare flop stopped earlier, on the kept tie net
(ODB-0372).

The next table lists the own checks on the final layouts.

=============================================  ===================================================
Check                                          Result
=============================================  ===================================================
Flow gate, slice                               pass, 40 spare flop clocks counted apart
Flow gate, burst slice                         pass
Flow gate, top                                 miss on setup (-21.0 ps), listed as pending,
                                               all else passed, 214 spare flop clocks
                                               counted apart
Flow gate, burst top                           miss on setup (-35.2 ps), listed as pending,
                                               all else passed
Floorplan check, slice                         pass, 58.7%, 40 spare flops off the chains
Floorplan check, burst slice                   pass, 63.0%
Floorplan check, top                           pass, frozen core 0 0 651.564 139.050 um held,
                                               214 spare flops off the chains
Equivalence, slice, synthesized and final      pass, equivalent (exit 0)
Scan shift, slice placed netlist               pass, 8 chains, 10,696 flops, 34,101 instances
Clock report, slice, SS and FF                 pass, 40 tied spare flops counted apart
SLVT share, slice                              pass, 8.8%
Bank loop reserve, slice                       101.2 ps, bank 3
Size report                                    block placed: 180,597 standard cells and
                                               2,431 spare cells (4 x 260 + 1,391)
=============================================  ===================================================

The sign-off command ran on the slice with the checks that spare cells
could touch: ``signoff run signoff/fse_slice.toml -j 3 --only
equiv,rtl,structure,constrained,clocks,electrical,slack,placement --out
build/so_spares``. All eight passed, and the run ended SIGNOFF PARTIAL, as
a run with ``--only`` does::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    figures: ... cell_area_um2=6796.5 ... setup_slack_ns=0.0391 hold_slack_ns=0.008762

5. Open and unchecked
=====================

- The top with spare cells misses setup (-21.0 ps at SS, 52 ends), which
  ``signoff/pending`` lists as ``flow.fse_top.setup``. Its hold before
  repair at global route read -32.3 ps against -7.5 ps without spare
  cells, and 1,494 more hold cells went in. A top with islands on the
  release slices' views and synthesis stopped at global route (setup
  -21.2 ps, under the -15.0 ps that the flow routes at), so the new
  slices' views alone do not explain it. How the islands cost the top its
  setup, and what would win it back, is open.
- The burst top, laid out by the ECO on the base top with islands, misses
  setup by 35.2 ps at SS on 51 ends (hold +5.5 ps, router violations 0),
  against +3.3 ps in runs record 021. The same pending row covers it,
  since the gate's key names the level and not the revision.
- The tops' own checks but the floorplan check and the gate, the burst
  slice's own checks but the gate and the floorplan check, and the
  sign-off command on any level but the slice were not run.
- The spare distance is judged at the place stage. The lists' figures on
  the final layouts are reported, not judged.
