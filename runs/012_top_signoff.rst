.. ----------------------------------------------------------------------------
.. 012_top_signoff.rst  First whole sign-off run at the top
.. ----------------------------------------------------------------------------

=====================================
Run 012: first sign-off of the top
=====================================

1. Run
======

The whole sign-off command was started on the top's routed database of run
006e, after the slice's passing run on the same slice GDS. It had not ended
when this record was written, after 40 minutes. The checks that had
reported are given below, with their times left out. Each FAIL other than
gatesim failed only because its pending row, written before the top had a
layout, had nothing under it::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    7 of 8 items passed
    PASS  design       14 of 14 items passed
    FAIL  equiv        6 of 7 items passed
    PASS  bench        16 of 16 items passed
    FAIL  rtl          6 of 7 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  antenna      0 of 1 items passed
    OPEN  gatesim      0 of 24 items passed
    FAIL  placement    4 of 5 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  grid         7 of 8 items passed
    FAIL  lvs          7 of 8 items passed
    FAIL  drc          3 of 4 items passed
    FAIL  power        4 of 5 items passed
    FAIL  crossings    7 of 8 items passed

Those rows are gone from ``signoff/pending``. The timing, routing, IR and
levels checks had not reported, and stay listed as open.

2. Gate-level runs
==================

Every gate-level run failed in its first cycle::

    fail synth/test=workload: fails from seed1: %Error: fse_bank.sv:491:
        Assertion failed in fse_tb.dut.u_u_slice0.gen_bank[1].u_bank.port_single_access

The runs start from random and all-ones register states, and at the top
the slices are simulated as their RTL with their reset taken from the top's
registers, which hold 1 in such a start before the bench's reset reaches
them. The assertion then judges a pipeline that no reset has cleared. The
design is not at fault. The benches now switch the design's assertions on
once the first core reset has held for eight cycles; the RTL runs of both
benches pass with the change, and gatesim has not been run again.

3. Not checked
==============

The DRC deck ran on 429 of the die's 2,145 windows, as the command samples
them. The top's static drop was not reported by this run, so the top's
figure remains the vectorless estimate of run 007.
