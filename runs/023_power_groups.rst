.. ----------------------------------------------------------------------------
.. 023_power_groups.rst  Workload power by group at all four levels
.. ----------------------------------------------------------------------------

==========================================
Run 023: workload power by group
==========================================

Release 1.0 gives the burst slice 102.69 mW of workload power against the
base slice's 102.75 mW, although it holds 602 more registers and 4% more
wire. The power of all four levels is split into groups here, the cause
of that difference is found, and the tops' clock tree figures are given
as the base for later power work.

1. Runs
=======

Every figure here comes from release 1.0's layouts, as the release build
of runs records 020 and 021 left them (the base levels are those of run
016). The flow was not run again. The sign-off command's power check ran
alone at each level, one level at a time and the slices first, as
``signoff run signoff/LEVEL.toml -j 4 --only power --out build/signoff/LEVEL``.
``make power-groups`` then summed each run's ``power/instances.tsv`` into
the groups of the next table and wrote the tables to
``build/power_groups/``.

==================  ==========================================================
Group               Instances
==================  ==========================================================
clock tree          the tree builder's buffers (``clkbuf*``), the top's trunk,
                    spine delays and record-input branch (``clk_*``), the
                    delays in front of slice clock pins (``*_clock_delay*``)
                    and every clock gate (ICG)
registers           flip-flops and latches
hold cells          instances named ``hold*``, ``eco_hold*`` or ``port_hold*``
combinational       every other standard cell
SRAMs               ``fakeram_256x128``
slices              ``fse_slice`` at the top
fill and taps       fill, tap and decap cells, which carry no power here
==================  ==========================================================

The clock tree and register groups equal the run's own clock_power_mw and
sequential_power_mw at every level, and hold cells and combinational
logic together equal its combinational_power_mw. A netlist trace from
every clock pin back through buffers and gates found no clock cell outside
these names.

The sign-off configuration adds a fixed 7.0 mW to each SRAM
(power.macro_mw), and a top counts each slice at the power of that slice's
own run. Neither part is in ``instances.tsv``, so the report shows it in a
column of its own and fails unless the groups add up to the run's
power_mw. Both slices' power is the mean over the whole workload run of
their bench, since their configurations give no window.

The report was seen to fail on bad input. A copy of the base slice's
``instances.tsv`` with one row cut short failed (``5 fields, 6 wanted``), as
did one with a power written as text, one without an SRAM's row (internal
power 13.702 against the run's 14.542 mW) and a folder without the burst
slice's run.

2. Slices
=========

The next table gives the base slice (build/signoff/fse_slice, workload of
9,260.7 ns).

=================  ======  ========  =========  =======  ======  =======  ======
Group              Cells   Internal  Switching  Leakage  Fixed   Total    Share
                           mW        mW         mW       mW      mW
=================  ======  ========  =========  =======  ======  =======  ======
clock tree         886     0.987     1.146      0.033    0       2.167    2.11%
registers          10,696  3.054     0.233      0.045    0       3.332    3.24%
hold cells         10,398  0.102     0.097      0.004    0       0.204    0.20%
combinational      23,064  0.326     1.004      0.057    0       1.387    1.35%
SRAMs              12      10.072    0.043      1.547    84.000  95.662   93.10%
total                      14.542    2.524      1.687    84.000  102.752  100%
=================  ======  ========  =========  =======  ======  =======  ======

The next table gives the burst slice (build/signoff/fse_slice_burst,
workload of 9,453.3 ns).

=================  ======  ========  =========  =======  ======  =======  ======
Group              Cells   Internal  Switching  Leakage  Fixed   Total    Share
                           mW        mW         mW       mW      mW
=================  ======  ========  =========  =======  ======  =======  ======
clock tree         709     0.994     1.178      0.033    0       2.205    2.15%
registers          11,298  3.130     0.222      0.045    0       3.398    3.31%
hold cells         10,405  0.093     0.080      0.005    0       0.177    0.17%
combinational      25,174  0.351     1.037      0.062    0       1.450    1.41%
SRAMs              12      9.864     0.047      1.547    84.000  95.458   92.96%
total                      14.433    2.565      1.691    84.000  102.689  100%
=================  ======  ========  =========  =======  ======  =======  ======

Both runs repeat the release figures in ``runs/signoff.csv`` exactly.

3. Cause of the burst slice's low power
=======================================

The 0.063 mW by which the burst slice reads lower is the sum of two
effects of opposite sign, under a large fixed part.

The fixed SRAM power is 84.0 mW of either slice, 82% of the figure, and
follows no activity. The difference therefore lies in the remaining
18.75 and 18.69 mW.

