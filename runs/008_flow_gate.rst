.. ----------------------------------------------------------------------------
.. 008_flow_gate.rst  Flow gate brought up and tried on bad inputs
.. ----------------------------------------------------------------------------

=================================
Run 008: flow gate
=================================

1. Gate
=======

``make gate LEVEL=...`` judges the furthest stage of a level whose
database is current: make writes each stage's stamp afresh beside the one
that the stage was built from, without building anything, and a stage
counts only where the two agree and all stages before it count. The gate
then reads that database with the level's constraints in function mode
and makes the checks in the next table. ``make flow`` runs it on the slice
after its views and on the top at the stage that the top reached.

==============  ======================================================
Key             Miss
==============  ======================================================
reached         the last stage (final) is not current
unmatched       a query of the constraints found nothing, or an
                exception was left with an empty list, in the gate's own
                reading or in any stage's log
unconstrained   check_setup finds an unconstrained endpoint or an
                unclocked register
macros          a macro is unplaced, outside the die, off the
                manufacturing grid or overlaps another, or check_placement
                fails (from placement on)
supply          check_power_grid fails on VDD or VSS, or a cell's supply
                pin is off its net (from fill on)
unrouted        a net of two pins or more has no wire, or check_wiring
                finds an open (from detailed route on)
drc             the router's last report holds a marker
setup           WNS at SS under 0
hold            WNS at FF under 0
==============  ======================================================

A miss passes only under a row ``flow.LEVEL.KEY`` of the pending list (no
colon, so the sign-off does not read it). A row under which nothing misses
fails, as does a row with an unknown key. Slack is taken on the final
stage's own extraction, extracted afresh on other routed stages,
estimated on placed ones, and read from the stage's log at the global
route, whose wires a saved database does not hold. A check that cannot run
(an unreadable list, a missing router report, a line of check_setup that
the gate cannot read) stops the gate with a failure.

2. Results
==========

On the layouts of run 006e the gate passes the slice at its final stage
(setup +23.2 ps, hold +6.8 ps, no marker) and misses one check at the
top::

    miss flow.fse_top.unconstrained: 40 unconstrained endpoints, 0 unclocked
         register pins

The 40 endpoints are ``rec_data[64n+4:64n]``, the reserved bits of each
record, which drive nothing once synthesis has removed their flops. The
top's other checks pass, with setup +4.3 ps at SS and hold +0.4 ps at FF.
The gate takes 7 s on the slice and 13 s on the top.

``make flow`` from an empty build folder on four threads took 10 min
33 s: the slice to its views, GDS and gate in 2.5 min, the top to its GDS
and gate in 8 min, of which 3 min went to the GDS merge. It gave the
figures of run 006e again, to the tenth of a picosecond, and ended in the
top's one miss above.

3. Bad inputs
=============

Each bad input in the next table was seen to fail the gate (exit 1 from the
script, 2 from make), and the run with the rows in place to pass.

===================================================  ==========================================
Input                                                Result
===================================================  ==========================================
top held at the clock tree stage (GATE_LAST=cts),    miss reached, unconstrained, setup
pending list without flow rows                       (-106.0 ps, 105 ends), hold (-54.7 ps,
                                                     3,394 ends): fail
same, with rows for those four keys                  four "pending" lines: pass
slice at final, a row flow.fse_slice.setup           "met ..., so its pending row must go": fail
slice at final, a row flow.fse_slice.slack           "no such check": fail
slice at final, a timer warning "pin 'u_nothing/D'   miss unmatched, 1 warning: fail
not found" added to the clock tree stage's log
flow settings changed after the stages ran           stages from setup on not current, the gate
                                                     judges the clock tree stage: fail
===================================================  ==========================================

4. Unchecked
============

The macro, supply, unrouted and drc checks were not tried on a bad
database. Slack is judged in function mode alone, so shift-mode hold is
left to sign-off. The ``unmatched`` check reads the timer's warnings, so a
query written with ``-quiet`` escapes it.
