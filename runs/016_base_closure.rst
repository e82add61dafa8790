.. ----------------------------------------------------------------------------
.. 016_base_closure.rst  Base revision closed on the 59% outline
.. ----------------------------------------------------------------------------

==========================================
Run 016: closure of the base revision
==========================================

This record covers the runs that took the base revision from the first
full pass (runs record 015) to its sign-off runs: the slice's new outline,
the top's clock structure, the record inputs, the flat run's port
reference, the flow gate, the bank loop's reserve and the size count.
Layout figures of run 016 are from the clean build of ``make signoff`` at
commit 59d23ab, at THREADS = 8, at the final stage on extracted parasitics
unless a stage is named; the experiments before it were made in the
working build. The working build's top, whose synthesis gave 38,280 cells
against 38,325 in the clean build, read +9.1 ps of setup and +3.9 ps of
hold in the flow, the clean build +4.9 and +5.5 ps, so a result repeats
only from a clean build. Sign-off lines are in section 9.

1. Slice outline
================

The routed slice came in at 60.3% of its free area on the first 59%
outline, since the routed cell area grew 2.4% past that outline's
estimate. The outline is now sized from the routed area of that base
(6,822.3 um2 over 59%, plus 12 SRAMs of 1,404.5 um2, at 1.2:1).

==========================  ========================  ========================
Figure                      Before (commit 5a711a2)   Run 016
==========================  ========================  ========================
Sites x rows                2,836 x 681               2,850 x 684
Die                         153.144 x 183.870 um      153.900 x 184.680 um
Die area                    28,159 um2                28,422 um2
Strip width                 17.608 um                 17.860 um
Routed cell area            6,822.3 um2               6,855.1 um2
Utilization                 60.3%                     59.3%
==========================  ========================  ========================

The M3 pairs at the long row ends of strips 0 and 2 moved with the strips,
to 18.981, 32.193, 121.581 and 134.793 um. The floorplan check's
utilization tolerance is now half a point. On the routed slice of commit
5a711a2 it fails as it should::

    miss  utilization  60.3% (6822 of 11305 um2)  (59.0 +-0.5%)
    fail  1 misses in old_slice_final.def

The top follows from the slice: 651.564 x 324.810 um (211,634 um2),
channels of 11.988 um, a 2.006:1 outline and a spine 140.13 um tall.

The first top on the new slice left 85 router faults, all at the slices'
pins on their south edge (corner spacing on M6 and spacing on M3 to M5,
between top wires on neighbouring pins). The spine was then 141.21 um
tall, which put the slices' edge 0.006 um above an M4 track and the M6
track 0.054 um above it, so an M6 via reached past the 0.084 um pin. On
the old top the edge lay where both tracks cross the middle of the pins.
The top's core now takes the row count nearest to 2:1 that keeps the edge
there (1,203 rows); the next route had no fault.

2. Clock structure of the top
=============================

The top of commit 5a711a2 had one tree from the builder over its own
registers, the SRAM gates and the slices' clock pins, 5 to 15 levels deep.
Its registers' mean arrival was 479.3 ps at SS and 292.9 ps at FF. The
slice pins were reached at 245 to 263 ps (SS) through the same tree plus
one or two BUFx8 cells, and the pins were balanced so that the midpoint of
a slice view's earliest and latest insertion (230.7 ps) met the top's
registers on that slice's links. The slices' own registers, however, have
a mean of 281.1 ps behind their pin (the slice's views run), so in flat
timing they came about 50 ps after the top's registers, and the mean of
all registers was 526 ps.

The tree was read at the clock tree stage on estimates, with one change at
a time:

=================================================  =====================  ========
Tree                                               Top registers (SS)     Buffers
=================================================  =====================  ========
Builder over top, SRAM gates and slices            234 to 522 ps          1,319
Slices taken off the builder, port-flop lead as    450 to 485 ps          2,695
skew (latency_as_skew) kept
The same without the lead                          393 to 409 ps          1,235
The same with SLVT tree cells                      304 to 326 ps          1,240
=================================================  =====================  ========

Building the record-input flops' lead of 24 ps as skew cost the whole tree
about 70 ps and 1,400 buffers, and was dropped (section 3). SLVT cells
shortened the slice's own tree from 281.1 to 237.7 ps (mean at SS, same
depth of 8 to 9 levels), and the slice now uses them too. The share of
SLVT cells stays far below its limit (section 8).

