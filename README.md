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

Release 1.0 is to deliver two revisions: the base, and the burst revision,
which adds burst statistics as a patch (`eco/burst/`). Neither revision is
released yet.

**Base revision.** `make signoff` from a clean checkout of commit 59d23ab,
with `build/` empty, gave SIGNOFF PASS for both fse_slice and fse_top. Every own check of that run passed:
four-state, byte-count saturation, equivalence at both levels, scan shift,
SLVT share, clocks, the bank loop's reserve, flat timing in both modes at
SS and FF, and the floorplan and flow gates. Its figures are in
`runs/signoff.csv` and runs record 016, and the table below comes from
that run. `signoff/pending` holds no row for the base levels.
`signoff run --release` has not been run.

**Burst revision.** The burst definition is settled in the specification
(section 12) and was reviewed against the requirements alone (review rows
B1 to B5). The patch, its reference model and its bench pass, and the
sign-off command's lock, design and bench checks pass on both burst levels.
Its layout is not done: the slice laid out as a new placement inside the
base's floorplan reached global route at 62.7% and missed the drain
outputs by 26.7 ps (runs record 017), and the burst top has not been laid
out. The burst levels are not signed off.

| Target | Specification | fse_slice | fse_top |
|---|---|---|---|
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +7.8 ps | +11.8 ps |
| Hold at FF | slack >= 0 | +7.3 ps | +5.7 ps |
| Records a cycle, workload run | >= 4.0 | 1.0003 for one slice | 4.0 (bench) |
| Partition utilization | 59% | 59.3% | n/a |
| Die area (goal) | 28,380 to 28,480 um2; top at most 213,000 um2 | 28,422 um2 | 211,634 um2 |
| Static IR drop a rail | 0.8% slice, 2.2% top | 0.429% | 0.938% |
| Power (workload) | | 102.8 mW | 454.2 mW |
| Bank loop reserve at SS | >= 80 ps | 85.4 ps (own check) | n/a |
| SLVT share of cells | <= 35% | 10.1% (own check) | 9.8% (own check) |
| Router DRC violations | 0 | 0 | 0 |
| Scan chains | under 1,500 flops | 8 x 1,337 | 11 x at most 1,379, 1 of 77 on `cfg_clk` |
| Line and branch coverage | 90% | 100% and 98.1% | 100% and 99.3% |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | 93.3% and 95.0% |
| Channels between slices | at most 12 um | n/a | 11.988 um each |
| Flat timing across the levels | slack >= 0 | n/a | +4.9 ps setup, +5.5 ps hold |

Figures of the slice and the top are the sign-off command's unless marked
as an own check. The slice's die is 153.900 x 184.680 um and the top's
651.564 x 324.810 um. The clock reaches the top's registers at a mean of
393.3 ps at SS and the slices' registers at 400.7 ps. The block holds
180,301 placed and 243,241 routed standard cells (specification, section 1).

Open items and known weaknesses:

- The burst revision's layout and sign-off are not done. `make handoff`
  now writes, for each level, GDS, final netlist and DEF, one SPEF (the kit
  has one set of extraction rules for every corner), the abstract, Liberty
  at SS, TT and FF and the constraints of each mode, in
  `build/LEVEL/views/`; the top's views were first written after the
  release run and are not in its figures.
- The slice's port delays count from the register nearest the mean clock
  arrival, which in the repair stages was a bank loop register, so the
  repair also held the port paths to the loop's reserve (runs record 017).
  Sign-off does not carry the reserve, and the base met it.
- Until this landing the CI's function step ran only the lock check: its
  list of checks was cut at the first comma. It now runs the lock, design,
  bench, coverage and mutant checks.
- The top's equivalence check finds a fault in its output logic, but gave
  no answer, and so failed, on a fault in a register's next-state logic
  (runs record 013).
- The sign-off command's mutant runs count the byte count's saturation as a
  survivor, since it builds the bench with its own SRAM model; `make
  saturation` shows that the test kills it. Two other survivors of the top
  and two of the slice cannot be told from the design by any test (runs
  records 010 and 015).
- Results repeat exactly only from a clean build at a fixed thread count:
  the working build's top differed from the clean build's from synthesis on
  (runs record 016).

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
| `make signoff` | both base levels from a clean checkout to GDS, then the sign-off command at each, with `--record`, and the own checks (about 2 hours on 15 cores) |
| `make own-checks` | the checks that the sign-off command doesn't make: four-state, byte-count saturation, equivalence, scan shift, SLVT share, clocks, the bank loop's reserve, flat timing and the size count |
| `make burst-flow` | the burst revision's sources from the patch, and both burst levels laid out in `build/burst/` with the base's pins |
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
