.. ----------------------------------------------------------------------------
.. 030_register_port_mend.rst  Tops rebuilt with the register port's mend
.. ----------------------------------------------------------------------------

==============================================================
Run 030: the three tops rebuilt with the register port's mend
==============================================================

1. Change
=========

The register port's front end (``fse_cfg_front``), which every top shares,
had two faults:

- The rise of ``cfg_req`` was taken against ``request_q``, which the port
  reset clears, so a request held high through ``cfg_rst_n`` (alone or
  with ``rst_n``) counted as a new rise after the reset, and the holding
  registers copied whatever the master had put on the lines since
  ``cfg_ack`` rose. A master that read ID and then put a write of
  TIMEOUT_NS on the lines had that write performed.
- ``cfg_ack`` was ``ack_q`` gated by both reset synchronizers' outputs,
  which assert at once, so it fell between ``cfg_clk`` edges when either
  reset asserted.

Commit 8b2dfe2 takes the rise from ``cfg_req_q``, a register of ``cfg_req``
that no reset clears, and makes ``cfg_ack`` the register ``ack_q`` itself.
The commit message quotes the resets run's failures on the front end
before the change; after it the twelve runs of the three top benches pass.
Commit c736259 brings the register port's model in line (its master may
change its lines once ``cfg_ack`` has risen), and ead4bb6 renames the three
existing nets that the metal edit reads to the names that synthesis of the
mended base gives them (``_18032_``, ``_38315_`` and ``_38306_``, each the
one net of its function). The slices, the burst and metal patches and the
flow are unchanged.

2. Build
========

``make signoff THREADS=8`` on a clean checkout of commit ead4bb6 with
``build/`` empty, on 2026-12-27 (UTC), with its last steps changed by
hand as the text below the table says; the times are those of
``build/signoff_times.txt``:

=========================================  ==========  ==========  ==========
Step                                       Start       End         Time
=========================================  ==========  ==========  ==========
Both slices' flows                         02:48:22    02:55:31    7 min
fse_slice sign-off (``--record``)          02:55:31    03:24:27    29 min
fse_slice_burst sign-off (``--record``)    02:55:31    03:26:20    31 min
Three tops' flows                          02:55:31    03:31:53    36 min
fse_top sign-off (``--record``)            03:32:51    07:53:03    4 h 20 min
Own checks of all three builds             06:10:17    06:34:28    24 min
=========================================  ==========  ==========  ==========

The slices' sign-off runs went side by side with the three tops' flows,
then the base top's run alone. The base top's run took 4 h 20 min on this
machine, where the same run took one hour on the machine of the first
build below, so the last two steps of ``make signoff``, the burst and
metal tops' runs one after the other, would have ended after the time
left and were taken out by stopping ``make`` before they started. The
own checks, which ``make signoff`` runs beside the metal top's run, ran
beside the base top's run (``make own-checks-all``). While the base top's
run went on, the sign-off command also ran on the burst and metal tops
with ``--only``, each in a folder of its own (section 6), and the early
and floorplan checks of CI ran on this build: ``--early`` on the
placement of both slices and the base top and on the burst top's
functional ECO, and ``make check`` on both base levels' final DEFs, all
passing. The final DEFs equal those of a first build of
the same commit at the same thread count, whose run was cut off during
the burst top's sign-off, byte for byte:

==========================  ================================  ==============
Level                       MD5 of final.def                  Release 1.1
==========================  ================================  ==============
fse_slice                   14d5315d7bff925a48c9bb88f6dcaa51  the same
fse_top                     502a293ac423b5ac1029a5ef5d7cf694  3f4ca6eb...
fse_slice_burst             e0b15886072f1ac35862e8b0a5ee3682  the same
fse_top_burst               b92867f209477cb759c1664617d61644  c49ecd47...
fse_top_metal               1b75781f110a356faf27e7b9a934084f  aa9dcc6e...
==========================  ================================  ==============

