.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of Tondela-FSE
.. ----------------------------------------------------------------------------

===============================
Tondela-FSE integration notes
===============================

1. Revisions
============

Tondela-FSE is delivered in two revisions with one outline and one pin
list. The base revision keeps the statistics of the specification's
sections 1 to 11. The burst revision adds the burst statistics of section 12
(vector bits 383:356 and register 0x06) and reads 0x46534502 in its ID
register. The base reads 0x46534511 after its metal change and 0x46534501
before it (interface, section 4.2). The next table lists what differs
between them in the layout.

=============  =============================================  ==============================================
Level          Base revision                                  Burst revision
=============  =============================================  ==============================================
``fse_slice``  placed and routed from its own synthesis       placed anew from the patched RTL in the base's
                                                              floorplan (outline, SRAM places, grid, rows
                                                              and every pin taken from the base)
``fse_top``    placed and routed around four base slices      the base's routed top with the changed
                                                              register logic brought in by a functional
                                                              ECO, around four burst slices
=============  =============================================  ==============================================

A top and its slices belong to one revision. The burst top must be built
with burst slices, since the slices hold the run state and the top only
broadcasts BURST_GAP_NS to them, and a base top with burst slices would
leave the threshold at zero. The abstracts of both slices are equal in
outline and pins, but their timing views differ.

2. Hand-off views
=================

``make handoff LEVEL=<level>`` writes the views of a base level into
``build/<level>/``, and ``make burst-flow`` those of both burst levels into
``build/burst/<level>/``. The next table lists the views of each level.

=====================================  ==========================================
View                                   File
=====================================  ==========================================
Routed database                        ``final/final.odb``, ``final.def``
GDS                                    ``final.gds``
Gate netlist                           ``final/<level>.v``
Synthesized netlist                    ``synth.v``
Parasitics a corner                    ``views/<level>_ss.spef``, ``_tt.spef``,
                                       ``_ff.spef``
Abstract                               ``views/<level>.lef``
Timing views                           ``views/<level>_ss.lib``, ``_tt.lib``,
                                       ``_ff.lib``
Constraints of each mode               ``views/<level>_func.sdc``,
                                       ``views/<level>_shift.sdc``
Register mean clock arrival            ``views/<level>_ss.clock_mean``,
                                       ``_tt``, ``_ff``
Spare cells                            ``spares.tsv``
=====================================  ==========================================

The three SPEF files hold the final stage's one extraction, copied under
each corner's name, because the kit has one set of extraction rules. Each
timing view is written in a session of its own with one corner
loaded, from the constraints without the input driving cells, so that no
view takes the clock-to-output of another corner or the port driver's
delay. The constraints in ``constraints/`` are the ones to use at the chip
level. They select the mode by ``SIGNOFF_MODE`` (``func`` or ``shift``).

``spares.tsv`` lists the level's spare cells for metal-only changes, one a
line with its island, instance name, master, placement origin in um and
DEF orientation (specification, section 9.3). Every input of a spare cell
is on its island's tie net (``<island>_tie``), held low, and every output
is open, so a change moves the pins it uses from the tie net to its own
nets. The burst slice has its islands on the base's sites and names, and
the burst top keeps the base top's spare cells through the ECO.

3. Physical
===========

The top's outline is 651.564 x 324.810 um and each slice's 153.900 x
184.680 um in both revisions (specification, section 9). The top uses M1 to
M7 for signals and M8 and M9 for power. The chip's VDD and VSS bumps are
expected on a 50 um grid each, offset by half a pitch, with the top's M9
straps under them. The record pins are on the west edge, the AXI4-Stream
pins on the east edge, and the register port, clocks, resets and scan pins
on the south edge. The burst revision keeps the outline and every pin
position, which the sign-off command's frozen check compares with the
base's final DEF.

4. Clocks and resets
====================

``clk`` and ``cfg_clk`` are asynchronous. The next table gives the mean
clock arrival from the ``clk`` pin at the registers, from the final stage of
each top (runs record 030, section 5): release 1.1's databases, and the tops
that this tree builds, which differ from them in the register port's front
end (specification, section 3.5). The metal change leaves the base's figures
unchanged.

===========  =====================  ========  ========  =========  =========
Tops         Registers              Base, SS  Base, FF  Burst, SS  Burst, FF
===========  =====================  ========  ========  =========  =========
Release 1.1  Top's own registers    433.9 ps  287.7 ps  434.6 ps   288.2 ps
Release 1.1  Slices' registers      438.8 ps  297.8 ps  440.7 ps   299.7 ps
This tree    Top's own registers    422.9 ps  280.0 ps  423.0 ps   280.0 ps
This tree    Slices' registers      436.4 ps  295.8 ps  424.7 ps   289.2 ps
===========  =====================  ========  ========  =========  =========

The chip's tree must account for the top's own mean as insertion delay at
the pin, in either revision: about 434 ps (SS) and 288 ps (FF) for release
1.1, and about 423 ps and 280 ps for this tree's tops. The port budgets of
the specification count from the register nearest the mean of the top's own
registers, at each corner, and the flow writes its name to
``final/port_reference.txt``.
The two revisions have different reference registers, so chip integration
takes the one of the revision that it builds. Chip integration balances
the lookup block and the DMA block to that reference. In scan shift both
clocks run at 10 ns with ``scan_en`` high and both resets held inactive.

The upstream flow lookup and the host DMA block must be reset by the same
``rst_n`` and leave reset before the block's initialisation ends
(interface, section 5). The lookup block clears its credit counters on the
reset and sends nothing until new credits arrive.

5. Register port
================

The register port runs on ``cfg_clk`` with a four-phase request and
acknowledge handshake, and the master must not raise ``cfg_req`` again until
``cfg_ack`` is low (interface, section 4.1). ``cfg_req`` and ``cfg_ack``
cross to and from ``clk`` through two-stage synchronizers in the block, so
the chip needs no synchronizer of its own on them. Writes to TIMEOUT_NS and, in the burst
revision, BURST_GAP_NS reach the slices within 8 cycles of the
acknowledge. The base reads 0 at register 0x06 and ignores writes to it,
so software can tell the revisions apart by the ID register or by a write
and read-back of 0x06.

6. Test
=======

The block has 44 scan chains: 8 in each slice (``scan_in[8s+c]``), 11 in the
top on ``clk`` (``scan_in[42:32]``) and one on ``cfg_clk``
(``scan_in[43]``). The chains hold mux-D scan flops, and the flow writes each
chain's order to ``cts/chains.tsv``, since the chains are restitched along
the clock tree. In the burst top the new
registers of BURST_GAP_NS are spliced into a chain of the top by the ECO,
which writes the changed order beside its database. The reset
synchronizers are not on the chains.
