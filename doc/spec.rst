.. ----------------------------------------------------------------------------
.. spec.rst  Tondela-FSE specification
.. ----------------------------------------------------------------------------

==========================
Tondela-FSE specification
==========================

1. Design
=========

Tondela-FSE keeps packet-size and inter-arrival statistics for up to 4,096
flows of an 8x400GbE monitoring appliance. The upstream flow lookup sends
eight record streams, one per port. A distributor steers each record by flow
address to one of four identical slice partitions (``u_slice0`` to
``u_slice3``). Each slice holds four banks, and each bank keeps 256 flows as
384-bit words in three 256x128 SRAMs, updated by a read-modify-write
pipeline. An end-of-flow record, or a timeout sweep from the top, drains a
flow into a 384-bit feature vector. The top buffers 256 vectors in three more
SRAMs and sends them to the host DMA block on a 128-bit AXI4-Stream. A
request/acknowledge register port runs on its own clock.

The block is built in ASAP7 and signed off at 1.35 GHz at the SS corner
(0.63 V, 100 C), with hold also at FF. The ports, registers and the outcome
of colliding requests are specified in the Tondela-FSE interface document.

The main figures are given in the next table.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock ``clk``             740.74 ps (1.35 GHz)
Register-port clock            4.0 ns (250 MHz), asynchronous to ``clk``
Flows                          4,096 (4 slices x ``BANKS`` = 4 banks x 256)
Record rate                    4 records a cycle (5.4 G records/s)
Export rate                    1 vector every 3 cycles (450 M vectors/s)
SRAMs                          51 ``fakeram_256x128`` (4 x 12 + 3)
Levels                         ``fse_slice`` (hardened, 4 copies), ``fse_top``
Modes                          ``func``; ``shift`` (both clocks 10 ns)
Standard cells, placed         34,633 a slice, 45,631 top, 184,163 in all
Standard cells, routed         37,575 a slice, 48,344 top, 198,644 in all
=============================  ==============================================

The plan gave about 62,000 placed instances a slice and 280,000 for the
block. The counts above are those of the base levels that this tree builds
(runs record 030, section 3), without fill, taps and spare cells, with
``BANKS`` at the top of its range and the function complete, and they
replace the planned size; nothing was added to reach a size. Synthesis
gives 31,094 standard cells a slice and 38,610 at the top.

2. Data formats
===============

2.1 Record
----------

A record is 64 bits. The slice is selected by address bits [1:0], the bank by
[3:2] and the word by [11:4].

========  =========================  ==========================================
Bits      Field                      Note
========  =========================  ==========================================
63:52     flow address               slice [1:0], bank [3:2], word [11:4]
51:20     timestamp                  ns, modular 32-bit
19:6      length                     bytes
5         end of flow                drains the flow after this record
4:0       reserved                   ignored
========  =========================  ==========================================

Inside the block a record travels as 57 bits on the slice link
(``rin_data``): flow address [11:2] in [56:47], timestamp in [46:15],
length in [14:1] and end of flow in [0].

2.2 Flow word
-------------

A flow word is 384 bits, held as bits 128k+127:128k in SRAM k of its bank.
Counters saturate at their all-ones value.

=========  ==================  ====  =====================================
Bits       Field               Size  Meaning
=========  ==================  ====  =====================================
0          valid               1     word holds a flow
32:1       last timestamp      32    timestamp of the latest record
64:33      packet count        32    records counted, saturating
104:65     byte count          40    sum of lengths, saturating
118:105    minimum size        14    smallest length
132:119    maximum size        14    largest length
164:133    minimum gap         32    smallest gap, ns
196:165    maximum gap         32    largest gap, ns
268:197    size histogram      72    bin i in bits 197+9i+8:197+9i
340:269    gap histogram       72    bin i in bits 269+9i+8:269+9i
352:341    burst count         12    reserved, zero in the base revision
360:353    current run         8     reserved, zero in the base revision
368:361    longest run         8     reserved, zero in the base revision
383:369    spare               15    zero
=========  ==================  ====  =====================================

2.3 Feature vector
------------------

A feature vector is 384 bits, sent as three 128-bit beats, beat k holding
bits 128k+127:128k. ``axis_tlast`` is set on beat 2.

=========  ==================  ====  =====================================
Bits       Field               Size  Meaning
=========  ==================  ====  =====================================
11:0       flow address        12    as in the record
13:12      drain reason        2     1 end of flow, 2 timeout, 3 flush
14         saturated           1     packet or byte count saturated
15         spare               1     zero
47:16      last timestamp      32    word bits 32:1
79:48      packet count        32    word bits 64:33
119:80     byte count          40    word bits 104:65
133:120    minimum size        14    word bits 118:105
147:134    maximum size        14    word bits 132:119
179:148    minimum gap         32    word bits 164:133
211:180    maximum gap         32    word bits 196:165
283:212    size histogram      72    word bits 268:197
355:284    gap histogram       72    word bits 340:269
383:356    burst fields        28    word bits 368:341, zero in the base
=========  ==================  ====  =====================================

