.. ----------------------------------------------------------------------------
.. 029_metal_change.rst  Base top's metal change on spare cells
.. ----------------------------------------------------------------------------

==================================================
Run 029: the base top's metal change, fse_top_metal
==================================================

1. Change
=========

The change adds STATUS.VECTOR_FULL and the metal revision in ID bits 7:4
(0x46534511) to the base top, as the specification's register section
gives them. The RTL and bench patch is in eco/metal, and the layout change
is made by ``flow/metal_eco.tcl`` on the base top's final database with the
spare cells that release 1.1 placed (runs record 025). The level is
``fse_top_metal``, whose limits equal the base top's.

The build is a working build at THREADS = 8: the base and burst levels
from commit d571aa4 (release 1.1's last commit, whose flow this change
leaves as it is) and the metal level from the change's scripts. A clean
build in a second folder, made by CI from commit 6829c69 for the base and
burst levels and from commit ccd2dd2 for the metal level, gave the same
five final DEFs byte for byte:

==========================  ================================
Level                       MD5 of final.def
==========================  ================================
fse_slice                   14d5315d7bff925a48c9bb88f6dcaa51
fse_top                     3f4ca6eb3bd41c2c187d21c1951af9bd
fse_slice_burst             e0b15886072f1ac35862e8b0a5ee3682
fse_top_burst               c49ecd47bc3f5df2a973125d3a41c744
fse_top_metal               aa9dcc6e4c1a388f48b2d84edbb8b735
==========================  ================================

The release run of release 1.1 rebuilt the working build's DEFs byte for
byte (runs record 028) from the same flow, so these are release 1.1's
DEFs. That release run's files were not at hand to compare directly.

2. Edit
=======

The edit list (``eco/metal/edits.txt``) has 15 spare cells, one register
pin move (``perform_q``'s scan input) and two driver moves (the read data's
bits 3 and 4, whose registers keep their D nets). It reads three nets that
synthesis of the base made: the write strobe (``_18083_``), ``addr_q`` is
STATUS (``_38080_``) and ``addr_q`` is not ID (``_38060_``), which a
simulation of the base netlist's register file over 4,096 random
addresses picked out. The other signals are register pins and the
branches of the buffer trees of ``scan_en``, the core reset and the vector
level's bit 8 nearest to each cell. The spare flop is clocked from
``clknet_leaf_83_clk``, the leaf of ``busy_q`` and ``perform_q``, which the
edit checks to be 16 buffers from ``clk`` with no clock gate.

Each cell took the free spare of its master nearest to the mean of what it
connects to, from the four islands of the register file. The next table
gives the used spares, their places and the farthest load of each, from
``spare_loads.tsv`` and ``spares_used.tsv``.

=============================  =============  ================  ============
Cell                           Role           Place (um)        Farthest load
=============================  =============  ================  ============
spare_cfg_regs_2_dffhqnx1_0    vector_full    264.708, 95.580   28.8 um
spare_cfg_regs_2_nand2x1_1     clear_sel_n    262.008, 95.580   0.6 um
spare_cfg_regs_2_nor2x1_1      clear          262.656, 95.580   0.3 um
spare_cfg_regs_2_nor2x1_0      keep           262.332, 95.580   0.9 um
spare_cfg_regs_2_invx1_1       keep_n         261.522, 95.580   1.6 um
spare_cfg_regs_2_aoi21x1_0     next           262.980, 95.580   23.9 um
spare_cfg_regs_1_invx1_1       scan_en_n      244.620, 101.520  0.6 um
spare_cfg_regs_2_nand2x1_0     mux_scan_n     261.684, 95.580   22.8 um
spare_cfg_regs_1_nand2x1_1     mux_next_n     245.106, 101.520  0.3 um
spare_cfg_regs_1_nand2x1_0     mux            244.782, 101.520  26.2 um
spare_cfg_regs_4_nand2x1_1     full_or_level  258.930, 118.260  29.5 um
spare_cfg_regs_1_aoi21x1_0     status3_n      246.078, 101.520  21.1 um
spare_cfg_regs_2_invx1_0       status3        261.360, 95.580   30.3 um
spare_cfg_regs_0_invx1_0       read4_n        279.666, 60.210   0.4 um
spare_cfg_regs_0_nand2x1_0     read4          279.990, 60.210   17.0 um
=============================  =============  ================  ============

