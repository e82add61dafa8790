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

The picture shows the routed top level (run 006e in `runs/`): the four slices
in a row along the north edge, and the spine below them with the record pins
on the west edge, the distributor and links, and the vector buffer's three
SRAMs at the east end beside the AXI4-Stream pins. The supply straps are left
out of the drawing.

## Status

The slice partition passes the whole sign-off command (SIGNOFF PASS, runs
record 009). The top level is routed with no router marker and meets setup
and hold on the flow's own extracted timing, but its first whole sign-off
run has not passed, and its first channel between slices is 24 nm over the
12 um limit (runs record 011). The design as a whole is therefore not signed
off. The base RTL is frozen at commit 97b81ff (runs record 010). Slice
figures come from the sign-off run recorded in `runs/signoff.csv`, top
figures from the flow's final stage (run 006e, rebuilt unchanged for the
sign-off run), on the tree of commit 0a67bf4, whose flow files are those of the layouts. Every open item stands in
`signoff/pending` with its figure.

The next table gives the targets of the specification against the measured
results.

| Target | Specification | fse_slice | fse_top |
|---|---|---|---|
| Core clock, setup at SS | 740.74 ps, slack >= 0 | +36.5 ps (sign-off) | +4.3 ps (flow, extracted) |
| Hold at FF | slack >= 0 | +7.0 ps (sign-off) | +0.4 ps (flow, extracted) |
| Records a cycle, workload run | >= 4.0 | 1.0003 for one slice | 4.0000 (bench) |
| Partition utilization | 59% | 60.3% | n/a |
| Static IR drop a rail | 0.8% slice, 2.2% top | 0.347% (sign-off) | 1.99% VSS, estimate (run 007) |
| SLVT share of cells | <= 35% | 6.7% (own check) | 5.2% at global route (own check) |
| Router DRC violations | 0 | 0 | 0 |
| Scan chains | under 1,500 flops | 8 x 1,337 | 11 x at most 1,379, 1 on `cfg_clk` |
| Line and branch coverage | 90% | 100% and 98.1% | 100% and 99.3% |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | 93.3% and 95.0% |
| Channels between slices | at most 12 um | n/a | 12.024, 11.976, 11.928 um (miss) |

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`, about 26 minutes on 15 cores) |
| `make handoff LEVEL=fse_slice` | the slice from RTL to GDS and its views, in `build/fse_slice/` |
| `make handoff LEVEL=fse_top` | the top, after the slice |
| `make flow` | both levels to GDS, each followed by the flow gate |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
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
