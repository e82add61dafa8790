.. ----------------------------------------------------------------------------
.. README.rst  Burst revision patch and its checks
.. ----------------------------------------------------------------------------

==========================
Burst revision patch
==========================

1. Design
=========

The burst revision adds BURST_GAP_NS and the three burst fields of the flow
word and the feature vector, as the Tondela-FSE specification, section 12,
defines them. It is a patch on a copy of the base sources. The base RTL,
testbenches, model and design descriptions stay as they are, so the base
database is rebuilt unchanged.

The patch changes the files in the next table.

======================  ========================================================
File                    Change
======================  ========================================================
rtl/fse_pkg.sv          word width held by the pipeline (369 bits), threshold
                        width (30 bits)
rtl/fse_cfg_regs.sv     BURST_GAP_NS register and read-back, ``ctl_`` address 1
                        write with bits 31:30 zero, ID 0x46534502
rtl/fse_slice_regs.sv   slice copy of BURST_GAP_NS, reset to 0
rtl/fse_slice.sv        threshold to every bank
rtl/fse_bank.sv         R, F, U and W widened to 369 bits, sign of each time
                        difference registered in R and selected in F beside
                        the gap, burst fields in the drain vector
rtl/fse_bank_update.sv  threshold compare, run tests, burst count, current run
                        and longest run in U
model/fse_model.sv      join test on the difference modulo 2^32, run update,
                        BURST_GAP_NS and ID in the register model
tb/fse_scoreboard.sv    threshold history and replay of the burst fields
tb/fse_slice_tb.sv      ``burst`` run, thresholds in the other runs
tb/fse_tb.sv            thresholds in the workload, random_rate, same_flow and
                        long_flow runs, the ID
tb/fse_xcheck_tb.sv     the ID
designs/                fse_slice_burst.json and fse_top_burst.json
======================  ========================================================

The slice and top pins are those of the base. The base's register file
already broadcasts a write of address 0x06 on ``ctl_`` address 1, which
every base slice ignores. In the base that write carries bits 31:30 of the
data, and in the burst revision it carries them as zero, as a TIMEOUT_NS
write does.

2. Applying
===========

From the repository root, ``eco/burst/apply.sh build/burst/src`` copies
rtl/, tb/, model/, designs/ and tests/ into build/burst/src and applies
burst.patch with ``patch -p1``, without fuzz and without reject files. A
hunk that does not apply exactly stops the script with a non-zero exit, so a
base that has moved is noticed there. The script replaces only a folder that
it made itself.

The burst design descriptions name their files under build/burst/src. For a
copy made elsewhere the script rewrites them to the copy, and the sign-off
configurations take the folder as ``-D burst_src=FOLDER``. The sign-off
configurations are signoff/fse_slice_burst.toml and signoff/fse_top_burst.toml.
Each has a [frozen] table whose start is the base level's final DEF and which
keeps the pins, their order and the outline.

3. Testbench
============

Every vector of both benches is checked against the reference model, burst
fields included. The scoreboard keeps the BURST_GAP_NS values written since
the last core reset. A record may take any value from the one that had
reached the slices when it was sent to the last one written before the bench
next saw the banks idle, and the replay only moves forward through that
history, since records of one flow pass U in order. Outside a write in
traffic this leaves each record exactly one value. Runs without exact
records (random_rate) check the rules that hold in any order: runs of at
least 1, a current run no longer than the longest, a burst count of 0
exactly when the longest run is 1, and no more bursts than half the records.

The slice bench's ``burst`` run covers the cases in the next table. Each case
also compares the burst fields with values worked out by hand, so that an
error shared by the model and the RTL still fails.

=======================================  =============================================================
Case                                     Records
=======================================  =============================================================
gaps at the threshold and either side    gaps of 99, 100, 99, 101 and 99 ns at 100 ns, then a repeated
                                         timestamp (joins), an older one (starts a new run) and an
                                         end of flow, with one, two and three flows of one bank
                                         (forwarded from U, from W and from the SRAM), at spacings of
                                         0, 2 and 4 cycles
idle of 2^31 ns or more                  idle times of 2^31, 2^31 + 50 and 2^32 - 1 ns, which never
                                         join, and of 2^32 + 60 ns, which joins as 60 ns would, each
                                         after a gap of 10 ns, at 100 ns and at the same flow counts
                                         and spacings
threshold from 100 to 0 ns               a flow with records after the write (current run back to 1,
                                         count and longest run kept) and one with none (vector as
                                         built before)
threshold 0                              the same gaps as at the threshold, which never join
threshold 2^30 - 1                       gaps of 2^30 - 2, 2^30 - 1, 2^30 and 2^31 - 1, and a
                                         difference of 2^31, which does not join
coalesced writes                         20 records of one flow in consecutive slots, ended by an
                                         end of flow or a flush
first record, end of flow, flush         one-record flow, the flow after an end of flow, a run cut
                                         by a flush and the records after it
sweep between records of a run           a miss, a timeout hit and a flush, each at offsets of -8
                                         to 8 cycles from two records of a run
threshold write in traffic               four flows at 50 ns gaps while the threshold goes from 40 to
                                         60 and back to 40 ns
saturation                               300-record runs (both runs at 255), and 4,100 runs of two
                                         records (burst count at 4,095)
=======================================  =============================================================

