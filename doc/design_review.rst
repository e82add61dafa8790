.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=========================
Tondela-FSE plan review
=========================

1. Findings
===========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan against the
requirements added cases S1 to S3. A review of what landed after the first
full pass added C1 to C7, and a review of the burst revision's
specification against the requirements alone added B1 to B5. A reading of
release 1.0 as a hand-off added D1 to D7, and the metal change of the base
top added M1 to M4. Each finding
that held is listed in the next table with its failing case, its severity,
the fix now in the specification or the flow and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flush sweep of flow X issued one slot after a record of X reads the
       word before the record's write lands, drains it without that record,
       and its cleared write then overwrites the record's word. A sweep hit
       followed by a record of X lets the record read the old word, and the
       old counts are exported twice.
     - serious
     - Every operation, record or sweep, compares and forwards. The word an
       operation passes on is the word it would write. A write is skipped
       only when the next operation of the bank is a record of the same flow
       (specification, section 4.4).
     - bank pipeline model; bench runs flush_traffic, model_cases; slice
       bench run pipeline
   * - R2
     - ``now`` taken from the latest record stops when traffic stops, so idle
       flows never age and the next gap after 3 s counts as negative. After a
       reset a first timestamp of 0xC000_0000 against a reset value of 0
       times out every flow.
     - serious
     - ``now`` advances every cycle, is loaded from the first record and
       pulled forward by newer ones; no timeout before it is loaded; timeout
       plus one pass below 2^30 ns; the gap after a long idle is specified
       (specification, sections 2.4, 3.2, 3.3).
     - bench run time_base
   * - R3
     - One FIFO head per port with 2-entry per-slice queues reaches only
       3.78 records a cycle at random saturation, and a stalled slice stops
       the others within about 16 records.
     - serious
     - Each port's 8 entries are shared by four per-slice queues written on
       arrival. The claim of isolation between slices is withdrawn. The 4.0
       goal is measured with flows rotating over slices and banks.
     - bench runs workload (FIGURE records_per_cycle) and random_rate
   * - R4
     - A read acknowledged in the core just before ``rst_n`` still raises
       ``cfg_ack`` through the synchronizer while the core is in reset, and
       the master takes cleared data. ``cfg_rst_n`` alone changes address and
       write data while the core still sees the request.
     - serious
     - ``rst_n`` is synchronized into ``cfg_clk`` and holds ``cfg_ack`` low;
       address, write flag and write data sit in holding registers that no
       reset clears; minimum reset lengths are specified (specification,
       sections 3.5 and 5).
     - handshake model; bench runs resets and reset_cfg_cycles
   * - R5
     - With one source point for each 50 um bump the top's static drop scales
       to 4 to 6% against its 2.2% share.
     - serious
     - 16 um bump pads with source points on the M9 straps under them, a
       dense M8 and M9 mesh, M7 straps over the slices, SRAM clocks gated by
       chip enable; the drop is analysed at the floorplan.
     - IR analysis at the top's floorplan (runs record); sign-off ir at both
       levels
   * - R6
     - With both SRAM rows at the north edge the three logic strips beside
       the SRAM pins must hold about 75% of the logic locally.
     - serious
     - One SRAM row on the north edge and one on the south, a band between
       them onto which all six strips open, the wide logic in the band, the
       pins in the strip mouths.
     - floorplan check (utilization of strips and band); placed congestion in
       runs record
   * - R7
     - At ``BANKS`` = 2 a slice has one issue slot a cycle, so a waiting sweep
       takes a record slot and the workload falls below 4.0.
     - serious
     - ``BANKS`` = 4, lowered only if a slice would exceed the cells that one
       sign-off level holds.
     - trial synthesis record in runs/
   * - R8
     - Eight credits against an eight-register record loop leave no margin;
       one more register gives 8/9 of a record a cycle.
     - minor
     - 12-entry slice input FIFO and 12 credits; the loop's registers are
       listed (specification, section 3.1).
     - bench run workload
   * - R9
     - A 2-vector drain buffer with a 10-cycle credit loop lets one slice
       drain at only 0.2 vectors a cycle against the export's 0.33.
     - minor
     - A credit for each beat and a 12-beat buffer per slice link.
     - bench run drain_one_slice (FIGURE export_vectors_per_cycle)
   * - R10
     - The stage table both loaded the SRAM address and sampled it at one
       edge, and read that way a read and a write met every slot.
     - minor
     - One port register per bank, reads at e-1, writes at e+4, write data
       from W.
     - RTL assertion that no SRAM port register takes a read and a write in
       one cycle; bank pipeline model
   * - R11
     - About 14,000 top flops do not fit six chains of 1,500.
     - minor
     - 11 chains on ``clk`` and 1 on ``cfg_clk`` at the top.
     - scan shift simulation through every chain
   * - R12
     - Nine-bit histogram bins saturate in under a microsecond on one 400G
       flow.
     - minor
     - All eight bins of a histogram are halved when one saturates; counts
       saturate and set a flag in the vector.
     - bench run long_flow
   * - R13
     - The SRAM clock offset of about 50 ps at SS shrinks to about 28 ps at
       FF and leaves a few picoseconds of hold at the SRAM inputs.
     - minor
     - The flow checks SRAM input hold at FF and adds delay where needed.
     - sign-off hold slack at FF
   * - R14
     - East-west crossings over the SRAMs were planned on M5, which is
       vertical.
     - minor
     - M6 east to west and M5 north to south.
     - congestion map at global route
   * - S1
     - ``now`` can only gain on the records. A core clock 20 ppm fast puts
       ``now`` 100 ms ahead of the newest record after 5,000 s, and every
       sweep then drains flows that had a record microseconds before. A
       rounded-up NS_PER_CYCLE does the same.
     - serious
     - NS_PER_CYCLE is set below the true ratio by more than the clock error
       and rounding, 100 ppm at reset, so ``now`` runs slow and the records
       pull it forward (specification, section 3.2).
     - bench run time_base (preloaded lead and lag)
   * - S2
     - A core reset while the lookup block holds unused credits adds them to
       the 8 issued after initialisation, and the buffer overflows at the
       next slice stall. A DMA block that took one beat before the reset sees
       four beats before the next ``axis_tlast``.
     - serious
     - The interface specifies that both neighbours are reset by ``rst_n``,
       void their credits and partial vectors, and leave reset before
       initialisation ends (interface, section 5).
     - bench run resets (credits voided and reissued, export cut off)
   * - S3
     - A record just behind a sweep miss of its flow takes its gap from the
       sweep's time instead of the word's last timestamp, so the minimum gap
       and gap histogram are wrong.
     - serious
     - The difference is taken against the last timestamp that the operation
       ahead passes on (specification, section 4.4).
     - bank pipeline model; bench run model_cases; slice bench run pipeline
   * - B1
     - The run compares sat in F, which has no reserve: the 31-bit compare
       of the gap with BURST_GAP_NS after the subtract from the SRAM data,
       about 85 ps beyond the gap bin, and the tests of the current run
       after the 3-to-1 word select. The 80 ps reserve of section 8 is on U.
     - serious
     - R registers the sign of each time difference, and F selects it beside
       the gap with the same matches. U compares the gap with BURST_GAP_NS
       and tests the current and longest run from its registers, beside its
       32-bit gap compares, with one 2-to-1 mux level to each field. F makes
       no new compare (specification, section 12.4).
     - slice bench run burst (every source's sign); the layout's reserve
       report on the burst revision, not yet run
   * - B2
     - A write of BURST_GAP_NS from a nonzero value to 0 was said to leave
       every vector with a burst count of 0 and runs of 1, but a flow keeps
       the count and longest run that it built before the write.
     - minor
     - A threshold of 0 sets the current run to 1 and leaves the burst count
       and the longest run as they are (specification, section 12.2).
     - slice bench run burst (threshold from 100 to 0 ns, with and without
       later records)
   * - B3
     - With the gap taken as 0, the first record after 2^31 ns or more of
       idle time joined the run. Above 2^32 ns the difference aliases, and
       this was not stated.
     - minor
     - A record joins when its difference modulo 2^32 is below BURST_GAP_NS.
       A difference of 2^31 or more, from an older timestamp or a long idle
       time, starts a new run. The aliasing modulo 2^32 ns is stated
       (specification, sections 12.1 and 12.2).
     - slice bench run burst (idle of 2^31 ns or more, gaps at the
       threshold, threshold 2^30 - 1)
   * - B4
     - The rule for a threshold write was given by issue and arrival times,
       which contradicts the rule at the stage that reads the register.
     - minor
     - The rule is given at U, which reads the slice register, by load
       edge: a load at edge e+2 or earlier is seen and one at e+3 or later
       is not (specification, section 12.3).
     - slice bench run burst (threshold write in traffic); bench run
       same_flow; the scoreboard's window of threshold values
   * - B5
     - Runs were taken to be free of the sweeps with BURST_GAP_NS at or
       below TIMEOUT_NS, but a timeout sweep can pass the bank ahead of a
       buffered record whose gap is below the threshold and drain the flow.
     - minor
     - The run of a record whose gap lies within its lag L below TIMEOUT_NS
       is stated to depend on the sweeps, and the block does not bound L
       (specification, section 12.2).
     - slice bench run burst (sweeps between records of a run at offsets of
       -8 to 8 cycles), checked in either order by the scoreboard
   * - C1
     - The top's registers sat at 479 ps (SS) behind the ``clk`` pin and
       the slices' registers about 50 ps later, since the slice pins were
       balanced on the midpoint of a view's earliest and latest insertion;
       each record input paid about a tenth of that latency in derates.
     - serious
     - A trunk of SLVT buffers feeds the slice pins, the top's tree waits
       behind delay buffers for the slices' register mean, and both levels
       use SLVT tree cells: 393.3 and 400.7 ps at SS (runs record 016).
     - clock balance report of the flow; sign-off clocks and slack
   * - C2
     - Hold at FF missed by 0.77 ps on a record input, whose one hold cell
       cost more setup at SS than the end had; the flop stood away from
       its pin and its clock moved with each placement.
     - serious
     - The first flops stand at their pins behind their port buffer and two
       hold cells chosen by design, on a clock branch of their own tuned to
       lead the top's mean by about 5 ps (runs record 016).
     - sign-off slack, both modes
   * - C3
     - The flat run counted the port budgets from the mean of all
       registers, 47 ps after the top's own mean that sign-off and the
       integration notes use.
     - minor
     - The flat run reads the reference register that the top's own
       constraints chose; the two means now lie 9 ps apart (integration
       notes, section 3).
     - flat timing, both modes at SS and FF
   * - C4
     - The flow gate counted 40 unconstrained endpoints: the reserved record
       inputs, which drive nothing once synthesis removes their flops.
     - minor
     - The gate counts an input port whose net reaches no cell apart, as it
       starts and ends no path.
     - flow gate (fails on an output without a delay)
   * - C5
     - The project compared the outlines and pins of two DEFs itself, a
       check that the sign-off command makes under ``[frozen]``.
     - minor
     - The comparison and its make target are removed.
     - sign-off frozen check of the burst levels
   * - C6
     - No run measured the 80 ps reserve of the bank loop; on the first
       slice of the new outline it was 16.8 ps.
     - serious
     - Repair times the loop's registers 75 ps short of the period; the
       routed slice keeps at least 85.4 ps in every bank (runs record 016).
     - make reserve (in CI)
   * - C7
     - The plan's size of about 280,000 placed instances and 62,000 a slice
       was never measured.
     - minor
     - The size is counted at each stage and the plan's figure corrected to
       the measured one: 180,301 placed and 243,241 routed standard cells
       for the block (specification, section 1).
     - make size
   * - D1
     - Most hold cells served only scan hops: 6,882 of the routed slice's
       10,398 and 13,159 of the top's 14,973, since the chains were
       stitched before the tree and crossed its branches at most hops.
     - serious
     - The chains are restitched along the built tree in depth-first
       order, cut at leaf changes near an even split; 84 and 65 scan-only
       hold cells remain (runs record 022).
     - make hold-cells; scan shift on the routed netlists (in CI)
   * - D2
     - The slice's first cells stood far from its input pins, so its SS
       view gave 50 input pins more than 5 fF (24.6 fF on ``swp_now[9]``)
       and the burst slice's 48. The burst top needed 13 slew buffers on
       slice pins. Repair had padded the registered inputs with 412 hold
       cells, and the ``rin_data`` ends behind four of them kept 5.7 ps of
       setup at SS.
     - serious
     - The slice's port stage: each registered input's first flop stands at
       its pin behind two HB4 and an HB1 chosen for the port's window, each
       registered output's flop at its pin with an HB2 ahead of its
       inverter, and the scan inputs and ``scan_en`` meet a buffer there.
       The cells are kept from repair (specification, section 9.1; runs
       record 024).
     - the final stage's port path report; sign-off electrical, slack and
       clocks
   * - D3
     - The burst top's functional ECO hung its four new clock gates on an
       existing leaf net (``clknet_leaf_39_clk``) that no step balanced
       for them, so the 30 new registers came 10.9 ps after the top's
       register mean at SS.
     - minor
     - The functional ECO gives the gates a branch of their own: a leaf at
       the gates and a tuned root fed from the tree net that brings their
       mean onto the top's at SS, tried again on the extracted wires. The
       mean now lies 2.1 ps early at SS and 9.5 ps early at FF (runs,
       "a clock branch for the burst top's registers", section 3).
     - the functional ECO's new register offset at SS (a miss over 3 ps);
       sign-off clocks check of the burst top
   * - D4
     - The burst slice read 0.06 mW less workload power than the base with
       602 more registers, since each level's power was the mean over its
       whole bench run and the burst run lasted 2% longer.
     - minor
     - Both slice benches mark their full-load traffic, and every level's
       power is read between those marks; over that window the burst
       slice draws 0.8 mW more (runs record 023).
     - sign-off power of all four levels; make power-groups
   * - D5
     - CI ran no early sign-off run of the burst levels and proved neither
       burst level's last netlist.
     - minor
     - CI runs the early run of the burst slice's placement and the burst
       top's ECO database, and proves both burst netlists.
     - make ci
   * - D6
     - Each top's sign-off ran beside its slice's, whose run empties the
       folder that the top reads its slices' power and verdict from; run
       020 counted the burst slices at almost nothing.
     - serious
     - make signoff runs both slices first and the tops, one after the
       other, only after both have passed, and logs each run's start and
       end.
     - make signoff (signoff_times.txt)
   * - D7
     - Release 1.0's figures came from a build that was partly rebuilt at a
       later commit, with the sign-off runs started by hand.
     - serious
     - make signoff RELEASE=1 applies the release bars in the same run that
       builds every level from a clean checkout, after the record is
       renewed in the working build.
     - the release run of release 1.1
   * - M1
     - The spare flop of the metal change has no SI pin, so its scan input
       comes through a non-inverting mux of spare gates selected by
       ``scan_en``. The floorplan check traced chains through buffers,
       inverters and hold cells to SI pins only, so it would end the chain
       at the mux.
     - serious
     - The edit writes the changed chain list, and the scan check and the
       scan shift simulation of the metal level follow the chain through
       the mux.
     - scan check and scan shift simulation on the metal top's final
       netlist; both fail on a copy with the mux's select swapped (make
       metal-scan-fault, runs record 029)
   * - M2
     - A flag flop set from VECTOR_LEVEL loads one edge after the level
       reaches 256, so a read whose data is loaded in that first cycle
       returns a level of 256 with VECTOR_FULL clear.
     - minor
     - Bit 3 reads the flag ORed with bit 8 of the level (specification,
       section 3.5).
     - bench run registers: a read and a clearing write swept over the
       first cycle at 256
   * - M3
     - ``cfg_rst_n`` alone can clear VECTOR_FULL. A clearing write that the
       core took just before ``cfg_rst_n`` asserts completes without an
       acknowledge, and a repeat after the reset erases a set that came in
       between.
     - minor
     - Such a write may or may not take effect, which the specification
       states (section 3.5) and the interface's collision table gives a row
       (section 4.3). The master reads STATUS before it repeats a clearing
       write.
     - bench run registers: ``cfg_rst_n`` asserted in each cycle of a
       clearing write
   * - M4
     - Spare cells used by the metal change stayed listed as free.
     - minor
     - The metal level's spare list leaves out the used cells and lists them
       apart, and the size report counts them apart.
     - spare list and size report of the metal level: 1,363 free and 15
       used spares at the top (runs record 029)
