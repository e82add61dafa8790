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
changed register logic brought in by a functional ECO (runs records 018
and 019).

**Release 1.0 is not signed off.** Three of the four levels are signed off
and the burst top is not:

- fse_slice and fse_slice_burst gave SIGNOFF PASS with the release bars
  (`signoff run --release`) on the release build.
- fse_top's final DEF is byte for byte that of commit 59d23ab, whose whole
  sign-off run gave SIGNOFF PASS (runs record 016). Its release run on the
  release build was stopped by the machine's memory limit and was not run
  again.
- fse_top_burst, the base top with the burst logic brought in by a
  functional ECO, gave SIGNOFF FAIL on three checks, each a row of
  `signoff/pending` with its cause: slew at the slices' `ctl_data` pins and
  two drain link inputs, hold of -0.7 ps on two scan-shift ends, and the
  port skew of one new register (runs record 020). Its final netlist is
  proven equivalent to the patched RTL. It passes every other check that
  its release run reached before this landing (IR drop and LVS included),
  which left DRC and routing unjudged.

Every own check passed on both revisions (runs record 020).

The next table gives the targets against the sign-off command's figures.
The release build is `make signoff` on a clean checkout of commit 65a783a,
with `build/` empty (THREADS = 8), with the burst top rebuilt after the ECO
fix of commit 2020cf3, and the sign-off runs were made on it as `make
release` and `make signoff` now make them (runs record 020). fse_top's
figures are those of run 016, whose layout it is. Figures marked as an own
check come from the own checks of the release build.

| Target | Specification | fse_slice | fse_top | fse_slice_burst | fse_top_burst |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | release PASS | PASS (run 016), release run stopped | release PASS | FAIL: electrical, slack, clocks |
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +7.8 ps | +11.8 ps | +36.4 ps | +11.0 ps |
| Hold at FF | slack >= 0 | +7.3 ps | +5.7 ps | +7.4 ps | -0.7 ps on 2 scan-shift ends |
| Records a cycle, workload run | >= 4.0 | 1.0003 for one slice | 4.0 (bench) | 1.0003 for one slice | 4.0 (bench) |
| Partition utilization | 59% base, near 64% burst | 59.3% | n/a | 62.7% | n/a |
| Die area (goal) | 28,380 to 28,480 um2; top at most 213,000 um2 | 28,422 um2 | 211,634 um2 | 28,422 um2 | 211,634 um2 |
| Static IR drop a rail | 0.8% slice, 2.2% top | 0.429% | 0.938% | 0.501% | check passed, figure not yet printed |
| Power (workload) | | 102.8 mW | 454.2 mW | 102.7 mW | 43.3 mW (see below) |
| Bank loop reserve at SS | >= 80 ps in the base | 85.4 ps (own check) | n/a | spent by the burst logic | n/a |
| SLVT share of cells | <= 35% | 10.1% (own check) | 9.8% (own check) | 9.8% (own check) | 9.8% (own check) |
| Router DRC violations | 0 | 0 | 0 | 0 | 0 (flow) |
| Line and branch coverage | 90% | 100% and 98.1% | 100% and 99.3% | 100% and 98.3% | check passed |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | 93.3% and 95.0% | 96.7% and 95.0% | check passed |
| Equivalence of the final netlist | proven | pass (own check) | pass (own check) | pass (own check) | pass (own check) |
| Channels between slices | at most 12 um | n/a | 11.988 um each | n/a | 11.988 um each |
| Flat timing across the levels | slack >= 0 | n/a | +4.9 ps setup, +5.5 ps hold (own check) | n/a | +3.4 ps setup, +2.2 ps hold (own check) |

Both revisions' dies are 153.900 x 184.680 um for the slice and 651.564 x
324.810 um for the top, and the burst levels' pins, pin order and outline
equal the base's by the sign-off command's frozen check. The block holds
180,301 placed and 243,241 routed standard cells in the base (specification,
section 1).

Open items and known weaknesses:

- fse_top_burst fails sign-off's electrical, slack and clocks checks
  (`signoff/pending`). The top's ECO keeps the base's repeaters and runs no
  slew repair, its hold margin of 2 ps is short of sign-off's extraction,
  and it hung the new registers on an existing leaf net at the head of a
  chain (runs record 020). The fix, a slew repair, a wider hold margin and
  a clock branch of their own, is not made.
- The burst top's power reads 43.3 mW against the base top's 454.2 mW.
  Its macros count 23.5 mW against 434.6 mW, so the four burst slices
  counted almost nothing. Neither slice's timing views carry power, and
  the burst top's power check ran while the burst slice's own sign-off run
  was emptying and rewriting that level's report folder. That is the
  likely cause, but it was not checked, and the power check was not run
  again.
- The release run of fse_top was stopped by the machine's memory limit
  (exit 137) after 15 checks had passed, while other sign-off runs shared
  the machine, and was not run again. The base top's final DEF in the
  release build is byte for byte that of commit 59d23ab, whose whole
  sign-off run gave SIGNOFF PASS (runs record 016), so fse_top is signed
  off but has not passed the release bars.
- The burst top's functional ECO took its neighbour registers as every
  register instead of those of `u_cfg_regs`, since make passed the slice's
  pattern on to the top's call. The new registers hang on an existing leaf
  net of the clock tree (runs record 019). Scan shift and equivalence hold
  on that layout, and sign-off's clocks check fails on it.
- The ECO judges the cones of more than 14 leaves unchanged on sampled
  values only. The equivalence check of the burst top's final netlist is
  what proves that none of them changed (runs record 019).
- `make handoff` writes one SPEF a level, which serves every corner, since
  the kit has one set of extraction rules.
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

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`, about 30 minutes on 15 cores) |
| `make handoff LEVEL=fse_slice` | the slice from RTL to GDS and its views, in `build/fse_slice/` |
| `make handoff LEVEL=fse_top` | the top, after the slice |
| `make flow` | both levels to GDS, each followed by the flow gate |
| `make bumps` | the IR analysis of both levels and the top's bump file for sign-off |
| `make signoff` | all four levels from a clean checkout to GDS, the burst ones included, then the sign-off command at each with `--record`, and the own checks of both revisions (about 5 hours on 15 cores, one top at a time) |
| `make release` | the sign-off command with the release bars at each level, on the build of `make signoff` |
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
