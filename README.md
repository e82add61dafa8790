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

The picture shows the routed top level of run 016 in `runs/`: the four
slices in a row along the north edge with 11.988 um channels, and the spine
below them with the record pins on the west edge, the distributor and
links, and the vector buffer's three SRAMs at the east end beside the
AXI4-Stream pins. The supply straps are left out of the drawing.

## Status: release 1.0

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

Excerpts of the four release runs' reports are in `runs/signoff/`.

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

Open items and known weaknesses:

- In release 1.0 the burst top's new registers and clock gates hang on an
  existing leaf net of the clock tree, in front of the clock gate of
  `u_cfg_regs`, 10.9 ps after the top's register mean at SS. The
  functional ECO now gives them a branch of their own, balanced to that
  mean at SS: 2.1 ps early at SS and 9.5 ps early at FF (runs, "a clock
  branch for the burst top's registers"). The burst top has not been
  signed off again with it.
- The burst slice's new placement put some input ports' first cells far
  from their pins (89 um for `ctl_data[21]`), so its views load the top's
  nets up to 29 fF a pin. The top's ECO buffers the nets that its flow
  reads over a limit; `u_slice0/ctl_data[22]` is left at 0.2363 ns against
  0.2415 ns at SS (runs record 021).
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
- Results repeat exactly only from a clean build at a fixed thread count.
  On the working build, whose base top came from an earlier synthesis, the
  equivalence check of the base top's final netlist gave no answer; the
  release build's passes.
- CI runs the sign-off command's lock, design and bench checks of the burst
  levels, and both burst flows to GDS with their flow gates. It leaves out
  the sign-off command's layout, timing, power, IR and DRC checks and the
  coverage and mutant runs of the burst levels, the burst levels' own
  checks, the flat timing of both tops and the release bars, which `make
  signoff`, `make own-checks-burst` and `make release` run.

## Work toward release 1.1

Release 1.1 is the tapeout database. It adds spare cells for metal-only
changes at every level of both revisions (specification, section 9.3):
islands of a tie cell, ten LVT gates and two plain flops, placed after
global placement so that every legal place of a standard cell lies within
40 um of an island. Spare cells are counted apart from the standard cells,
here and in the size report. The next table gives them for the levels laid
out so far (runs record 025).

| Level | Islands | Spare cells | Spare area | Largest distance, final |
|---|---|---|---|---|
| fse_slice | 20 | 260 | 30.6 um2 | 29.1 um |
| fse_slice_burst | 20, on the base's sites | 260 | 30.6 um2 | 29.1 um |
| fse_top | 107 | 1,391 | 163.8 um2 | 33.2 um |
| fse_top_burst | 107, the base top's | 1,391 | 163.8 um2 | 33.2 um |

Both slices with their spare cells pass their flow gates, and the slice
passes its own checks and the sign-off checks that spare cells could
touch. The burst top's ECO keeps the base top's spare cells unchanged.
**Both tops with spare cells miss setup at SS**, the base top by 21.0 ps
(52 ends, scan and record inputs) against +4.9 ps without them at the same
thread count, and the burst top by 35.2 ps. Their flow gates pass only
because `signoff/pending` lists the miss (`flow.fse_top.setup`); the cause
is open.

The outline stays as frozen at base freeze. The floorplan check now holds
die and core to it exactly and reports the utilization instead of judging
it: 58.7% on the slice, of which its spare cells take 0.26 points.
`make handoff` also writes `build/<level>/spares.tsv`, the list of the
level's spare cells for the metal-only changes.

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`, 30 to 40 minutes on 15 cores) |
| `make handoff LEVEL=fse_slice` | the slice from RTL to GDS, its views and its spare cell list, in `build/fse_slice/` |
| `make handoff LEVEL=fse_top` | the top, after the slice |
| `make flow` | both levels to GDS, each followed by the flow gate |
| `make bumps` | the IR analysis of both levels and the top's bump file for sign-off |
| `make signoff` | all four levels from a clean checkout to GDS, the burst ones included, then the sign-off command with `--record` at both slices side by side and at both tops after them, and the own checks of both revisions; `make signoff RELEASE=1` applies the release bars (`--release`) in place of writing the record |
| `make release` | the same as `make signoff RELEASE=1` |
| `make own-checks` | the checks that the sign-off command doesn't make: four-state, byte-count saturation, equivalence, scan shift, SLVT share, clocks, the bank loop's reserve, flat timing and the size count |
| `make burst-flow` | the burst sources from the patch, the burst slice placed anew in the base's floorplan, and the burst top by functional ECO on the routed base top, in `build/burst/` |
| `make own-checks-burst` | the own checks of the burst levels, from the patched sources and `build/burst/` |
| `make model` | the model checks of the bank pipeline and the handshakes (outside CI) |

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
