.. ----------------------------------------------------------------------------
.. 003_slice_outline.rst  Slice outline sized for 59% utilization
.. ----------------------------------------------------------------------------

=====================================
Run 003: slice outline at 59 percent
=====================================

1. Derivation
=============

Partition utilization is the standard-cell area over the core area less
the SRAMs, on the routed base. The core is sized from the placed area A,
the growth g from placement to the routed database, the target of 59% and
the twelve SRAMs (12 x 16.72 x 84.0 = 16,853.8 um2), on a 1:1.2 portrait
core:

    core area = A x g / 0.59 + 16,853.8,  width = sqrt(core area / 1.2)

The width is rounded to whole sites (0.054 um) and the height to whole
rows (0.27 um). The slice's layout settings hold the same formula.

2. Runs
=======

The first sizing used run 002 (A = 5,984.2 um2, g = 1.092) and gave a core
of 152.550 x 183.060 um. Pin placement then found the drain mouth one slot
short (PPL-0110: 131 pins, 130 slots), so the pin margin at the mouth edges
went from 1.5 to 1.0 um. That layout routed at 60.2%, because its growth
was 10.6% (6,666.6 over 6,028.0 um2), not 9.2%. The second sizing uses
that growth and gives the present outline.

==============================  ===================  ===================
Item                            First sizing         Present outline
==============================  ===================  ===================
Core and die                    152.550 x 183.060    153.144 x 183.870
Strip width (three)             17.410 um            17.608 um
Band height                     15.060 um            15.870 um
Utilization, routed             60.2%                59.4%
Setup WNS, SS, extracted        +23.7 ps             +21.5 ps
Hold WNS, FF, extracted         +4.0 ps              +5.5 ps
Overflow, DRC markers           0, 0                 0, 0
==============================  ===================  ===================

The die equals the core. The SRAM rows stay flush with the north and south
edges and the three strips and the band follow from the outline. In the
present outline the strips are 58.5%, 55.5% and 56.1% full and the band
69.4%, so the band's logic spills into the strips, as the outline ratio
makes it do.

3. Later run on the same outline
================================

The global route stage then also evened out the clock tree and repaired
hold (run 004), and the RTL lost a few cells (31,106 cells). On the same
outline the slice routed at 60.2%: setup +21.6 ps at SS, hold +9.1 ps at
FF (function mode, extracted), 6,802 um2 of cells, no overflow and no DRC
marker. The growth from placement is now 12.7%; the formula keeps the 10.6%
of the run that sized it, since the outline is fixed at base freeze.

4. Weaknesses
=============

The SRAM clock lead is set by moving each SRAM's gate up its branch of the
tree, one buffer stage at a time, so it comes in steps of 20 to 35 ps. The
twelve leads are 21 to 46 ps against the 50 ps wanted, and hold repair
pads the SRAM inputs at FF where the lead is short (worst SRAM input hold
after repair +11.5 ps). Hold repair added 7,120 cells (about 450 um2),
mostly on scan chain links. Sign-off was not run.
