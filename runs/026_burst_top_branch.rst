.. ----------------------------------------------------------------------------
.. 026_burst_top_branch.rst  Burst top: the new registers' own clock branch
.. ----------------------------------------------------------------------------

=====================================================
Run 026: a clock branch for the burst top's registers
=====================================================

1. Cause
========

The burst top's functional ECO brings in 30 new registers
(``u_cfg_regs.burst_gap_q``) behind four new clock gates (``clockgate$_58``
to ``clockgate$_61``). The revised netlist clocks the gates straight from
``clk``, and the ECO hung their clock pins on the neighbours' leaf net,
``clknet_leaf_39_clk``, in front of the clock gate of
``u_cfg_regs.addr_q[0]`` (runs, "burst top with slew repair and its own
clock", section 2). No step of the flow balanced that leaf for them. The
leaf's driver stands about 50 um from the gates, so the new registers came
10.9 ps after the top's register mean at SS and 5.5 ps after it at FF.

2. Fix
======

``flow/function_eco.tcl`` now builds the new clock pins a branch of their
own once the new cells are placed, as the top's clock tree stage does for
the record inputs. A leaf buffer (BUFx4, SLVT) is placed at the middle of
each group of up to 8 pins and a tuned root cell at the middle of the
leaves. The root is fed from a net of the tree builder's own tree within
80 um, reached from ``clk`` through buffers alone, so that the trunk, the
record inputs' branch and the gated subtrees take no new load. For each
candidate net the arrival at its load nearest the root is added to the
branch's delay with each of twelve root cells (BUFx2, BUFx3 and HB1 to HB4,
in SLVT and LVT), and the pair that brings the new registers' mean nearest
the top's register mean at SS is taken.

The choice is made first on placement estimates, which read the top's
mean 20 ps later than extraction does. The root's wire also slows the net
that it joins, which the candidates' arrivals leave out. After the ECO's
route the branch is therefore measured on the extracted wires in up to
four rounds. After each but the last it moves to the untried pair
predicted nearest, with the round's miss of its prediction taken as the
cost of joining another net. Only the root's nets are routed again in a
round, and the best pair tried is kept. The branch's cells are kept from
repair. Its nets are clock nets with the tree's routing rule
(``CTS_NDR_0``), and the new gates' outputs are clock nets like the base's
gated nets. The settings are in the functional ECO section of
``flow/fse_top.vars.tcl``, which the functional ECO's stamp now covers.

The branch's report (``function_eco.clock_branch.rpt``) lists every
candidate of each round. The rounds of this run:

======  =========================  ============  ==================  ===========
Round   Net                        Root          Predicted           Measured
======  =========================  ============  ==================  ===========
1       ``clknet_7_3__f_clk``      BUFx2, SLVT   +0.2 ps, estimated  +10.6 ps
2       ``clknet_6_2_0_clk``       HB2, LVT      +1.9 ps             +5.9 ps
3       ``clknet_5_3_0_clk``       HB4, LVT      -0.3 ps             -2.1 ps
======  =========================  ============  ==================  ===========

The joining cost taken after the first round was 10.3 ps, and 4.0 ps after
the second. The third pair lies within the tolerance of 3 ps. Beyond it
the stage prints a miss, as two trials of the script that chose on
estimates alone did at +7.6 and +11.5 ps.

3. Results
==========

``make burst-top THREADS=4`` was run on the release build's base top and
burst slice, and its flow gate passed at the final stage. The figures
below are read on the final database with extracted parasitics, the
before column on the burst top of release 1.0.

===================================  ==============  ==============
Figure                               Before          Run 026
===================================  ==============  ==============
Clock source of the new gates        leaf 39         own branch
New registers' mean offset, SS       +10.9 ps        -2.1 ps
New registers' spread, SS            6.3 ps          4.5 ps
New registers' mean offset, FF       +5.5 ps         -9.5 ps
New registers' spread, FF            3.4 ps          2.5 ps
Top's register mean, SS and FF       393.8, 262.5    393.8, 262.5
Worst port register offset, SS       22.4 ps         25.0 ps
Hold cells of the eco stage          20              17
Setup WNS at SS, final               +3.3 ps         +3.3 ps
Hold WNS at FF, final                +5.3 ps         +5.3 ps
Cell area, final                     10,126.5 um2    10,126.6 um2
Router violations                    0               0
===================================  ==============  ==============

