.. ----------------------------------------------------------------------------
.. 019_burst_top_eco.rst  Burst top by functional ECO
.. ----------------------------------------------------------------------------

===================================
Run 019: burst top by functional ECO
===================================

1. Method
=========

The burst top is the base's routed top with the revised register logic
brought in (``make burst-top``). The revised RTL is synthesized, and
``flow/eco_cones.py`` compares each register input, macro pin and output
port of the revised netlist with the base's. Synthesis restructures even
unchanged modules, so the cones are compared by function and not by
structure: every cone is simulated on 4,096 patterns with equal values on
registers, ports and macro pins in both netlists, and each cone of at most
14 leaves is then tried on every input value. A revised net whose function
equals a net of the base layout reuses that net.

``flow/function_eco.tcl`` then edits the base's final database. New
registers become scan flops, take the ungated clock net in front of the
clock gate of a neighbouring register, and are spliced into the chain next
to the nearest neighbouring register.
Every new load on an existing net hangs on a new BUFx2 at the net's driver,
so that the base's timed nets keep their load. Cells left driving nothing
are removed, the new cells are placed with every other cell locked, and
only the touched nets are routed again. The flow's last repair (the eco
stage), the final stage, the views and the GDS follow as at the base.

2. Results
==========

The change came to 30 new registers (``burst_gap_q``), 32 changed register
inputs (``read_data_q[29:0]`` and ``ctl_data_q[31:30]``) and no change at a
port or a slice pin. The next table gives the flow's figures from the
release build (``make signoff`` on a clean checkout, then ``make
burst-top`` again after the fix in section 3), with the burst slices'
timing views.

=========================  ==============  ===============  ===============
Figure                     Base final      After the ECO    Burst final
=========================  ==============  ===============  ===============
Cells added                n/a             838              n/a
Cells removed              n/a             318              n/a
Setup WNS at SS            +4.9 ps         -33.7 ps         +3.4 ps
Hold WNS at FF             +5.5 ps         -22.1 ps         +2.1 ps
Cell area                  10,078.3 um2    10,124.5 um2     10,129.1 um2
Router violations          0               0                0
=========================  ==============  ===============  ===============

The figures after the ECO are before the eco stage, which moved the slices'
clock delay buffers (one fewer in front of three slices), made 2 SLVT
swaps and added 78 hold cells in two rounds. Of the added cells, 512 are
isolating buffers and 2 are ties. The whole ECO, from synthesis to the
views, takes about 8 minutes at THREADS = 8.

The first try put the new loads straight on the base's nets, among them a
timed net in ``u_time_base``, and missed setup by 139 ps on paths that the
ECO had not changed. The isolating buffers (about 45 um2) cured that. On the
working build, the eco stage once left one scan-shift hold end at -1.6 ps
after its second round, beside the hold cells of that round. The top's eco
stage now runs up to three hold rounds; the base's first round finds no
miss, so the base is unchanged.

A new placement of the burst top in the frozen floorplan was tried too
(``make handoff LEVEL=fse_top`` on the patched sources with the base's
pins). It reached global route at -28.5 ps and -8,159 ps TNS, and was not
carried further.

3. Equivalence
==============

The equivalence check of the first ECO'd netlist gave no answer. Bisection
showed the fault already in the functional ECO's database, and a search of
the changed cones found it. The cone comparison reused a base net for a
revised one when their 4,096-pattern signatures matched, and one reused net
in the read-back of ``read_data_q[11]`` depended on 12 more registers than
the revised cone (the carry of record count 4). With those 12 bits all one,
the two differed on 32,768 of the 2^24 values of the other leaves, so the
burst top could have returned a wrong bit 11. The sampled signatures had
missed it.

A base net now stands in only where both cones have at most 14 leaves and
every value of the leaves gives the same function. On the release base 3 of
90 reuses were refused. The ECO'd final netlist of the release build is
then proven equivalent to the patched RTL (``make equiv``, exit 0), as is
the revised synthesis.

Pins whose cones have more than 14 leaves are still judged unchanged on
sampled values (6,559 pins) and are not brought in. The equivalence check
of the final netlist is what proves that none of them changed.

4. Checks
=========

- Sign-off's frozen check (pins, pin order and outline against the base's
  final DEF) passed.
- Scan shift through all 44 chains of the final DEF with the ECO's chain
  order passed on the first ECO. The new registers lengthen chain 37 to
  1,408 flops.

5. Weaknesses
=============

- The neighbours were meant to be the registers of ``u_cfg_regs``, but
  make's top-level call read ``eco/burst/burst.mk`` with the slice's
  pattern (every register) and passed it on to the top's call through the
  environment. The release build's new registers therefore took
  ``clknet_leaf_11_clk``, the net in front of the first gated register in
  name order (in ``gen_link[0].u_drain_buffer``), and were spliced next to
  the nearest register of any block. Scan shift and equivalence hold on
  that layout, and sign-off's clocks check fails on it (runs record 020).
  The pattern is not yet fixed.
- The new registers and clock gates hang on an existing leaf net, not on a
  branch balanced by the tree builder.
- On the working build, whose base top came from an earlier synthesis than
  the release build's, the equivalence check of the base's final netlist
  also gave no answer. The release base passes. The cause was not found.
