.. ----------------------------------------------------------------------------
.. 022_scan_order.rst  Scan chains restitched along the clock tree
.. ----------------------------------------------------------------------------

=================================================
Run 022: scan chains restitched along the tree
=================================================

1. Cause
========

Release 1.0 stitched each chain after the first global placement, in
serpentine slabs by location, before the clock tree existed. Consecutive
flops therefore sat on different leaves of the tree at most hops (7,339 of
10,688 hops in the slice), and a hop whose capture clock comes later than
its launch clock needs a delay at FF. Hold repair padded those hops in
shift mode, where ``scan_en`` is left free in the flow. In release 1.0's
routed slice, 6,882 of its 10,398 hold cells drive only scan inputs, and
13,159 of the top's 14,973. They hang on the flops' QN outputs, so they
load the functional nets as well. An example from the slice's final hold
report is the hop from ``gen_bank[2].u_bank.a_word_addr_q[2]`` to the scan
input of ``gen_bank[0].u_bank.sweep_wait_q[5]``, which launches at 151.5 ps
and captures at 189.1 ps at FF and takes an HB1.

2. Change
=========

- The clock tree stage (``flow/scan_order.tcl``, sourced by
  ``flow/cts.tcl`` once the tree and its branches stand) restitches every
  chain of each scan clock. The chained flops are taken in the tree's
  depth-first order, and the loads of each clock net, flops and subtrees,
  in Hilbert order of their places, so that the flops of one leaf run in a
  row and neighbouring leaves of one driver follow each other.
- The order is cut into the same number of chains. Each cut lies within
  2% of a chain's length of the even split, at a change of leaf where one
  lies in that window, never after a synchronizer's first stage, and with
  the chain's head and tail on leaves within 12 ps of the register mean,
  since sign-off counts them as port registers.
- Each chain keeps its ``scan_in`` net and its ``scan_out`` buffer, which
  moves beside the new last flop so that the wire to the port hangs on the
  buffer and not on a functional QN net. Repair's buffers on the old hops
  are removed (103 at the top, none in the slice).
- The scan-shift check and the burst top's ECO read the chains from
  ``cts/chains.tsv``, and the shift check runs on the routed netlist.
- The top's record-input branch came out 21 ps early at the global route
  with the slowest tuned cell, where run 016 had been 14.6 ps early, and
  the record-input paths missed setup by 15.9 ps. The tuning now adds a
  whole delay buffer (BUFx8, about 18 ps at SS) while the best tuned cell
  leaves the flops early by more than half of that, and took one at the
  global route (error -2.2 ps).

3. Results
==========

The next table compares release 1.0's layouts, rebuilt from commit 624267c
with ``build/`` empty at THREADS = 8 (their final figures equal runs
016, 018 and 021), with the layouts of commit dc397dc built the same way.
Hops are counted at the clock tree stage, and hold cells (instances that
hold repair names ``hold*``, and ``eco_hold*`` in the burst top's eco
stage) in the routed DEF by ``make hold-cells``. A
hold cell serves only scan inputs when every pin that it reaches through
buffers and other hold cells is a scan input.

=================================  =================  =================
Figure                             Release 1.0        dc397dc
=================================  =================  =================
Slice: hops off their leaf         7,339              604
Slice: hops two levels up or more  6,856              123
Slice: hold cells                  10,398             4,739
Slice: scan-only hold cells        6,882 (423 um2)    84 (5.2 um2)
Slice: routed standard cells       45,044             39,615
Slice: utilization                 59.3%              56.4%
Slice: setup / hold, flow          +5.7 / +7.4 ps     +4.2 / +8.8 ps
Top: hops off their leaf           12,756             1,152
Top: hold cells                    14,973             1,430
Top: scan-only hold cells          13,159 (822 um2)   65 (4.0 um2)
Top: routed standard cells         63,065             49,047
Top: setup / hold, flow            +4.9 / +5.5 ps     +13.9 / +6.9 ps
Burst slice: hold cells            10,405             4,207
Burst slice: scan-only hold cells  6,863 (425 um2)    57 (3.6 um2)
Burst slice: routed std. cells     47,586             41,378
Burst slice: utilization           62.7%              59.4%
Burst slice: setup / hold, flow    +33.7 / +7.0 ps    +31.8 / +10.2 ps
Burst top: hold cells              14,993             1,438
Burst top: scan-only hold cells    13,162             65
Burst top: routed std. cells       63,615             49,578
Burst top: setup / hold, flow      +3.3 / +5.3 ps     +7.8 / +6.0 ps
Block: routed standard cells       243,241            207,507
=================================  =================  =================

The scan-only hold cells fell by 98.8% in the slice and 99.5% at the top,
beyond the three quarters aimed at, so the hops that still need padding
were not broken down by cause. The burst top keeps the base top's hold
cells, and its eco stage adds 8 of its own.

The chains' lengths stay within 2.4% of each other (slice 1,316 to 1,348
flops, top 1,368 to 1,386 on ``clk``). The shift check passed on both
routed levels, and the slice's sign-off run of slack, clocks, electrical, crossings,
constrained and exceptions passed all six (setup +5.75 ps, hold +8.70 ps).
Both final netlists of each revision are proven equivalent to their RTL.

4. Not checked here
===================

The workload power of these layouts was not measured: the spare cells of
release 1.1 changed the layouts again before the sign-off runs, whose
power figures the release 1.1 record gives.
