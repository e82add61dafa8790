.. ----------------------------------------------------------------------------
.. 006_top_closure.rst  Top taken through detailed route to GDS
.. ----------------------------------------------------------------------------

=====================================
Run 006: top closure to GDS
=====================================

1. Record inputs
================

Run 004 stopped at the global route with 420 of 421 failing ends on the
record inputs. Their port budget counts from the registers' mean clock
arrival through a reference register, and the timer gives that reference
no common-path credit against the capture flop (the reports show 0.00 of
reconvergence pessimism on every port path, against 12 to 15 ps between
registers that share as much of the tree). Both clock paths
therefore take the full 5% derate on about 600 ps of latency at SS and
about 360 ps at FF. With the reference at R and the capture flop at C
(nominal, ps), and P the delay from the pin to the flop::

    setup, SS:  1.05 P(SS) <= 0.95 C + 740.74 - 22 - t(setup) - 1.05 R - 482
    hold,  FF:  0.95 P(FF) >= 1.05 C + 8 + t(hold) - 0.95 R

On the paths of run 004 (R = 600 and C = 591 at SS, R = 360 and C = 373
at FF) the setup budget is 144 ps of P(SS) and the hold need 68 ps of
P(FF). Hold padding costs about 2.0 times its FF delay at SS, so the window
was 144 - 2.0 x 68 = 8 ps, which the repair's 10 ps hold margin (20 ps at
SS) used up. Three changes open it:

- The flops lead the mean. Moving C earlier by L at SS moves it by about
  0.65 L at FF, which lowers the hold need by 0.7 L (1.4 L at SS) and the
  setup budget by 0.95 L, a net gain of about 0.4 L. The tree builder takes
  the lead as a latency on those clock pins and builds it as skew. The
  lead stays inside the budget: setup still counts from the pin, and at
  the final stage the flops sit 22 ps (SS) and 11 ps (FF) ahead of the
  mean, within the 30 ps that port registers may lie from it.
- The record inputs get their hold padding at the global route only, on
  the routed clock, with a 3 ps margin, and the last repair pads what
  extraction then finds short, with SLVT hold cells (1.6 times their FF
  delay at SS, against 1.7 for LVT) and only where the SS slack pays for
  the cell.
- The flops take the SLVT scan flop, about 4 ps less setup at SS and 2 ps
  less hold at FF on the falling edge. Repair sizes them back to LVT for
  area, so the last repair swaps them again (same outline and pins).

2. Slice edge
=============

The first detailed route of the top left 5,248 violations, all on M6 and
V6 at the slices' south edge (y = 140.4 um), for example::

    violation type: Cut Spacing
        srcs: net:_16411_ net:_16415_
        bbox = (18.8480, 140.4160) - (18.8800, 140.4480) on Layer V6

The slice's abstract blocks every layer in use over the die, grown by
23 nm past its edge, so the M5 way into each pin from the south was
blocked and the router went up through the blockage. The abstract now
cuts the blockages of M3 to M6 back to the die. Beyond the die there are
only the ends of the slice's supply straps, which its pins keep 0.3 um
clear of. The next route left one violation, and later ones none.

3. Block clocks on extracted wires
==================================

The global route's estimates make the top's deep branches slower than
extraction finds them. Balanced at the global route to within 10 ps, the
slices' registers came 20 to 42 ps (SS) after their link registers on the
extracted wires. The last repair now measures each block on extraction and
removes or adds delay buffers at its clock pin (one buffer is about 28 ps
at SS), then routes the changed nets again.

4. Runs
=======

The next table gives the runs, each on the slice's views of its time, setup
at SS and hold at FF on extracted wires at the final stage.

