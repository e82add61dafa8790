.. ----------------------------------------------------------------------------
.. 001_trial_synthesis.rst  Trial synthesis and the bank count
.. ----------------------------------------------------------------------------

=====================================
Run 001: trial synthesis, bank count
=====================================

1. Result
=========

Both levels were synthesized at the SS corner with the registers kept as
the RTL names them, at ``BANKS`` = 4 (the slice is instantiated with no
override). The next table gives the cells of each level. The trial figures
come from the first synthesis of the full RTL. The later figures are from
the synthesis that run 003 and run 004 started from, after RTL changes that
removed registers from the slice.

==========  ==============  ==============  =================  ==============
Level       Cells (trial)   Flops (trial)   Cells (run 003)    Flops (run 003)
==========  ==============  ==============  =================  ==============
fse_slice   31,821          11,192          31,106             10,696
fse_top     38,093          15,177          38,605             15,242
==========  ==============  ==============  =================  ==============

The top's count holds its own logic only. The four slices stand in it as
hardened blocks, so the design holds about 4 x 31,000 + 38,600 = 163,000
cells before layout, and 51 SRAMs.

2. Bank count
=============

``BANKS`` stays 4. A slice holds about 31,800 synthesized cells, far under
the 110,000 cells that one sign-off level fits on this machine, so there is
no reason to go below the planned value. Only ``BANKS`` = 4 holds four
records a cycle with sweeps running, because at ``BANKS`` = 2 a waiting
sweep takes a record slot, and only ``BANKS`` = 4 gives 51 SRAMs.

3. Notes
========

The synthesized slice area was about 4,830 um2 of standard cells besides
the 16,854 um2 of its twelve SRAMs, against the plan's estimate of about
10,400 um2 for 62,000 cells. The slice outline is therefore sized from the
layout (runs 002 and 003), not from the plan's estimate.

The slice's worst path at synthesis ran to ``drn_data`` (FLOW-046), and
the top's to ``rec_credit``, both port paths whose budgets only count once
the clock tree is built.