Drain reason 0 is never sent. A slice does not know its own number, so it
sends address bits [1:0] as zero and the top's drain merge fills them in.

2.4 Record update
-----------------

A record of length L and timestamp T updates its flow word as follows. The
word it starts from is the word that the previous operation of the flow
passed on (section 4.4).

- Word not valid (a new flow): valid is set, last timestamp T, packet count 1,
  byte count L, minimum and maximum size L, minimum and maximum gap 0, size
  histogram bin S(L) = 1 and every other bin 0, gap histogram all 0.
- Word valid: the gap G is T minus the last timestamp, modulo 2^32. A
  difference of 2^31 or more counts as negative and G is taken as 0. Last
  timestamp becomes T, packet count adds 1, byte count adds L, minimum and
  maximum size take L in. If the packet count was 1, minimum and maximum gap
  are both set to G; otherwise they take G in. Size bin S(L) and gap bin B(G)
  each add 1.
- A histogram bin that is at 511 before it adds 1 halves its whole histogram
  first: every bin i becomes bin i shifted right by one, and then the bin
  adds 1. The histogram keeps its shape.

The bins are found from the position P of the highest set bit, with P = 0
for a value of 0 or 1.

==============  ====================================  =====================
Histogram       Bin                                   Range of bin 0 and 7
==============  ====================================  =====================
size, S(L)      P(L) - 6, limited to 0 to 7           < 128 B; >= 8,192 B
gap, B(G)       P(G) / 4, rounded down, at most 7     < 16 ns; >= 2^28 ns
==============  ====================================  =====================

The packet count saturates after 7.2 s of one 400G port at minimum size, and
the byte count after 22 s at 50 GB/s. A vector's saturated bit is set when
its packet count or byte count is all ones.

With sweeps disabled, a flow that is idle for 2^31 ns (2.1 s) or more gets a
gap of 0 on its next record, because the difference counts as negative.

3. Top level
============

3.1 Record input and distributor
--------------------------------

Each stream's ``rec_valid`` and ``rec_data`` are registered in the first flop
after the pin. Each port has an 8-entry record buffer, for which the upstream
block owns 8 credits. On arrival a record is written into a free entry and
its entry number is linked onto one of four per-slice queues that share the
buffer, so a record never waits behind one bound for another slice. A credit
returns as a one-cycle pulse on ``rec_credit`` when a record leaves the
buffer for its slice. A record on a port whose enable bit in CONTROL is clear
is dropped at the input register, its credit is returned at once, and
DROP_COUNT counts it.

Each slice has an 8-to-1 round-robin arbiter over the eight ports' queues for
it, which sends at most one record a cycle while it holds a link credit. The
chosen record crosses to the slice over a valid/credit link. The slice's
input FIFO has 12 entries and the top holds 12 credits for it. The loop has
the registers listed in the next table. The 12 credits cover its 9
registers, so up to three more registers cost no throughput.

================================================  ==========
Register on the record-credit loop                Count
================================================  ==========
credit counter (top)                              1
arbiter select register (top)                     1
arbiter output register (top)                     1
link register midway along the spine (top)        1
slice input register                              1
input FIFO (slice)                                1
slice credit output register                      1
credit link register midway (top)                 1
top credit input register                         1
Total                                             9
================================================  ==========

A slice that stops for long fills every port's buffer with its records and
stops the other slices through the credits. The block has no isolation
between slices.

3.2 Time base
-------------

The top keeps ``now``, a 32-bit nanosecond time with 24 fraction bits. It is
loaded from the timestamp of the first record accepted after reset (the
lowest port number wins in a cycle with several), and STATUS.NOW_LOADED is
then set. After that, ``now`` adds NS_PER_CYCLE every ``clk`` cycle and is
pulled forward to any accepted record timestamp that is ahead of it in
modular order (a difference from 1 to 2^31 - 1); a pull sets the fraction to
zero and lands at most 4 cycles after the record is accepted. ``now`` never
moves back.

Because a record can only pull ``now`` forward, a ``now`` that runs fast
against the timestamp clock gains on the records without limit, and every
sweep would then find flows older than they are. NS_PER_CYCLE is therefore
set below the true ratio of nanoseconds per cycle by more than the worst
frequency error of the two clocks and its own rounding, so that ``now`` runs
slow and the records keep pulling it forward. Its reset value is 0x00BD9C54,
0.740667 ns a cycle, 100 ppm below 20/27 ns. With traffic stopped, ``now``
then falls behind the timestamp clock by 100 ppm, so a flow times out up to
0.01% late.

