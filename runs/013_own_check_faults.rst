.. ----------------------------------------------------------------------------
.. 013_own_check_faults.rst  Own checks tried on bad inputs
.. ----------------------------------------------------------------------------

=======================================
Run 013: own checks on bad inputs
=======================================

Each check of the Makefile that the sign-off command does not make was run
once on a bad copy of its input and once on the input itself. The slice
was taken at its layout of run 005 and the top at its layout of run 014b.
Bad inputs were written outside the repository and the build folder and
passed by the make variables that the rules take.

1. Bad inputs
=============

Every check in the next table failed on its bad input. The first
equivalence fault tried at the top gave no answer (section 4), and a
second one was caught.
The equivalence fault rule passes when the checker finds the fault.

==============  =========  ====================================  ==========================================================
Check           Level      Bad input                             Result line seen
==============  =========  ====================================  ==========================================================
floorplan       fse_slice  final DEF, pin ``drn_valid`` 4 um     ``miss  pin_sides  290 of 291 in place  (every port in its
                           east, over the SRAM beside the        region)``, ``fail  1 misses in
                           drain mouth (``CHECK_DEF``)           fse_slice_drn_valid_4um_east.def``
floorplan       fse_top    final DEF, ``u_slice1`` 2 um east     ``miss  block_channels  13.880 9.880 11.880  (at most 12.0
                           (``CHECK_DEF``)                       um)``, ``fail  1 misses in
                                                                 fse_top_slice1_2um_east.def``
flow gate       fse_slice  pending list with a row               ``miss flow.fse_slice.hold: met (WNS 6.8 ps at FF, 0 ends
                           ``flow.fse_slice.hold``               failing, extracted, final), so its pending row must go``,
                           (``GATE_PENDING``)                    ``fail gate fse_slice at final``
flow gate       fse_top    pending list without                  ``miss flow.fse_top.unconstrained: 40 unconstrained
                           ``flow.fse_top.unconstrained``        endpoints, 0 unclocked register pins (list:
                           (``GATE_PENDING``)                    build/fse_top/gate/unconstrained.rpt)``, ``fail gate
                                                                 fse_top at final``
SLVT share      fse_slice  final netlist with every inverter,    ``fail vt fse_slice: SLVT 51.0% of cells, over 35%``
                           buffer and hold cell made SLVT
                           (``CHECK_NETLIST``)
SLVT share      fse_top    same change to the top's netlist      ``fail vt fse_top: SLVT 53.1% of cells, over 35%``
clock report    fse_slice  final netlist, clock pin of           ``fail clocks fse_slice ss: 1 registers on no clock, first
                           ``u_drain.beat_data_q[95]`` tied to   u_drain.beat_data_q[95]$_DFF_P_``, the same at ff
                           a TIELO output (``CHECK_NETLIST``)
clock report    fse_top    final netlist, clock pin of           ``fail clocks fse_top ss: 1 registers on no clock, first
                           ``u_cfg_front.hold_wdata_q[17]``      u_cfg_front.hold_wdata_q[17]$_DFF_P_``, the same at ff
                           tied off
flat timing     fse_top    constraints with the shift clock at   ``fail flat shift ss setup -47.6 ps, and
                           666.67 ps instead of 10 ns (``SDC``,  flat.fse_top.setup is not pending``
                           run ``flat-timing-shift-slow``)
four-state      fse_top    RTL copy in which ``main_last_q``     ``xcheck: 2710 cycles, 190 vectors, 572 beats, 411
                           (``axis_tlast``) has no reset         errors``, ``fail fse_xcheck_tb: exit 1, see
                           (``RTL_DIR``)                         /var/cache/tondela/faults/verif/xcheck/xcheck.log``
scan shift      fse_slice  chain list with positions 100 and     ``scan_shift: 8 chains, longest 1337, 1449 edges, 2
                           101 of chain 3 swapped                errors``, ``fail scan_shift_tb: exit 1, see
                           (``SCAN_CHAINS``)                     /var/cache/tondela/faults/verif/scan_fse_slice/scan_shift.log``
scan shift      fse_top    chain list with positions 20 and 21   ``scan_shift: 44 chains, longest 1379, 1491 edges, 2
                           of chain 43 swapped                   errors``, ``fail scan_shift_tb: exit 1, see
                                                                 /var/cache/tondela/faults/verif/scan_fse_top/scan_shift.log``
DEF pins        fse_slice  final DEF, pin ``clk`` 2 um east      ``fail def_pins: 1 differences between
                           (``DEF_OTHER``)                       build/fse_slice/final.def and
                                                                 /var/cache/tondela/faults/def/fse_slice_clk_2um_east.def``
DEF pins        fse_top    final DEF, pin ``cfg_ack`` 2 um east  ``fail def_pins: 1 differences between
                                                                 build/fse_top/final.def and
                                                                 /var/cache/tondela/faults/def/fse_top_cfg_ack_2um_east.def``
equiv fault     fse_slice  final netlist with inputs A1 and B    ``pass equiv fse_slice fault: not equivalent (exit 1)``
                           of one AO21x1 swapped (the rule's
                           own fault)
