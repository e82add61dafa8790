.. ----------------------------------------------------------------------------
.. README.rst  Metal change of the base top and its checks
.. ----------------------------------------------------------------------------

==========================
Base top metal change
==========================

1. Design
=========

The metal change adds STATUS.VECTOR_FULL (bit 3) to the base top and moves
its ID from 0x46534501 to 0x46534511. The bit reads 1 from the first cycle
in which VECTOR_LEVEL is 256 until a write to STATUS with bit 3 at 1 or a
core reset clears it. The rules are given in the Tondela-FSE specification,
section 3.5, and in the Tondela-FSE interface, sections 4.2, 4.3 and 5. The
burst revision does not take the change and keeps its ID of 0x46534502.

The change is a patch on a copy of the base sources, so the base RTL,
testbenches, model and design descriptions stay as they are and the base
database is rebuilt unchanged. The patch changes the files in the next
table.

============================  =====================================================
File                          Change
============================  =====================================================
rtl/fse_cfg_regs.sv           flag register ``vector_full_q``, STATUS bit 3, ID
                              0x46534511
model/fse_model.sv            ID of the metal change, STATUS bit 3 and the flag in
                              the register model
tb/fse_tb.sv                  VECTOR_FULL cases in the registers run, the ID in
                              reset_cfg_cycles
tb/fse_xcheck_tb.sv           the ID
designs/fse_top_metal.json    the base top's description with its files under
                              build/metal/src
============================  =====================================================

The register file holds one new register, in the core's reset like the
other registers. Its next state is

``vector_level[8] || (vector_full_q && !(write_strobe && addr_q == ADDR_STATUS && wdata_q[3]))``

and STATUS bit 3 reads ``vector_full_q || vector_level[8]``. The flag loads
one edge after the level first reaches 256, and the level's bit 8 makes the
bit visible in that first cycle. A clearing write whose strobe meets a
cycle at 256 leaves the flag set, since the level term wins. The ports of
the top are those of the base.

2. Applying
===========

From the repository root, ``eco/metal/apply.sh build/metal/src`` copies
rtl/, tb/, model/, designs/ and tests/ into build/metal/src and applies
metal.patch with ``patch -p1``, without fuzz and without reject files. A hunk
that does not apply exactly stops the script with a non-zero exit, so a base
that has moved is noticed there. The script replaces only a folder that it
made itself, which it marks with a .metal_copy file.

The metal design description names its files under build/metal/src. For a
copy made elsewhere the script rewrites it to the copy, and the sign-off
configuration signoff/fse_top_metal.toml takes the folder as
``-D metal_src=FOLDER``.

The patch is made with ``diff -ruN`` between a copy of the base sources and
the changed copy, with the time stamps left out of the file headers.

3. Testbench
============

The top bench already has twelve runs, the most that the sign-off command
takes, so the VECTOR_FULL cases are in the registers run, after the sweep
order check. Sweeps are turned off for them, the export is held off with
``axis_tready`` low, and the bench sets the vector buffer's level with
end-of-flow records of new flows, each of which adds one vector, and by
letting whole vectors out, three beats at a time. Outside the falling
sweep and the ``cfg_rst_n`` sweep, whose outcomes the table below gives,
every STATUS access in these cases is checked against the register model's
flag. The run prints
``FIGURE vector_full_cases N`` with N the number of cases that passed, and
the sign-off goal asks for at least 12.

The bench sees the level only through STATUS, so the cases at the level's
step are swept. An access is timed against an event on ``clk`` (a record
that takes the level from 255 to 256, or the export letting two vectors out
of a full buffer), and the bench counts the ``clk`` rises from the event to
the rise that first samples the request. The record is sent on a rise that
is a multiple of 16, so that the banks' slots meet it alike every time. The
sweep moves the access until two neighbouring offsets straddle the step.
The access at the higher offset of a rising pair then returns the first
cycle at 256, and at a falling pair the write's strobe met the last cycle
at 256.

The cases are listed in the next table.

==============================================  ==============================================================
Case                                            Check
==============================================  ==============================================================
ID of the metal change                          ID reads 0x46534511
set by a full buffer                            bit 3 clear at level 0 after reset, set at 256 after 256
                                                records with the export held
held after the buffer drains                    bit 3 set once the export has emptied the buffer
kept by reads                                   three more reads return it set
kept by writes of 0 to bit 3                    writes of 0x00000000 and 0xFFFFFFF7 to STATUS return the
                                                STATUS read before them, and so does a read after them
kept by writes to other registers               all-ones writes to ID, BURST_GAP_NS, NOW and the unmapped
                                                0x12, 0x82 and 0xFF, and writes of CONTROL and
                                                SWEEP_INTERVAL with bit 3 at 1, leave it set