=====  ==============================================  =======  =======  =====  =====  ===
Run    Change                                          GR WNS   WNS      TNS    Hold   DRC
=====  ==============================================  =======  =======  =====  =====  ===
006a   lead 16 ps, SLVT flops, record hold at GR       +7.5     +16.4    0      0.0    1
006b   block clocks balanced on extraction             +7.5     +13.2    0      +0.4   0
006c   same settings, both levels placed anew          +4.9     -1.4     -2.6   +0.2   0
006d   denser grid (run 007), lead 24 ps               +0.6     +12.0    0      -6.0   0
006e   two rounds of SLVT hold cells at the end        +0.6     +4.3     0      +0.4   0
=====  ==============================================  =======  =======  =====  =====  ===

GR WNS is the setup WNS at the global route, where every run had no
overflow. The last repair added 254 to 531 hold cells, most on the record
inputs, and the cell area stayed between 10,358 and 10,466 um2 (10,446 um2
in 006e, 11.2% of the core less the slices). Between 006b and 006c the
slice was laid out again with the M3 pairs of run 005, and the top was
placed again on its new views with its own settings unchanged. The record
inputs lost 15 ps of setup with that placement. From the same inputs the
stages gave the same figures again (006e was run twice). Run 006e's slice
met setup by 23.2 ps and hold by 6.8 ps, with no marker, at 60.3%
utilization.

5. Clock balance
================

The next table gives the arrivals of run 006e at the final stage, in ps. A
slice's registers arrive at its pin's arrival plus the mean of its view's
earliest and latest insertion delay (230.7 ps at SS, 143.3 ps at FF). The
top's registers on its links are those behind or ahead of its pins through
repeaters only.

========  =========  ========  ======  =========  ========  ======
Slice     SS slice   SS links  Offset  FF slice   FF links  Offset
========  =========  ========  ======  =========  ========  ======
u_slice0  518.9      506.3     +12.6   324.1      313.4     +10.7
u_slice1  495.8      497.8     -1.9    310.3      308.7     +1.6
u_slice2  508.0      509.8     -1.8    316.8      313.3     +3.4
u_slice3  504.0      502.6     +1.4    313.1      310.9     +2.3
========  =========  ========  ======  =========  ========  ======

The offsets are within half a delay buffer (26 to 28 ps at SS), the step
that the last repair balances in. The top's registers average 499.4 ps at
SS and 310.7 ps at FF. The record input flops lead that mean by 22.2 ps
(SS) and 10.9 ps (FF). Of the other 140 registers at the top's ports, the
farthest from the mean are the two reset synchronizer stages (30.1 ps
early at SS) and the record credit flops (27.6 ps early).

6. Faults found in the flow
===========================

- ``make flow`` ran its second level with the first level's constraints,
  since the sub-make inherited the exported name. The constraints now
  follow the level unless given on the command line.
- ``make handoff`` built no timing views, since the views were defined
  after the rule that named them.
- The clock tree stage's settings never counted in its stamp (a section
  name of two words), and the global route, hold and last repair stages
  missed settings that they read. The stamps now hold them.
- The detailed route judged its entry on a database reloaded without its
  global route, which read setup 8 ps worse than the global route stage.
  It now takes the global route stage's own figures.
- A detailed route that ends with violations is called again, up to twice,
  with another seed. A slice route on a grid tried in run 005 had left 78
  on M2, and the later stages then failed at extraction.

7. Unchecked
============

Sign-off was not run on this top. The slices are timed by their views, so
flat timing across the links is not in these figures. Hold at FF on the
record inputs is met by 0.4 ps and setup at SS by 4.3 ps, and a new
placement moves them by more, so a change upstream can reopen them. The
reset synchronizer's stages lie 30.1 ps from the registers' mean at SS,
at the edge of the 30 ps for registers at ports. The 40
reserved record bits (bits 4 to 0 of each port) drive nothing after
synthesis, and the timer counts their pins as unconstrained endpoints
(the flow gate lists them). The top's GDS holds the slice's own GDS as the
cell ``fse_slice``, with its via cells renamed, and its SRAMs as empty
cells. Neither the drc nor the lvs deck was run on it.