No cell lost its last load: the old drivers of the read data's bits drive
the new gates, and ``busy_q``'s output keeps its loads and gains the scan
mux. No cell was therefore left to tie. The spare list of the level
(``build/metal/fse_top/spares.tsv``) holds 1,363 free spares, and the 15
used ones are listed apart in ``spares_used.tsv``. The size report counts
1,363 spares and 15 used spares at the top's final stage, and 2,403 and 15
in the block.

3. Routing
==========

Only the nets that the edit touched were routed again: 15 new nets, 12
existing nets that gained or lost a pin, and the tie nets of the four
islands. The edit gave the new nets M2 and M3, the two lowest signal
layers. The existing nets kept their wires, and the router trimmed what
reached a lost pin and joined each new pin where the net's wire runs. Nets
that run on M4 and above near the new pins were joined there, so their
branches used M2 to M5, and the vector level's bit 8, which comes from the
vector buffer 100 um away on M6 and M7, got two M7 drops to its two new
loads. The route gave 0 violations and check_wiring 0 faults in 15 s.

Giving the existing nets M2 and M3 as well was tried on the same database.
The router then routed their upper wires anew and moved two neighbouring
nets (``_14087_`` and ``_38796_``), so it was not kept. Narrowing the
design's routing layers for the edit closed 327 top-level pins to the
router (DRT-0073), which stopped it.

``make metal-gds-compare`` compares the base top's GDS with the metal
top's, cell by cell and layer by layer (1.5 minutes, 5 GB). Only the top
cell differs, on these masks:

=====  ===================  =======================
Layer  Shapes only in base  Shapes only in the change
=====  ===================  =======================
M1     46                   61
V1     46                   61
M2     116                  313
V2     12                   135
M3     25                   252
V3     2                    27
M4     6                    77
V4     0                    18
M5     0                    33
V5     0                    2
M6     1                    11
V6     0                    4
M7     0                    6
=====  ===================  =======================

V7, M8, V8 and M9 and every base layer are the base's. The sign-off
configuration's ``[frozen]`` table therefore names V7, M8, V8 and M9 as
layers to hold, since the check holds unchanged every layer that it names.

4. Scan
=======

The flag joins chain 32 at position 591, between ``busy_q`` (590) and
``perform_q``, all three on ``clknet_leaf_83_clk``. Its D pin takes a
non-inverting mux of spare gates: ``mux_scan_n`` (``scan_en`` and
``busy_q``'s output), ``mux_next_n`` (the inverted ``scan_en`` and the next
state) and ``mux``. The edit writes the changed chain list
(``build/metal/fse_top/eco/chains.tsv``).

The floorplan check follows the chain through the mux and proves from the
cells' Liberty functions that D is the chain net while ``scan_en`` is 1. On
the level it reads ``15236 scan, 6 reset synchronizer, 211 spare, 1 behind
a scan mux, 0 other`` and chain 32 of 1,378 flops. ``make
metal-scan-fault`` trades the two NAND gates' select pins in a copy of the
final DEF, and both checks fail:

.. code-block:: text

    chain: chain 32 position 591: spare_cfg_regs_2_dffhqnx1_0 D isn't the chain net while scan_en is 1:
           chain 0, _05891_ 0, metal_vector_full_n 0, metal_clear_sel_n 0, _14646_ 0 gives D 1
    ERROR: scan_shift_tb.sv:58: chain 32 after 1378 edges: scan_out x, expected 0 (length 1378)

5. Timing
=========

``make metal-report`` times every path through each used spare on the
final database with its extracted wires, in function and shift mode, and
once more in function mode with ``scan_en`` free, as the layout flow
times it. Setup is at SS and hold at FF.

