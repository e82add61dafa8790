.. ----------------------------------------------------------------------------
.. 017_burst_slice_placement.rst  First layout of the burst slice
.. ----------------------------------------------------------------------------

==============================================
Run 017: burst slice, new placement, first try
==============================================

1. Run
======

The burst revision's slice was laid out from the patched copy of the
sources (``make burst-flow``, slice part only) as a new placement inside the
base's frozen floorplan: the same outline, SRAM places, grid and rows, with
all 291 signal pins copied from the base slice's final DEF. The flow is the
base's, at THREADS = 8, on the base of commit 59d23ab.

========================  ===================  ===================
Figure                    Base slice (016)     Burst slice (017)
========================  ===================  ===================
Synthesized cells         31,094               33,308
Registers                 10,696               11,298
Placed cell area          6,026 um2            6,409 um2
Cell area, global route   6,855.1 um2          7,248.9 um2
Utilization               59.3% (routed)       62.7% (global route)
Setup WNS, global route   +13.3 ps             -26.7 ps
========================  ===================  ===================

The flow stopped before detailed routing, whose entry condition is a setup
WNS of -15 ps or better at global route.

2. Cause
========

The failing ends are the drain outputs (``drn_data[84]`` and others, down
to -26.7 ps), from ``u_drain.beat_data_q`` through three repeaters to the
pin. The output delay counts from the register nearest the mean clock
arrival, which here is a bank loop register
(``gen_bank[0].u_bank.f_gap_bin_q[2]``). In the repair stages that register
carries the bank loop's reserve as setup uncertainty (22 + 75 ps), so
every port path referenced to it was repaired against 75 ps more than
sign-off asks. The base slice's repair stages had the same kind of
reference (``f_word_q`` registers at the setup and global route stages), and
passed only because its port paths had the room.

3. Next
=======

The reserve is to leave out the reference register, or the port delays
are to be set from a reference chosen before the reserve is applied. That
changes the base slice's repair as well, so it waits for the next base
layout run; the base of this landing is laid out and signed off as it is.
The choice between this new placement and an incremental change of the
routed base slice is still open, and neither the burst slice nor the burst
top has reached a routed database.