A second clean checkout, of commit 3f39b5b (release 1.1's flow with the
metal change beside it), built the four release 1.1 levels at THREADS = 8
before this run, to read their clock figures (section 5); its four DEFs
equal release 1.1's byte for byte (runs record 029, section 1).

3. Size
=======

``make size`` on both builds (standard cells without fill, taps and
spares):

=====================  ==================  ==================
Stage                  Release 1.1         This run
=====================  ==================  ==================
Top, synthesis         38,327              38,610
Top, placed            44,828              45,631
Top, routed            48,604              48,344
Block, placed          183,360             184,163
Block, routed          198,904             198,644
Top's spare cells      1,378 in 106        1,456 in 112
                       islands, 33.1 um    islands, 32.8 um
=====================  ==================  ==================

The slice is the same in both (31,094 at synthesis, 34,633 placed, 37,575
routed, 260 spares). The top's layout is a new one: synthesis of the
changed front end gives a different netlist, and placement, the spare
islands, the clock tree and the routes follow from it.

4. Timing at the final stage
============================

The flow's final stage, setup at SS and hold at FF on extracted wires:

=====================  ===============  ===============  ===============
Figure                 fse_top          fse_top_burst    fse_top_metal
=====================  ===============  ===============  ===============
Setup (release 1.1)    +7.8 (+10.4)     +8.0 (+10.9)     +7.8
Hold (release 1.1)     +5.7 (+3.4)      +0.6 (+5.1)      +5.7
Record inputs' setup   +7.8 (+10.4)     +8.0 (+10.9)     +7.8
Record inputs' hold    +5.7 (+7.9)      +5.9 (+8.2)      +5.7
Cell area, um2         9,330.9          9,375.7          9,330.9
Router DRC             0                0                0
=====================  ===============  ===============  ===============

5. Clocks
=========

The final stage's mean clock arrival from the ``clk`` pin, at the top's
own registers and at the slices' registers (pin arrival plus the slice's
own tree):

=====================  ===========  ===========  ===========  ===========
Registers              Base, SS     Base, FF     Burst, SS    Burst, FF
=====================  ===========  ===========  ===========  ===========
Release 1.1: top's     433.9 ps     287.7 ps     434.6 ps     288.2 ps
Release 1.1: slices'   438.8 ps     297.8 ps     440.7 ps     299.7 ps
This run: top's        422.9 ps     280.0 ps     423.0 ps     280.0 ps
This run: slices'      436.4 ps     295.8 ps     424.7 ps     289.2 ps
=====================  ===========  ===========  ===========  ===========

The metal level reads the base's figures. The slice's own mean behind its
pin is 275.0 ps at SS and 177.8 ps at FF with its constraints' driving
cell (276.9 and 179.6 ps in the burst slice), and its timing views give
268.0, 207.1 and 174.0 ps at SS, TT and FF (269.9, 208.8 and 175.9 ps in
the burst slice).

The record input flops' branch is tuned at global route to lead the
top's mean by 5 ps at SS, and read +5.1 ps there. The last repair then
moved the top's mean, so at the final stage the flops trail it by 2.4 ps
at SS and 6.7 ps at FF in both mended tops (release 1.1's base: a lead of
4.7 ps and a lag of 0.2 ps). The record inputs' timing at sign-off is met
(section 6). In the mended base the slices' registers sit 13.5 ps after
the top's own mean at SS (release 1.1: 4.9 ps), and the burst top's
repair brought its slices to 1.7 ps.

6. Sign-off
===========

Each level's run, with ``--record``:

.. code-block:: text

    SIGNOFF PASS fse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fse_slice_burst: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slices' figures equal their release run's (runs record 028), and the
record left their rows of ``runs/signoff.csv`` unchanged; it changed the
base top's rows to the figures below. The base top's figures against
release 1.1's release run:

