.. ----------------------------------------------------------------------------
.. 018_burst_slice.rst  Burst slice in the base floorplan
.. ----------------------------------------------------------------------------

==========================================
Run 018: burst slice in the base floorplan
==========================================

1. Run
======

The burst slice was laid out again as a new placement inside the base's
frozen floorplan (``make burst-slice``, THREADS = 8), after the port
reference register was taken out of the bank loop's reserve (commit
ad8e9b2). The base slice's routed DEF from the same change is byte for byte
that of run 016, so the base's repair had never worked on the port paths
that the reserve shortened.

The next table compares the burst slice with the base and with run 017.
Flow figures are the layout's own timer, sign-off figures the sign-off
command's (``signoff run signoff/fse_slice_burst.toml``, working build).

=========================  ==============  ===============  ===============
Figure                     Base (016)      Burst (017)      Burst (018)
=========================  ==============  ===============  ===============
Synthesized cells          31,094          33,308           33,296
Registers                  10,696          11,298           11,298
Setup WNS, global route    +13.3 ps        -26.7 ps         +25.5 ps
Setup WNS, final (flow)    +5.7 ps         n/a              +33.7 ps
Hold WNS, final (flow)     +7.4 ps         n/a              +7.0 ps
Cell area, final           6,855.1 um2     n/a              7,255.5 um2
Utilization, final         59.3%           n/a              62.7%
Router violations          0               n/a              0
Sign-off setup at SS       +7.8 ps         n/a              +36.4 ps
Sign-off hold at FF        +7.3 ps         n/a              +7.4 ps
Sign-off IR drop           0.429%          n/a              0.501%
=========================  ==============  ===============  ===============

The sign-off run passed every check but the record, which had no row for
the new level yet. The pins, their order and the outline equal the base's
(frozen check, 3 of 3 items). Coverage was 100% of lines and 98.3% of
branches, and 96.7% and 95.0% of mutants were caught.

2. New placement or incremental ECO
===================================

The incremental alternative was tried with the functional ECO of the top
(``flow/eco_cones.py`` and ``flow/function_eco.tcl``, run 019) on the routed
base slice of commit 59d23ab. The changed cones came to 602 new registers,
28 changed registers and the 112 write-data pins of the bank SRAMs, so the
ECO added 3,358 cells (1,545 gates, 602 registers and 1,211 isolating
buffers) and removed 265. The next table gives its figures.

=========================  ==============  ===============  ===============
Figure                     Base final      After the ECO    After repair
=========================  ==============  ===============  ===============
Setup WNS at SS            +5.7 ps         -601.3 ps        -602.2 ps
Setup TNS at SS            0               -51,711 ps       -52,334 ps
Hold WNS at FF             +7.4 ps         -175.3 ps        -58.9 ps
Router violations          0               864              2,405
Utilization                59.3%           63.0%            63.5%
=========================  ==============  ===============  ===============

Repair did not recover the 600 ps, the router left 2,405 violations, and
the final stage stopped on the faulty layout (RCX-0577). The likely cause is
that the ECO can place the new bank-loop logic only in the gaps that the
base's placement left, away from the loop registers that it joins. The
distances were not measured. The new placement met
timing with margin in the same outline, so the burst slice is placed anew.

3. Unchecked
============

The run was on the working build. The release figures come from the
clean build of ``make signoff``.
