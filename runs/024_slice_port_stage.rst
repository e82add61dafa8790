.. ----------------------------------------------------------------------------
.. 024_slice_port_stage.rst  Slice port stage placed at the pins
.. ----------------------------------------------------------------------------

===================================
Run 024: port stage of the slice
===================================

1. Cause
========

Every signal port of the slice is registered on both sides of its link, but
the layout placed each first and last flop wherever the logic behind it
pulled it. In the release build's SS view, 50 of the slice's input pins
presented more than 5 fF, up to 24.6 fF on ``swp_now[9]``, whose hold cell
stood 101 um from the pin. The burst slice, placed anew, gave 48 such pins
(23.7 fF on ``ctl_data[21]``, runs record 021), and the burst top needed 13
slew buffers on slice pins. Repair had padded the registered inputs with
412 hold cells and the scan inputs with 24. The worst port ends, the
``rin_data`` inputs, sat behind four of them (HB3, HB4, HB2 and HB1, 213 ps
at SS) with 5.7 ps of setup::

    Startpoint: rin_data[49] (input port clocked by clk)
    Endpoint: rin_data_q[49]$_DFF_P_
                               5.70   slack (MET)

2. Port stage
=============

A section of the placement script now builds the port stage from the
slice's Port stage settings. Each registered input's first flop stands at
its pin behind two HB4 and an HB1, each registered output's flop stands at
its pin with an HB2 ahead of its inverter, and the scan inputs and
``scan_en``, which have no flop of their own, meet a BUFx4 there. The
cells of each port take the free sites nearest its pin, side by side in one
row, ports nearest a row's end first, and are held while the rest of the
placement is legalized around them. Hold cells and pin buffers are kept
from repair. An output flop's other loads, in practice its chain
neighbour's scan input, hang behind a buffer of their own. The placement
stamp reads the new section. The clock tree script puts a buffer of the
root's kind beside the ``clk`` pin, since the builder had placed its root
70 um from the pin in one run (12.3 fF at the pin). The final stage reports
the port paths' worst slacks and lists every hold cell that repair put on
a port path.

The hold cells follow from the port's window. Hold at FF pays a tenth of
the registers' mean arrival in derates (20 ps on the global route's
estimate of 196 ps), 8 ps of uncertainty, the flop's 6 ps hold time and
repair's 10 ps margin, 44 ps in all, and as much again as the port flop's
clock comes after the reference register's. Setup at SS leaves 226 ps from
pin to flop after the 444.4 ps outside, 22 ps of uncertainty, the flop's
17 ps setup time, 26 ps of derates and the 5 ps setup margin. The three
cells give about 81 ps at FF and 196 ps at SS, which leaves room for a port
flop 37 ps late at FF or 30 ps early at SS. The output's HB2 covers the
same derates and margin where a flow stage's reference register came 24 ps
after the output flops at FF. Scan inputs keep repair's hold cells,
because their first flops belong to the chains and may stand 100 um away.

3. Runs
=======

The layout ran from the placement onwards on the release build's synthesis
and scan stitching, at THREADS = 4 (``make handoff LEVEL=fse_slice`` and
``make gate``, both passing), and the burst slice from its floorplan with
``make burst-slice``, whose flow gate passed too. Each step below was judged at the tree or at the
final stage, and the next table lists them.

======  ======================================  ==========================================
Run     Port stage                              Result
======  ======================================  ==========================================
024a    two HB4 on inputs and scan inputs,      at the tree, a scan input's two HB4 and
        HB2 on outputs                          its wire to the chain missed setup by
                                                35.3 ps
024b    two HB4 on inputs, HB2 on outputs,      repair padded 8 registered inputs in the
        scan inputs buffered                    middle and east mouths, whose flops came
                                                up to 17 ps late at FF, on the global
                                                route
024c    two HB4 and an HB1 on inputs, HB1 on    no repair cell on the base's registered
        outputs                                 ports; the burst slice's global route
                                                padded 48 outputs, and an output flop
                                                that drove its chain neighbour 102 um
                                                away kept 18.7 ps of setup
024d    as 024c with an HB2 on outputs and a    no repair cell on a registered port, but
        buffer for the chain neighbour          the base's tree root stood 70 um from the
                                                ``clk`` pin (12.3 fF in the view)
024     as 024d with a buffer at the ``clk``    no repair cell on a registered port of
        pin                                     either revision, no pin over 2.9 fF
======  ======================================  ==========================================

4. Results
==========

The next table compares the base slice's release build with run 024. Flow
figures come from the final stage's reports in
``build/fse_slice/final/`` (``final.ports.rpt``, ``final.ports_setup.rpt``
and ``final.ports_hold.rpt``), pin capacitances from the SS timing view.