======================  ===============  ===============
Figure                  Release 1.1      This run
======================  ===============  ===============
Setup at SS             +11.4 ps         +10.1 ps
Hold                    +0.9 ps          +5.4 ps
Static IR drop          1.041%           1.040%
Power, full load        533.96 mW        534.25 mW
Cell area               9,356.7 um2      9,336.8 um2
Wire length             725,031 um       722,028 um
Router and DRC          0 and 0          0 and 0
Lines and branches      100% and 99.3%   100% and 99.3%
Mutants, control        93.3% and 95.0%  96.7% and 95.0%
Records a cycle         4.0              4.0
======================  ===============  ===============

The burst and metal tops have no sign-off run. The sign-off command ran
on them with ``--only``, which ends SIGNOFF PARTIAL and is no sign-off,
while the base top's run went on:

.. code-block:: text

    fse_top_burst, --only slack,electrical, 06:14:30 to 07:26:53:
      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      figures: period_ns=0.74074 setup_slack_ns=0.01148 hold_slack_ns=0.003885
      SIGNOFF PARTIAL fse_top_burst (not signed off): 2 passed
    fse_top_metal, --only frozen,slack,electrical, 06:42:19 to 07:53:53:
      PASS  frozen       8 of 8 items passed
      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      figures: period_ns=0.74074 setup_slack_ns=0.010111 hold_slack_ns=0.005426
      SIGNOFF PARTIAL fse_top_metal (not signed off): 3 passed