cleared by a write of 1                         a write of 0x8 at level 0 returns bit 3 clear, and a read
                                                after it too
set again by a refill                           a refill to 256 sets it again, and it stays set at 255
kept by a clearing write while full             a write of 0x8 at 256 with the export held returns it set,
                                                and it is still set once a vector has left
read in the first cycle at 256                  reads swept over the record that takes the level to 256,
                                                flag clear before. Bit 3 equals (level = 256) on every
                                                read, and two neighbouring offsets straddle the step
clearing write in the first cycle at 256        the same with a write of 0x8
clearing write in the last cycle at 256         writes of 0x8 swept over the export letting two vectors
                                                out, flag set before. The write returns bit 3 set and a
                                                later read finds it set exactly when the access one
                                                offset earlier returned 256
kept by ``cfg_rst_n`` alone                     a ``cfg_rst_n`` pulse with the flag set at 255 leaves it
``cfg_rst_n`` in each cycle of a clearing       ``cfg_rst_n`` asserted 0.25 to 43.15 ns after ``cfg_req``
write                                           rises, in steps of 1.1 ns. The flag must stay set if no
                                                ``cfg_clk`` edge sampled the request, and must be clear
                                                if ``cfg_ack`` was seen. Either is allowed in between,
                                                and a set flag is then cleared by a repeated write
cleared by ``rst_n``                            a core reset with the flag set at 255 leaves STATUS
                                                0x00000001
==============================================  ==============================================================

reset_cfg_cycles reads the ID of the metal change after each reset, and the
four-state check reads it once.

4. Results
==========

The runs below were made on a copy applied by apply.sh to the sources of
release 1.1 (commit 3f39b5b), before the register port's front end was
changed, in a build folder outside the checkout, with the simulator at
seed 1 and four threads. The table gives each run's last lines. The
sign-off run of the level on this tree's base is in runs record 032.

=====================================  ======================================================================
Run                                    Result
=====================================  ======================================================================
registers                              vector_full_cases 15, 896 records, 447 vectors, 0 errors, 75,308
                                       cycles, BENCH PASS
workload                               records_per_cycle 4.0000, 42,474 records, 0 errors, BENCH PASS
random_rate                            random_records_per_cycle 3.5390, 0 errors, BENCH PASS
the nine other runs                    0 errors each, BENCH PASS
four-state check after reset           2,710 cycles, 190 vectors, 0 errors, BENCH PASS
long_flow with the SRAM preload        3,400 records, 0 errors, BENCH PASS
=====================================  ======================================================================

The base gives random_records_per_cycle 3.5798 in the same run. The bench's
new process for counting ``clk`` rises changes the simulator's random
sequence, and with that process taken out the patched bench gives 3.5798
again.

The sweeps in the registers run found their steps as the next table shows.

=========================================  =====  ============  ==========================
Sweep                                      Tries  Offsets       Step
=========================================  =====  ============  ==========================
read as the level rises                    8      14 to 21      255 at 17, 256 at 18
clearing write as the level rises          9      15 to 24      255 at 17, 256 at 18
clearing write as the level falls          5      -1 to 3       kept at -1 and 0, cleared
                                                                at 1
=========================================  =====  ============  ==========================

Of the 40 steps of ``cfg_rst_n`` over a clearing write, 2 came before the
request was sampled and kept the flag, and the other 38 cleared it, 25 of
them after the acknowledge.

The sign-off command ran on the same copy with
``--only lock,design,bench,coverage,mutants`` and ``-D metal_src`` set to it,
and gave the verdicts below. Its bench check builds its own simulation of the
benches, and its twelve runs took 11.6 s of simulation in all.

==========  ===============  ===========================================================
Check       Verdict          Figures
==========  ===============  ===========================================================
lock        2 of 2 PASS
design      14 of 14 PASS    12 runs, nothing reached inside the design
bench       16 of 16 PASS    bench_records_per_cycle 4, bench_vector_full_cases 15,
                             bench_random_records_per_cycle 3.5507
coverage    3 of 3 PASS      lines 100 % (755 of 755), branches 99.3 % (294 of 296)
mutants     2 of 2 PASS      all 93.3 % (28 of 30, 1 proved equivalent), control 95 %
                             (19 of 20)
==========  ===============  ===========================================================

The run ended SIGNOFF PARTIAL, as every check of the layout was left out.
The two branches not covered are the byte count's saturation in U, which
only the SRAM preload reaches. The mutant sample held no mutant of the new
flag, whose logic the planted faults below cover instead. Its three
survivors are in base logic that the patch does not touch: ``port_rst_n``
stuck at 1 in the front end's ``rise``, the byte count's saturation
condition in U, and ``!sweep_first`` stuck at 1 in the bank's ``a_eof_q``.