==========================================  ============================  ============================
Figure                                      Release build                 Run 024
==========================================  ============================  ============================
Largest input pin capacitance, SS view      24.57 fF (``swp_now[9]``)     2.39 fF (``clk``)
Largest data input pin capacitance          24.57 fF                      2.34 fF (``rin_data[51]``)
Input pins over 5 fF                        50                            0
Port paths' worst setup at SS               +5.7 ps (``rin_data[49]``)    +18.7 ps (``swp_now[15]``)
Port paths' worst hold at FF                +21.4 ps (``ctl_data[2]``)    +24.5 ps (``scan_in[0]``)
Registered inputs, setup and hold           +5.7 and +21.4 ps             +18.7 and +40.1 ps
Registered outputs, setup and hold          +47.8 and +27.9 ps            +77.6 and +27.2 ps
Repair hold cells on registered ports       412                           0
Repair hold cells on scan inputs            24                            10
Setup and hold WNS, final                   +5.7 and +7.4 ps              +18.7 and +8.2 ps
Cell area and utilization, final            6,855.1 um2, 59.3%            6,840.7 um2, 59.1%
Router violations, overflow                 0, 0                          0, 0
==========================================  ============================  ============================

The middle of the farthest port's cells stands 10.0 um from its pin. The
views' register means are 228.4 ps at SS, 176.6 ps at TT and 148.9 ps at
FF, against 237.7, 183.8 and 154.4 ps in run 016. The bank loop's reserve is 93.1 ps at its
worst (``make reserve``), the floorplan check passes at 59.1% on the final
DEF, scan shift passes through all 8 chains of the placed netlist, and the
synthesized and final netlists are proven equivalent to the RTL (``make
equiv``, exit 0). Commit 317a57e, which changed only comments, ran the
placement and tree stages of both levels again and gave the same final
DEFs byte for byte.

The burst slice, built from the same scripts, compares with the release
build's burst slice as the next table shows.

==========================================  ============================  ============================
Figure                                      Release build                 Run 024
==========================================  ============================  ============================
Largest input pin capacitance, SS view      23.7 fF (``ctl_data[21]``)    2.88 fF (``rin_data[47]``)
Input pins over 5 fF                        48                            0
Largest difference from the base's view     not measured                  0.87 fF (``swp_addr[1]``)
Port paths' worst setup at SS               not measured                  +17.4 ps (``ctl_addr[3]``)
Port paths' worst hold at FF                not measured                  +23.9 ps (``scan_in[0]``)
Repair hold cells on registered ports       not counted                   0
Repair hold cells on scan inputs            not counted                   14
Setup and hold WNS, final                   +33.7 and +7.0 ps             +17.4 and +7.8 ps
Cell area and utilization, final            7,255.5 um2, 62.7%            7,203.9 um2, 62.3%
==========================================  ============================  ============================

The largest difference at one pin between the two revisions' views is
0.87 fF at SS, and the same pin in the FF and TT views.

5. Sign-off checks
==================

The sign-off checks that the port stage can move ran on the base slice of
run 024 with an output folder of their own (``signoff run
signoff/fse_slice.toml -j 3 --only slack,electrical,clocks,constrained,exceptions
--out build/so_ports``). All five passed::

    PASS  electrical   13 of 13 items passed, 279 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  exceptions   3 of 3 items passed, 707 s
    PASS  clocks       10 of 10 items passed, 707 s
    PASS  constrained  19 of 19 items passed, 707 s
    SIGNOFF PARTIAL fse_slice (not signed off): 5 passed; not run: ...

The same five checks passed on the burst slice (``--out
build/so_ports_burst``). The next table sets the figures of both runs
beside the release runs'.

=====================  ============  ============  ============  ============
Figure                 Base,         Base,         Burst,        Burst,
                       release       run 024       release       run 024
=====================  ============  ============  ============  ============
Setup at SS            +7.8 ps       +23.2 ps      +36.4 ps      +25.7 ps
Hold at FF             +7.3 ps       +8.0 ps       +7.4 ps       +7.3 ps
Port skew              not recorded  12.7 ps       not recorded  13.9 ps
Clock slew at TT       not recorded  28.2 ps       not recorded  32.9 ps
Clock latency at SS    not recorded  235.6 ps      not recorded  287.5 ps
=====================  ============  ============  ============  ============

The worst setup end of each revision at sign-off is a port path
(``swp_now[15]`` in the base, ``ctl_addr[3]`` in the burst slice), and
the worst hold end of the base a scan hop from ``ctl_data_q[19]``. A run of
the same checks on run 024c was stopped after electrical (13 of 13) and
slack (36 of 36) had passed.

6. Not checked and open
=======================

- The top was not laid out again on the new views. The slice's register
  mean moved by 9.3 ps at SS and its pins present far less load, so the
  top's tree balance, its slew buffers on slice pins and the flat timing
  must be judged anew.
- Of the own checks, only the reserve, the floorplan check, scan shift
  and equivalence ran, on the base slice. The four-state and saturation
  runs, the clock report, the size count and the burst slice's own checks
  were not run, nor any sign-off check beyond the five above.
- Each flow stage chooses the reference register when it reads the
  constraints, before it estimates any wire. On the burst slice's global
  route that register came 18 ps after the registers' mean at FF, which
  moves every port budget of that stage. The port stage's margins cover
  it, but the flow's port figures before extraction are off by as much.
- The burst slice's register mean is 279.5 ps at SS, 51 ps after the
  base's in this build. Its tree was not compared with the release build's.
- The slice's utilization moved from 58.0% to 59.2% between these runs
  (run 024c lay below the floorplan check's band of 59.0 +-0.5%), so the
  band is narrow against the flow's own spread.
- Run figures repeat only from a clean build at a fixed thread count, and
  these runs started from the release build's synthesis at THREADS = 4.