The burst top's slack check reads +11.5 ps setup and +3.9 ps hold
(release 1.1's release run: +12.0 and +1.6 ps), and the metal top's
the base top's +10.1 and +5.4 ps.

After the base top's run, the same command ran ``--only
lock,design,bench`` (CI's checks of these two levels) on both, and each
passed 3 of 3: the bench check 16 of 16 items, with 4 records a cycle
at both and 15 VECTOR_FULL cases at the metal level.

The worst setup end of the base top is a record input
(``rec_data[474]`` to ``gen_port[7].u_record_port.in_data_q[26]``, +10.1
ps), and its worst hold end a scan hop between two record input flops
(``gen_port[3].u_record_port.in_data_q[19]`` to ``in_data_q[12]`` SI,
+5.4 ps at FF). The vector buffer's SRAM input, release 1.1's worst hold
end at +0.9 ps, is no longer the worst. The mutant run of the base top
caught 29 of 30 (one more proved equivalent, a bit of the drain merge's
grant mask) and 19 of 20 control mutants; the survivors are the byte
count's saturation, which ``make saturation`` kills (the sign-off
command's bench uses an SRAM model of its own), and ``!sweep_first``
stuck at 1 in a bank's end-of-flow condition, which no test tells from
the design.

``runs/signoff/`` holds the excerpts of the three runs
(``runs/excerpt.py``).

7. Own checks
=============

``make own-checks-all THREADS=8`` ran on the same build from 06:10:17 to
06:34:28, beside the base top's sign-off run, and every check passed:
the four-state and byte-count saturation runs of each revision, the
equivalence of the synthesized and final netlists of each level with its
RTL (the metal level's with the patched RTL), scan shift through every
chain, the SLVT share, the clock reports, the bank loop's reserve (worst
84.6 ps, ``gen_bank[1]`` update, as in release 1.1), flat timing across
the levels, the size count and the metal report. The flat timing, setup
at SS and hold at both corners in function mode:

==============  ==========  ==========  ==========  ===========
Build           Setup, SS   Hold, SS    Hold, FF    SLVT share
==============  ==========  ==========  ==========  ===========
fse_top         +7.8 ps     +17.0 ps    +5.7 ps     11.7%
fse_top_burst   +8.0 ps     +0.6 ps     +5.6 ps     11.5%
fse_top_metal   +7.8 ps     +17.0 ps    +5.7 ps     11.7%
==============  ==========  ==========  ==========  ===========

The slices' SLVT shares are 10.6% and 9.9% (burst). The burst top's
worst hold end is a scan hop into one of the burst revision's registers,
``u_cfg_regs.addr_q[4]`` to ``u_cfg_regs.burst_gap_q[0]`` SI, +0.6 ps at
SS: the end hangs on the burst registers' own branch, which the
functional ECO adds, and its clock reaches it later than the start's, so
the hold check of the hop is the one with least margin. Release 1.1's
burst top read +5.1 ps of hold at the final stage.

The metal report times every path through each used spare on the final
database, in function and shift mode and in function mode with
``scan_en`` free, as the layout flow times it. Setup at SS and hold at
FF:

=============================  =============  ==============  ============
Cell                           Role           Setup, hold     Mode
=============================  =============  ==============  ============
spare_cfg_regs_1_dffhqnx1_0    vector_full    +320.9, +33.7   func
spare_cfg_regs_1_nand2x1_0     clear_sel_n    +320.9, +81.6   func
spare_cfg_regs_1_nor2x1_1      clear          +320.9, +37.4   func
spare_cfg_regs_1_nor2x1_0      keep           +320.9, +37.4   func
spare_cfg_regs_1_invx1_1       keep_n         +320.9, +37.4   func
spare_cfg_regs_0_aoi21x1_0     next           +320.9, +37.4   func
spare_cfg_regs_0_invx1_1       scan_en_n      -794.4, +460.0  scan_en free
spare_cfg_regs_1_nand2x1_1     mux_scan_n     +9786.8, +53.1  shift
spare_cfg_regs_0_nand2x1_1     mux_next_n     +320.9, +37.4   func
spare_cfg_regs_0_nand2x1_0     mux            +320.9, +37.4   func
spare_cfg_regs_4_nand2x1_1     full_or_level  +410.4, +55.9   func
spare_cfg_regs_4_aoi21x1_0     status3_n      +141.2, +55.9   func
spare_cfg_regs_4_invx1_1       status3        +141.2, +55.9   func
spare_cfg_regs_4_invx1_0       read4_n        +147.1, +64.8   func
spare_cfg_regs_4_nand2x1_0     read4          +147.1, +61.3   func
=============================  =============  ==============  ============

``scan_en`` is held in both of sign-off's modes, so ``scan_en_n`` carries
a constant there and is timed only in the flow's view, where its -794.4
ps is the scan enable's path at the core clock; the base top reads
-1317.7 ps in the same view. The whole level reads +7.8 ps setup at SS
and +5.7 ps hold at FF, as the base top does.

The clock reports passed at both corners, and ``make size``
counts the standard cells of section 3, with 1,441 free and 15 used
spares at the metal level.

``make model model-faults model-margins THREADS=4`` ran on the same
checkout from 07:03:09 to 07:22:45, beside the base top's sign-off run,
and failed: ``bank_pipeline`` passed (5,787,564 states, 202 s), and each
target stopped at its first run over the five-minute limit,
``handshake_register``, ``bank_v4`` (after ``bank_v1`` to ``bank_v3``
failed as they should) and ``handshake_cfg_rst2``. The runs that did not
finish or did not start were then made outside ``make`` with a 25-minute
limit, five at a time: ``handshake_register`` ended with no error found in
335 s (run alone), ``handshake_credit`` in 2 s, ``handshake_cfg_rst2`` in
265 s and ``handshake_rst1`` in 100 s; every faulty rule failed with the
message that ``model-faults`` asks for, the register port's new ones
``handshake_v7`` in 19 s, ``v8`` in 73 s, ``v9`` in 29 s and
``keep_drop`` in 57 s, with ``bank_v4`` at 378 s and ``handshake_v4`` at
504 s. The model check notes (section 2.3) give the outcome.

8. Metal edit on the mended base
================================

The metal level applies ``eco/metal/edits.txt`` to the mended base's
routed database (``make metal-flow``). The edit took its 15 cells from
three islands of the register file, ``spare_cfg_regs_0``, ``_1`` and
``_4`` (release 1.1's edit took them from ``_1``, ``_2`` and ``_4``):

==================  ===========================  ==================  ========
Role                Spare                        Place (um)          Farthest
                                                                     load
==================  ===========================  ==================  ========
vector_full         spare_cfg_regs_1_dffhqnx1_0  270.594, 62.370     n/a
clear_sel_n         spare_cfg_regs_1_nand2x1_0   267.570, 62.370     1.0 um
clear               spare_cfg_regs_1_nor2x1_1    268.542, 62.370     0.3 um
keep                spare_cfg_regs_1_nor2x1_0    268.218, 62.370     0.9 um
keep_n              spare_cfg_regs_1_invx1_1     267.408, 62.370     25.2 um
next                spare_cfg_regs_0_aoi21x1_0   246.618, 66.960     1.0 um
scan_en_n           spare_cfg_regs_0_invx1_1     245.160, 66.960     0.6 um
mux_scan_n          spare_cfg_regs_1_nand2x1_1   267.894, 62.370     27.2 um
mux_next_n          spare_cfg_regs_0_nand2x1_1   245.646, 66.960     0.3 um
mux                 spare_cfg_regs_0_nand2x1_0   245.322, 66.960     30.2 um
full_or_level       spare_cfg_regs_4_nand2x1_1   257.580, 84.780     1.0 um
status3_n           spare_cfg_regs_4_aoi21x1_0   258.552, 84.780     1.6 um
status3             spare_cfg_regs_4_invx1_1     257.094, 84.780     41.7 um
read4_n             spare_cfg_regs_4_invx1_0     256.932, 84.780     0.4 um
read4               spare_cfg_regs_4_nand2x1_0   257.256, 84.780     44.1 um
==================  ===========================  ==================  ========

The edit's report gives the farthest load of each gate: ``mux`` drives
the flag's D pin 30.2 um away, and ``status3`` and ``read4`` the read
data registers of bits 3 and 4. The flag hangs on ``clknet_leaf_180_clk``, an ungated
leaf 16 buffers from ``clk``. The edit made 15 new nets and touched 30 in
all: the 15 new ones, 12 existing nets that gain or lose a pin (among
them the three that the list names and the clock leaf) and the tie nets
of the three islands. The router reported 0 violations and the wiring
check 0 faults.

``make metal-gds-compare`` finds 11 mask layers that differ from the
mended base's GDS, M1 to M6 and V1 to V5, with every other layer and
every cell but the top cell the same (release 1.1's edit differed in 13,
up to M7 and V6). The shapes only in the changed GDS, by layer: M1 52,
V1 52, M2 237, V2 91, M3 182, V3 26, M4 60, V4 11, M5 27, V5 4, M6 9. The
``[frozen]`` table of the level's sign-off configuration holds V7, M8, V8
and M9, as for release 1.1.

9. Open
=======

- The burst and metal tops have no sign-off run. The base top's run took
  4 h 20 min on this machine (section 2), and the two runs, which cannot
  go side by side in the machine's memory, did not fit in the time left.
  The sign-off command's slack and electrical checks, and the metal
  level's frozen check, pass on them when run alone (section 6).
- ``make model``, ``make model-faults`` and ``make model-margins`` fail
  on this machine by time-outs (section 7).
- No release run has been made of the mended tops.
- The burst top's worst hold end, the scan hop into
  ``u_cfg_regs.burst_gap_q[0]``, reads +0.6 ps at SS in the flow's final
  stage and in flat timing (section 7).
- The record input flops end 2.4 ps after the top's register mean at SS
  and 6.7 ps after it at FF in both mended tops, where the branch is tuned
  at global route to lead it by 5 ps (section 5).
- In the mended base the slices' registers sit 13.5 ps after the top's
  own register mean at SS (release 1.1: 4.9 ps).
- A master that keeps ``cfg_req`` high through a reset must hold it until
  ``cfg_ack`` rises again; the front end does not guard against a master
  that drops it earlier (the model's ``keep_drop`` run).
