.. ----------------------------------------------------------------------------
.. 032_metal_top_signoff.rst  Sign-off of the metal top on the mended base
.. ----------------------------------------------------------------------------

=====================================================
Run 032: sign-off of the metal top on the mended base
=====================================================

1. Run
======

The record run of runs record 030 built all five levels from a clean
checkout of commit ead4bb6 and signed off both slices and the base top,
and run 031 signed off the burst top on the same build. This run is the
metal top's, on the same checkout and the same build:

.. code-block:: text

    make signoff-fse_top_metal THREADS=8
    (signoff run signoff/fse_top_metal.toml -j 12 --record)

``make`` found every stage of the build current and ran only the
sign-off command, from 15:50:21 to 18:35:53 on 2026-12-27 (UTC), 2 h 46
min, with nothing else running on the machine. The metal level's final
DEF is the one of runs record 030 (MD5 1b75781f110a356faf27e7b9a934084f),
made by the metal edit from the mended base's final DEF (MD5
502a293ac423b5ac1029a5ef5d7cf694). The machine's used memory, read every
30 s, peaked at 26.9 GB, 77 min into the run.

On the same build the base top's run took 4 h 20 min beside the own
checks (runs record 030) and the burst top's 4 h 27 min alone (runs
record 031). This record does not explain why this run took less.

2. Result
=========

.. code-block:: text

    SIGNOFF PASS fse_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The levels check read the slice's run of runs record 030 as PASS. The
figures against the metal level's working build on release 1.1's base
(runs record 029) and the mended base top's sign-off run (runs record
030):

======================  ===============  ===============  ===============
Figure                  Release 1.2      Base top         This run
                        working build    (run 030)
======================  ===============  ===============  ===============
Setup at SS             +12.1 ps         +10.1 ps         +10.1 ps
Hold, worst corner      +0.9 ps (FF)     +5.4 ps (FF)     +5.4 ps (FF)
Static IR drop          1.041%           1.040%           1.040%
Power, full load        533.96 mW        534.25 mW        534.25 mW
Cell area               9,356.7 um2      9,336.8 um2      9,336.8 um2
Wire length             725,502 um       722,028 um       722,319 um
Cells at synthesis      38,303           38,610           38,372
Router and DRC          0 and 0          0 and 0          0 and 0
Lines and branches      100% and 99.3%   100% and 99.3%   100% and 99.3%
Mutants, control        93.3% and 95.0%  96.7% and 95.0%  96.7% and 95.0%
Records a cycle         4.0              4.0              4.0
VECTOR_FULL cases       15               n/a              15
Cells changed           none             n/a              none
Nets rerouted           31               n/a              30
======================  ===============  ===============  ===============

The record changed the metal top's rows of ``runs/signoff.csv`` to these
figures, and ``runs/signoff/fse_top_metal.txt`` is this run's excerpt
(``runs/excerpt.py``). The goals check passed its nine items: 4 records
a cycle (twice), the die area, no cell added, removed, resized
or moved, 30 nets rerouted (at most 31) and 15 VECTOR_FULL cases (at
least 12).

3. Worst ends
=============

The slack check's worst ends in function mode:

==========  ==========  ===================================================
Check       Slack       Path
==========  ==========  ===================================================
Setup, SS   +10.1 ps    ``rec_data[474]`` to
                        ``gen_port[7].u_record_port.in_data_q[26]``
Hold, SS    +16.9 ps    ``scan_in[43]`` to ``u_cfg_front.hold_addr_q[4]``
                        SI
Hold, TT    +11.5 ps    ``gen_port[3].u_record_port.in_data_q[19]`` to
                        ``in_data_q[12]`` SI
Hold, FF    +5.4 ps     the same hop
==========  ==========  ===================================================

The worst setup end and the FF hold end are the base top's (runs record
030, section 6): the edit adds no path with less margin. The metal
report of runs record 030 (section 7) gives the paths through each used
spare, the least of them +141.2 ps setup and +33.7 ps hold in function
mode.

IR drop is 0.719% on VDD (5.03 mV at ``clk_port_column8881``) and 1.040%
on VSS (7.28 mV at ``u_slice0``). The frozen check found no change of
the base's cells, pins, pin order or outline, and none in V7, M8, V8 and
M9 against the mended base top.

The mutant run caught 29 of 30 (one more proved equivalent) and 19 of 20
control mutants. The survivors are the base top's: the byte count's
saturation in a bank's update (``byte_sum[40]`` stuck at 0), which ``make
saturation`` kills (the sign-off command's bench uses an SRAM model of
its own), and ``!sweep_first`` stuck at 1 in a bank's end-of-flow
condition, which no test tells from the design.

4. Own checks
=============

The own checks of this build ran in runs record 030 (section 7), the
metal report and the metal level's equivalence with the patched RTL
among them, and are not repeated here.

5. Open
=======

- No release run has been made of the mended tops. With the tops' runs
  one after the other, such a run takes longer than a session on this
  machine: the three tops' runs on this build took 4 h 20 min, 4 h 27
  min and 2 h 46 min.
- ``make model-faults`` fails on this machine by a time-out at
  ``bank_v4`` (runs record 031, section 5).
