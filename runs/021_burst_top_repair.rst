.. ----------------------------------------------------------------------------
.. 021_burst_top_repair.rst  Burst top: slew, hold margin and clock branch
.. ----------------------------------------------------------------------------

=====================================================
Run 021: burst top with slew repair and its own clock
=====================================================

1. Causes
=========

The burst top of run 020 failed sign-off's electrical, slack and clocks
checks. Each had a cause in the functional ECO or the eco stage after it:

- Slew. The burst slice is placed anew (runs record 018), and several of
  its input ports reach their first cell far from the pin: ``ctl_data[21]``
  runs 89 um to a hold cell. Its timing view therefore gives the pin
  23.7 fF where the base's gave 2.5 fF, with a lower slew limit (0.2375 ns).
  The top drives these pins from the base's INVx1 cells, and the slice's
  ``drn_data[25]`` and ``drn_data[50]`` outputs drive the top's wires more
  weakly than the base's did. The eco stage ran no slew repair.
- Hold. Sign-off read two scan hops from ``gen_link[2]`` to ``gen_link[3]``
  at -0.7 ps where the flow read +2.1 ps, so the eco stage's hold margin of
  2 ps was too small for the ECO'd top.
- Clocks. make read ``eco/burst/burst.mk`` at the top-level call with the
  slice's neighbour pattern (every register) and passed it to the top's
  sub-make through the environment, where ``?=`` kept it. The new
  registers therefore hung on the clock net in front of the first gated
  register in name order (``clknet_leaf_11_clk``, in ``gen_link[0]``), and
  one of them was spliced at the head of a chain behind a ``scan_in``
  port, so it counted as a port register 45 to 52 ps late.

2. Changes
==========

- ``eco/burst/burst.mk`` sets the pattern with ``=`` from each make's own
  level, so a sub-make no longer inherits the caller's. The new registers
  and clock gates now take ``clknet_leaf_39_clk``, the net in front of the
  clock gate of ``u_cfg_regs.addr_q[0]``.
- ``flow/function_eco.tcl`` leaves chain heads out of the splice, so no
  new register takes a port's scan input.
- ``flow/eco.tcl``, after a functional ECO only, reads the slew and
  capacitance limits at SS and FF on the extracted wires, and gives each
  net with a violating pin one BUFx4: at the driver where that is a
  block's pin, else in front of the violating loads. The buffers are placed
  with every other cell locked, only the touched nets are routed again, and
  the limits are read again, for up to two rounds. Clock nets are left to
  the tree and counted. The report's lines are parsed one by one, and a
  line that is neither a heading nor a violating pin stops the stage.
- The same eco stage pads hold to 5 ps instead of 2 ps. The base's eco
  stage does neither: both settings are in a section of the top's settings
  that only the eco stage after a functional ECO reads.
- The burst top's sign-off configuration names the burst slice's own run
  as the slices' report, so its power counts each slice with that run's
  power, as the base top does. Run 020 had found no run of the burst
  slice's GDS and counted the slices with their views' power, nearly
  nothing.

3. Results
==========

The ECO was run on the release build's base top, first in the working
build and then in the release build (``make burst-top``, THREADS = 8); both
gave the same final DEF. The flow's figures:

=========================  ==============  ==============
Figure                     Run 020         Run 021
=========================  ==============  ==============
Slew and load buffers      none            13, in one round
Pins over a limit left     not read        0
Hold cells of the eco      78              20 (5 ps margin)
SLVT swaps of the eco      2               2
Setup WNS at SS, final     +3.4 ps         +3.3 ps
Hold WNS at FF, final      +2.1 ps         +5.3 ps
Cell area, final           10,129.1 um2    10,126.5 um2
Router violations          0               0
=========================  ==============  ==============

The wider margin still added fewer hold cells than run 020's stage. The
functional ECO itself left a hold WNS of -0.0 ps here, against -22.1 ps in
run 020, where the new registers hung on a leaf of the drain links; which
paths made that difference was not traced.

The final netlist is proven equivalent to the patched RTL (``make equiv``
on the burst top, exit 0).

A sign-off run of the electrical, slack and clocks checks on the working
build (same final DEF) passed every item of all three, failing only on the
three pending rows that named these faults, which were then removed:

- electrical: no pin over a limit; the worst slew is ``u_slice0/ctl_data[22]``
  at 0.2363 ns against 0.2415 ns at SS, a pin that the flow read under its
  limit and so left unbuffered.
- slack: setup +13.2 ps at SS, hold +5.7 ps at FF.
- clocks: port skew 21.8 ps at SS (limit 37.0 ps), clock slew 42.8 ps at TT
  (limit 60 ps), worst on ``u_cfg_regs.burst_gap_q[3]``.

4. Own checks
=============

``make own-checks-burst`` ran on the release build after the rebuild, and
every check passed: the four-state and saturation runs, equivalence of the
synthesized and final netlists at both burst levels, scan shift through
the ECO's chain order, the SLVT share (9.8% in the slice, 9.7% in the
top), clocks at SS and FF, flat timing in both modes (function mode: setup
+3.4 ps at SS, hold +5.4 ps at FF) and the size count (207,905 placed and
253,959 routed standard cells in the block).

5. Release runs
===============

The release build of runs record 020 took commit 55c51af, and ``make
burst-top`` rebuilt the burst top there. Its final DEF equals the working
build's byte for byte (the GDS files differ in bytes and were not compared
further). Only the burst top's stages ran again; the base levels and the
burst slice were not laid out again at this commit, although the eco
stage's script, which they also run, gained the steps above, which run
only after a functional ECO.

The sign-off runs were then made one top at a time:

- fse_top, ``--release``: SIGNOFF PASS, 30 checks passed. Setup +11.8 ps at
  SS, hold +5.7 ps at FF, IR drop 0.938%, 454.2 mW, the figures of run 016,
  whose layout it is. This replaces the release run of runs record 020 that
  the memory limit had stopped.
- fse_top_burst, ``--record`` with the checks that give the recorded
  figures (bench, size, placement, routing, power, slack, exceptions,
  constrained and goals): all passed, and ``runs/signoff.csv`` took its
  figures. Power is now 454.0 mW, each burst slice counted at the 102.7 mW
  of its own run.
- fse_top_burst, ``--release``: SIGNOFF PASS, 31 checks passed, with the
  record check within its bars. Setup +13.2 ps at SS, hold +5.7 ps at FF,
  IR drop 0.939% (VSS; VDD 0.597%), 0 router and DRC violations, coverage
  100% of lines and 99.3% of branches, 93.3% and 95.0% of mutants caught.

With the release runs of fse_slice and fse_slice_burst in runs record 020,
every level of both revisions has passed the release bars.

6. Weaknesses
=============

- The new registers and clock gates still hang on an existing leaf net, not
  on a branch balanced by the tree builder. Their clock pins are within the
  limits above, but their skew to ``u_cfg_regs`` is not balanced by design.
- The slew buffers go only where the flow's extraction reads a pin over
  its limit. ``u_slice0/ctl_data[22]`` is left with 5 ps of slew margin at
  sign-off.
- The burst slice's long input wires are the root cause and are left in
  the signed-off burst slice. A port buffer placed at each input pin of the
  slice would remove them, at the cost of a new slice sign-off.
