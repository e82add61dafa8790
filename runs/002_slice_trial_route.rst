.. ----------------------------------------------------------------------------
.. 002_slice_trial_route.rst  Slice routed once on its first outline
.. ----------------------------------------------------------------------------

==========================================
Run 002: slice trial route, first outline
==========================================

1. Purpose
==========

The slice was taken from placement through detailed routing on its first
outline (169.344 x 203.310 um core), to measure how much the tree, hold
and timing repair add to the placed standard-cell area. That share sizes
the outline in run 003. The run also brought up the stages after
placement, and four faults found on the way were mended in it.

2. Faults and fixes
===================

**Pins against the straps.** The first detailed route left 29 violations,
all on the south edge at y = 0: shorts, end-of-line and corner spacing
between M5 pins and the VSS straps or their via stacks, for example::

    violation type: Short
        srcs: net:rin_data[14] net:VSS
        bbox = (27.2640, 0.0000) - (27.2880, 0.0480) on Layer M5

The straps and their vias run to the die edge, and pins had been placed on
the tracks beside them. The floorplan now closes 0.3 um on each side of
every strap pair on a pin layer to pins. Ordered bus groups no longer fit
the stretches between the straps (PPL-0093 on ``rin_data``), so buses are
kept in their mouth but not in bit order. The next route had no violation.

**Hold repair on scan_en.** The hold stage leaves ``scan_en`` free so that
the scan shift paths get hold repair. On the first try it inserted 7,590
buffers, stopped at its buffer limit (RSZ-0508), and left setup at
-1,204 ps, because it padded the ``scan_en`` tree itself::

    444.44  718.17 ^ input external delay
    ...
    112.56 1207.88 ^ rebuffer83/Y (BUFx2_ASAP7_75t_L)
     2.58 2109.32 ^ ...data_q[36]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
          -1204.22   slack (VIOLATED)

``scan_en`` is static in both modes, and sign-off holds it by case
analysis, so the hold stage alone now leaves its own paths untimed. The
kit's hold cells (HB1xp67 to HB4xp67) are freed for hold repair only. Of
the 6,148 endpoints that then missed hold at FF, 4,671 were scan inputs
(chain links from one flop to its neighbour), 989 SRAM write data pins and
448 data pins. Repair took 6,818 cells and closed every one.

**Global route capacity.** With capacity held back on M2 to M6, the global
route ended with 24 tracks over the adjusted capacity on 23 edges, each with
free tracks (GRT-9010), and the detailed route refused it. The held-back
values had no basis for this kit, so none is held back now, and overflow
counts against the tracks that the detailed route has.

**Fillers.** Filler placement failed with DPL-0050 (no filler for the LVT
implant). Fillers of all three thresholds are now given.

3. Figures
==========

The next table gives the figures of the route after these fixes, setup at
SS and hold at FF, on placement estimates up to the global route and on
extracted parasitics at the end.

=====================  =========  ========  ============  ============
Stage                  WNS (ps)   TNS (ps)  Hold WNS      Cell area
=====================  =========  ========  ============  ============
place (ideal clock)    -159.0     -2,025    -8.2          5,984 um2
setup repair           +29.7      0         -52.9         6,118 um2
hold repair            +30.8      0         +10.0         6,526 um2
global route           +15.8      0         +0.1          6,534 um2
final, extracted       +14.0      0         +3.5          6,534 um2
=====================  =========  ========  ============  ============

Global route overflow 0, detailed route violations 0, antenna 0 (the
kit states no antenna rules), final DRC markers 0, utilization 37.2%. The
routed area is 9.2% over the placed area (6,533.9 over 5,984.2 um2).

4. Unchecked
============

Sign-off was not run on this database. The SRAM view is typical only, so
all SRAM timing here is an estimate.
