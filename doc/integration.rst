.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of Tondela-FSE
.. ----------------------------------------------------------------------------

===============================
Tondela-FSE integration notes
===============================

1. Hand-off views
=================

``make handoff LEVEL=fse_slice`` and ``make handoff LEVEL=fse_top`` write the
views of each level into ``build/<level>/``. The next table lists them.

=====================================  ==========================================
View                                   File
=====================================  ==========================================
Routed database                        ``final/final.odb``, ``final.def``
GDS                                    ``final.gds``
Gate netlist                           ``final/<level>.v``, ``synth.v``
Parasitics                             ``final/<level>.spef``
Constraints as written by the flow     ``final/<level>.sdc``
Abstract (slice)                       ``views/fse_slice.lef``
Timing views (slice)                   ``views/fse_slice_ss.lib``, ``_tt.lib``,
                                       ``_ff.lib``
=====================================  ==========================================

Each timing view of the slice is written in a session of its own with one
corner loaded, from the constraints without the input driving cells, so that
no view takes the clock-to-output of another corner or the port driver's
delay. The constraints in ``constraints/`` are the ones to use at the chip
level. They select the mode by ``SIGNOFF_MODE`` (``func`` or ``shift``).

2. Physical
===========

The top's outline is 648.216 x 324.000 um and each slice's 153.144 x
183.870 um (specification, section 9). The top uses M1 to M7 for signals and
M8 and M9 for power. The chip's VDD and VSS bumps are expected on a 50 um
grid each, offset by half a pitch, with the top's M9 straps under them. The
record pins are on the west edge, the AXI4-Stream pins on the east edge, and
the register port, clocks, resets and scan pins on the south edge. The burst
revision keeps the outline and every pin position.

3. Clocks and resets
====================

``clk`` and ``cfg_clk`` are asynchronous. The top's registers sit at a mean
clock latency of 393.3 ps at SS and 262.2 ps at FF behind the ``clk`` pin,
and the slices' registers at 400.7 and 272.6 ps, so the chip's tree must
account for about 395 ps (SS) of insertion delay at the pin. The port
budgets of the specification count from the register nearest the mean of
the top's own registers, at each corner; chip integration balances the
lookup block and the DMA block to that reference. Timed flat with the
slices, the mean of all registers lies 8.8 ps (SS) and 9.5 ps (FF) later,
and the flat run keeps the top's reference (runs record 016). In scan shift both clocks run at 10 ns with ``scan_en``
high and both resets held inactive.

The upstream flow lookup and the host DMA block must be reset by the same
``rst_n`` and leave reset before the block's initialisation ends
(interface, section 5). The lookup block clears its credit counters on the
reset and sends nothing until new credits arrive.

4. Test
=======

The block has 44 scan chains: 8 in each slice (``scan_in[8s+c]``), 11 in the
top on ``clk`` (``scan_in[42:32]``) and one on ``cfg_clk``
(``scan_in[43]``). The chains hold mux-D scan flops, and the flow writes each
chain's order to ``scan_stitch/chains.tsv``. The reset
synchronizers are not on the chains.
