.. ----------------------------------------------------------------------------
.. 020_release.rst  Release 1.0 build and sign-off runs
.. ----------------------------------------------------------------------------

=========================================
Run 020: release 1.0 build and sign-off
=========================================

1. Build
========

``make signoff`` ran on a clean checkout of commit 65a783a with ``build/``
empty, at THREADS = 8. It laid out all four levels to GDS, the burst ones
included, and wrote the top's bump file. The base levels came out as in run
016 (flow figures +5.7 and +4.9 ps setup, +7.4 and +5.5 ps
hold), and both final DEFs equal that run's. The burst slice ended at +33.7
ps setup and +7.0 ps hold in the flow, as in run 018.

The equivalence own check then found the burst top's first ECO faulty
(runs record 019). The ECO was fixed at commit 2020cf3, and ``make
burst-top`` was run again in the same build. Only the burst top's
function_eco, eco and final stages, views and GDS changed. Its final
netlist is proven equivalent to the patched RTL.

2. Sign-off runs
================

The command in that run passed ``--release`` and ``--record`` together,
which it refuses (a release is compared with the record). The runs were
therefore made by hand on the same build, as ``make release`` and ``make
signoff`` now make them. The record of each burst level was written first
by ``--record`` runs of the checks that give the recorded figures (bench,
size, placement, routing, power, slack, exceptions, constrained and goals),
and each level's release run came after. The base levels' record is that of
run 016, whose layouts these are.

The next table gives each level's last sign-off run on the release build.

=================  ==================================  ==========  ==========  ======  ========
Level              Verdict                             Setup, SS   Hold, FF    IR      Power
=================  ==================================  ==========  ==========  ======  ========
fse_slice          SIGNOFF PASS with ``--release``     +7.8 ps     +7.3 ps     0.429%  102.8 mW
fse_top            stopped (see below); run 016 PASS   +11.8 ps    +5.7 ps     0.938%  454.2 mW
fse_slice_burst    SIGNOFF PASS with ``--release``     +36.4 ps    +7.4 ps     0.501%  102.7 mW
fse_top_burst      SIGNOFF FAIL: electrical, slack,    +11.0 ps    -0.7 ps     n/a     43.3 mW
                   clocks
=================  ==================================  ==========  ==========  ======  ========

The fse_top row gives run 016's figures. The release build's final DEF of
fse_top is byte for byte that of run 016. The burst
slice's release run passed 30 checks, with coverage of 100% of lines and
98.3% of branches, 96.7% and 95.0% of mutants caught, 62.7% of its free
area and 0 DRC and router violations. The burst top's release run passed
lock, design, bench (16 of 16), equivalence, RTL, coverage, mutants,
gate simulation, crossings, frozen, placement, grid, parasitics, corners,
power, exceptions, constraints and SDC, and every setup item, and failed
three checks, each now a row of ``signoff/pending``:

- electrical: slew over the limit at 15 pins at SS, worst
  ``u_slice2/ctl_data[21]`` at 0.301 ns against 0.2375 ns, and at 6 pins at
  FF, worst ``gen_link[3].u_link_stage.drn_data_q[25]`` D at 0.341 ns
  against 0.32 ns. The burst slice's timing view gives ``ctl_data[21]``
  23.7 fF, against 2.5 fF in the base's, and the drain outputs drive more
  weakly, while the top's ECO keeps the base's repeaters and runs no slew
  repair.
- slack: hold at FF of -0.7 ps on 2 scan-shift ends, from
  ``gen_link[2].u_link_stage.drn_data_q[119]`` to the scan input of
  ``gen_link[3].u_link_stage.swp_now_q[19]``, where the flow read +2.1 ps.
  The eco stage's hold margin of 2 ps is short of the difference between
  the flow's extraction and sign-off's on the ECO'd top.
- clocks: port skew of 45.2 ps at TT and 51.5 ps at FF (limit 37.0 ps) on
  ``u_cfg_regs.burst_gap_q[0]``, a new register that the ECO hung on an
  existing leaf net and spliced at the head of a chain behind its
  ``scan_in`` port, so that it counts as a port register.

The burst top's release run had passed its IR and LVS checks, and not yet
reached DRC and routing, when this record was written. Its
figures above come from the run that wrote its record (setup +11.0 ps,
hold -0.7 ps, 4.0 records a cycle, 753,975 um of wire). Its power of
43.3 mW counts almost nothing for the four burst slices (23.5 mW of macro
power against 434.6 mW at the base), most likely because the burst
slice's own sign-off run was emptying and rewriting that level's report
folder at the time. That was not checked.

The three have one fix in common: the top's ECO needs a slew repair on
the routed database, a wider hold margin, and a clock branch of its own for
the new registers away from the chain head (runs record 019). None was
made, since each changes the burst top and calls for a new sign-off run.

The first release run of fse_top was stopped by the kernel's out-of-memory
killer (exit 137) at 65 minutes, after 15 checks had passed, while the
burst top's record and release runs, the burst slice's release run and two
large analysis scripts shared the machine's 47 GB. It was not run again.
Its final DEF is that of run 016, whose whole sign-off run gave SIGNOFF
PASS.
``make signoff`` and ``make release`` now run one top at a time.

3. Own checks
=============

``make own-checks`` and ``make own-checks-burst`` ran on the release build
with the fixed make variables of commit a9d81fc and later (the run of
65a783a had given the four-state and saturation runs the model checks'
folder). The next table gives their results.

=================================  ===========================  ===========================
Check                              Base                         Burst
=================================  ===========================  ===========================
Four-state run, saturation run     pass, pass                   pass, pass
Equivalence, slice                 synthesis and final pass     synthesis and final pass
Equivalence, top                   synthesis and final pass     synthesis and final pass
Scan shift, slice and top          pass, pass                   pass, pass
SLVT share, slice and top          10.1%, 9.8%                  9.8%, 9.8%
Clocks at SS and FF                pass                         pass
Bank loop reserve                  85.4 ps worst (gen_bank[2])  not run (the burst spends it)
Flat timing, func at SS and FF     +4.9 ps setup, +5.5 ps hold  +3.4 ps setup, +2.2 ps hold
Flat timing, shift                 pass                         pass
Size, block placed and routed      180,301 and 243,241          207,905 and 254,004
=================================  ===========================  ===========================

The burst top's placed count is the functional ECO's database, which is
already routed and filled, so it is not comparable with the base's placed
count.