The slices are now fed by a trunk of BUFx16f cells (SLVT) from the clk
pin, which stands at mid-edge on the south side: a root beside the pin, a
node 8 um below the slice row, and one node for each side midway between
its two slices' pins, whose wires reach the pins. Repeaters halfway to the
side nodes cost about what they save at SS (trunk delay 201 ps with them,
197 without, on estimates), so there are none. The trunk's cells and nets
are kept from repair. The top's registers then came earlier than the
slices', so the builder's tree waits behind delay buffers beside the clk
pin (four BUFx8) until its mean meets that of the slices' registers, taken
as the pin arrival plus the slice's own register mean, which the slice's
views run now writes beside each view. The global route and the last
repair balance each slice again against the top's registers.

==============================  ===========  ===========  ===========  ===========
Mean clock arrival              Before, SS   Before, FF   Run 016, SS  Run 016, FF
==============================  ===========  ===========  ===========  ===========
Top's own registers             479.3 ps     292.9 ps     393.3 ps     262.2 ps
Slices' registers               526 to 544   n/a          400.7 ps     272.6 ps
All registers (flat run)        526 ps       n/a          402.1 ps     271.8 ps
Slice clock pins                245 to 263   150 to 158   145 to 172   108 to 125
==============================  ===========  ===========  ===========  ===========

The slices' mean now lies 7.3 ps after the top's at SS and 10.4 ps at FF,
where the wire-heavy trunk speeds up less than the cells of the top's
tree. The top's insertion delay fell by 86 ps at SS (18%) and the slices'
registers' by about 134 ps.

3. Record inputs
================

The record-input miss of run 015 sat where a flop was placed away from its
pin: the port buffer drove about 60 um of wire, and repair had added a hold
cell. At FF the port flop's clock came 31 ps after the reference register
(the register nearest the mean, from which sign-off counts the port
delays), of which 28 ps were the 5% derates on each side.

Each record input's first flop now stands at its pin, behind its port
buffer and two hold cells placed by design (HB4 and HB3, SLVT), all in the
pin's row and kept from repair. The flops hang on a branch of their own
from the clk pin (root, repeaters west along the south edge, a node in the
middle of their column and one leaf for each 30 flops), whose delay is set
by whole delay buffers and one cell tuned at the tree and at the global
route, so that they lead the top's registers by about 5 ps at SS. Under
the builder their mean had moved by 16 ps from one placement to the next
(lead -5.0 ps, then +11.3 ps), which the window of about 20 ps cannot take.

==========================================  ==========  ==========  =========
Layout (flow, extracted)                    Lead SS/FF  Setup SS    Hold FF
==========================================  ==========  ==========  =========
015b, repair cells (worst end)              18.4/9.6    +28.3       +2.3
Flops at pins, HB4 + HB3, builder's clock   -5.0/-5.5   +18.4       +2.0
Flops at pins, HB4 + HB4, builder's clock   +11.3/+2.2  -15.8       +4.4
Flops at pins, HB4 + HB3, own branch (016)  +6.8/+0.2   +9.1        +8.5
==========================================  ==========  ==========  =========

The repair at the global route and the last repair added no cell on these
paths in run 016. The worst record-input ends at sign-off are in section 9.

4. Port reference of the flat run
=================================

