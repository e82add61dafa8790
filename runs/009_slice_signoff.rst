.. ----------------------------------------------------------------------------
.. 009_slice_signoff.rst  Sign-off of the slice partition
.. ----------------------------------------------------------------------------

==================================
Run 009: sign-off of the slice
==================================

1. Result
=========

The whole sign-off command ran on the slice's routed database of run 005,
with the benches of the model checks' cases, and gave SIGNOFF PASS. Its
figures are recorded in ``runs/signoff.csv``. The lines below are from its
report, with the times left out::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS fse_slice: 27 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults, record

2. Figures
==========

The main figures of the run are given in the next table.

================================  ==================
Figure                            Value
================================  ==================
Setup slack, SS                   +36.5 ps
Hold slack, FF                    +7.0 ps
Mean clock latency, SS            266 ps
Clock skew, SS                    36 ps
Port register skew                13 ps
Static IR drop, worst rail        0.347%
Power, workload                   102.6 mW
Cell area                         6,830 um2
Lines and branches covered        100% and 98.1%
Mutants caught                    96.7% and 95.0%
DRC and router violations         0 and 0
================================  ==================

3. Notes
========

Two earlier whole runs on this level failed. The first found the scan_en
tree over the slew limit at 116 clock-gate and scan-flop pins and two
unread bits of ``ctl_data``, and the second the VSS drop of 0.83% that run
005 mended. The DRC deck ran on 61 of the die's 304 windows, as the command
samples them, and the SRAM is a black box with a typical-only view, so
paths through it rest on an estimate with a 10% derate. Hold at FF has
7 ps in hand inside the slice; flat timing across the hierarchy loses some
of it (the closing notes of the command say 4 to 6 ps), which the top's run
must show.
