.. ----------------------------------------------------------------------------
.. 014_top_channels_setup.rst  Slice row pitch and the top's setup margin
.. ----------------------------------------------------------------------------

===========================================
Run 014: slice row pitch and setup margin
===========================================

1. Channels
===========

The macro placement puts a block on the 0.048 um grid of its pin tracks,
which moved the slices of run 006e off the pitch of the floorplan and left
the first channel at 12.024 um. The row pitch is now the largest multiple
of 0.432 um (both that grid and the 0.054 um site) within 153.144 + 12 um,
which is 165.024 um. Every channel is 11.880 um, and the core shrinks from
648.540 x 324.270 um to 648.216 x 324.000 um. The floorplan check on the
final database reads::

    pass  outline_ratio  2.0007 (648.216 x 324.000 um)  (2.0 +-1%)
    miss  block_channels  11.880 11.880 11.880  (at most 12.0 um), met, so its pending row must go

The pending row went, and the check then passed.

2. Setup on the new floorplan
=============================

With the settings of run 006e, the new layout (014a) met hold but missed
setup at SS on two ends of the register file's record counters::

    Startpoint: gen_port[6].u_record_port.accept_pulse_q$_DFF_P_
    Endpoint: u_cfg_regs.record_count_q[219]$_DFF_P_
      489.30  launch clock at the pulse flop
     1133.53  data arrival time (15 gates of the carry, 5 hold cells)
     1122.94  data required time (capture clock 418.1 ps after its edge)
      -10.59  slack (VIOLATED)

The carry of a 32-bit counter is a chain of about 15 gates, and the launch
and capture flops share only the tree's first two levels, so the 5% derate
on about 370 ps of unshared clock costs about 35 ps. Global route estimated
the path at +0.2 ps, and extraction found it 10.8 ps slower.

The tree builder's level balancing was tried first. The tool reported that
it always balances branches behind clock gates and the option changes
nothing, and the tree came out the same. A setup repair on the routed
database, resizing cells of the same footprint, was tried next. It
brought both ends to +2.3 ps, but then repaired hold by itself and added
two cells that the stage does not place or route, so it was taken out of
the stage. The top's repair margin at global route was raised from 5 to
10 ps instead (014b), since that loss lies within the period's 1.5% that
the repair otherwise keeps.

3. Results
==========

The next table gives the flow's own figures at the final stage, on
extracted wires, with setup at SS and hold at FF.

==============================  ===========  ===========
Figure                          014a         014b
==============================  ===========  ===========
Setup WNS at global route       +0.2 ps      +2.1 ps
Setup WNS, final                -10.6 ps     +11.5 ps
Setup TNS, final                -11.5 ps     0
Hold WNS, final                 +2.0 ps      +2.8 ps
Hold cells of the last repair   24           6
Standard-cell area              10,458.5     10,453.1 um2
Mean clock arrival at SS        460.9 ps     461.2 ps
Record input flops' lead at SS  19.0 ps      21.0 ps
Link registers off the slices   11.3 ps      11.8 ps
Router markers                  0            0
==============================  ===========  ===========

The worst setup path of 014b is a record input, at +11.5 ps, and the worst
hold path is also a record input, at +2.8 ps. The flow's vectorless IR
estimate on 014b reads 2.10% on VSS and 1.44% on VDD, against the top's
share of 2.2%.

4. Not checked
==============

The two changes of section 2 were not taken apart further: the margin
alone was run. Flat timing and the sign-off command's figures of this
layout are in later records.
