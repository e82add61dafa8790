.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering of Tondela-FSE
.. ----------------------------------------------------------------------------

==========================
Tondela-FSE interface
==========================

1. Ports of fse_top
===================

The top has the ports in the next table. Inputs are sampled and outputs
change on the rising edge of the clock given.

=================  ====  =====  ========  ====  ===================================
Port               Dir   Width  Clock     Edge  Use
=================  ====  =====  ========  ====  ===================================
clk                in    1      -         S     core clock, 740.74 ps
rst_n              in    1      async     S     core reset, active low
rec_valid          in    8      clk       W     bit n: stream n carries a record
rec_data           in    512    clk       W     stream n in bits 64n+63:64n
rec_credit         out   8      clk       W     bit n: one credit of port n returned
axis_tvalid        out   1      clk       E     AXI4-Stream valid
axis_tready        in    1      clk       E     AXI4-Stream ready
axis_tdata         out   128    clk       E     vector beat
axis_tlast         out   1      clk       E     last beat of a vector
cfg_clk            in    1      -         S     register-port clock, 4.0 ns
cfg_rst_n          in    1      async     S     register-port reset, active low
cfg_req            in    1      cfg_clk   S     access request
cfg_write          in    1      cfg_clk   S     1 write, 0 read
cfg_addr           in    8      cfg_clk   S     register number
cfg_wdata          in    32     cfg_clk   S     write data
cfg_ack            out   1      cfg_clk   S     access done
cfg_rdata          out   32     cfg_clk   S     read data, valid while cfg_ack is high
scan_en            in    1      -         S     scan shift enable
scan_in            in    44     -         S     chain inputs
scan_out           out   44     -         S     chain outputs
=================  ====  =====  ========  ====  ===================================

Scan bit 8s+c is chain c of slice s (s from 0 to 3, c from 0 to 7). Bits 42
to 32 are the top's chains on ``clk`` and bit 43 its chain on ``cfg_clk``. In
function, ``scan_en`` is held at 0.

2. Record streams
=================

2.1 Protocol
------------

Port n owns 8 credits after initialisation. The upstream block may set
``rec_valid[n]`` for one cycle, with the record on its slice of ``rec_data``,
for each credit that it holds, and spends the credit by doing so. The block
returns one credit for each cycle in which ``rec_credit[n]`` is high. A
record sent without a credit is a protocol error and is dropped. Records are
accepted in every cycle in which the upstream block holds credits, so eight
saturated ports with flows spread over the slices and banks run at four
records a cycle.

2.2 Order and collisions
------------------------

The outcome where records can meet is given in the next table.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
Two records of one flow on one port            Counted in port order. The gap of the second is
                                               its timestamp minus the first's.
Records of one flow on different ports         Counted in the order in which the slice's arbiter
                                               takes them. That order is free between ports, so
                                               the statistics depend on it only through the
                                               gaps, minima and maxima, last timestamp, the
                                               size histogram once a bin halves, and the run
                                               fields. Counts and byte sums are exact in any
                                               order.
A record older than the flow's last            Gap 0. The record's timestamp becomes the last
timestamp                                      timestamp. In the burst revision it starts a new
                                               run.
An end-of-flow record followed by records      The flow drains with every record up to and
of the flow                                    including the end-of-flow record; later records
                                               start a new flow.
A record and a sweep of one flow               The order between them is free. Either the
                                               record is counted in the drained vector, or it
                                               starts a new flow after the drain. No record is
                                               lost or counted twice.
Flush under full-rate traffic on one flow      Every record is counted exactly once, in a
                                               drained vector or in the word left behind.
Records on a disabled port                     Dropped at the input, credit returned at once,
                                               counted in DROP_COUNT. A dropped record is not
                                               accepted. RECORD_COUNT does not count it, and it
                                               neither loads nor pulls ``now``.
=============================================  ==================================================

3. AXI4-Stream export
=====================

Each vector is three beats, beat 0 first, with ``axis_tlast`` on beat 2. The
block follows AXI4-Stream: once ``axis_tvalid`` is high it stays high with
``axis_tdata`` and ``axis_tlast`` unchanged until ``axis_tready`` is high at
a rising edge. ``axis_tvalid`` is low from the second ``clk`` rising edge
after ``rst_n`` asserts until a vector is ready after the reset. A beat
before that is void, and the host DMA block, reset by the same ``rst_n``,
ignores it. While ``axis_tready`` is low, vectors wait in the vector
buffer, drain links and drain registers, and then records back up through the
credits. Nothing is lost. Vectors leave in the order given in the
specification, section 3.4.