equiv fault     fse_top    the same fault in the top's netlist   ``fail equiv fse_top fault: no answer (exit 2)``
equiv fault     fse_top    final netlist with the drivers of     ``pass equiv fse_top fault: not equivalent (exit 1)``
                           ``axis_tdata[4]`` and ``[5]`` swapped
==============  =========  ====================================  ==========================================================

The moved ``clk`` pin of the slice stays inside its mouth, so the
floorplan check passes that DEF, and only the pin comparison sees it. In
the four-state run ``axis_tlast`` is first reported unknown in cycle 17,
the first judged cycle. In each scan run the chain output stream still
matched, and the swap was seen when the flops were read back.

2. Good inputs
==============

The next table gives the same checks on the inputs themselves.

==============  =========  ====================================  ==========================================================
Check           Level      Input                                 Result line seen
==============  =========  ====================================  ==========================================================
floorplan       fse_slice  final DEF                             ``pass  floorplan and scan targets met in final.def``
floorplan       fse_top    final DEF                             ``pass  floorplan and scan targets met in final.def``
flow gate       fse_slice  final stage, pending list             ``pass gate fse_slice at final``
flow gate       fse_top    final stage, pending list             ``pass gate fse_top at final``
SLVT share      fse_slice  final netlist                         ``pass vt fse_slice: SLVT 6.5% of cells, limit 35%``
SLVT share      fse_top    final netlist                         ``pass vt fse_top: SLVT 4.2% of cells, limit 35%``
clock report    fse_slice  final netlist and SPEF                ``pass clocks fse_slice ss``, ``pass clocks fse_slice ff``
clock report    fse_top    final netlist and SPEF                ``pass clocks fse_top ss``, ``pass clocks fse_top ff``
flat timing     fse_top    shift mode at SS                      ``pass flat shift ss``
flat timing     fse_top    function mode at SS                   ``miss flat func ss setup -9.2 ps, pending as
                                                                 flat.fse_top.func_ss.setup``
four-state      fse_top    RTL                                   ``xcheck: 2710 cycles, 190 vectors, 572 beats, 0 errors``,
                                                                 ``pass fse_xcheck_tb``
scan shift      fse_slice  placed DEF and chain list             ``pass scan_shift_tb``
scan shift      fse_top    placed DEF and chain list             ``pass scan_shift_tb``
DEF pins        fse_slice  placed DEF against the final DEF      ``pass def_pins: outline and all 293 pins identical``
DEF pins        fse_top    placed DEF against the final DEF      ``pass def_pins: outline and all 829 pins identical``
equivalence     fse_slice  final netlist                         ``pass equiv fse_slice final: equivalent (exit 0)``
equivalence     fse_top    final netlist                         ``pass equiv fse_top final: equivalent (exit 0)``
==============  =========  ====================================  ==========================================================

While the pending list still held the channel row of run 011, the
floorplan check failed the top's final DEF with ``miss  block_channels
11.880 11.880 11.880  (at most 12.0 um), met, so its pending row must
go``. The flat run in function mode at SS misses on the record inputs,
worst ``rec_data[416]`` to ``gen_port[6].u_record_port.in_data_q[32]`` at
-9.2 ps, where the gate times the same layout at +11.5 ps with the slice's
timing view. It failed while the pending list held no flat row, and now
stands as a listed miss (runs record 015). The flat runs at FF pass in both
modes (hold +6.2 ps).

3. Clock report
===============

The clock report passed the slice netlist with a tied-off clock pin::

    figure clocks fse_slice ss clk registers 10695
    pass clocks fse_slice ss

A register that no clock reaches belongs to no clock's register list, so
its missing arrival was never counted and the count fell from 10696
without a failure. The report now collects the clock pins of all
edge-triggered standard-cell registers, and fails on any that no clock
reaches. Its good runs pass at both levels, with no register of the top's
reset synchronizers or register port reported.

4. Not checked
==============

The equivalence fault run at the top with two inputs of an AO21x1 swapped
gave no answer after 631 s, as a run on an earlier top layout had after
573 s, and so did a swap in an OAI21x1. The checker found no relation
between the registers and asked for the resets to be named. The rule now
swaps the drivers of two output bits at the top, which leaves every
register's function alone, and that fault was found in 11 s. The top's
equivalence check itself fails on the first two netlists too, since only
exit 0 passes, but for a fault in the next-state logic of a top register
it gives no counterexample. The same check proved the good top netlist
equivalent in 43 s.

A pending row waives its item at any value. With the channel row of run
011 in the list, the DEF with ``u_slice1`` moved 2 um east passed the
floorplan check (``pending  block_channels  13.880 9.880 11.880``), and
the floorplan and gate rows still hold no bound. A flat row first covered
both modes and both corners, so with a row written for function mode at SS
the bad constraints above passed as pending at -47.6 ps. The flat rows are
now kept by mode and corner (``flat.fse_top.func_ss.setup``), and the bad
constraints fail again with that row in the list::

    fail flat shift ss setup -47.6 ps, and flat.fse_top.shift_ss.setup is not pending The slice needs
no row of the flow gate, so its bad list held a stale row instead of
lacking one.

The IR drop script reports figures and judges none, so it has no failure
to provoke. The bad timing constraints were tried in shift mode alone,
since function mode at SS fails on the good input. The clock report's
port offsets are reported and not judged, and were not tried.
