.. ----------------------------------------------------------------------------
.. 031_burst_top_signoff.rst  Sign-off of the mended burst top
.. ----------------------------------------------------------------------------

=========================================
Run 031: sign-off of the mended burst top
=========================================

1. Run
======

The record run of runs record 030 built all five levels from a clean
checkout of commit ead4bb6 and signed off both slices and the base top;
the burst and metal tops' sign-off runs did not fit in its time. This
run is the burst top's, on the same checkout and the same build:

.. code-block:: text

    make signoff-fse_top_burst THREADS=8
    (signoff run signoff/fse_top_burst.toml -j 12 --record)

``make`` found every stage of the build current and ran only the
sign-off command, from 09:35:11 to 14:02:35 on 2026-12-27 (UTC), 4 h 27
min, with nothing else running on the machine. The final DEF is the one
of runs record 030 (MD5 b92867f209477cb759c1664617d61644). The machine's
used memory, read every 30 s, peaked at 30.5 GB during the DRC check.

2. Result
=========

.. code-block:: text

    SIGNOFF PASS fse_top_burst: 30 passed; not applicable: antenna, rebuilt, faults, record

The levels check read the burst slice's run of runs record 030 as PASS.
The figures against release 1.1's release run of the burst top (runs
record 028):

======================  ===============  ===============
Figure                  Release 1.1      This run
======================  ===============  ===============
Setup at SS             +12.0 ps         +11.5 ps
Hold, worst corner      +1.6 ps (FF)     +3.9 ps (SS)
Static IR drop          1.046%           1.046%
Power, full load        536.81 mW        537.09 mW
Cell area               9,403.6 um2      9,381.7 um2
Wire length             744,160 um       736,336 um
Cells at synthesis      38,627           38,317
Router and DRC          0 and 0          0 and 0
Lines and branches      100% and 99.3%   100% and 99.3%
Mutants, control        93.3% and 95.0%  96.7% and 95.0%
Records a cycle         4.0              4.0
======================  ===============  ===============

The record changed the burst top's rows of ``runs/signoff.csv`` to these
figures, and ``runs/signoff/fse_top_burst.txt`` is this run's excerpt
(``runs/excerpt.py``).

3. Worst ends
=============

The slack check's worst ends in function mode:

==========  ==========  ===================================================
Check       Slack       Path
==========  ==========  ===================================================
Setup, SS   +11.5 ps    ``rec_data[474]`` to
                        ``gen_port[7].u_record_port.in_data_q[26]``
Hold, SS    +3.9 ps     ``u_cfg_regs.addr_q[4]`` to
                        ``u_cfg_regs.burst_gap_q[0]`` SI
Hold, TT    +6.6 ps     the same hop
Hold, FF    +5.4 ps     ``gen_port[3].u_record_port.in_data_q[19]`` to
                        ``in_data_q[12]`` SI
==========  ==========  ===================================================

The worst setup end and the FF hold end are the base top's (runs record
030, section 6). The SS hold end is the scan hop into the burst
revision's register that the flow's final stage and the flat timing read
at +0.6 ps at SS (runs record 030, section 7); the sign-off command times
the top against the slices' Liberty views, not flat, and gives it +3.9
ps. The 0.6 ps of the flat timing is the figure that this tree's open
items keep.

IR drop is 0.720% on VDD (5.04 mV at ``u_slice2``) and 1.046% on VSS
(7.32 mV at ``u_slice0``). The frozen check found no change of pins, pin
order or outline against the base top; the functional ECO that makes the
burst top from the base's routed top added 843 cells, removed 347,
resized 21 and moved 44, and rerouted 1,796 nets.

The mutant run caught 29 of 30 (one more proved equivalent) and 19 of 20
control mutants. The survivors are the base top's: the byte count's
saturation in a bank's update (``byte_sum[40]`` stuck at 0), which ``make
saturation`` kills (the sign-off command's bench uses an SRAM model of
its own), and ``!sweep_first`` stuck at 1 in a bank's end-of-flow
condition, which no test tells from the design.

4. Own checks
=============

The own checks of this build ran in runs record 030 (section 7) and are
not repeated here.

5. Model checks
===============

After the sign-off run, with nothing else running on the machine, ``make
-k model model-margins model-faults THREADS=12`` ran on commit d6cf926
(the model and its make include are those of ead4bb6) in a build folder
of its own, from 14:02:48 to 14:20:14:

==================  ==========  ========  ==========================
Run                 States      Time      Result
==================  ==========  ========  ==========================
bank_pipeline       5,787,564   172 s     no error
handshake_register  1,569,224   232 s     no error
handshake_credit    14,580      2 s       no error
handshake_cfg_rst2  1,323,040   175 s     no error
handshake_rst1      634,112     68 s      no error
bank_v1             109,777     2 s       fault seen
bank_v2             1,884       0 s       fault seen
bank_v3             13,002      1 s       fault seen
bank_v4             n/a         300 s     time-out: target fails
==================  ==========  ========  ==========================

``make model`` and ``make model-margins`` passed, where at THREADS=4
beside the base top's sign-off run (runs record 030, section 7) they had
failed by time-outs. ``make model-faults`` failed at ``bank_v4`` and ran
none of its later runs. The verifier explored the faulty model's states
in 11 s, then proved its 3.3 million liveness constraints at first some
thousands a second, slowing to 12 to 20 a second, and 2.7 million were
left when the limit stopped it: it reports a liveness fault only when
that proof comes to a stop. Runs record 030 gives every faulty rule's
run with a longer limit.

6. Open
=======

- The metal top on the mended base has no sign-off run. A top's run takes
  4 h 20 min to 4 h 27 min on this machine, and two do not go side by
  side in its memory, so it is the next run.
- No release run has been made of the mended tops.
- ``make model-faults`` fails on this machine by a time-out at
  ``bank_v4`` (section 5).
