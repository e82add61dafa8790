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

The picture shows the routed top level of run 015b in `runs/`: the four
slices in a row along the north edge with 11.880 um channels, and the spine
below them with the record pins on the west edge, the distributor and
links, and the vector buffer's three SRAMs at the east end beside the
AXI4-Stream pins. The supply straps are left out of the drawing.

## Status

The slice partition passes the whole sign-off command (SIGNOFF PASS, runs
record 009, repeated with the same figures for this landing). The top
level's last whole sign-off run (runs record 015, on the layout of commit
298043d) passed 28 checks and failed one: hold at FF misses by 0.77 ps on
two record-input ends, in both modes, where the flow's own extraction reads
+2.3 ps. The design as a whole is therefore not signed off. The flow gate
and the floorplan check pass at both levels, and `make ci` passes.

The next table gives the targets of the specification against the measured
results. Slice figures come from the slice's sign-off run (runs record 009,
repeated unchanged in run 015), top figures from that sign-off run of the top, whose figures are in `runs/signoff.csv`.

| Target | Specification | fse_slice | fse_top |
|---|---|---|---|
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +36.5 ps (sign-off) | +11.3 ps (sign-off) |
| Hold at FF | slack >= 0 | +7.0 ps (sign-off) | -0.77 ps on 2 ends (sign-off, listed miss) |
| Records a cycle, workload run | >= 4.0 | 1.0003 for one slice | 4.0 (bench) |
| Partition utilization | 59% | 60.3% | n/a |
| Static IR drop a rail | 0.8% slice, 2.2% top | 0.347% (sign-off) | 1.41% VSS, 0.79% VDD (sign-off) |
| SLVT share of cells | <= 35% | 6.5% (own check) | 4.5% (own check, run 015b) |
| Router DRC violations | 0 | 0 | 0 |
| Scan chains | under 1,500 flops | 8 x 1,337 | 11 x at most 1,379, 1 of 77 on `cfg_clk` |
| Line and branch coverage | 90% | 100% and 98.1% | 100% and 99.3% |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | 93.3% and 95.0% |
| Channels between slices | at most 12 um | n/a | 11.880 um each |
| Flat timing across the levels | slack >= 0 | n/a | -0.6 ps on 1 record input at SS (listed miss) |

The slice's die is 153.144 x 183.870 um (28,159 um2) and the top's
648.216 x 324.000 um (210,022 um2). The base RTL is frozen at commit
97b81ff (runs record 010); the bench and the flow have changed since, the
RTL has not.

Open items, each in `signoff/pending` with its figure:

- Hold at FF on two record inputs of the top, -0.77 ps at sign-off. The
  last repair's smallest hold cell costs more setup at SS than the worst
  end has (runs record 015).
- The flat timing run, an own check, takes the port budgets from the mean
  clock arrival of all registers, the slices' included, and the record
  inputs then miss by up to 0.6 ps; against the top's own registers, which
  the sign-off command uses, they meet (runs record 015).
- The flow's timer counts 40 unconstrained endpoints at the top: the pins
  of the reserved record bits 4:0, whose flops synthesis removes.
- The top's equivalence check finds a fault in its output logic, but gave
  no answer, and so failed, on a fault in a register's next-state logic
  (runs record 013).
- The sign-off command's mutant runs count the byte count's saturation as a
  survivor, since it builds the bench with its own SRAM model; `make
  saturation` shows that the test kills it. Two other survivors of the top
  and two of the slice cannot be told from the design by any test (runs
  records 010 and 015).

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks (about 3 hours) |
| `make own-checks` | the checks that the sign-off command doesn't make: four-state, byte-count saturation, equivalence, scan shift, SLVT share, clocks and flat timing |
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
