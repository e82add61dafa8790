.. ----------------------------------------------------------------------------
.. 028_release_1_1.rst  Release 1.1 run from a clean checkout
.. ----------------------------------------------------------------------------

======================================
Run 028: release 1.1 release run
======================================

1. The run
==========

``make signoff RELEASE=1 THREADS=8`` ran on a clean checkout of commit
34353d3 with ``build/`` empty (a new folder on the scratch disk), on
2026-12-25 from 18:23:12 to 22:01:25 UTC, 3 hours 38 minutes in all, with
no step by hand. It laid out all four levels to GDS, the burst ones
included, wrote the top's bump file, ran the sign-off command with ``--release`` at both slices side by
side and then at the two tops one after the other, and ran the own checks
of both revisions. The machine ran nothing else of weight during the run.

The four final DEFs equal those of the working build (runs record 027)
byte for byte, so the working build's flow figures, spare cells and
pictures stand for the release. The GDS files have the same sizes as the
working build's and differ in about 1,100 bytes each, as the time stamps
that a GDS file keeps for each cell would; they were not compared
further, and sign-off's DRC and LVS judged the release run's own.

The next table gives the times from ``build/signoff_times.txt`` and the
run's log.

=====================================  ==========  ==========  ===========
Step                                   Start       End         Time
=====================================  ==========  ==========  ===========
Flows of all four levels, bump file    18:23:12    18:40:08    17 min
fse_slice sign-off                     18:40:08    18:50:29    10 min
fse_slice_burst sign-off               18:40:08    18:51:37    11 min
fse_top sign-off                       18:51:37    20:22:13    91 min
fse_top_burst sign-off                 20:22:13    21:56:11    94 min
Own checks, base and burst             21:56:11    22:01:25    5 min
=====================================  ==========  ==========  ===========

2. Sign-off lines
=================

Each level's last lines in the run's log:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fse_slice_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fse_top_burst: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` the record check compares the run's main figures with
``runs/signoff.csv``, renewed on the working build; every figure lay
within its 2% band. The next table gives each level's main figures.

===============  ========  ========  =========  ======  ===========  ===============  ===============
Level            Setup SS  Hold FF   Power      IR      Utilization  Coverage         Mutants caught
===============  ========  ========  =========  ======  ===========  ===============  ===============
fse_slice        +8.0 ps   +8.5 ps   123.2 mW   0.515%  55.4%        100% and 98.1%   96.7% and 95.0%
fse_slice_burst  +26.5 ps  +8.6 ps   123.9 mW   0.451%  58.9%        100% and 98.3%   96.7% and 95.0%
fse_top          +11.4 ps  +0.9 ps   534.0 mW   1.041%  n/a          100% and 99.3%   93.3% and 95.0%
fse_top_burst    +12.0 ps  +1.6 ps   536.8 mW   1.046%  n/a          100% and 99.3%   93.3% and 95.0%
===============  ========  ========  =========  ======  ===========  ===============  ===============

Every level had 0 DRC and 0 router violations. The figures equal those of
the working build's ``--record`` runs (runs record 027) to the last digit.
The worst setup ends are record inputs at every level but the burst
slice, whose worst is ``swp_now[24]``. The worst hold ends are scan hops
inside a bank at the slices, and inputs of the vector buffer's SRAMs at
the tops (``u_vector_buffer.u_sram0`` from ``u_drain_merge.staging_q[46]``
at the base, ``u_sram2`` from ``staging_q[328]`` at the burst revision),
whose timing view is typical only. The slice's utilization is the flow's
figure of the area that the SRAMs leave free; the burst slice's sign-off
gives 58.9% as well.

3. Own checks
=============

``make own-checks`` and ``make own-checks-burst`` ran at the end of the
same run and every check passed, with the figures of the working build
(runs record 027, section 5): four-state and saturation runs pass;
equivalence of the synthesized and final netlists of slice and top proven
in both revisions; scan shift pass at slice and top in both revisions;
SLVT share 10.6% and 13.7% (base slice and top), 9.9% and 13.3% (burst);
clocks at SS and FF pass; bank loop reserve 84.6 ps at worst
(``gen_bank[1]``, base only); flat timing in function mode +10.4 ps setup
at SS and +3.4 ps hold at FF in the base, +10.9 and +5.1 ps in the burst
revision, and shift mode passing at both corners; size 183,360 placed and
198,904 routed standard cells in the base block, 196,568 and 211,290 in
the burst block, and 2,418 spare cells in each.
