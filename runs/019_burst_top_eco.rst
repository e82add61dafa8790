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
registers become scan flops, are clocked from the branch of
``u_cfg_regs.addr_q[0]`` and are spliced into the chain of ``u_cfg_regs``.
Every new load on an existing net hangs on a new BUFx2 at the net's driver,
so that the base's timed nets keep their load. Cells left driving nothing
are removed, the new cells are placed with every other cell locked, and
only the touched nets are routed again. The flow's last repair (the eco
stage), the final stage, the views and the GDS follow as at the base.

2. Results
==========

The change came to 30 new registers (``burst_gap_q``), 32 changed register
inputs (``read_data_q[29:0]`` and ``ctl_data_q[31:30]``) and no change at a
port or a slice pin. The next table gives the flow's figures on the working
build, with the burst slices' timing views. The hold figure after the ECO
is before the eco stage's clock balancing and hold repair.

=========================  ==============  ===============  ===============
Figure                     Base final      After the ECO    Burst final
=========================  ==============  ===============  ===============
Cells added                n/a             837              n/a
Cells removed              n/a             316              n/a
Setup WNS at SS            +4.9 ps         +9.1 ps          +9.1 ps
Hold WNS at FF             +5.5 ps         -64.0 ps         +2.7 ps
Router violations          0               0                0
=========================  ==============  ===============  ===============

The whole ECO, from synthesis to the views, takes about 6 minutes at
THREADS = 8. An earlier run of the same scripts with the base slices' views
ended at +5.8 ps setup and +4.3 ps hold.

The first try put the new loads straight on the base's nets, among them a
timed net in ``u_time_base``, and missed setup by 139 ps on paths that the
ECO had not changed. The isolating buffers (about 45 um2) cured that. With
the burst slices, the first eco stage left one scan-shift hold end at
-1.6 ps after its second round. The hold cells of that round were placed
beside the new chain link, and the end that missed appeared after their
nets were routed. The top's eco stage now runs up to three hold rounds; the
base's first round finds no miss, so the base is unchanged.

A new placement of the burst top in the frozen floorplan was tried too
(``make handoff LEVEL=fse_top`` on the patched sources with the base's
pins). It reached global route at -28.5 ps and -8,159 ps TNS, and was not
carried further.

3. Checks
=========

- Sign-off's frozen check (pins, pin order and outline against the base's
  final DEF) passed, with lock, design and placement.
- Scan shift through all 44 chains of the final DEF with the ECO's chain
  order passed. The new registers lengthen chain 37 to 1,408 flops.
- Equivalence of the revised synthesis with the patched RTL passed.
- Equivalence of the final netlist with the patched RTL gave no answer
  (INCONCLUSIVE) in two runs of about 12 minutes, so the own check fails.
  The same recipe on the base's final netlist passes in 44 s. The check is guided by the hints of a rerun of the revised synthesis,
  whose generated net names the base-derived netlist reuses for other
  nets. The cause is not settled.
- The cone comparison of the final netlist with the revised synthesis found
  no difference at any register input, macro pin or output port with
  ``scan_en`` low. It is exhaustive only on cones of 14 leaves or fewer
  (25,159 pins), and sampled on the rest, so it is no proof.

4. Weaknesses
=============

- The new clock gates hang on one neighbour's clock net, not on a branch
  balanced by the tree builder. The clocks check of sign-off judges the
  result.
- A cone whose change shows only on rare values could pass the sampled
  comparison. Only a passing equivalence check of the final netlist closes
  that.