The branch's cells came through the eco stage unchanged and routed. The
root's 77 um feed from ``clknet_5_3_0_clk`` runs on M6 and M7 under the
tree's rule, and the branch's two short nets run on M2 to M4 between
neighbouring pins.

The final netlist is proven equivalent to the patched RTL, as is the
revised synthesis (``make equiv`` on the burst top, exit 0, 41 s). Scan
shift through the ECO's chain order, the SLVT share (9.7%), the clocks
report and flat timing also passed on the burst top. The clocks report
gives the farthest port register at SS 25.3 ps from the mean, within its
30 ps, and flat timing in function mode +3.4 ps of setup at SS and +5.3 ps
of hold at FF.

Two more runs of ``make burst-top``, after comment changes in the
functional ECO's script and in its settings, gave the same final DEF,
netlist and functional ECO DEF byte for byte. Their flow gates passed.

The sign-off command's clocks, slack and electrical checks were run on the
burst top before and after the change (``signoff run
signoff/fse_top_burst.toml -j 4 --only clocks,slack,electrical``, each in
an output folder of its own). All three passed both times, and the
verdict is SIGNOFF PARTIAL, since the other checks were left out. The
next table gives their figures.

=================================  ==================  ==================
Sign-off figure                    Before              Run 026
=================================  ==================  ==================
Port skew at SS, ``clk``           21.8 ps             25.5 ps
Worst port register at SS          ``main_valid_q``    ``stage1_q``
Port skew at TT, ``clk``           16.4 ps             16.5 ps
Port skew at FF, ``clk``           14.9 ps             14.9 ps
Clock skew figure                  43.4 ps             50.8 ps
Clock slew at TT                   42.8 ps             42.1 ps
Setup slack at SS                  +13.2 ps            +12.7 ps
Hold slack at FF                   +5.7 ps             +5.1 ps
Electrical, pins over a limit      0                   0
=================================  ==================  ==================

The port skew limit is 37.0 ps in function mode. The worst port register
at SS moved from ``u_axis_out.main_valid_q`` to
``u_cfg_regs.u_request_sync.stage1_q``, which lies below
``clknet_5_3_0_clk``::

    port_skew/func/SS/clk 0.025513 ns (at most 0.037037),
      u_cfg_regs.u_request_sync.stage1_q$_DFF_P_/CLK at 0.418, mean 0.3925
    slew/func/TT 42.102 ps (at most 60), u_cfg_regs.burst_gap_q[4]$_DFFE_PP_/CLK
    hold/func/FF 0.005052 ns (at least 0),
      u_sweep.gen_slice[2].sweep_addr_q[2]$_DFFE_PP_/QN to
      u_sweep.gen_slice[2].sweep_addr_q[5]$_DFFE_PP_/SI

4. Unchecked and open
=====================

- The branch is balanced at SS only. The new registers' clock passes two
  LVT cells (the root and their clock gates), whose delay falls more from
  SS to FF than that of the tree's SLVT buffers, so they come 9.5 ps early
  at FF. Before the change they came 5.4 ps less late at FF than at SS.
- The root's 77 um feed slows the rest of ``clknet_5_3_0_clk``'s subtree
  by 3.1 ps at SS and 2.0 ps at FF (at ``clkbuf_6_1_0_clk``). This moved
  the port reference register, raised the sign-off port skew at SS from
  21.8 to 25.5 ps and the flow's worst port register offset from 22.4 to
  25.0 ps, and is the likely cause of the clock skew figure's rise and of
  the 0.6 ps of hold and 0.5 ps of setup lost at sign-off, which were not
  traced further. The candidates are judged by the new registers alone;
  a nearer feed, or a cost for the load put on a high net of the tree,
  would keep the rest of the tree where it was.
- The joining cost is a correction learnt from one round, not a model, and
  this run needed three rounds to come within the 3 ps tolerance. A layout
  that does not come within it keeps the best pair tried and prints a miss.
- The base levels and the burst slice were not laid out again, and none of
  their inputs changed. The burst top's size count, power, IR, DRC and the
  rest of its sign-off were not run on this layout, and the burst slice's
  own checks were not run again.