The twelve base runs, the four-state check and the SRAM-preload run were
run unchanged on an unpatched copy of the base in the same way and all
pass. The base sign-off configurations were not rerun.

Each new check was seen to fail on a fault planted in a scratch copy of
the patched sources. The next table lists the faults and the first message
of the registers run.

============================================  ==========================================================
Fault                                         First message
============================================  ==========================================================
bit 3 reads the flag without the level's      sweep 0: offset 18 returned STATUS 00010003
bit 8
clearing write ignores the level at 256       sweep 2: offset 0 returned level 255 and bit 3 0, then read
                                              0, expected 1
any write to STATUS clears the flag           write of 0: write of 00000000 to STATUS returned 00000003,
                                              VECTOR_FULL expected 1
``cfg_rst_n`` clears the flag                 after cfg_rst_n: STATUS 0000ff03, VECTOR_FULL expected 1
ID of the base before the change              read of 00 returned 46534501, expected 46534511
============================================  ==========================================================

5. Layout
=========

The change is made in metal on the base top's routed database, with the
spare cells that the base placed (runs record 025). ``make metal-flow``
applies the patch to build/metal/src, synthesizes the patched top as the
level's reference netlist, and runs ``flow/metal_eco.tcl`` as the level's
eco stage on the base top's final database. The flow's final stage, views
and GDS follow, with no repair, fill or hold step after the edit. The
level is ``fse_top_metal`` (``make handoff LEVEL=fse_top_metal``), built in
build/metal/fse_top beside the base slices.

The logic change is the edit list ``edits.txt``: one line a spare cell,
with the signal on each of its pins, and lines that move a register's pin
or a net's driver onto a new net. It was written from the patched RTL, and
the equivalence checks prove the final netlist against the patched RTL's
synthesis. The script finds each register, net and buffer-tree branch that
the list names, and takes for each cell the free spare of its master
nearest to what the cell connects to. The list names three existing nets
as synthesis of this tree's base names them; ``edits_release_1_1.txt``
names them as synthesis of release 1.1's base did, and is the list that
``make metal-flow`` applies at commit 3f39b5b (the build and CI here do
not read it). The next table gives the cells.

==============  =========  ==================================================
Role            Master     Function
==============  =========  ==================================================
vector_full     DFFHQNx1   the flag, clocked from the leaf of ``busy_q``
clear_sel_n     NAND2x1    write strobe and STATUS address
clear           NOR2x1     clearing write: with ``wdata_q[3]``
keep, keep_n    NOR2x1,    flag set and no clearing write
                INVx1
next            AOI21x1    next state: level bit 8 or keep, and no core
                           reset
scan_en_n,      INVx1,     non-inverting scan mux selected by ``scan_en``,
mux_scan_n,     3 NAND2x1  from ``busy_q``'s output
mux_next_n,
mux
full_or_level   NAND2x1    flag or level bit 8
status3_n,      AOI21x1,   STATUS bit 3 ORed into the read data of bit 3,
status3         INVx1      which now drives the register's old D net
read4_n, read4  INVx1,     ``addr_q`` is ID ORed into the read data of bit 4
                NAND2x1
==============  =========  ==================================================

The flag joins chain 32 between ``busy_q`` and ``perform_q``, whose scan
input moves onto the flag's output. The edit writes the changed chain list,
which the floorplan check and the scan shift simulation follow through the
mux. ``make metal-scan-fault`` swaps the mux's select pins and sees both
fail.

Only the nets that the edit touches are routed again: on this tree's
base, 15 new nets, the 12 existing nets that gain or lose a pin, and the
tie nets of the three islands used. The new nets run on M1 to M3. The
existing nets keep their wires, and the router joins the new pins where
those wires run and trims what reached a lost pin, so the masks M1 to M6
and V1 to V5 differ from the base top (``make metal-gds-compare``). Runs
record 030 gives the spares and the routing on this tree's base and runs
record 032 its sign-off run, and runs record 029 those of release 1.1's
base with the timing through every used spare.

6. Open
=======

- The sweeps rely on the design taking a record, and letting vectors out,
  in the same number of ``clk`` cycles each time from the same state. The
  bench fails if one offset returns two different levels, which has not
  happened, but a change that made the latency vary could stop the sweep
  from finding its step (a failure, not a silent pass).
- The outcome of a clearing write cut off by ``cfg_rst_n`` after its request
  was sampled and before ``cfg_ack`` was seen is left free, as the
  specification allows. The RTL performs it in every such step.