The slice bench's workload and pipeline runs set a threshold too. The top
bench already has twelve runs, the most that the sign-off command takes, so
its burst cases are in existing runs. The workload sets BURST_GAP_NS to
95 ns, near each flow's gap in the rotation, so runs both grow and break,
and it fails if no vector holds a burst. same_flow writes the threshold from
10 to 25 ns while two ports send flows with 21 and 10 ns gaps. long_flow
runs at a threshold of 100 us, so the current run saturates at the top too.
registers checks the read-back of BURST_GAP_NS and the ID, and random_rate
runs at 1 us.

4. Model check
==============

The bank pipeline model was not extended, and its check holds for the burst
fields as they stand. The run fields are part of the word that F selects
from U, W or the SRAM data and that W writes back, through the same
registered matches and the same write skip as every other field, and
neither the select nor the skip depends on them. The sign that U needs
beside the gap is taken from the same three differences as the gap and
selected by the same matches, whose source the model checks through the
gap. A forwarding or write-skip fault that reached the run fields would
therefore also reach the packet count, the last timestamp or the gap, which
the model follows. What the model leaves out, the threshold compare and the
update itself, the testbench covers, with each source's sign in the idle
case.

5. Results
==========

The runs below were made on a copy applied by apply.sh, in a build folder
outside the checkout, with the simulator at seed 1 and four threads. The
table gives each run's last lines.

=========================================  ======================================================================
Run                                        Result
=========================================  ======================================================================
slice burst                                9,945 records, 123 vectors, 0 errors, 32,466 cycles, BENCH PASS
slice workload                             3,000 records, 921 vectors, 0 errors, 1.0003 records a cycle, BENCH PASS
slice pipeline                             18,118 records, 213 vectors, 0 errors, BENCH PASS
slice model_cases                          472 records, 208 vectors, 0 errors, BENCH PASS
top workload (BURST_GAP_NS 95 ns)          records_per_cycle 4.0000, 1,075 of 1,344 vectors hold a burst, BENCH PASS
top random_rate                            random_records_per_cycle 3.5655, BENCH PASS
top, the ten other runs                    0 errors each, BENCH PASS
four-state check after reset               2,710 cycles, 190 vectors, 0 errors, BENCH PASS
long_flow with the SRAM preload            3,400 records, 0 errors, BENCH PASS
=========================================  ======================================================================

The sign-off command ran on the same copy with ``--only lock,design,bench``
and ``-D burst_src`` set to it, and gave the verdicts below. Its bench
check builds its own simulation of the benches.

=================================  ==============================================================
Configuration                      Verdict
=================================  ==============================================================
fse_slice_burst                    lock, design and bench (7 of 7 items) PASS, SIGNOFF PARTIAL
fse_top_burst                      lock, design and bench (16 of 16 items) PASS, SIGNOFF PARTIAL,
                                   bench_records_per_cycle 4
=================================  ==============================================================

The base benches, the four-state check and the SRAM-preload run were run
unchanged on a copy of the base in the same way and all pass. The base
sign-off configurations were not rerun.

Each check of the burst fields was seen to fail on a planted fault. The
next table lists the faults and the first message of the run that failed.

=============================================  ===============  ==========================================================
Fault                                          Run              First message
=============================================  ===============  ==========================================================
gap at the threshold joins                     slice burst      burst exp 0302004 got 0402003
sign ignored, so a difference of 2^31 or       slice burst      burst exp 0302004 got 0505003
more joins
U source takes the sign of the W source        slice burst      burst exp 0302004 got 0001000
W source takes the sign of the U source        slice burst      burst exp 0302004 got 0201003
SRAM source's sign stuck at 0                  slice burst      burst exp 0302004 got 0505003
burst counted at every joining record          slice burst      burst exp 0302004 got 0302005
current run wraps past 255                     slice burst      burst exp ffff001 got 2c2c002
burst count wraps past 4,095                   slice burst      burst exp 0202fff got 0202005
longest run misses a run's second record       slice burst      burst exp 0202003 got 0102003
threshold of 0 clears the burst count          slice burst      burst exp 0301001 got 0301000
slice threshold stuck at 100 ns                slice burst      burst exp 0301001 got 0505001
RTL and model both join on the gap taken as 0  slice burst      burst count 3, current run 5, longest run 5, expected 4,
                                                                2 and 3
RTL and model both count at three records      slice burst      burst count 1, current run 2, longest run 3, expected 4,
                                                                2 and 3
threshold sent to the slices plus 1            top same_flow    burst exp 0101000 got 0404001
slice keeps only the first threshold write     top same_flow    burst exp 0404001 got 0101000
burst counted at every joining record          top random_rate  4 packets with burst count 3, current run 4
ID of the base                                 top registers    read of 00 returned 46534501, expected 46534502
BURST_GAP_NS reads 0                           top registers    write of ffffffff to 06 returned 00000000
=============================================  ===============  ==========================================================

6. Layout
=========

``make burst-flow`` applies the patch to build/burst/src and lays both burst
levels out in build/burst/, after the base levels. ``make burst-slice``
places the burst slice anew in the base's floorplan, with the base slice's
pins copied from its final DEF (runs record 018). ``make burst-top`` takes
the base's routed top and brings in the cones of the registers that the
revised synthesis changed (burst.mk, flow/eco_cones.py and
flow/function_eco.tcl), routes the touched nets again, and then runs the
flow's eco stage, final stage, views and GDS around the burst slices' views
(runs record 019). ``make own-checks-burst`` runs the own checks on the
burst levels, and ``make signoff`` signs off all four levels.

7. Open
=======

- In the top bench a threshold write in traffic is checked by the replay's
  window, not at an exact cycle, because the bench does not see when a
  record passes U.
- The equivalence check of the burst top's final netlist gives no answer
  (runs record 019).