The burst logic adds 0.141 mW in standard cells (7.090 against 7.230 mW):
0.066 mW in registers, 0.063 mW in combinational logic and 0.038 mW in
the clock tree, less 0.027 mW in hold cells.

The SRAMs' own Liberty power falls by 0.204 mW (11.662 against 11.458 mW),
which outweighs it. The burst run lasts 12,761 cycles against 12,501
for the same 3,000 records, and so spreads about the same number of SRAM
accesses over a window 2.08% longer. Their internal power falls by 2.07%.
Of the 260 cycles, the burst bench adds 54 of its own (16 more in each of
the three waits for an idle slice, and the threshold write). The rest is a
different random draw. The threshold write draws two more random values
for the idle ``ctl_`` bus, so every later record of the seed 1 workload
differs from the base's (928 against 937 vectors, 46 against 52 ends of
flow). The power run's build of each bench, run at seeds 1 to 6, gave
12,501 to 12,961 cycles for the base and 12,467 to 12,927 for the burst
slice, 64 cycles apart on average.

One possible cause, a workload that leaves the burst statistics disabled
behind closed clock gates, was checked on the run's activity and does not
hold. The slice workload writes BURST_GAP_NS as 600 ns. All 602 new
registers are clocked. The 460 in stages R, F, U and W are clocked in 12.6%
to 15.1% of cycles and the 112 drain registers in 1.8%, as the base
registers of the same stages are (13.0% to 15.4% and 1.9%). In each
bank 10 of the 28 burst bits toggle (the two low bits of the burst count and
the four low bits of each run field). The others stay 0, since no flow of
the workload reaches more than 3 bursts or a run of 15 records. The new
registers take 0.127 mW over the whole run.

4. Same window
==============

The whole-run mean depends on how long the idle and drain phases of the
draw last. Both slices' power checks were therefore run again over the
workload's full-load traffic, from 500 to 2,200 ns, with copies of their
configurations outside the checkout that add ``from_ns = 500`` and
``to_ns = 2200`` (build/signoff_window/LEVEL). At 1.0003 records a cycle
both slices take about 2,295 records in that window. The next
table compares the two windows.

=====================  ==========  ==========  ==========  ==========
Figure                 Base,       Burst,      Base,       Burst,
                       whole run   whole run   500 to      500 to
                                               2,200 ns    2,200 ns
=====================  ==========  ==========  ==========  ==========
power_mw               102.752     102.689     123.476     124.282
Standard cells, mW     7.090       7.230       12.619      13.268
SRAMs, Liberty, mW     11.662      11.458      26.858      27.014
SRAMs, fixed, mW       84.000      84.000      84.000      84.000
New registers, mW      n/a         0.127       n/a         0.308
=====================  ==========  ==========  ==========  ==========

Over the same window the burst slice draws 0.806 mW (0.65%) more than the
base, 0.649 mW of it in standard cells (+5.1%): 0.359 mW in registers,
0.232 mW in combinational logic and 0.082 mW in the clock tree. At full
load a slice draws about 20 mW more than the whole-run mean that the
sign-off power and IR checks now use.

The fix is a configuration of the workload and needs no RTL change. It
was made after these runs, and release 1.1's power figures use it:

- The slice bench prints ``FIGURE workload_from_ns`` and ``FIGURE
  workload_to_ns`` around the traffic loop of ``run_workload``, as the top
  bench already does, in the base bench and in the burst patch.
- ``signoff/fse_slice.toml`` and ``signoff/fse_slice_burst.toml`` add
  ``from_ns = "workload_from_ns"`` and ``to_ns = "workload_to_ns"`` under
  [power]. The tops' configurations can add the same two lines, since the
  top bench prints both figures but no configuration reads them.
- The recorded power figures (``runs/signoff.csv``) and the IR checks,
  which take the same power, are then run again. Revisions are best
  compared without the SRAMs' fixed part.

5. Tops
=======

The top's power check counted each slice at 0 mW in both top runs and
passed all the same. The slices' own runs were ``--only power`` runs with
the verdict PARTIAL, and the sign-off command's help on levels asks for a
block run that says PASS, which is the likely reason. That was not tested
further. ``make power-groups`` failed on both tops for this, and the
tables below are the top's own logic. The release
figures equal that plus four times the slice's own run: 43.231 + 4 x
102.752 = 454.24 mW and 43.245 + 4 x 102.689 = 454.00 mW.

The next table gives the base top (build/signoff/fse_top, workload of
10,175.3 ns). Shares are of the top's own 43.231 mW.

=====================  ======  ========  =========  =======  ======  ======  ======
Group                  Cells   Internal  Switching  Leakage  Fixed   Total   Share
                               mW        mW         mW       mW      mW