The flat run took its port budgets from the register nearest the mean of
all registers, slices' included. The top's final stage now writes the
register that its own constraints chose (nearest the top's mean), and the
flat run reads the same constraints with that register as the reference.
That is the reference that the integration notes publish.

============  ==================  ========  ========  ========  ========
Mode, corner  Reference register  Setup     Hold      Setup     Hold
                                  WNS       WNS       crossing  crossing
============  ==================  ========  ========  ========  ========
func SS       393.3 ps            +4.9      +9.3      +14.0     +9.3
func FF       262.3 ps            +110.8    +5.5      +201.7    +5.5
shift SS      393.3 ps            +546.4    +9.3      +5,582.4  +9.3
shift FF      262.3 ps            +642.7    +5.5      +5,757.3  +5.5
============  ==================  ========  ========  ========  ========

Every flat run passes, and its pending row is gone. The mean of all
registers lies 8.8 ps (SS) and 9.5 ps (FF) after the reference register.

5. Flow gate
============

The 40 endpoints that the flow's timer listed at the top were the input
ports ``rec_data`` bits 4:0 of each port themselves: their nets reach no
cell, since synthesis removes their flops, and the timer takes any pin
without fanout for an endpoint. No port buffer was placed on them. Such a
port starts and ends no path, so the gate now counts it apart (40 at the
top, 0 in the slice) and reads 0 unconstrained endpoints. Its pending row
is gone. Given a copy of the top's constraints without an output delay on
``axis_tlast``, it fails as it should::

    figure gate unloaded_input_ports 40
    figure gate unconstrained_endpoints 1
    miss flow.fse_top.unconstrained: 1 unconstrained endpoints, 0 unclocked register pins
    fail gate fse_top at final

The project's own comparison of two DEFs' outlines and pins was removed
with its make target: the sign-off command makes it under ``[frozen]``.

6. Bank loop reserve
====================

The specification keeps 80 ps of slack at SS on the bank loop for the
burst revision's run logic. The new report (``make reserve``) times, in
each bank of the routed slice at SS with its extracted parasitics, the
update from the F registers into U, the forwarded word from U back into
F, and the flow-address and gap compare into R, and fails under 80 ps.
On the first slice of the new outline it failed in every bank::

    miss reserve: 4 of 4 banks below 80.0 ps, worst gen_bank[0] 16.8 ps on compare

Repair now times the loop's registers short of the period by a reserve
of its own (a setup uncertainty on their clock pins, set only in the
layout's repair stages; sign-off and the views time the period).

==========================================  ==========  =========  ===========
Reserve in repair                           Worst bank  Cell area  Utilization
==========================================  ==========  =========  ===========
none (first slice of the new outline)       16.8 ps     6,818.1    58.9%
80 ps, at placement only                    44.3 ps     6,864.8    59.3%
65 ps, at placement and global route        76.3 ps     6,855.6    59.3%
80 ps, at placement and global route        97.9 ps     6,891.8    59.6%
75 ps, at placement and global route (016)  85.4 ps     6,855.1    59.3%
==========================================  ==========  =========  ===========

80 ps in repair kept 98 ps but took the slice past the half point of
utilization, so 75 ps was kept. Run 016 per bank::

    gen_bank[0]  update 91.6  forward 118.0  compare  90.7
    gen_bank[1]  update 95.2  forward 170.2  compare 112.9
    gen_bank[2]  update 85.4  forward 125.7  compare 106.9
    gen_bank[3]  update 93.9  forward 109.5  compare 108.0

The worst path runs from ``f_gap_q`` to ``u_word_q``, the minimum-gap
compare and its select. No RTL change was needed.

A weakness found later (runs record 017): the slice's port delays count
from the register nearest the mean arrival, which in the repair stages was
a bank loop register, so the port paths were repaired against the reserve
too. Sign-off and the views do not carry the reserve, and the base's port
paths met it, so the layout stands; the repair did more than it needed on
them.

7. Last repair
==============

After routing, a path from ``scan_in[23]`` to a slice's scan input missed
setup by 3.9 ps at SS in the flow's own timing, where a hold cell of LVT
drove a long wire. The last repair now gives each path under 2 ps of setup
margin the SLVT twins of its cells, which have the same outline and pins,
so no wire moves: three cells in one round, and the path met.

8. Size
=======

``make size`` counts standard cells without fill and taps, and SRAMs
apart, from the synthesized netlist and the placed and routed databases.

=========  ============  ========  ========  ======
Level      Synthesized   Placed    Routed    SRAMs
=========  ============  ========  ========  ======
fse_slice  31,094        33,829    45,044    12
fse_top    38,325        44,985    63,065    3
block      162,701       180,301   243,241   51
=========  ============  ========  ========  ======

The block is four slices and the top. The plan's size of about 280,000
placed instances and 62,000 a slice was an estimate; with ``BANKS`` at the
top of its range and the function complete, the measured size stands in
its place. Nothing was added to reach a size.

9. Sign-off runs
================

``make signoff`` ran from a clean checkout of commit 59d23ab with
``build/`` empty, at THREADS = 8, with the top's sign-off beside the
slice's and the own checks. Both levels passed; their figures are in
``runs/signoff.csv``::

    SIGNOFF PASS fse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============  ==========  ==========  ========  =========  ==============
Level           Setup, SS   Hold, FF    IR drop   Power      Cell area
==============  ==========  ==========  ========  =========  ==============
fse_slice       +7.8 ps     +7.3 ps     0.429%    102.8 mW   6,862.9 um2
fse_top         +11.8 ps    +5.7 ps     0.938%    454.2 mW   10,079.3 um2
==============  ==========  ==========  ========  =========  ==============

Every own check of that run passed: four-state, saturation, equivalence
at both levels, scan shift, SLVT share (10.1% and 9.8%), clocks, the bank
loop's reserve (85.4 ps), flat timing in both modes at SS and FF, the
size count and the flow gates. A slack-and-electrical run of the working
build's top before it read +9.0 ps of setup on the worst record input and
+13.7 ps of hold on the record inputs at FF.
