.. ----------------------------------------------------------------------------
.. model_check.rst  Model checks of the bank pipeline and handshakes
.. ----------------------------------------------------------------------------

Model check
===========

Two Murphi models check the protocols that the bank pipeline and the
register port depend on. They were written from the plan alongside the RTL,
not ahead of it. ``bank_pipeline.m``
follows one bank's read-modify-write pipeline cycle by cycle, with every
register of the stage table in Tondela-FSE specification, section 4.3, and only
the forwarding and write skipping that the plan states. ``handshake.m``
follows the register port's request and acknowledge across resets of either
domain, and the record credit link of one port, as Tondela-FSE specification,
sections 3.5 and 4.6, describes them. Both are in ``model/murphi``. The fixes they
check are those of Tondela-FSE plan review, R1, R4 and R10.

The models are generated with rumur (Debian package rumur, version
2025.02.02), compiled with ``cc -O2 -mcx16 -pthread`` and run with four
threads. ``make model`` runs them outside CI. A run fails on an error, an
unreached cover, a non-zero exit, or a run longer than five minutes.

1 Bank pipeline model
---------------------

1.1 Design modelled
~~~~~~~~~~~~~~~~~~~

The model holds one bank with two flow addresses (0 and 1). The bank issues
at most one operation every second cycle. Each issue slot takes no
operation, or one of the following on either flow: a record, an end-of-flow
record, a timeout sweep or a flush sweep. Each operation carries a
timestamp (the sweep's now) that is the previous operation's plus zero or
one, modulo 4. The drain register is emptied by an arbiter that may grant in
any cycle or never.

A flow word holds a valid bit, a 2-bit saturating packet count, a 2-bit last
timestamp and a 1-bit gap, which is the low bit of the record's gap. A
sweep hits when the word is valid and its age, now less the last timestamp,
is greater than a timeout of one unit. A flush hits every valid word. A
word that is not valid has no defined fields, and no other register holds a
defined value while nothing reads it, so idle values do not multiply the
states.

Each register loads at the edge that the next table gives, counted from the
edge e at which the SRAM samples a read.

========  ===================================================================
Edge      Register loaded in the model
========  ===================================================================
e-1       issue register and SRAM port register (read)
e         SRAM output (read sample)
e+1       R: read data, matches and timestamp differences against F and U
e+2       F: word from U, W or the SRAM data, in that order, and gap or age
e+3       U: passed-on word, and the drain register for an end of flow or hit
e+4       W and SRAM port register (write address and enable)
e+5       SRAM write sample
========  ===================================================================

The port register loads reads on the edges of one parity and writes on the
other, and the model asserts that a read and a write never meet there.

1.2 Checks
~~~~~~~~~~

A reference holds each flow's word as the operations would leave it in
program order, updated at issue. The checks are listed in the next table.

===================  =========================================================
Property             Check
===================  =========================================================
Data                 Each drained word equals the reference's word at the
                     drain operation's issue, and a sweep hits exactly when the
                     reference says so.
Data and order       Whenever the pipeline is empty, both SRAM words equal the
                     reference. A record lost or counted twice changes the
                     count, one applied out of order the last timestamp or gap.
Ownership            The drain register is never loaded while full, and a read
                     and a write never meet at the SRAM port register.
Deadlock             From every state an end of flow or sweep can still issue
                     (a liveness property). Records can always issue.
===================  =========================================================

Covers confirm that the run reaches forwarding from U and from W, a skipped
write, a record that takes a cleared word from U, a sweep right behind an
operation of its flow, a saturated count, and a full drain register at an
issue slot.

1.3 Size and result
~~~~~~~~~~~~~~~~~~~

The planned pipeline passes every check. The figures below come from one
``make model`` run on the development machine.

===============  ==========  ============  ========  ==================
Run              States      Rules fired   Time      Result
===============  ==========  ============  ========  ==================
bank_pipeline    5,787,564   17,352,084    115 s     no error, 7 covers
===============  ==========  ============  ========  ==================

The model was cut twice to stay under five minutes. With flows as plain
numbers, a 2-bit gap, the whole operation kept in U and a free timestamp at
each slot, a first run passed 268 million states in 30 minutes without an
error and was stopped. Symmetric flow addresses, the 1-bit gap and a U
register that keeps only the flow and the word gave 30.8 million states in
221 s, but the liveness proof did not end within five minutes. Timestamps
that advance by zero or one at each operation give the run above.

1.4 Faulty rules
~~~~~~~~~~~~~~~~

The constant ``VARIANT`` selects a faulty rule, and ``make model-faults``
requires each to fail with its own message. The counterexamples in the next
table list slot, operation, flow and timestamp. Slots are two cycles apart,
and one timestamp unit stands for the timeout.

=====  ====================================  ===========================  ==============================================
Run    Faulty rule                           Check that fails             Counterexample
=====  ====================================  ===========================  ==============================================
1      difference against a sweep in F       SRAM equals reference        0 record 1 at 0, 1 sweep 1 at 1 (miss),
       taken from the sweep's own time                                    2 record 1 at 1, which takes a gap of 0, not 1
2      sweeps outside compares and           sweep hit differs            0 record 1 at 0, 1 flush 1 at 0, which reads
       forwarding                                                         the SRAM before the record's write
3      drain operation issued whenever the   drain register overwritten   0 end of flow 1 at 0, 1 end of flow 1 at 0
       drain register is empty
4      arbiter never grants                  deadlock                     end of flow 0 at slot 4, no grant after it
5      write address loaded with U, at e+3   read and write meet          0 record 1 at 0, 2 record 1 at 0
6      end of flow drains its word before    drained word differs         0 end of flow 1 at 0
       its own record
7      drain-free test on R, F and U only,   drain register overwritten   0 end of flow 1 at 0, 1 end of flow 1 at 0
       not the issue register
=====  ====================================  ===========================  ==============================================

Runs 1 and 2 are the faults of Tondela-FSE plan review, R1, and run 5 is
the stage-table conflict of R10. Run 4 shows that the liveness check can
fail, and its bench counterpart is a run in which the drain credits are
withheld.

1.5 Findings
~~~~~~~~~~~~

The planned pipeline shows no fault. Run 7 shows that the test for a free
drain register must include the operation issued in the previous slot,
which at issue time has left the port register but not yet reached R.
Checking R, F and U alone lets two back-to-back end-of-flow records load the
drain register twice.

1.6 Left out
~~~~~~~~~~~~

The model leaves out the following, and the testbench must cover them.

- The byte count, the minimum and maximum size and gap, the histograms and
  the burst fields. The gap is kept as its low bit only.
- The rule that a difference of 2^31 or more counts as negative. Differences
  are plain modular ones in the model and in its reference.
- A timestamp step larger than one unit between two operations one slot
  apart, because of the cut in section 1.3.
- The conflict queue, the sweep's 64-slot wait, the input FIFO and the drain
  serializer. Issue choices and drain grants are free.
- The drain register's contents after the check at its load, and the drain
  reason.
- A lost record on a flow whose count has saturated, which no check sees.
  The same fault shows at lower counts, which the model covers.

2 Register port and credit link model
-------------------------------------

2.1 Design modelled
~~~~~~~~~~~~~~~~~~~

clk and cfg_clk edges interleave freely, except that at least one clk edge
falls between two cfg_clk edges (five do at the planned clocks). A reset
asserts between edges and releases only after its minimum length, counted in
edges: rst_n 16 clk and 4 cfg_clk edges, cfg_rst_n 4 cfg_clk edges. Each
synchroniser has two stages, and a first stage whose input has just changed
may resolve to the old value once, so a change takes two or three edges to
pass. Reset synchronisers assert at once and release through both stages.

The master raises cfg_req with address, write flag and data, holds them
until cfg_ack rises, then drops cfg_req, at once or later, and waits for
cfg_ack to fall. While it keeps cfg_req high after cfg_ack, its lines carry
a write that differs from its access. A master that keeps cfg_req through a
reset holds it until cfg_ack rises again (constant ``KEEP_HOLD``). At each
cfg_rst_n the master either abandons its access, as a master on cfg_rst_n
does, or keeps cfg_req high. The register file has two registers of one
bit, cleared by the core reset. Initialisation takes two clk edges.

The front end's states are given in the next table.

============  =============================================================
State         Behaviour
============  =============================================================
Idle          Goes busy while cfg_req is high.
Busy          Drives the request into clk. When the synchronised
              acknowledge rises, registers cfg_rdata and goes acknowledged.
Acknowledged  Drives cfg_ack high. When cfg_req falls, goes closing.
Closing       Waits for the synchronised acknowledge to fall, then idle.
============  =============================================================

The holding registers copy the lines at every cfg_clk edge at which cfg_req
is high and was low at the edge before, in reset as well, so a request held
through a reset keeps its access. cfg_ack is the acknowledged state itself,
a register on cfg_clk, which either reset leaves at its first cfg_clk edge.

The core takes the synchronised request by level after initialisation,
performs the access, loads its read data and raises its acknowledge at one
edge, and drops the acknowledge when the request falls.

The credit link holds one port: the upstream block with its credit count
and rec_valid register, the block's input register, its 8-entry buffer and
its rec_credit register. Records leave the buffer at any time. After a core
reset the block returns its 8 credits, one a cycle, once initialisation is
done. The upstream block is reset by rst_n through a synchroniser of its
own, so the two ends may leave reset one edge apart.

The two links share only clocks and resets, so the constant ``LINK``
checks them one at a time. This saves the product of their states and
loses no interleaving that either link sees.

2.2 Checks
~~~~~~~~~~

The checks are listed in the next table. A message that a state does not
expect stops the run with an error.

===================  =========================================================
Property             Check
===================  =========================================================
Data                 cfg_ack never reaches the master for an access that the
                     core did not perform with the master's address, write
                     flag and data, and a read returns the data the core read.
                     A write is never performed with data other than those of
                     the access it belongs to, so a repeated write is harmless.
Ownership            The master never sees cfg_ack at a cfg_clk edge after the
                     first edge of a reset, and cfg_ack never changes at a clk
                     edge or at the assertion of a reset. Credits held or in
                     flight, records in flight or buffered, and credits not
                     yet issued never exceed the 8 buffer entries.
Deadlock             Once no further reset asserts, every access completes and
                     the upstream block regains every credit (two liveness
                     properties).
Unexpected message   An acknowledge at an idle front end, cfg_ack at an idle
                     master, cfg_req falling before cfg_ack, a record at a full
                     buffer or at a block in reset, a credit at an upstream
                     block in reset or already holding 8 credits.
===================  =========================================================

Covers confirm that the run reaches an access pending through a core reset,
cfg_rst_n while the core holds an access, a master that keeps its request
through cfg_rst_n, one that keeps cfg_req and changed lines through
cfg_rst_n, cfg_ack high at the first edge of a reset, an acknowledged read,
a full record buffer and a core reset with records in the buffer.

2.3 Size and result
~~~~~~~~~~~~~~~~~~~

The planned design passes every check. The figures below come from the same
``make model`` run as section 1.3.

==================  ==========  ============  ========  ==================
Run                 States      Rules fired   Time      Result
==================  ==========  ============  ========  ==================
handshake_register  1,569,224   5,905,992     188 s     no error, 8 covers
handshake_credit    14,580      63,504        1 s       no error, 8 covers
==================  ==========  ============  ========  ==================

On the slower machine of runs record 030, ``make model``,
``make model-faults`` and ``make model-margins`` failed: each stopped at
its first run over the five-minute limit (``handshake_register``,
``bank_v4`` and ``handshake_cfg_rst2``), and the runs after it in the
same target did not run. The runs that ``make`` did not finish were then
made outside it with a 25-minute limit and the same models: the planned
design and the margins
ended with no error found, and each faulty rule failed with its own
message, but ``handshake_register`` took 335 s, ``bank_v4`` 378 s and
``handshake_v4`` 504 s. The five-minute limit stands. On the same machine
with nothing else running, ``make model model-margins model-faults
THREADS=12`` (runs record 031, section 5) passed ``make model`` and
``make model-margins`` (``bank_pipeline`` 172 s, ``handshake_register``
232 s, ``handshake_cfg_rst2`` 175 s, ``handshake_rst1`` 68 s), and
``make model-faults`` failed again at ``bank_v4``, over the limit: its
verifier reports the liveness fault only when the proof of the remaining
liveness constraints comes to a stop, and that proof ran no faster with
12 threads than with 4.

``make model-margins`` runs the register port with shorter resets. It passes
with cfg_rst_n held for 2 cfg_clk edges (1,323,040 states, 156 s) and with
rst_n held for one edge of each clock (634,112 states, 59 s).

2.4 Faulty rules and assumptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``VARIANT`` selects a faulty rule, and three more runs break an assumption.
``make model-faults`` requires each to fail with the message in the next
table. The counterexamples are summarised here, and those of runs 1 to 6 are
given edge by edge in the directed cases of section 4.

=============  ===================================  ==========================  ======================================================
Run            Faulty rule or assumption            Check that fails            Counterexample
=============  ===================================  ==========================  ======================================================
1              no rst_n synchroniser into cfg_clk   cfg_ack after an edge in    a read is performed, rst_n asserts while the
                                                    reset                       acknowledge crosses, and cfg_ack rises in the reset
2              holding address and data cleared     write with other data       a write to address 0 of data 1 is taken, cfg_rst_n
               by cfg_rst_n                                                     asserts, and the core performs it with the cleared
                                                                                address and data
3              new request taken before the         acknowledge at idle         after a read, the front end goes idle when cfg_req
               acknowledge has fallen                                           falls, and the old acknowledge arrives there
4              request taken on its rising edge,    access never completes      a write raised while rst_n is asserted stays high
               through synchroniser flops without                               through the release, so the core sees no rising edge
               reset
5              upstream block not reset by rst_n    credits exceed entries      rst_n asserts after power-up, the upstream keeps its
                                                                                credits and the block issues 8 more
6              credits issued after power-up only   upstream never regains      rst_n asserts after power-up and no credits return
                                                    credits
7              cfg_ack gated by the outputs of the  cfg_ack between edges       a read is acknowledged, and rst_n asserting between
               reset synchronisers                                              two cfg_clk edges takes cfg_ack low at once
8              lines copied whenever an idle front  write with other data       a read is acknowledged, the master keeps cfg_req
               end takes cfg_req                                                through cfg_rst_n with a write on the lines, and the
                                                                                front end copies the write after the release
9              rise of cfg_req taken only while     cfg_ack for an access not   a read raised in the first cfg_clk cycle after
               the port synchroniser is released    performed                   cfg_rst_n is not copied, and the core performs the
                                                                                access that the holding registers held before
ratio0         no clk edge required between two     acknowledge at idle         clk stops during cfg_rst_n, and after the release the
               cfg_clk edges                                                    core performs the dropped request
cfg_rst1       cfg_rst_n of one cfg_clk cycle       acknowledge at idle         the core has not yet seen the request fall when the
                                                                                front end leaves reset
keep_drop      a master that keeps cfg_req through  cfg_req dropped before      a read is acknowledged at the first edge of cfg_rst_n,
               a reset may drop it at any time      cfg_ack                     is taken again after the release, and the master
                                                                                drops cfg_req before its cfg_ack
=============  ===================================  ==========================  ======================================================

Runs 1 and 2 are the two faults of Tondela-FSE plan review, R4. Issuing the
port's credits at the end of reset, before initialisation, was also tried
and does not fail in this model, because records wait in the buffer. The
model does not show what such records would meet beyond the buffer.

2.5 Findings
~~~~~~~~~~~~

The planned register port and credit link show no fault. The runs show the
following conditions, which the specification must state.

- The register port relies on clk running while cfg_rst_n is asserted.
  With at least one clk edge between two cfg_clk edges it passes, and with
  none it fails (run ratio0).
- cfg_rst_n must last at least 2 cfg_clk cycles in the model, and 1 fails
  (run cfg_rst1). The planned 4 leaves a margin of two cycles.
- The model passes with rst_n as short as one edge of each clock, because
  it clears its registers at the first edge of the reset. The planned 16 clk
  and 4 cfg_clk cycles are set by the reset's register path to the slices
  and by the synchronisers beyond this model, which it does not test.
- The core must take a request by its level, or clear the request
  synchroniser with its reset (run 4).
- cfg_ack must be a register on cfg_clk, not one gated by the reset
  synchronisers' outputs, or it changes between cfg_clk edges (run 7).
- The holding registers must copy the lines only where cfg_req rises, and
  also while the port synchroniser still holds the reset. Copied whenever
  the front end takes cfg_req, they let a request kept through cfg_rst_n
  perform the lines that the master has put on since cfg_ack (run 8).
  Copied only outside the reset, they miss an access raised in the first
  cfg_clk cycle after it (run 9).
- A master that keeps cfg_req through a reset must hold it until cfg_ack
  rises again, since the access is taken again (run keep_drop).

2.6 Left out
~~~~~~~~~~~~

The model leaves out the following.

- Skew between the bits of address, write data and read data. These cross
  as qualified data and are taken as stable while the handshake holds them.
- A reset that asserts within the setup window of a cfg_clk edge. The model
  places every reset change between edges. The reset synchronisers assert at
  once, so a register that takes their output as its reset, cfg_ack among
  them, may take the reset at that edge or at the next.
- Lines after cfg_ack other than one write that differs from the access.
  That write is what a front end that copied them would perform wrongly.
- Metastability beyond one extra edge of delay.
- More than two registers of one bit, the register map, and
  initialisation longer than two clk edges.
- More than one record port, the per-slice queues and the slice link.

Some checks were never seen to fail, because in every faulty rule tried an
earlier check fires first. They are cfg_rdata that differs from the data
read, cfg_ack at an idle master, a record at a full buffer or at a block in
reset, and a credit at an upstream block in reset or holding every credit.
In the bank model the two checks on the model's own bookkeeping of expected
drains were never seen to fail.

3 Decisions
-----------

The models fix the following points, which the plan left open. They are
part of the specification.

Bank pipeline:

1. The drain register loads at e+3, at the same edge as U, from the drain
   vector computed before that edge. An operation in U has therefore already
   loaded it.
2. An end of flow or a sweep issues only when the drain register is empty
   and neither of the operations issued in the two previous slots is an end
   of flow or a sweep. At issue time these two are between the port register
   and R, and in F.
3. The timestamp that an operation in flight passes on for differences is,
   in F, its own time for a record or end of flow and the F word's last
   timestamp for a sweep, and in U the U word's last timestamp. The
   timestamp of a cleared word is never used, because a record that takes a
   cleared word starts a new flow.
4. A sweep's age is taken through the same compares and differences as a
   record's gap, against the passed-on last timestamp, so a sweep right
   behind an operation of its flow ages the forwarded word.
5. A sweep hits when the word is valid and its age is greater than the
   timeout. A flush hits every valid word.
6. A record on an invalid word starts a flow with a count of 1, its own time
   as last timestamp and a gap of 0.
7. The write-skip decision is made at e+4 from the operation then in R,
   which is the next slot's. The write is skipped when that operation is a
   record or end of flow of the same flow. A sweep in the next slot never
   skips a write, even one that will hit and write.
8. W loads the passed-on word in every slot, also when no write follows (a
   sweep miss or a skipped write), because the operation two slots behind
   forwards from W.
9. R is not read in the cycle after F takes its contents, nor F in the cycle
   after U takes its contents. The RTL may leave them unchanged there.

Register port and credit link:

10. A master on cfg_rst_n abandons its access at that reset, and the block
    accepts a master that keeps cfg_req high through it. The access is then
    taken again from the holding registers, which copy the lines only where
    cfg_req rises, also in reset, so a write may be performed twice with the
    same data and never with the lines that the master has put on since
    cfg_ack rose. A master that keeps cfg_req high through a reset holds it
    until cfg_ack rises again.
11. The front end drops its request into clk when the synchronised
    acknowledge rises, drops cfg_ack when cfg_req falls, and takes a new
    request only when idle, which it enters only with the synchronised
    acknowledge low.
12. cfg_rdata is registered on cfg_clk from the core's read data at the edge
    at which the synchronised acknowledge is seen.
13. cfg_ack is the acknowledge register itself, on cfg_clk. Either reset
    clears it at the first cfg_clk edge after it asserts, through the outputs
    of the two reset synchronisers (cfg_rst_n and rst_n), which assert at
    once. The master may see cfg_ack at that edge, for an access that the
    core performed before the reset, and at no later edge of the reset.
14. While the core's reset is seen on cfg_clk, the acknowledge synchroniser
    is held clear, an acknowledged access goes to closing at the first edge,
    and a busy access stays busy. An access still requested is performed
    after initialisation.
15. The acknowledge synchroniser is cleared by either reset, the request
    synchroniser by the core reset.
16. The core takes a request by its level, only after initialisation, and
    loads its read data at the edge that raises its acknowledge.
17. After a core reset the block returns one initial credit a cycle once
    initialisation is done, in cycles in which no credit for a leaving
    record is returned. The upstream block sends only on a credit held
    before the edge and clears its count in its own reset.

4 Directed cases
----------------

``make model-cases`` reruns the faulty rules and writes each
counterexample as one line of ``tests/cases/model_cases.txt``. A bank line
lists slot, operation, flow and timestamp, with a drain grant written as
``slot grant``. One timestamp unit stands for TIMEOUT_NS, and flows 0 and 1
stand for any two flows of one bank. A handshake line lists the clock edges
and reset changes in order, with ``clk x N`` for N clk edges and a note
where a synchroniser resolves late. Each case must pass on the design, and
the check that failed in the model names what the testbench must check. The liveness cases end
in the state from which the faulty design cannot finish, and the testbench
runs on from there until the access completes or every credit returns.
Every faulty rule runs on one thread, so its trace is the same from run to
run, except bank run 4 and handshake run 4, which need four threads to end
within five minutes. Their traces can differ between runs (the handshake one
did, by one clk edge in two places), and any of them serves as the case.
Handshake runs 7 to 9 and keep_drop are not among the directed cases, since
the replay's master drops cfg_req as soon as it sees cfg_ack. The top
bench's resets run has cases of its own for runs 7 and 8: a request held
through each reset with a write on the lines, and cfg_ack checked against
the cfg_clk edges when each reset asserts. Its accesses in the first
cfg_clk cycle after a reset, and those of the reset_cfg_cycles run, stand
for run 9.

The bank cases run in the slice bench's ``model_cases`` run, on every bank
and from both issue phases, with each operation sent in the planned cycle.
The handshake cases run at the start of the top bench's ``model_cases``
run, replayed edge by edge and again with the design's initialisation time
inserted where the model's ends. Only the second end of flow of cases 3 and
7 cannot meet its slot, because the design holds it back until the drain
register is free, as the specification says.

5 Running
---------

The targets are listed in the next table.

==================  =========================================================
Target              Runs
==================  =========================================================
model               the planned design, three runs, about five minutes
model-faults        the faulty rules and broken assumptions, each of which
                    must fail with its own message, about twelve minutes
model-margins       the register port with shorter resets, which must pass
model-cases         model-faults, then writes the directed cases
==================  =========================================================

Each run copies its model into the build folder with its constants set,
and leaves the verifier's log beside it.