3.3 Sweep unit
--------------

Once ``now`` is loaded and CONTROL.SWEEP_ENABLE is set, the sweep unit sends
each slice one timeout request every SWEEP_INTERVAL cycles, walking the
slice's 1,024 flow addresses in order with the current ``now``. A request
waits while the top holds no sweep credit of that slice (8 credits). A write
of 1 to CONTROL.FLUSH starts one flush pass: each slice gets one request with
``swp_flush`` set for each of its 1,024 addresses, as fast as credits allow,
starting from address 0. Timeout requests pause during the pass, and
CONTROL.FLUSH reads 1 until the last request of the pass has been sent. A
write of 1 during a pass has no effect. A flush pass needs no loaded ``now``.

The timeout plus one sweep pass (SWEEP_INTERVAL x 1,024 cycles) must stay
below 2^30 ns, so that no age or gap of a flow that is swept can alias.
TIMEOUT_NS holds 30 bits and software keeps to this rule. At the reset values
(100 ms, 1,024 cycles) a pass takes 777 us.

The 8 sweep credits allow about one request every 1.5 cycles, so an
interval below 2 gives that rate and a pass then takes about 1,540 cycles.
A request also waits for a free issue slot of its bank, for up to 64 slots
(section 4.2), and a flush pass can take about 33,000 cycles while records
keep a bank busy.

3.4 Drain merge, vector buffer and export
-----------------------------------------

Each slice's drain link carries a credit for each beat and ends in a 12-beat
buffer at the top, at least the link's round trip, so one slice alone can
fill the export. A round-robin merge takes whole vectors from the four drain
buffers into a 384-bit staging register and writes each vector in one cycle
into the vector buffer: 256 entries in three ``fakeram_256x128``, beat k of a
vector at one address of SRAM k. A vector is read in one cycle into a 384-bit
output register, from which a two-entry register slice drives the
AXI4-Stream pins, so ``axis_tready`` reaches only a register and a small
enable. At the full export rate a write and a read need two of every three
cycles, and a write and a read never use one SRAM in the same cycle: a read
has priority, and a write waits one cycle.

Vectors leave in the order in which the merge took them. Vectors of one bank
leave in the order in which the bank drained them. Between banks of a slice
the order is set by the slice's drain arbiter (section 4.5).

3.5 Register port
-----------------