=====================  ======  ========  =========  =======  ======  ======  ======
clock tree             1,438   2.429     2.755      0.053    0       5.237   12.11%
of which tree builder  1,150   1.864     2.379      0.051    0       4.294   9.93%
of which trunk         4       0.069     0.086      0.000    0       0.156   0.36%
of which port branch   20      0.164     0.237      0.001    0       0.401   0.93%
of which delay cells   15      0.108     0.017      0.000    0       0.125   0.29%
of which clock gates   249     0.224     0.036      0.001    0       0.260   0.60%
registers              15,242  7.874     0.896      0.060    0       8.830   20.43%
hold cells             15,933  0.518     0.451      0.008    0       0.978   2.26%
combinational          30,452  1.410     3.160      0.075    0       4.645   10.74%
SRAMs                  3       2.140     0.015      0.387    21.000  23.541  54.45%
slices (counted at 0)  4       0         0          0        0       0       0%
total                          14.371    7.278      0.583    21.000  43.231  100%
=====================  ======  ========  =========  =======  ======  ======  ======

The next table gives the burst top (build/signoff/fse_top_burst, workload
of 10,215.3 ns). Shares are of the top's own 43.245 mW.

=====================  ======  ========  =========  =======  ======  ======  ======
Group                  Cells   Internal  Switching  Leakage  Fixed   Total   Share
                               mW        mW         mW       mW      mW
=====================  ======  ========  =========  =======  ======  ======  ======
clock tree             1,439   2.406     2.768      0.053    0       5.226   12.09%
of which tree builder  1,150   1.863     2.392      0.051    0       4.306   9.96%
of which trunk         4       0.069     0.092      0.000    0       0.161   0.37%
of which port branch   20      0.164     0.238      0.001    0       0.402   0.93%
of which delay cells   12      0.082     0.011      0.000    0       0.093   0.22%
of which clock gates   253     0.228     0.036      0.001    0       0.265   0.61%
registers              15,272  7.886     0.903      0.060    0       8.849   20.46%
hold cells             15,953  0.519     0.452      0.008    0       0.979   2.26%
combinational          30,951  1.411     3.157      0.075    0       4.644   10.74%
SRAMs                  3       2.144     0.015      0.387    21.000  23.546  54.45%
slices (counted at 0)  4       0         0          0        0       0       0%
total                          14.367    7.295      0.583    21.000  43.245  100%
=====================  ======  ========  =========  =======  ======  ======  ======

The port branch row holds the record-input branch's root, repeaters,
column buffer and leaves. Its delay cells are counted under delay cells,
which the next table splits.

=========================  ====================  ===============  ===============
Delay cells                Cells                 Base top, mW     Burst top, mW
=========================  ====================  ===============  ===============
Spine (clk_spine_delay*)   4 BUFx8               0.034            0.034
Record-input branch        7 BUFx8 and 1 HB4     0.059            0.059
(clk_port_delay*, fine)
Slice clock pins           3 BUFx8 (u_slice0,    0.032            none
(*_eco_clock_delay*)       1 and 3)
All                                              0.125            0.093
=========================  ====================  ===============  ===============

The delay cells take 2.4% of the base top's own clock tree power, 0.29% of
its own power and 0.03% of its 454.24 mW. With the port branch's other 20
cells, the record inputs' branch takes 0.460 mW. The burst top has no
delays in front of the slice clock pins. The reason was not looked into.

6. Open items and weaknesses
============================

- The top's power check counted each slice at 0 mW and still passed, with
  the slices' own runs PARTIAL. Top power figures can be trusted only
  after a whole run of each slice, and these runs made none. The 43.3 mW of the
  burst top in runs record 020 matches this case, since that level's slice
  run was then a ``--record`` run of some checks. This was not checked
  further.
- The slices' power and IR checks took the whole-run mean, about 20 mW
  below a slice's power at full load (section 4). The window has since
  been set at all four levels.
- 84 of the 102.7 mW of a slice and 21 of the top's own 43.2 mW are the
  SRAMs' fixed power, which no activity changes. Power work on the logic
  should compare figures without it.
- The slices' power at the top is that of the slice bench, not of the top
  workload, whose window and rate differ.
- The base slice keeps 12 BUFx4 clock leaves and one BUFx8 above them that
  drive no register (0.064 mW), most likely left when the clock tree step
  moves the SRAM gates' clock inputs up the tree. The burst slice keeps 4 (0.016 mW).
- The 500 to 2,200 ns window was chosen from the bench's structure (about
  300 cycles of reset, then 3,000 records at one a cycle), not read from a
  printed figure, and its runs used configuration copies that are not in
  the checkout.
- Glitch power is not counted, since the activity comes from a run without
  cell delays.
