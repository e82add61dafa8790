# Tondela-FSE

Tondela-FSE is the per-flow size and inter-arrival statistics engine of an
8x400GbE monitoring appliance. It takes eight streams of 64-bit flow records
from the upstream flow lookup, keeps packet and byte counts, size and gap
minima and maxima and 8-bin log2 histograms for up to 4,096 flows in 48
SRAMs, and exports a 384-bit feature vector for each flow that ends or times
out on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.35 GHz as four
hardened slice partitions (`fse_slice`) under a top level (`fse_top`), with
51 `fakeram_256x128` SRAMs in all.

![Routed top level](doc/img/fse_top.png)

The picture shows the routed top level that this tree builds, from the
record run of runs record 030, drawn by `make pictures LEVEL=fse_top
PICTURE_STAGES=final PICTURE_WIDTH=1200`: the four slices in a row along
the north edge with 11.988 um channels, and the spine below them with the
record pins on the west edge, the distributor and links, and the vector
buffer's three SRAMs at the east end beside the AXI4-Stream pins. The
magenta boxes are the spare cell islands. The supply straps are left out
of the drawing. `doc/img/fse_slice.png` shows the slice the same way.
Release 1.1's top is drawn in the same file at commit 3f39b5b.

## Register port mend

This tree differs from release 1.1, and from release 1.2's change, in the
register port's front end, which every top shares. It mends two faults
that those databases keep:

- A master that kept `cfg_req` high through `cfg_rst_n` (alone or with
  `rst_n`) and had put other lines on the pins once `cfg_ack` rose, as the
  interface allows, had those lines taken as a new access after the
  reset: a read of ID followed on the lines by a write of TIMEOUT_NS
  wrote TIMEOUT_NS. The rise of `cfg_req` is now taken from a register
  of `cfg_req` that no reset clears, so a request held through a reset
  is performed again with its own access.
- `cfg_ack` fell between `cfg_clk` edges when either reset asserted. It
  is now the acknowledge register itself and changes only at a `cfg_clk`
  rising edge.

The interface (section 5) and the specification (section 3.5) give the
mended behaviour, and the model checks (`make model`) cover a master that
changes its lines once `cfg_ack` has risen. The top bench's resets run
fails on the old front end and passes on the new one in all three tops.
The slices are unchanged and rebuild release 1.1's final DEFs byte for
byte; the base, burst and metal tops are new layouts of the changed RTL,
made by the same flow, with the metal edit list naming the mended base's
nets.