The protocol is a four-phase request/acknowledge, given in the interface
document. A front end on ``cfg_clk`` registers ``cfg_req`` and, on its rise,
copies ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` into holding registers
that no reset clears. The rise is taken from a second register of
``cfg_req`` that no reset clears either, so that a request held through a
reset keeps its access (interface, section 5). The registered request is
synchronized into ``clk`` with two stages. The register file sits in the
``clk`` domain and performs the access once, when it sees the request rise
while initialisation is done. It then loads the read data into a holding
register and raises its acknowledge, which returns through two stages on
``cfg_clk``. Address, write data and read data cross as qualified data, held
stable by the handshake. ``rst_n`` is also synchronized into ``cfg_clk``,
asserting at once, and ``cfg_ack`` is the acknowledge register, which takes
either reset at its next ``cfg_clk`` edge. The core takes a request by its
level, so an access raised during a core reset completes once the core has
left reset. The handshake needs ``clk`` to run while ``cfg_rst_n`` is
asserted, with at least one ``clk`` edge between two ``cfg_clk`` edges; the
planned clocks give five. Slice registers are written over the ``ctl_`` bus,
which broadcasts each write of TIMEOUT_NS and BURST_GAP_NS to the four
slices.

The base revision's metal change adds STATUS.VECTOR_FULL and moves the ID
from 0x46534501 to 0x46534511. The burst revision does not take the change,
reads the bit as 0 and keeps its ID of 0x46534502. A flag register in the
register file, reset by ``rst_n``, loads 1 at the end of every cycle in which
the vector buffer's level is 256, and otherwise holds unless the cycle's
write of STATUS has bit 3 at 1. The flag is therefore set one edge after the level first
reaches 256, so bit 3 reads the flag ORed with bit 8 of the level, and an
access whose read data is loaded in that first cycle returns it set. A
clearing write in a cycle at 256 leaves the flag set. ``cfg_rst_n`` does not
reach the flag. A clearing write that the core has taken when ``cfg_rst_n``
asserts may or may not take effect and is not acknowledged, so the master
reads STATUS after the reset before it repeats the write, which would
otherwise erase a level of 256 reached in between.

4. Slice
========

4.1 Input and bank steering
---------------------------

Records enter a 12-entry input FIFO. Its head moves each cycle into the
4-entry conflict queue of its bank, unless that queue is full; the FIFO then
waits. A credit returns on ``rin_credit`` when a record leaves the FIFO.
Sweep requests enter an 8-entry sweep FIFO, whose head moves into its bank's
one-entry sweep register when that is free; a credit returns on
``swp_credit`` when a request leaves the FIFO.

4.2 Issue
---------

A bank issues one operation every second cycle, on its own phase: banks 0
and 2 on even cycles after reset, banks 1 and 3 on odd ones. It takes the
head of its conflict queue, or else its sweep request. A sweep request that
has waited 64 issue slots takes the next slot. An end-of-flow record or a
sweep is issued only when the bank's drain register will be free: empty, and
no end-of-flow record or sweep of the bank still in the pipeline, including
one issued in the slot before, which has left the port register but not yet
reached R. Records of
one bank issue in the order in which they arrived.

4.3 Bank pipeline
-----------------

Each bank drives its three SRAMs' address, chip enable and write enable from
one port register, and their write data from the W register. The next table
gives each register by the clock edge that loads it, counted from edge e, at
which the SRAM samples a read.

=====  ========================================  ============================================
Edge   Register loaded                           Work before the edge
=====  ========================================  ============================================
e-1    SRAM port register (read)                 issue
e      none; the SRAM samples the read
e+1    R: read data, 341 bits                    SRAM access; address matches and timestamp
                                                 differences against the operations in F, U
e+2    F: forwarded word, gap and bins           3-to-1 word select by the registered
                                                 matches; gap select; leading-zero binning
e+3    U: updated word, drain vector             counters, minima and maxima, histograms
e+4    W: write data; SRAM port register         write skip decision
       (write address, write enable)
e+5    none; the SRAM samples the write
=====  ========================================  ============================================

The pipeline registers hold the 341 bits of the word that the base revision
uses, and the reserved bits 383:341 are written as zero. Read to write-back
is five cycles. The port register loads reads on one phase
and writes on the other, so a read and a write never meet on one SRAM.

4.4 Forwarding and write skipping
---------------------------------

Every operation, record or sweep, compares and forwards alike. An operation
in F takes the word of the operation one slot (two cycles) ahead from U, else
the word of the operation two slots ahead from W, else the SRAM data. The
operation three or more slots ahead has already written.

The word an operation passes on is the word it would write: updated for a
record, cleared (all zero) for an end-of-flow record or a sweep hit, and
unchanged for a sweep miss. A sweep miss writes nothing. A write is skipped
only when the operation in the next slot of the bank is a record of the same
flow, since that record will write.

The time of an operation is a record's timestamp or a sweep's ``now``. Its
difference against an operation ahead of it is taken against the last
timestamp that that operation passes on: a record's own timestamp, but for a
sweep the last timestamp of the word that it passes on. For the operation in
U this is the last timestamp of the U register's word. For the operation in
F it is the operation's own timestamp for a record and the last timestamp of
the F register's word for a sweep. Against the SRAM data the difference is
taken in F. A record gets its gap from the selected difference. A sweep gets
the age of the flow from it.

4.5 Sweeps and drain
--------------------

A sweep hits when the word it starts from is valid and either its request has
``swp_flush`` set (reason 3, flush) or the age is below 2^31 and above
TIMEOUT_NS (reason 2, timeout). A hit drains the word and passes on a cleared
word. An end-of-flow record updates the word, drains the updated word with
reason 1 and passes on a cleared word. A later record of that flow then
starts a new flow.

Each bank has a 384-bit drain register, loaded at edge e+4. A round-robin
arbiter over the four banks feeds a three-beat serializer onto ``drn_``. The
slice starts with 12 beat credits, uses one for each beat and gets one back
for each ``drn_credit`` pulse.

4.6 Initialisation
------------------

After ``rst_n`` is released, each bank clears its 256 words, one write a
cycle. Only then does the slice pulse ``rin_credit`` 12 times and
``swp_credit`` 8 times, one a cycle. The top sets STATUS.INIT_DONE once every
slice has returned all its credits, and then pulses each port's
``rec_credit`` 8 times, one a cycle.

5. Resets
=========

``rst_n`` resets the core domain: every slice, the distributor, the time
base, the sweep unit, the drain path, the vector buffer's pointers, the
register file and the register port's ``clk`` side. All flows, buffered
records and vectors are lost. ``rst_n`` lasts at least 16 ``clk`` cycles and
4 ``cfg_clk`` cycles, so every synchronizer and handshake register that it
must clear has emptied. ``cfg_rst_n`` resets the register port's front end on
``cfg_clk`` and lasts at least 4 ``cfg_clk`` cycles. The outcome of a reset
at each port is given in the interface document.

The synchronizer of ``rst_n`` asserts at once and releases after two
``clk`` edges. The slices get the synchronized reset through two registers
in the top and one more at the slice's input.
Every other flop resets synchronously, since the kit's scan flops have no
asynchronous reset.

6. Throughput
=============

A slice accepts one record a cycle and four slices accept four, so the block
sustains 5.4 G records/s against 4.8 Gpps of minimum-size traffic on eight
ports (3.56 records a cycle). Four banks of one slice offer two issue slots a
cycle against one record, so sweeps use free slots and cost no record slot
when flows spread evenly. The export carries one vector every three cycles.
Above that rate of flow ends, drain registers fill and records back up
through credits, with no loss.

``BANKS`` = 4 is set from trial synthesis (runs record). Only ``BANKS`` = 4
holds four records a cycle with sweeps running and gives 51 SRAMs.

7. Clocks and test
==================

``clk`` enters on the south edge and drives one tree in the top. Each slice
has its own tree behind its ``clk`` pin, and the top's tree is balanced
against the slices' insertion delay, so that top and slice registers on a
link see the same arrival. ``cfg_clk`` drives only the register port's front
end and its synchronizers. Every pipeline register group with an enable, and
every SRAM, is clocked through an ICG behind the clock-gate wrapper, with its
test enable on ``scan_en``.

Every flop outside the reset synchronizers is a mux-D scan flop. Each slice
has 8 chains. The top has 11 chains on ``clk`` and 1 on ``cfg_clk``. Each
chain is on one clock, under 1,500 flops, and none ends on a synchronizer's
first stage. During shift, ``rst_n`` and ``cfg_rst_n`` are held inactive.
The chains are stitched by location after the first global placement and
restitched once the clock tree is built, in the tree's depth-first order,
so that consecutive flops share a leaf wherever the chain allows. A chain
then crosses between branches of the tree only at the few hops where the
order climbs the tree, and the chains' lengths stay within 2% of an even
split.

LVT is the main threshold, for flops and the clock tree. SLVT is used where
timing needs it, at most 35% of the cells of each level.

8. Timing budgets
=================

The port budgets at the top are the specification's. The next table shows
what each leaves inside the block at 740.74 ps, before 22 ps of uncertainty
and the 5% derate.

================  ====================  =====================================
Interface         Outside               Inside
================  ====================  =====================================
``rec_`` inputs   482 ps                259 ps, pin to first flop
``rec_credit``    482 ps                259 ps, flop to pin
``axis_``         45% (333 ps)          407 ps
``cfg_``          40% of 4 ns (1.6 ns)  2.4 ns
================  ====================  =====================================

The slice ports are registered on both sides, so each top-to-slice link is a
path between registers. Its wire and repeaters may use at most 60% of the
period (444 ps). The slice budgets are given in its constraints. The long
links, from the west end of the spine to slice 3 and from slice 0 to the east
end, are about 550 um and have one register midway.

The SRAM view is typical only, so it is derated by 10%: 240 ps clock to data
and 55 ps setup and hold. Every SRAM input comes from a register and every
output goes to one. The bank loop is F plus U, two cycles for two slots. The
base keeps at least 80 ps of placed slack on the U stage for the burst
revision's run-length logic.

9. Floorplan
============

9.1 Slice
---------

A slice is a portrait 1:1.2 rectangle. Its core is sized for the
specification's 59% partition utilization, the standard-cell area over the
core area less the SRAMs, on the routed base. The routed standard-cell
area is that of the first layout at 59%, and the core area follows as
routed area / 0.59 + 12 x 16.72 x 84.0 um2, on whole sites and rows. The
outline is the one frozen at base freeze. The next table gives the figures.

=====================================  =======================
Item                                   Value
=====================================  =======================
Routed standard-cell area              6,822.3 um2
SRAM area, 12 x 16.72 x 84.0 um        16,854 um2
Core and die, 2,850 sites x 684 rows   153.900 x 184.680 um
Logic strips, 3                        17.860 um wide
Band between the SRAM rows             16.680 um tall
=====================================  =======================

The SRAMs stand in two rows of six, one flush with the north edge and one
flush with the south edge. Each row holds two banks, three SRAMs each, and
banks 0 and 1 take the south row. In each row the SRAMs face each other in
pairs across a logic strip, so every SRAM's pins face logic, and the north
row is flipped so that the address, enable and clock pins of both rows lie
next to the band. The band's height follows from the outline ratio, not from
its contents, so the wide F and U logic spreads from the band into the
strips. Signals cross the SRAMs on M6 east to west and on M5 north to south.

All slice pins stand in the three strip mouths on the south edge: records
and sweeps in the west mouth, clock, reset, register writes and scan in the
middle one, and the drain in the east one, since records arrive from the
west end of the spine and vectors leave for its east end.

The first flop after each registered slice input, and the last before each
registered output, stands in the rows at its pin, so that a pin presents
one cell's input to the top's link. Each input passes two HB4 and an HB1
hold cell on its way to the flop, chosen for the window between hold at FF
and setup at SS, and each output passes an HB2 ahead of its inverter. The
scan inputs and ``scan_en``, which have no flop of their own, meet a buffer
at the pin (runs record 024).

9.2 Top
-------

The top is a landscape 2:1 rectangle. The four slices stand in one row
along the north edge, all in R0, with channels of 11.988 um between them.
The macro placement puts a block on the 0.048 um grid of its pin tracks, so
the slices' pitch is the largest multiple of both that grid and the 0.054 um
site within 153.900 + 12 um, which is 384 x 0.432 = 165.888 um. The row sets
the width, 4 x 153.900 + 3 x 11.988 = 651.564 um. The height is the row
count nearest half the width that puts the slices' south edge where an M4
and an M6 track of the top cross the middle of their pins, 324.810 um
(1,203 rows), so the spine along the south is 140.130 um tall.
The record pins
stand on the spine's west edge with the distributor behind them. The slice
links run east along the spine to each slice's mouths. The vector buffer's
three SRAMs stand at the spine's east end, beside the AXI4-Stream pins on the
east edge. The register port sits on the south edge in the middle of the
spine. The spine holds several times the area of the top's own logic, and
no logic is added to fill it.

9.3 Spare cells
---------------

Every level of both revisions carries spare cells for metal-only changes.
They stand in islands, each a single row of abutted cells on legal sites
with a fixed placement status, so that legalization moves the logic around
them and a revision placed anew can put them back on the same sites. Each
island holds one tie cell, which drives every input of the island low, and
the LVT gates and flop of the next table, chosen among the cells that the
routed slice uses most. Outputs are left open.

==========================  =====  =========  =====================================
Cell                        Count  Width um   Use in the routed slice (release 1.0)
==========================  =====  =========  =====================================
``TIELOx1_ASAP7_75t_L``     1      0.162      ties every input of the island
``INVx1_ASAP7_75t_L``       2      0.162      7,103 cells
``NAND2x1_ASAP7_75t_L``     2      0.324      157 cells
``NOR2x1_ASAP7_75t_L``      2      0.324      192 cells
``AOI21x1_ASAP7_75t_L``     1      0.432      74 cells
``OAI21x1_ASAP7_75t_L``     1      0.432      228 cells
``XOR2x2_ASAP7_75t_L``      1      0.594      115 cells
``BUFx2_ASAP7_75t_L``       1      0.270      290 cells
``DFFHQNx1_ASAP7_75t_L``    2      1.080      the plain twin of ``SDFHx1``
==========================  =====  =========  =====================================

An island is 5.670 um long (105 sites) and 1.531 um2. Its gates, tie cell
and tie net are kept from repair and resizing. The flops are not, because
the tree builder stops on a kept flop; their clock and data pins are tied
low, so they are no sinks of the tree, and they stay off the scan chains.
Instances are named ``spare_<region>_<n>_<cell>_<k>``, where the region is
the module at the first level of the names of most registers around the
island, or ``ports`` (slice) and ``spine`` (top) for the level's own
registers. In the slice every island took a bank's or the steering's name,
since the bank registers outnumber the port and drain registers even in
the strip mouths. At the top the islands are named after the record ports,
the links, the register file and its front, the reset control, the sweep,
the time base, the vector buffer and the export.

Islands are placed after global placement, never within 1.08 um (four
rows) of a die edge, where the pins' first cells and wires crowd. A first
island goes to each 36 um tile of the core that holds at least 20 cells,
at the legal spot nearest the centre of those cells, unless another island
lies within half a tile. Further islands go next to the farthest point of
a 4 um sampling of the rows until every such point is within 32 um of
one, Manhattan between centres. Any legal place then lies within
32 + 4 = 36 um of an island, whatever repair and legalization put there
later, which leaves 4 um to the limit of 40 um. The rows and not only the
placed cells are covered, because repair buffers long nets where global
placement left few cells. The place stage reports the largest distance
on the legal placement and flags one over 40 um.

10. Power
=========

A slice uses M1 to M6: rails on M1 and M2, straps on M5 and M6 at a 5.4 um
pitch, the SRAMs' M4 supply pins reached from M5, and its supply pins on M6.
The rails of strips 0 and 2 run up to 4.8 um past their outer M5 strap to the
SRAM halos, and the record mouth draws about ten times the mean current, so
an M3 strap pair joins the rails at each of the four long row ends (runs
record 005). The slice's drop is 0.35% a rail.
The top uses M1 to M7 for signals and M8 and M9 for power: straps on M5 to
M7 at a 5.4 um pitch over the spine, M7 straps at 5.4 um over the slice row
joined to the slices' M6 pins, and M8 and M9 straps 2.0 um wide at a 6.4 um
pitch (runs record 007). The vias between M6 and M7 keep a cut pitch of 0.078 um and those
between M8 and M9 one of 0.114 um, as the kit's rules need.

The chip's bumps are VDD and VSS each on a 50 um grid, offset by half a
pitch, each a 16 um pad whose source points lie on the M9 straps under it.
Static IR drop is limited to 3% a rail, shared as 0.8% inside a slice and
2.2% at the top, since the drops of the two levels add. Each SRAM adds
7 mW to its Liberty power.

11. Clock structure
===================

Each slice builds its own tree of SLVT buffers behind its ``clk`` pin,
whose root is driven by a buffer of its kind beside the pin (runs record
024). The tree's wires are estimated on M5, and the SRAM clocks, each
behind its ICG, are taken up their branches by whole buffer stages so that they lead the
bank registers by about 50 ps at SS. Hold at the SRAM inputs is checked at
FF and padded where the lead is short. The slice's mean register clock
arrival behind its pin is 275.0 ps at SS and 177.8 ps at FF with the
driving cell of its constraints (276.9 and 179.6 ps in the burst
revision). The views' run leaves that cell out and writes the mean beside
each timing view (268.0, 207.1 and 174.0 ps at SS, TT and FF in the base;
runs record 030, section 5).

The top feeds the slices from a trunk of SLVT BUFx16f cells: from the
``clk`` pin at mid-edge on the south side to a node below the slice row,
and from there to one node for each side, which drives its two slices'
pins. The trunk is kept from repair. The top's own registers are clocked
by the builder's tree behind delay buffers beside the pin, which set their
mean on that of the slices' registers (pin arrival plus the slice's own
mean). The global route and the last repair balance each slice again
against the top's registers with delay buffers ahead of its pin. The
top's registers sit at a mean latency of 422.9 ps at SS and 280.0 ps at
FF, the slices' registers at 436.4 and 295.8 ps, and the top's port
budgets count from the top's own mean (runs record 030, section 5, which
also gives release 1.1's figures and the burst revision's).

The first flops after the record pins stand at their pins, each behind
its port buffer and two hold cells chosen for the window between setup at
SS and hold at FF, which the 5% derates on about 423 ps of latency narrow
to about 20 ps. They hang on a branch of their own from the ``clk`` pin,
tuned at global route to lead the top's mean by 5 ps at SS. The last repair
moves that mean, so in the base that this tree builds they end 2.4 ps after
it at SS and 6.7 ps after it at FF, with the record inputs' setup and hold
met by 7.8 and 5.7 ps at the final stage (runs record 030, section 5).

12. Burst revision
==================

The burst revision is a patch on a copy of the base, with the same outlines,
slice pins and top pins. It adds BURST_GAP_NS, the run logic in the banks
and the burst fields of the word and the vector. The base reserves the word
bits 368:341, the vector bits 383:356, register address 0x06, ``ctl_``
address 1 and 80 ps of U-stage slack. In the base these fields read zero.
The burst revision's ID is 0x46534502.

12.1 Runs and bursts
--------------------

A record of a valid flow joins the flow's current run when its difference
D, the record's timestamp minus the flow's last timestamp modulo 2^32, is
below BURST_GAP_NS. Section 2.4 takes the gap G from the same difference,
but takes a difference of 2^31 or more as 0. Any other record starts a new
run of one record, and so does the first record of a flow. A burst is a run
of two records or more. The burst fields count runs as the next table
gives.

=============  ====  =====================================================
Field          Bits  Content
=============  ====  =====================================================
burst count    12    runs of the flow that have reached two records
current run    8     records in the run that the flow's last record is in
longest run    8     largest current run since the flow started
=============  ====  =====================================================

Each record updates the fields in its own record update (section 2.4), as
the next table shows.

====================  ===========================  =============  ===================================
Record                Burst count                  Current run    Longest run
====================  ===========================  =============  ===================================
first of a flow       0                            1              1
D < BURST_GAP_NS      adds 1 if current run was 1  adds 1         takes the new current run if larger
D >= BURST_GAP_NS     unchanged                    1              unchanged
====================  ===========================  =============  ===================================

Every field saturates at all ones: the burst count at 4,095 and both runs
at 255. A current run at 255 stays there while records join it, and a
record that does not join sets it to 1 as usual. A valid word therefore
always holds runs of at least 1, and its burst count is 0 exactly when its
longest run is 1.

A burst is counted when its run reaches two records, not when the run ends.
A drained vector then counts the run in progress like any other, whether
the flow ends on an end-of-flow record, a timeout or a flush, and the drain
path needs no logic to close an open run. The count also needs no more in
U than a test of whether the current run was 1.

12.2 Special cases
------------------

- A threshold of 0, the reset value, lets no record join. Each record then
  sets the current run to 1 and leaves the burst count and the longest run
  as they are. A flow whose records all met a threshold of 0 holds a burst
  count of 0 and runs of 1, but a flow that grew runs before BURST_GAP_NS
  was written to 0 keeps its burst count and longest run.
- A record with the flow's last timestamp (D = 0) joins under any threshold
  above 0.
- A record with an older timestamp, or the first record after 2^31 ns
  (2.1 s) or more of idle time, has a D of 2^31 or more. Its gap G is 0,
  but D is above any threshold, since BURST_GAP_NS holds 30 bits, so the
  record starts a new run. Records of one flow that reach the bank out of
  timestamp order therefore split a run. A test of the reversed difference
  would join them, but it would add a second subtract and compare to the
  bank loop, so the block does not make it.
- D is modulo 2^32 ns (4.3 s), as the timestamps are. An idle time I gives
  D = I modulo 2^32, so with sweeps disabled a record after n x 2^32 ns plus
  less than BURST_GAP_NS of idle time joins the run. With sweeps running,
  such a flow times out first (section 3.3).
- An end-of-flow record updates the run before the flow drains, so its
  vector counts that record. The next record of the flow starts a new flow.
- A sweep that misses changes no field, so a run goes on across it. A sweep
  that hits drains the run as it stands, and the next record starts a new
  flow. A run cut by a flush is counted in the second vector too once its
  records after the flush reach two.
- A record and a timeout sweep of one flow can pass the bank in either
  order (interface document, section 2.2). A sweep that passes ahead of a
  record, with a ``now`` that is L ahead of the record's timestamp, drains
  the flow when the record's gap exceeds TIMEOUT_NS minus L, and the record
  then starts a new flow and a new run. The run of a record whose gap lies
  within L below TIMEOUT_NS therefore depends on the sweeps, whatever
  BURST_GAP_NS is. The block does not bound L, since records wait in the
  buffers while the export is held up. A BURST_GAP_NS that stays below
  TIMEOUT_NS by more than the largest L that software expects keeps the
  runs clear of the timeouts. With BURST_GAP_NS above TIMEOUT_NS, the run
  of a record whose gap lies between the two depends on the sweeps in any
  case.
- Records of one flow on different ports are counted in a free order
  (interface document, section 2.2), and the runs follow that order as the
  gaps do.

12.3 Threshold writes
---------------------

BURST_GAP_NS holds 30 bits and resets to 0 with ``rst_n``. The register
file sends each write to the four slices as a ``ctl_`` write to address 1
with bits 31:30 zero, as it does for TIMEOUT_NS, and each slice holds the
value in its own register. A write reaches every slice within 8 cycles of
the acknowledge.

U compares a record's D with the value that the slice register holds in
the cycle in which U works on the record, between the edges that load the
record into F and into U (e+2 and e+3 in section 4.3). A load of the slice
register at edge e+2 or earlier is therefore seen by the record, and a load
at e+3 or later is not. A record that its bank loads into F 8 cycles or
more after the acknowledge uses the new value, and one loaded into U no
later than the edge at which the register file performs the write uses the
old. Records of one flow pass U in order, so after one record of a flow has
used a new value, every later record of that flow uses it too. The run
fields are never recomputed, so a run that grew under the old value goes on
under the new one.

12.4 Pipeline
-------------

The registers R, F, U and W hold the 369 bits of word that the revision
uses, and the spare bits 383:369 are written as zero. R registers the sign
of each time difference that it takes against F and U, the bit that sets a
gap to 0, and F takes the sign of its own difference against the SRAM
data. F selects the sign of the gap's source with the same registered
matches as the gap, beside the gap select, and registers it with the gap.
F makes no new compare.

U compares the gap from F with BURST_GAP_NS, with a set sign counting as
not below, and tests whether the current run is 1 and whether it is at
least the longest run. These compares start from registers, side by side
with U's 32-bit compares of the minimum and maximum gap, and each result
selects a field or its increment in one 2-to-1 mux level. The run logic
thus lies on the update from F to U, where section 8 keeps the reserve.
The run fields travel in the forwarded word and change neither the word
select nor the write skip, so forwarding and write skipping are those of
section 4.4.
