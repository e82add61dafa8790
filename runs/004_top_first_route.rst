.. ----------------------------------------------------------------------------
.. 004_top_first_route.rst  Top taken to global route on the slice views
.. ----------------------------------------------------------------------------

======================================
Run 004: top to global route
======================================

1. Setup
========

The top was floorplanned from the slice's routed views: its abstract and
one timing view a corner, each written in a session with that corner alone
and from the constraints without driving cells. Four slices of 153.144 x
183.870 um stand in a row with channels of 222 sites (11.988 um), which
makes a 2:1 core of 648.540 x 324.270 um with a spine of 140.4 um. Signals
use M2 to M7, power M8 and M9.

2. First run
============

The tree builder balanced each slice's clock pin by the latest insertion
delay of its view (290 ps at SS), while the slice's registers sit at its
mean (about 246 ps), so the slices' registers came about 26 ps ahead of the
top's. At the global route the run stopped before detailed routing, with
setup at -22.3 ps (TNS -937 ps) and hold at -30.1 ps at FF. The top's own
registers had been within 16 ps of each other at the tree, but on the
routed clock wires the reference register of the port budgets (behind a
clock gate) arrived 77 ps after the record-port input flops. Every failing
setup path was a record input, padded with hold cells::

    482.00 1122.28 v input external delay
     85.88 1220.05 v hold9720/Y (HB4xp67_ASAP7_75t_L)
     43.35 1263.40 v hold9721/Y (HB2xp67_ASAP7_75t_L)
     26.48 1289.88 v hold25585/Y (HB1xp67_ASAP7_75t_L)
                  -24.09   slack (VIOLATED)

3. Fixes
========

After the tree, each slice's clock pin now gets buffers until the mean of
its view's earliest and latest insertion delay meets the mean of the top's
registers (two BUFx8 each; the slices' registers land 5 ps before to 5 ps
after the top's). The global route stage evens out the tree on the routed
wires (repair_clock_tree, bounded to 30 ps) and repairs hold as well as
setup.

4. Second run
=============

The next table gives the stages of the second run, setup at SS and hold at
FF on estimated parasitics.

=====================  =========  ========  ==========  ============
Stage                  WNS (ps)   TNS (ps)  Hold (ps)   Cell area
=====================  =========  ========  ==========  ============
setup repair           +37.2      0         -94.8       9,007 um2
hold repair            +0.4       0         -1.2        9,639 um2
global route           -67.0      -755      -33.9       9,639 um2
tree evened out        -61.4      -648      -32.3       9,604 um2
after repair           -16.3      -2,952    -1.6        10,062 um2
=====================  =========  ========  ==========  ============

Overflow is 0 (the tightest gcell at 121% lies beside the vector buffer).
The detailed route was not started, because setup is not nearly met (the
stage wants -15 ps or better), and TNS grew: 420 of 421 failing endpoints
are still record inputs into ``gen_port[*].u_record_port.in_*_q``. Repair
at the global route added 5,799 hold cells.

5. Diagnosis
============

The record inputs must meet 482 ps outside and 0 ps of minimum input delay
against a clock of about 525 ps of latency, which the top needs to match
the slices' insertion. With 5% early and late derates and no common-path
credit between the reference register and the capture flop, hold at FF
needs about 50 ps of delay on each record input, which costs about twice
that at SS, against 259 ps of inside budget. Evening out the tree gave only
6 ps. The next run must either shorten the top's tree to the first flops
after the pins (their own early branch, with the distributor's link
registers balanced to the slices) or have the record inputs' minimum delay
confirmed against the upstream block's clock-to-output. The constraints
are not changed here.

6. Unchecked
============

No detailed route, fill, GDS or sign-off of the top. The slice's timing
views rest on a typical-only SRAM view, so the top's link timing is an
estimate.