=============================  =============  ==============  ===========
Cell                           Role           Setup, hold     Mode
=============================  =============  ==============  ===========
spare_cfg_regs_2_dffhqnx1_0    vector_full    +114.2, +35.2   func
spare_cfg_regs_2_nand2x1_1     clear_sel_n    +203.6, +105.1  func
spare_cfg_regs_2_nor2x1_1      clear          +203.6, +66.4   func
spare_cfg_regs_2_nor2x1_0      keep           +203.6, +66.4   func
spare_cfg_regs_2_invx1_1       keep_n         +203.6, +66.4   func
spare_cfg_regs_2_aoi21x1_0     next           +114.2, +66.4   func
spare_cfg_regs_1_invx1_1       scan_en_n      -403.1, +305.2  scan_en free
spare_cfg_regs_2_nand2x1_0     mux_scan_n     +9780.8, +56.1  shift
spare_cfg_regs_1_nand2x1_1     mux_next_n     +114.2, +66.4   func
spare_cfg_regs_1_nand2x1_0     mux            +114.2, +66.4   func
spare_cfg_regs_4_nand2x1_1     full_or_level  +405.4, +92.3   func
spare_cfg_regs_1_aoi21x1_0     status3_n      +55.5, +92.3    func
spare_cfg_regs_2_invx1_0       status3        +55.5, +92.3    func
spare_cfg_regs_0_invx1_0       read4_n        +112.0, +74.4   func
spare_cfg_regs_0_nand2x1_0     read4          +112.0, +74.4   func
=============================  =============  ==============  ===========

``scan_en`` is held in both of sign-off's modes, so ``scan_en_n`` carries
a constant there and is timed only in the flow's view. Its setup of -403.1
ps in that view is the scan enable's path at the core clock, which every
scan flop's SE pin has as well: the base top reads -1124.3 ps in the same
view.

The whole level reads +10.4 ps setup at SS and +3.4 ps hold at FF in the
flow's final stage, as the base top does. The worst hold end of both is an
input of the vector buffer's SRAM, +3.4 ps in the flow's timer and
+0.9 ps at sign-off (``u_vector_buffer.u_sram0``, ``wd_in[46]``), the
same end and slack as the base top's sign-off in release 1.1, so the
change does not lower it. The SRAM has a typical view only. The constraints, which
flow and sign-off both read, derate its cell delays by 0.90 early and 1.10
late and its checks by 1.10 at both SS and FF, as they derate every
instance that has only a typical view.

The flag's clock arrives at 443.8 ps at SS and 294.0 ps at FF, against
its leaf's mean of 444.9 and 295.2 ps (16 registers) and the top's
register mean of 433.9 and 287.7 ps.

6. Sign-off
===========

The sign-off command ran three times at the metal level with
``--record``. The first run, on the working build described above
(03:35:46 to 05:54:30, 2 hours 19 minutes, beside CI and the own checks),
passed 29 checks and failed one:

.. code-block:: text

    FAIL  levels       0 of 1 items passed, 0 s
            fail fse_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL fse_top_metal (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

That working build had been made afresh that day, and no sign-off run of
the slice had judged its GDS yet. For the same reason the run took no
power from the slices, and read 41.3 mW and 0.851% of IR drop, so its
record was not kept. The slice's sign-off then ran (05:55:46 to 06:13:33,
SIGNOFF PASS, 28 checks, its record unchanged), and a second run of the
metal level started at 06:13:33. The machine was shut down during its
routing check, and its result was lost.

The third run is the record. On 2026-12-26 the working build was made
afresh on a new machine at THREADS = 8 from commit 34c1324, whose flow
scripts are those above: ``make flow`` in 12 minutes 40 seconds, ``make
burst-flow`` beside the slice's sign-off, and ``make metal-flow`` in 5
minutes 30 seconds. All five final DEFs equal the table of section 1 byte
for byte. The slice's sign-off ran first (08:15:32 to 08:30:21, beside the
top's flow; SIGNOFF PASS, 28 checks, its record unchanged), then the
metal level's, alone but for its own checks in its first minutes
(08:31:17 to 10:24:23, 1 hour 53 minutes):

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 643 s
    PASS  ir           2 of 2 items passed, 6120 s
    PASS  routing      6 of 6 items passed, 6767 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS fse_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +12.1 ps at SS, the worst end a record input