Vector bits 383:356 hold the burst fields, which the next table lists. The
base revision sends them as zero. Their rules are given in the
specification, section 12.

=========  ============  ============================================
Bits       Field         Burst revision
=========  ============  ============================================
367:356    burst count   runs that reached two records, up to 4,095
375:368    current run   records in the last record's run, up to 255
383:376    longest run   largest current run of the flow, up to 255
=========  ============  ============================================

4. Register port
================

4.1 Protocol
------------

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds all four until ``cfg_ack`` rises. The block
raises ``cfg_ack`` with ``cfg_rdata`` valid, and drops it after ``cfg_req``
falls. The master must not raise ``cfg_req`` again until ``cfg_ack`` is low.
An access takes about 5 ``cfg_clk`` cycles (20 ns) from the rise of
``cfg_req`` to the rise of ``cfg_ack``, of which about 6 ``clk`` cycles are
spent in the core. A write returns the register's
new value on ``cfg_rdata``. The read data is taken one ``clk`` cycle after
the access acts, so VECTOR_LEVEL may have moved by one (a clearing write that
met level 256 can return level 255 with VECTOR_FULL set). ``cfg_clk`` may
stop between accesses, with ``cfg_ack`` low, and runs through each reset.

No register clears on read, so a repeated access is harmless. Registers are
32 bits. A read of an address not in the map returns 0, and a write to it is
ignored. Bits not listed read 0 and ignore writes.

4.2 Register map
----------------

The registers are listed in the next table.

=======  ==================  ====  ============  =====================================
Addr     Name                Kind  Reset         Content
=======  ==================  ====  ============  =====================================
0x00     ID                  RO    0x46534511    block and revision (base before its metal
                                                 change: 0x46534501, burst: 0x46534502)
0x01     CONTROL             RW    0x000001FF    [7:0] PORT_ENABLE, [8] SWEEP_ENABLE,
                                                 [9] FLUSH (write 1: start a pass;
                                                 reads 1 while the pass runs)
0x02     STATUS              RO    0             [0] INIT_DONE, [1] NOW_LOADED,
                                                 [2] FLUSH_BUSY, [3] VECTOR_FULL (write
                                                 1: clear), [16:8] VECTOR_LEVEL
0x03     NS_PER_CYCLE        RW    0x00BD9C54    ns a cycle, 8 integer, 24 fraction bits
0x04     TIMEOUT_NS          RW    0x05F5E100    [29:0] timeout, ns (100 ms)
0x05     SWEEP_INTERVAL      RW    0x00000400    [23:0] cycles between requests to each
                                                 slice; 0 acts as 1
0x06     BURST_GAP_NS        RW    0             [29:0] burst gap threshold, ns (burst
                                                 revision); the base reads 0 and
                                                 ignores writes
0x07     NOW                 RO    0             ``now``, integer ns
0x08+n   RECORD_COUNT n      RO    0             records accepted on port n, n 0 to 7,
                                                 modulo 2^32 (a dropped record is not
                                                 accepted)
0x10     DROP_COUNT          RO    0             records dropped on disabled ports
0x11     VECTOR_COUNT        RO    0             vectors whose last beat has been
                                                 taken, modulo 2^32
=======  ==================  ====  ============  =====================================

With ``BANKS`` = 4 every flow address is served, so the block has no address
error to count. VECTOR_LEVEL is the number of vectors in the vector buffer,
from 0 to 256. With the export stalled, one more vector waits in the
output register and register slice, so K waiting vectors read K - 1, up to
256. A write to TIMEOUT_NS reaches the slices within 8 cycles of
the acknowledge; a sweep request that is already on its way uses the old
value. In the burst revision a write to BURST_GAP_NS reaches the slices in
the same way, and a record uses the value that its slice holds when the
bank pipeline's U stage works on the record (specification, section 12.3).

VECTOR_FULL is a change of the base revision, made in metal, and the ID
tells the revisions apart as the next table shows.

=================================  ==========  ===========
Revision                           ID          VECTOR_FULL
=================================  ==========  ===========
Base, before the metal change      0x46534501  reads 0
Base, after the metal change       0x46534511  as below
Burst                              0x46534502  reads 0
=================================  ==========  ===========