**The mended base, burst and metal tops and both slices are signed off
in record runs on one build; no release run has been made of them.**
On a clean checkout of commit ead4bb6 with `build/` empty, `make signoff
THREADS=8` ran on 2026-12-27 with `--record`: fse_slice (28 checks
passed), fse_slice_burst (29) and fse_top (29) gave SIGNOFF PASS. The
base top's run took 4 h 20 min on this machine, so the run's two last
steps, the burst and metal tops' runs one after the other, did not fit
in the time left and were taken out before they started; the own checks
of all three builds ran beside the base top's run instead, and passed.
Runs record 030 gives each run's lines and times. The burst top's run
was then made alone on the same build, `make signoff-fse_top_burst
THREADS=8` with `--record`, and gave SIGNOFF PASS with 30 checks passed
in 4 h 27 min (runs record 031), and the metal top's run, `make
signoff-fse_top_metal THREADS=8` with `--record`, gave SIGNOFF PASS with
30 checks passed in 2 h 46 min (runs record 032). `runs/signoff/` holds
the record runs' excerpts of all five levels.

The next table gives the targets against the record runs' figures,
beside release 1.1's base top. Figures marked as an own check come from
the record run's own checks and those marked as the final stage from the
flow's final report; the others are the sign-off command's, from the
record runs of runs records 030 to 032.

| Target | Specification | fse_top, release 1.1 | fse_top | fse_top_burst | fse_top_metal |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | release PASS, 30 checks | PASS, 29 checks (`--record`) | PASS, 30 checks (`--record`) | PASS, 30 checks (`--record`) |
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +11.4 ps | +10.1 ps | +11.5 ps | +10.1 ps |
| Hold | slack >= 0 | +0.9 ps | +5.4 ps | +3.9 ps | +5.4 ps |
| Records a cycle, workload run | >= 4.0 | 4.0 (bench) | 4.0 (bench) | 4.0 (bench) | 4.0 (bench) |
| Static IR drop a rail | 2.2% top | 1.041% | 1.040% | 1.046% | 1.040% |
| Power, full-load traffic | | 534.0 mW | 534.3 mW | 537.1 mW | 534.3 mW |
| SLVT share of cells | <= 35% | 13.7% (own check) | 11.7% (own check) | 11.5% (own check) | 11.7% (own check) |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | 90% | 100% and 99.3% | 100% and 99.3% | 100% and 99.3% | 100% and 99.3% |
| Mutants caught | 85% and 70% | 93.3% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% |
| VECTOR_FULL cases of the registers run (goal) | >= 12 | n/a | n/a | n/a | 15 |
| Cells changed, nets rerouted by the metal edit (goal) | 0, and at most 31 | n/a | n/a | n/a | 0 and 30 |
| Equivalence of the final netlist | proven | pass (own check) | pass (own check) | pass (own check) | pass, against the patched RTL's synthesis (own check) |
| Flat timing across the levels | slack >= 0 | +10.4 ps setup, +3.4 ps hold (own check) | +7.8 ps setup, +5.7 ps hold (own check) | +8.0 ps setup, +0.6 ps hold (own check) | +7.8 ps setup, +5.7 ps hold (own check) |
| Spare cells | an island within 40 um of every cell (section 9.3) | 106 islands, 1,378 cells, 33.1 um | 112 islands, 1,456 cells, 32.8 um | as the base | 1,441 free and 15 used |
| Routed standard cells of the top | | 48,604 | 48,344 | 48,840 | 48,344 |

![Used spares and rerouted nets of the metal top](doc/img/fse_top_metal.png)

The picture shows the register file's corner of the metal level on the
mended base, drawn by `make metal-picture PICTURE_WIDTH=900` from the
record run: the cells' outlines, the wires of the 30 nets that the edit
routed again and nothing else, and the 15 used spares as olive boxes.
The edit took its spares from islands `spare_cfg_regs_0`, `_1` and `_4`,
whose farthest load is 44.1 um away (`read4`), and rewired 11 masks, M1
to M6 and V1 to V5 (`make metal-gds-compare`); V6 and every layer above
it are the base's (runs record 030, section 8).

For a chip built from release 1.1: a master that keeps `cfg_req` high
through `cfg_rst_n` must keep `cfg_write`, `cfg_addr` and `cfg_wdata` as
they were when it raised `cfg_req` until `cfg_ack` rises again, and a
master that samples `cfg_ack` without a synchronizer must assert either
reset only while `cfg_ack` is low.

Open items of this tree:

- No release run has been made of the mended tops. On the machine of
  runs records 030 to 032 the three tops' runs took 4 h 20 min, 4 h 27
  min and 2 h 46 min, and two top runs do not fit side by side in its
  memory, so a release run, with the tops' runs one after the other,
  takes about 12 hours there.
- The burst top's worst hold end, a scan hop into the burst revision's
  register `u_cfg_regs.burst_gap_q[0]`, reads +0.6 ps at SS in the flow's
  final stage and in flat timing (release 1.1's burst top: +5.1 ps); the
  sign-off command, which times the top against the slices' views, reads
  +3.9 ps for it.
- `make model-faults` fails on the machine of runs records 030 and 031 at
  `bank_v4`, over its five-minute limit even at THREADS=12 with nothing
  else running; run outside `make` with a longer limit, every faulty
  rule failed with its own message, in up to 504 s (`handshake_v4`).
  `make model` and `make model-margins` pass there at THREADS=12 with
  nothing else running (up to 232 s a run), and failed at THREADS=4
  beside a sign-off run (model check notes, section 2.3).
- A master that keeps `cfg_req` high through a reset must hold it until
  `cfg_ack` rises again: if it drops `cfg_req` while the access is
  performed again, the late `cfg_ack` can arrive after its next access has
  started. The model's `keep_drop` run shows it. The interface states it
  as a rule for the master (section 5); the front end does not guard
  against it.
- The record input flops' branch is tuned at global route to lead the
  top's register mean by 5 ps at SS, and the last repair moves that mean:
  the flops end 2.4 ps after it at SS in both mended tops. The record
  inputs' setup and hold are met at the base top's sign-off and in the
  flat timing of all three tops.
- In the mended base the slices' registers sit 13.5 ps after the top's own
  register mean at SS (4.9 ps in release 1.1).
- The integration notes give the clock figures of both release 1.1 and
  this tree, since chip integration needs the ones of the database that
  it takes.
- Release 1.1's other open items stand, except its worst hold end: the
  vector buffer's SRAM input is no longer the worst, and the mended base's
  worst hold at sign-off is +5.4 ps.

## Release 1.2

Release 1.2 makes the first late change of the base revision in metal
only, with the spare cells that release 1.1 placed. STATUS bit 3,
VECTOR_FULL, reads 1 from the first cycle in which VECTOR_LEVEL is 256
until a write of 1 to it or a core reset, and ID reads 0x46534511, the
metal revision in bits 7:4. The burst revision does not take the change
and keeps 0x46534502; the base before it read 0x46534501
(`doc/interface.rst`, sections 4.2 and 4.3). The new level is
`fse_top_metal`: the base top's routed database changed by
`flow/metal_eco.tcl` from the edit list in `eco/metal/`, beside the base
slices, with the base top's limits. The frozen RTL, the base flow and the
burst revision are unchanged, and the four release 1.1 levels rebuild
their final DEFs byte for byte (runs record 029).

The picture of the change on release 1.1's base, drawn by `make
metal-picture PICTURE_WIDTH=900` from the working build of runs record
029, is `doc/img/fse_top_metal.png` at commit 3f39b5b: the 31 nets that
the edit routed again and the 15 used spares. The picture in the
section "Register port mend" shows the same change on the mended base.

**Release 1.2 is not released.** The working build of the metal
level, made from commit 34c1324, gave SIGNOFF PASS at `fse_top_metal`
with 30 checks passed (runs record 029), and its own checks passed, but
no release run (`make signoff RELEASE=1` on a clean checkout with all
five levels) has been made. The change as described in this section is
made on release 1.1's base and runs at commit 3f39b5b, whose metal edit
list names the nets of release 1.1's synthesis; that base keeps the
register port's two faults (section "Register port mend" above). This
tree makes the same change on the mended base.

The next table gives the targets against the measured figures of
`fse_top_metal` in the working build's sign-off run, beside `fse_top` in
release 1.1's release run.

| Target | Specification | fse_top (release 1.1) | fse_top_metal (working build) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | release PASS, 30 checks | PASS, 30 checks (working build, `--record`) |
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +11.4 ps | +12.1 ps |
| Hold at FF | slack >= 0 | +0.9 ps | +0.9 ps, the same end as fse_top |
| Records a cycle, workload run | >= 4.0 | 4.0 (bench) | 4.0 (bench) |
| VECTOR_FULL cases of the registers run (goal) | >= 12 | n/a | 15 |
| Cells added, removed, resized, moved (goal) | 0 | n/a | 0, 0, 0, 0 |
| Nets rerouted (goal) | the 31 that the edit touches | n/a | 31 |
| Static IR drop a rail | 2.2% top | 1.041% | 1.041% |
| Power, full-load traffic | | 534.0 mW | 534.0 mW |
| SLVT share of cells | <= 35% | 13.7% (own check) | 13.7% (own check) |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | 90% | 100% and 99.3% | 100% and 99.3% |
| Mutants caught | 85% and 70% | 93.3% and 95.0% | 93.3% and 95.0% |
| Equivalence of the final netlist | proven | pass (own check) | pass, against the patched RTL's synthesis (own check) |
| Flat timing across the levels | slack >= 0 | +10.4 ps setup, +3.4 ps hold (own check) | +10.4 ps setup, +3.4 ps hold (own check) |
| Scan | every flop on a chain | pass | pass, the flag behind a spare-gate mux (own check) |

The used spares come from the four islands of the register file. The
next table gives each cell's role, place and farthest load.

| Cell | Role | Place (um) | Farthest load |
|---|---|---|---|
| spare_cfg_regs_2_dffhqnx1_0 | VECTOR_FULL flag | 264.708, 95.580 | 28.8 um |
| spare_cfg_regs_2_nand2x1_1 | write strobe and STATUS address | 262.008, 95.580 | 0.6 um |
| spare_cfg_regs_2_nor2x1_1 | clearing write | 262.656, 95.580 | 0.3 um |
| spare_cfg_regs_2_nor2x1_0, spare_cfg_regs_2_invx1_1 | flag kept | 262.332 and 261.522, 95.580 | 0.9 and 1.6 um |
| spare_cfg_regs_2_aoi21x1_0 | next state, with the core reset | 262.980, 95.580 | 23.9 um |
| spare_cfg_regs_1_invx1_1, spare_cfg_regs_2_nand2x1_0, spare_cfg_regs_1_nand2x1_1, spare_cfg_regs_1_nand2x1_0 | scan mux selected by `scan_en` | 244.620, 261.684, 245.106 and 244.782; 101.520, 95.580, 101.520 and 101.520 | 0.6, 22.8, 0.3 and 26.2 um |
| spare_cfg_regs_4_nand2x1_1 | flag or level bit 8 | 258.930, 118.260 | 29.5 um |
| spare_cfg_regs_1_aoi21x1_0, spare_cfg_regs_2_invx1_0 | STATUS bit 3 of the read data | 246.078, 101.520 and 261.360, 95.580 | 21.1 and 30.3 um |
| spare_cfg_regs_0_invx1_0, spare_cfg_regs_0_nand2x1_0 | ID bit 4 of the read data | 279.666 and 279.990, 60.210 | 0.4 and 17.0 um |

The flag is clocked from an ungated leaf of the register file's tree, 1.1
ps before the leaf's mean at SS, and joins chain 32 between `busy_q` and
`perform_q`. The edit rerouted only the 31 nets that it touched. The new
nets run on M2 and M3, and the existing nets were joined where their wires
run, so 13 masks differ from the base top: M1 to M7 and V1 to V6
(`make metal-gds-compare`). V7, M8, V8, M9 and every base layer are the
base's. The level's spare list leaves out the 15 used cells and lists them
apart, and the size report counts 1,363 free and 15 used spares at the
top.

`make signoff` now builds all five levels and runs both slices' sign-off
side by side with the three tops' flows, then the tops' sign-off one
after the other, the metal top's last and beside the own checks of all
three builds. The sign-off command's own process holds about 19 GB
through a top's run, and the machine's use peaked at 32.6 GB in the
metal top's run of runs record 029, so two top runs do not fit side by
side in the machine's 47 GB. CI (46 minutes on a clean checkout of
commit 13ebc0e) adds the metal level's lock, design and bench checks, its
flow with the floorplan and scan check, its frozen figures and the
equivalence proof of its final netlist. It leaves out the
metal level's gate simulation, coverage, mutants, layout, timing, power,
IR, DRC and LVS checks and its other own checks, which `make signoff` runs.

Open items of release 1.2:

- The release run with all five levels has not been made. It is expected
  to take five to five and three quarter hours: each top's sign-off run
  takes 90 to 115 minutes, most of it one OpenROAD run at a time, and two
  do not fit side by side (runs record 029).
- The change rewires 13 masks, since the router joins the existing nets
  where their wires run, up to M7 for the vector level's bit 8.
- The sign-off configuration's `[frozen]` table names the layers to hold
  (V7 to M9), since the check holds unchanged every layer that it names;
  the layers that the change rewires are given in its reason.
- The scan mux's select side is static in both sign-off modes and is
  timed only in the layout flow's view, as every scan enable path is.
- Release 1.1's open items stand.

## Release 1.1

Release 1.1 is the database that would go to tapeout. It keeps release
1.0's RTL, outline and pins, and changes the layout of every level of both
revisions: the scan chains are restitched along the clock tree, the slice
has a port stage at its pins, every level has spare cell islands, the burst
top's new registers have a clock branch of their own, and power is read
over the workload's full-load traffic (runs records 022 to 028).

**Release 1.1 is signed off.** `make signoff RELEASE=1 THREADS=8` ran on a
clean checkout of commit 34353d3 with `build/` empty, from 18:23:12 to 22:01:25
UTC (3 hours 38 minutes), with no step by hand: all four levels to GDS in 17
minutes, both slices' sign-off side by side, the two tops' one after the
other, then the own checks of both revisions. Every level gave SIGNOFF
PASS with the release bars, which compare its figures with
`runs/signoff.csv`, and `signoff/pending` was empty. Every own check
passed. The four final DEFs equal those of the working build (runs record
027) byte for byte. Runs record 028 gives each level's sign-off lines and
run time, and `runs/signoff/` holds excerpts of the four reports.

The next table gives the targets against the release run's figures.
Figures marked as an own check come from that run's own checks.

| Target | Specification | fse_slice | fse_top | fse_slice_burst | fse_top_burst |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | release PASS, 29 checks | release PASS, 30 checks | release PASS, 30 checks | release PASS, 31 checks |
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +8.0 ps | +11.4 ps | +26.5 ps | +12.0 ps |
| Hold at FF | slack >= 0 | +8.5 ps | +0.9 ps | +8.6 ps | +1.6 ps |
| Records a cycle, workload run | >= 4.0 | 1.0003 for one slice | 4.0 (bench) | 1.0003 for one slice | 4.0 (bench) |
| Partition utilization | 59% base, near 64% burst | 55.4% | n/a | 58.9% | n/a |
| Die area (goal) | 28,380 to 28,480 um2; top at most 213,000 um2 | 28,422 um2 | 211,635 um2 | 28,422 um2 | 211,635 um2 |
| Static IR drop a rail | 0.8% slice, 2.2% top | 0.515% | 1.041% | 0.451% | 1.046% |
| Power, full-load traffic | | 123.2 mW | 534.0 mW | 123.9 mW | 536.8 mW |
| Bank loop reserve at SS | >= 80 ps in the base | 84.6 ps (own check) | n/a | spent by the burst logic | n/a |
| SLVT share of cells | <= 35% | 10.6% (own check) | 13.7% (own check) | 9.9% (own check) | 13.3% (own check) |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | 90% | 100% and 98.1% | 100% and 99.3% | 100% and 98.3% | 100% and 99.3% |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | 93.3% and 95.0% | 96.7% and 95.0% | 93.3% and 95.0% |
| Equivalence of the final netlist | proven | pass (own check) | pass (own check) | pass (own check) | pass (own check) |
| Channels between slices | at most 12 um | n/a | 11.988 um each | n/a | 11.988 um each |
| Flat timing across the levels | slack >= 0 | n/a | +10.4 ps setup, +3.4 ps hold (own check) | n/a | +10.9 ps setup, +5.1 ps hold (own check) |
| Spare cells | an island within 40 um of every cell (section 9.3) | 20 islands, 260 cells, 29.1 um | 106 islands, 1,378 cells, 33.1 um | as the base | as the base |

The partition utilization of the specification describes release 1.0's
cells: 59.3% in the base and 62.7% in the burst revision. The outline is
the one frozen at base freeze, and release 1.1 takes out the hold cells
that the scan chains needed, about 530 um2 a slice, so the slice reads
55.4% and the burst slice 58.9%. No cell was added to reach a figure, and
the burst slice's sign-off records its utilization instead of holding it
to 62 to 66%.

Power is read over the workload's full-load traffic, so it is higher than
release 1.0's whole-run figures. The block holds 183,360 placed and
198,904 routed standard cells in the base, and 2,418 spare cells.

The next table gives each change against release 1.0, both from layouts
built at THREADS = 8 with `build/` empty (runs records 022 to 027); the
release run rebuilt the same layouts.

| Change | Figure | Release 1.0 | Release 1.1 working build |
|---|---|---|---|
| Scan chains restitched along the clock tree | hold cells serving only scan inputs: slice, top, burst slice, burst top | 6,882, 13,159, 6,863, 13,162 | 61, 131, 66, 131 |
| | all hold cells, same levels | 10,398, 14,973, 10,405, 14,993 | 2,034, 1,302, 2,805, 1,308 |
| | routed standard cells of the block | 243,241 | 198,904 |
| Slice port stage at the pins | largest input pin in the SS view, base and burst | 24.57 and 23.71 fF | 2.61 and 2.44 fF |
| | input pins over 5 fF, base and burst | 50 and 48 | 0 and 0 |
| | largest difference at one pin between the revisions | 23.10 fF | 0.61 fF |
| | repair hold cells on the slice's port paths | 436 | 8 |
| | burst top's slew buffers on slice pins | 13 | 0 |
| Burst top's new registers on a branch of their own | mean against the top's register mean, SS and FF (spread) | +10.9 ps (6.3), +5.5 ps (3.4) | +2.5 ps (3.5), -2.9 ps (2.2) |
| Power read over the workload's full-load traffic | slice and burst slice | 102.75 and 102.69 mW (whole run) | 123.16 and 123.86 mW, over the full-load traffic |
| Spare cell islands | islands and cells: slice, top (the burst levels keep the base's) | none | 20 and 260; 106 and 1,378 |
| | largest distance from a standard cell to an island | n/a | 29.1 um slice, 33.1 um top (40 um allowed) |
| | spare cell area: slice, top | n/a | 30.6 um2, 162.3 um2 |
| Utilization of the frozen outline | slice and burst slice | 59.3% and 62.7% | 55.4% and 58.9% |

Power by group (clock tree, registers, combinational logic, hold cells,
SRAMs, leakage) for all four levels of release 1.0 is in runs record 023,
with the cause of the burst slice's low reading: a whole-run mean over a
run 2% longer. Spare cells are counted apart from the standard cells in
`make size`, and `make handoff` writes each level's spare cell list
(`build/<level>/spares.tsv`) for the metal-only changes.

`make signoff` runs both slices' sign-off first, side by side, and the
tops one after the other only after both slices have passed, since a top
reads its slices' power and verdict from their runs, and two top runs side
by side with CI beside them outgrew the machine's memory. `make signoff
RELEASE=1` applies the release bars in the same run. CI adds the sign-off command's early run
and the equivalence proof of both burst levels.

Open items and known weaknesses of release 1.1:

- A release run takes three and a half to four hours (3 h 38 min for
  release 1.1): each top's sign-off run takes 90 to 100 minutes alone, most of it in the routing check, and two side by
  side outgrow the machine's memory.
- Both tops' worst hold end at sign-off is an input of the vector buffer's
  SRAM, at +0.9 ps (base) and +1.6 ps (burst) at FF, on the SRAM's
  typical-only timing view.
- The burst top's new registers are balanced at SS. The feed that their
  branch takes from the tree slows part of the existing tree by about
  3 ps at SS (runs record 026).
- The ECO judges the cones of more than 14 leaves unchanged on sampled
  values only. The equivalence check of the burst top's final netlist is
  what proves that none of them changed (runs record 019).
- `make handoff` writes a SPEF for each corner, but all three hold one
  extraction, since the kit has one set of extraction rules.
- The top's equivalence check finds a fault in its output logic, but gave
  no answer, and so failed, on a fault in a register's next-state logic
  (runs record 013).
- The sign-off command's mutant runs count the byte count's saturation as a
  survivor, since it builds the bench with its own SRAM model; `make
  saturation` shows that the test kills it. Two other survivors of the top
  and two of the slice cannot be told from the design by any test (runs
  records 010 and 015).
- The spare islands' distance is judged at the place stage only; the
  final figure is reported. The equivalence check drops the spare cells as
  unobservable, so their tie connections are held only by the burst top's
  ECO check and sign-off's structure check (runs record 025).
- Results repeat exactly only from a clean build at a fixed thread count.
- CI runs the sign-off command's lock, design and bench checks and the
  early run of every level, both levels' flows to GDS with their flow
  gates, and the equivalence proof of all four final netlists. It leaves
  out the sign-off command's layout, timing, power, IR and DRC checks and
  the coverage and mutant runs of the burst levels, the burst levels' other
  own checks, the flat timing of both tops and the release bars, which
  `make signoff` runs.

## Release 1.0

Release 1.0 delivers two revisions with one outline and one pin list: the
base, and the burst revision, which adds burst statistics (specification,
section 12) as a patch in `eco/burst/`. The burst slice is placed anew in
the base's floorplan, and the burst top is the base's routed top with the
changed register logic brought in by a functional ECO (runs records 018,
019 and 021).

**Release 1.0 is signed off.** All four levels gave SIGNOFF PASS with the
release bars (`signoff run --release`) on the release build: fse_slice (29
checks passed), fse_top (30), fse_slice_burst (30) and fse_top_burst (31).
`signoff/pending` was empty at the release. The burst top's earlier failures (slew at the
burst slices' pins, hold on two scan hops and the port skew of a new
register) were fixed in the ECO and its last repair (runs record 021).

Every own check passed on both revisions (runs records 020 and 021).

Excerpts of the four release runs' reports are in `runs/signoff/` at commit 624267c.

The next table gives the targets against the sign-off command's figures.
The release build is `make signoff` on a clean checkout of commit 65a783a,
with `build/` empty (THREADS = 8). The burst top was rebuilt in it at
commit 55c51af after the fixes of runs record 021, and the sign-off runs
were made on it as `make release` and `make signoff` now make them (runs
records 020 and 021). The base levels' layouts are those of commit
59d23ab (run 016), byte for byte. The landing commit's eco stage script
has steps that run only after a functional ECO, and the base levels and
the burst slice were not laid out again at that commit. Figures marked as
an own check come from the own checks of the release build.

| Target | Specification | fse_slice | fse_top | fse_slice_burst | fse_top_burst |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | release PASS | release PASS | release PASS | release PASS |
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +7.8 ps | +11.8 ps | +36.4 ps | +13.2 ps |
| Hold at FF | slack >= 0 | +7.3 ps | +5.7 ps | +7.4 ps | +5.7 ps |
| Records a cycle, workload run | >= 4.0 | 1.0003 for one slice | 4.0 (bench) | 1.0003 for one slice | 4.0 (bench) |
| Partition utilization | 59% base, near 64% burst | 59.3% | n/a | 62.7% | n/a |
| Die area (goal) | 28,380 to 28,480 um2; top at most 213,000 um2 | 28,422 um2 | 211,634 um2 | 28,422 um2 | 211,634 um2 |
| Static IR drop a rail | 0.8% slice, 2.2% top | 0.429% | 0.938% | 0.501% | 0.939% |
| Power (workload) | | 102.8 mW | 454.2 mW | 102.7 mW | 454.0 mW |
| Bank loop reserve at SS | >= 80 ps in the base | 85.4 ps (own check) | n/a | spent by the burst logic | n/a |
| SLVT share of cells | <= 35% | 10.1% (own check) | 9.8% (own check) | 9.8% (own check) | 9.7% (own check) |
| Router DRC violations | 0 | 0 | 0 | 0 | 0 |
| Line and branch coverage | 90% | 100% and 98.1% | 100% and 99.3% | 100% and 98.3% | 100% and 99.3% |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | 93.3% and 95.0% | 96.7% and 95.0% | 93.3% and 95.0% |
| Equivalence of the final netlist | proven | pass (own check) | pass (own check) | pass (own check) | pass (own check) |
| Channels between slices | at most 12 um | n/a | 11.988 um each | n/a | 11.988 um each |
| Flat timing across the levels | slack >= 0 | n/a | +4.9 ps setup, +5.5 ps hold (own check) | n/a | +3.4 ps setup, +5.4 ps hold (own check) |

Both revisions' dies are 153.900 x 184.680 um for the slice and 651.564 x
324.810 um for the top, and the burst levels' pins, pin order and outline
equal the base's by the sign-off command's frozen check. The block holds
180,301 placed and 243,241 routed standard cells in the base (specification,
section 1).

Release 1.0 is commit 624267c, and `make signoff` and `make release` on a
clean checkout of it rebuild and judge it as described above. Its known
weaknesses that release 1.1 mends are the scan hold cells, the slice's
input pins far from their first cells (up to 29 fF a pin at the burst
top, where `u_slice0/ctl_data[22]` kept 5 ps of slew margin), the burst
top's new registers on an existing leaf 10.9 ps after the register mean,
and the whole-run power mean (runs records 021 to 026).

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`, about 45 minutes on 15 cores) |
| `make handoff LEVEL=fse_slice` | the slice from RTL to GDS, its views and its spare cell list, in `build/fse_slice/` |
| `make handoff LEVEL=fse_top` | the top, after the slice |
| `make flow` | both levels to GDS, each followed by the flow gate |
| `make bumps` | the IR analysis of both levels and the top's bump file for sign-off |
| `make signoff` | all five levels from a clean checkout to GDS, the burst and metal ones included, then the sign-off command with `--record` at both slices side by side beside the three tops' flows, at the two tops one after the other and at the metal top beside the own checks of all three builds; `make signoff RELEASE=1` applies the release bars (`--release`) in place of writing the record |
| `make release` | the same as `make signoff RELEASE=1`; the release run of release 1.1 was `make signoff RELEASE=1 THREADS=8` |
| `make own-checks` | the checks that the sign-off command doesn't make: four-state, byte-count saturation, equivalence, scan shift, SLVT share, clocks, the bank loop's reserve, flat timing and the size count |
| `make burst-flow` | the burst sources from the patch, the burst slice placed anew in the base's floorplan, and the burst top by functional ECO on the routed base top, in `build/burst/` |
| `make own-checks-burst` | the own checks of the burst levels, from the patched sources and `build/burst/` |
| `make metal-flow` | the metal sources from the patch and the metal level by the spare-cell edit on the routed base top, in `build/metal/`; `make handoff LEVEL=fse_top_metal` writes its views |
| `make own-checks-metal` | the own checks of the metal level, and `make metal-report` (timing through each used spare) |
| `make metal-scan-fault`, `make metal-gds-compare`, `make metal-picture` | the scan check and scan shift seen failing with the scan mux's select swapped; the mask layers that differ from the base top; the picture of the used spares and rerouted nets |
| `make model` | the model checks of the bank pipeline and the handshakes (outside CI; needs rumur, Debian package `rumur`) |

`build/` is a working folder, best made a link to a scratch disk. Each stage
of the flow saves its database and reruns only when the content of its inputs
changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clock structure
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/model_check.rst`: the model checks and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of layout runs, with a record of each run that decided something