(``rec_data[174]`` to ``gen_port[2].u_record_port.in_data_q[46]``), as at
the base top, whose release run read +11.4 ps; hold +0.9 ps at FF at the
vector buffer's SRAM input (``u_drain_merge.staging_q[46]`` to
``u_vector_buffer.u_sram0.u_ram/wd_in[46]``), the base top's end and
slack; static IR drop 1.041% (base top 1.041%); workload power 533.96 mW,
each slice counted with the 123.2 mW of its own run (base top 533.96 mW);
0 router and 0 DRC violations; lines 100% and branches 99.3%; mutants
caught 93.3% and 95.0%; frozen figures 0 cells added, removed, resized
and moved and 31 nets rerouted, with base layers, pins, pin order, outline
and the layers V7, M8, V8 and M9 unchanged; the bench's 15 VECTOR_FULL
cases and 4.0 records a cycle. The record inputs count from the top's
reference register, which the flag's load on its leaf moves by a fraction
of a picosecond, so their setup differs from the base's by 0.7 ps. The
run wrote the level's 21 figures to ``runs/signoff.csv``, and
``runs/signoff/fse_top_metal.txt`` is its excerpt (``runs/excerpt.py``).

Memory and time
---------------

The machine's used memory was sampled every 10 seconds through the third
run. It peaked at 32.6 GB. The sign-off command's own process held 18 to
19 GB from its ninth minute to its end. Its simulation runs (bench,
mutants, gate simulation) went side by side in the first 15 minutes, and
DRC and LVS ended at the 34th minute; its OpenROAD runs went one at a
time throughout: the timing runs of each mode and corner, two timing
audits of 10 and 11 minutes, the grids, IR drop and 14 routing tiles, each
taking up to 12.5 GB. From the 15th minute to the end, 98 minutes, the
run was that one line of OpenROAD runs. Two top runs side by
side would therefore need about 63 GB against the machine's 47 GB, and
the tops run one after the other.

``make signoff`` now runs both slices' sign-off beside the three tops'
flows, which read only the slices' views, and the metal top's sign-off
beside the own checks of all three builds. That part of it ran on a clean
checkout of commit 94aedad with ``build/`` empty, at THREADS = 8, up to
the first top's sign-off (``make signoff-slices-flow``, then ``make -j2
signoff-slices signoff-tops-flow``):

=====================================  ==========  ==========  ===========
Step                                   Start       End         Time
=====================================  ==========  ==========  ===========
Both slices' flows                     10:25:44    10:29:37    4 min
fse_slice sign-off                     10:29:37    10:43:21    14 min
fse_slice_burst sign-off               10:29:37    10:43:58    14 min
Three tops' flows                      10:29:37    10:47:59    18 min
=====================================  ==========  ==========  ===========

Both slices gave SIGNOFF PASS, and the five final DEFs equal those of
section 1 byte for byte. The checkout lay apart from the locked limits'
folder, so the lock check had nothing to judge there. A release run then
takes 22 minutes to the first top's sign-off, the three tops' runs
(release 1.1's tops took 91 and 94 minutes; this metal run 113 minutes on
this machine) and the own checks beside the last: five to five and three
quarter hours.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean checkout of commit 94aedad
gave 29 passed and 0 failed in 65 minutes, with the burst and metal
builds one after another. With them side by side once the base levels are
built (commit 13ebc0e), a clean checkout of that commit gave 29 passed and
0 failed in 46 minutes; the longest line is the base flows and the burst
build with the burst top's early run (14 minutes).

7. Own checks
=============

``make own-checks-metal`` ran on both working builds, on the second
beside the sign-off run (4 minutes 29 seconds), and every check passed:
the four-state run of the patched top; equivalence of the patched top's
synthesized netlist with its RTL (16 s) and of the final netlist
with it (41 s), both proven; the scan shift through all 44 chains,
slices included; SLVT share 13.7%; clocks at SS and FF, with 15,162
registers on ``clk`` and 211 spare flops tied; flat timing with the base
slices, +10.4 ps setup at SS and +3.4 ps hold at FF in function mode and
passing in shift mode; the size count above; and the spare timing report.
The base and burst own checks were not run again, since their levels are
unchanged.

8. Open
=======

- The change rewires 13 masks, M1 to M7 and V1 to V6, since the router
  joins the existing nets where their wires run. Holding M4 and above
  would need those nets' branches routed on M2 and M3 without their old
  wires moving, which the router did not do.
- The scan mux's select side is timed only in the flow's view, as every
  scan enable path is.
- The release run of this change has not been made.