VECTOR_FULL reads 1 from the first cycle in which VECTOR_LEVEL is 256 until
a write to STATUS with bit 3 at 1 or a core reset clears it, whatever the
level has done in between. An access whose read data is taken in the first
cycle at 256 already returns it set. A read clears nothing, the other STATUS
bits ignore writes, and a write returns the new value, as for every
register.

4.3 Collisions
--------------

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
Write to CONTROL or a slice register during    Takes effect for records and sweeps that are
traffic                                        issued after it reaches the unit. The boundary
                                               is free within 8 cycles.
Write of FLUSH = 1 during a flush pass         No effect.
Write to SWEEP_INTERVAL                        The next request follows the previous one by the
                                               new interval, or comes at once if that has
                                               already passed.
Read of a counter while it counts              Returns the value before or after the cycle's
                                               count. The order is free.
Write of VECTOR_FULL = 1 that meets a cycle    VECTOR_FULL stays set, and the write returns it
at VECTOR_LEVEL 256                            set. The master clears it again once the level
                                               has fallen.
Write of VECTOR_FULL = 1 cut off by            If the core had taken the write, it may or may
``cfg_rst_n``                                  not take effect, and it is not acknowledged. A
                                               write whose request no ``cfg_clk`` edge sampled
                                               has no effect. The master reads STATUS after the
                                               reset before it repeats the write, so that a
                                               level of 256 reached in between is not lost.
=============================================  ==================================================

5. Resets
=========

The outcome of each reset at each port is given in the next table. Both
resets assert asynchronously at the pins, and their releases are
synchronized.

======================  ==================================================  ==================================================
Port                    ``rst_n`` asserted (core reset)                     ``cfg_rst_n`` asserted alone
======================  ==================================================  ==================================================
``rec_``                Every credit is void. ``rec_credit`` is low from    No effect.
                        the second ``clk`` rising edge after ``rst_n``
                        asserts until initialisation ends, 8 pulses a
                        port then. A credit pulse before that is void,
                        and the upstream block, reset by the same
                        ``rst_n``, ignores it.
``axis_``               ``axis_tvalid`` is low from the second ``clk``      No effect.
                        rising edge after ``rst_n`` asserts, and a vector
                        in transfer is cut off. A beat before that is
                        void, and the host DMA block ignores it.
``cfg_``                ``cfg_ack`` low. An access whose ``cfg_req`` is     ``cfg_ack`` low. The core completes or drops
                        still high when initialisation ends is performed    the access it holds without acknowledging it.
                        then and acknowledged, also one that was            The master may start a new access once the
                        acknowledged before the reset, which is then        reset has ended.
                        performed and acknowledged a second time. A
                        write then holds its data instead of the reset
                        value.
Registers               Reset values, VECTOR_FULL clear.                    Unchanged, VECTOR_FULL included. A clearing
                                                                            write that the core had taken may or may not
                                                                            take effect (section 4.3).
======================  ==================================================  ==================================================

``cfg_ack`` is a register on ``cfg_clk`` and changes only at its rising
edges. It falls at the first rising edge after either reset asserts and stays
low while the reset lasts. The master may still see it high at that edge, for
an access that the core performed before the reset.

A master that keeps ``cfg_req`` high through either reset has its access
performed again after the reset, with the address, write flag and data that
were on the lines when ``cfg_req`` rose, whatever the lines have carried since
``cfg_ack`` rose. Such a master holds ``cfg_req`` until ``cfg_ack`` rises
again. If it drops ``cfg_req`` while the access is being performed again, the
late ``cfg_ack`` of that access can arrive after its next access has started.

The minimum reset lengths are 16 ``clk`` and 4 ``cfg_clk`` cycles for
``rst_n``, and 4 ``cfg_clk`` cycles for ``cfg_rst_n``. Initialisation takes
about 300 ``clk`` cycles after ``rst_n`` is released. An access may start in
the first ``cfg_clk`` cycle after either reset ends.

The neighbours take part in a core reset as follows. The upstream flow lookup
is reset by the same ``rst_n``, clears its credit counters, and keeps
``rec_valid`` low until new credits arrive. Records that it sent on old
credits are lost. The host DMA block drops a partial vector on ``rst_n``.
Both neighbours leave reset before the block ends initialisation, so neither
misses a credit pulse.
