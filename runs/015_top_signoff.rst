.. ----------------------------------------------------------------------------
.. 015_top_signoff.rst  Whole sign-off runs of the top and its flat timing
.. ----------------------------------------------------------------------------

===========================================
Run 015: sign-off and flat timing of the top
===========================================

1. First whole run
==================

The sign-off command ran in full on the top of run 014b, after the slice
passed again on the same slice GDS (SIGNOFF PASS, figures equal to runs
record 009). It took 1 h 55 min with 8 cores. Every check passed its own
items. Each FAIL below comes only from a pending row that the first run of
record 012 had written before those checks reported, and that this run read
at its start::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  gatesim      24 of 25 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    7 of 7 items passed
    FAIL  macros       11 of 12 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  parasitics   3 of 4 items passed
    OPEN  electrical   12 of 13 items passed
    FAIL  slack        42 of 43 items passed
    FAIL  corners      11 of 12 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           2 of 3 items passed
    FAIL  exceptions   3 of 4 items passed
    FAIL  constrained  19 of 20 items passed
    FAIL  clocks       16 of 17 items passed
    FAIL  sdc          21 of 22 items passed
    FAIL  routing      6 of 7 items passed
    FAIL  levels       1 of 2 items passed
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL fse_top (not signed off): 16 passed

Its main figures were setup +6.3 ps at SS, hold +5.7 ps at FF, 455.4 mW
and 10,454 um2 of standard cells. The record item was open, since no
figures of the top had been recorded.

The one real miss was an electrical item::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_ack, cfg_req, rst_n

Repair had put a buffer on every other port, for slew, hold or distance,
but ``cfg_req`` went straight to the request register and the edge gate,
``cfg_ack`` came straight from the AND of the acknowledge and both resets,
and ``rst_n`` went straight to the two reset synchronizers. The top's
placement stage now buffers every signal port (015b).

The static drop that the command found is 1.08% on VSS and 0.63% on VDD,
against the top's share of 2.2%, where the flow's vectorless estimate read
2.10% and 1.44%.

2. Port buffers
===============

The next table gives the flow's own figures at the final stage, with
setup at SS and hold at FF, before and after the port buffers.

==============================  ===========  ===========
Figure                          014b         015b
==============================  ===========  ===========
Setup WNS at global route       +2.1 ps      -10.3 ps
Setup WNS, final                +11.5 ps     +7.7 ps
Hold WNS, final                 +2.8 ps      +2.3 ps
Hold cells of the last repair   6            7
Standard-cell area              10,453.1     10,309.7 um2
Mean clock arrival at SS        461.2 ps     479.3 ps
Router markers                  0            0
==============================  ===========  ===========

The second whole run, with ``--record``, judged the layout of 015b with
the stale rows gone. Every check passed but slack, whose hold items at FF
missed by less than a picosecond on two record inputs::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.000769 ns (at least 0)
        rec_data[52] to gen_port[0].u_record_port.in_data_q[52]$_DFF_P_/D
        2 of 31676 endpoints miss, by 0.000872 ns in all
        fail hold/shift/FF: -0.000769 ns (at least 0)
        rec_data[52] to gen_port[0].u_record_port.in_data_q[52]$_DFF_P_/D
        2 of 31676 endpoints miss, by 0.000872 ns in all
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fse_top (not signed off): 28 passed; failed: slack

Its main figures, now in ``runs/signoff.csv``, are setup +11.3 ps at SS,
hold -0.77 ps at FF, 455.3 mW, 10,311 um2 of standard cells and 63,874
timed ends. Its static drop is 1.41% on VSS and 0.79% on VDD.

The flow's own extraction reads +2.3 ps on that end, so sign-off sees its
hold about 3 ps shorter. The end's data runs from the pin through a hold
cell and the port buffer to an SLVT flop whose clock comes 28 ps after the
reference register at FF. A run with the last repair's hold margin raised
from 2 to 5 ps (015c, not kept) padded 16 other ends but skipped this one
and one more, since the smallest hold cell costs 28.4 ps at SS and the end
has 28.3 ps of setup room. The miss is listed as ``fse_top:slack``. A fix
needs a cheaper step than a whole hold cell, such as the next size of the
hold cell already on the path, or an earlier clock leaf for the flop.

3. Flat timing
==============

The own flat run reads both levels' netlists and SPEF, each slice's by its
instance path, and times them with the top's constraints, in each mode at
SS and FF. On the layout of 014b it read:

=====  ======  ==========  ==========  ===========  ===========
Mode   Corner  Setup WNS   Hold WNS    Setup cross  Hold cross
=====  ======  ==========  ==========  ===========  ===========
func   SS      -9.2 ps     +6.7 ps     +64.7 ps     +69.5 ps
func   FF      +98.1 ps    +6.2 ps     +218.1 ps    +34.1 ps
shift  SS      +527.6 ps   +6.7 ps     +5,620 ps    +69.5 ps
shift  FF      +633.2 ps   +6.2 ps     +5,774 ps    +34.1 ps
=====  ======  ==========  ==========  ===========  ===========

On the layout of 015b, with the port buffers, the same run reads setup
-0.6 ps at SS in function mode on one record input (``rec_data[245]``),
+58.7 ps across the slice boundaries, hold +15.6 ps at SS and +5.1 ps at
FF, and passes in shift mode and at FF. The reference register then sits
at 526.3 ps against the top's mean of 479.3 ps.

On 014b the seven failing ends, TNS -30.6 ps, are record inputs, worst
``rec_data[416]`` to ``gen_port[6].u_record_port.in_data_q[32]``. In the
flat run the constraints take the mean clock arrival of every register,
the slices' included, as the reference of the port budgets. That
reference is a register inside slice 2 at 509.0 ps, where the top's own
registers, which the flow and the sign-off command use, average 461 ps.
The record inputs thus lose about 48 ps of their budget in the flat run
alone. Every register-to-register path meets, and so does every path
across a slice boundary. The miss is listed as
``flat.fse_top.func_ss.setup``, and the integration notes give the top's
own mean as the reference of the port budgets.

4. Mutants
==========

The top's mutant run left three survivors of its drawn set, as at the
freeze. The byte count's saturation (``byte_sum[40]`` stuck at 0) now
fails the long-flow run with the SRAM preload of ``make saturation``::

    ERROR: ... flow 4d9 reason 3 (600 of 600 records): saturated exp 1 got 0 bytes exp 1099511627775 got 18635

The sign-off command builds the bench with its own SRAM model, where the
preload is left out, so it still counts that mutant as a survivor. The
other two cannot be told from the design by any test. The edge gate's
reset term (``port_rst_n`` stuck at 1 in ``rise``) only lets the holding
registers load while the port is in reset, and the core copies them only
when it takes a synchronized request, which the reset has already cleared.
The end-of-flow flag set on a sweep (``!sweep_first`` stuck at 1) is read
only together with the record flag, which a sweep never sets.

5. Not checked
==============

The DRC deck ran on 429 of the die's 2,145 windows, as the command samples
them. The flat run's reference was not moved to the top's own registers, which
the constraints can't name in a flat netlist.
