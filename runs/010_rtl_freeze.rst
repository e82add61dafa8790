.. ----------------------------------------------------------------------------
.. 010_rtl_freeze.rst  RTL freeze of the base revision
.. ----------------------------------------------------------------------------

===============================
Run 010: RTL freeze, base
===============================

1. Freeze
=========

The RTL of the base revision is frozen at commit 97b81ff, the last commit
that changed ``rtl/``. From here on an RTL change needs a reason from a
report, a review or a failing test, and the burst revision comes as a patch
in ``eco/`` on a copy.

The freeze rests on the runs in the next table, each on this RTL.

=====================================  ==========================================
Run                                    Result
=====================================  ==========================================
Top bench, 12 runs                     pass, 4.0000 records a cycle
Slice bench, 3 runs                    pass
Mutants, slice and top                 29/30 and 19/20; 28/30 and 19/20
Coverage, slice and top                100% lines; 98.1% and 99.3% branches
Four-state check of the top            pass
Model checks and their cases           pass
Slice sign-off (run 009)               SIGNOFF PASS
Top layout (run 006e)                  routed, +4.3 ps setup SS, +0.4 ps hold FF
=====================================  ==========================================

2. Outlines
===========

The outlines are fixed with the RTL. The slice's core and die are
153.144 x 183.870 um (28,159 um2), sized for 59% partition utilization and
read as 60.3% on the routed base. The top's core and die are 648.540 x
324.270 um (210,302 um2): four slices with three channels of 11.988 um set
the width, and the 2:1 ratio the height, which leaves a spine of 140.4 um.

3. Left as it is
================

The concurrent assertions of the slice are disabled while the slice's reset
input is not 1. From a random two-state start, as a simulator's random
initialisation gives, that input can read 1 before the top's reset
registers have cleared it, and ``port_single_access`` then fires in the
first cycle (seen with two seeds of such a start). The four-state runs and
the sign-off runs are not affected, and the design's function is not. A
qualifier that waits for a seen reset would need a register with a start
value, which the flow does not accept, so it was not added.

Five mutants of the drawn sets survive, and no short test can tell them
from the design. In the slice, bit 1 of a conflict queue's read pointer
inverted at the flop flips the pointer every idle cycle but is right on
every issue cycle, and the F stage's valid without its reset reloads from
the reset R valid one cycle into a reset of at least 16 cycles. In the
top, a front-end capture during the port reset is always overwritten by the
next request's rise, the end-of-flow flag set on a sweep has no effect
because a sweep never reads it, and the byte count's saturation needs
2^40 bytes.
