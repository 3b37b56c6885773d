.. ===========================================================================
.. interface.rst    Ports, registers and outcomes of pdwc
.. ===========================================================================

==================================
Parity-delta write cache interface
==================================

1 Overview
==========

The parity-delta write cache (``pdwc``) receives host write beats on its
north edge and the old data of the same locations from the DRAM cache
controller on its south edge. It XORs each pair into a delta, folds the delta
into a cached line of two accumulators (P and Q), and writes evicted lines to
a DRAM log as two-beat records. When the controller returns an old P beat and
then an old Q beat, the cached line is folded into them and new parity leaves
on the write port. Everything in this document is seen at the top-level
ports and the APB registers, and is enough to verify the block from.

All core-domain ports are synchronous to the rising edge of ``clk``. The APB
ports and ``irq`` are synchronous to ``apb_pclk``. Every valid/ready
interface transfers a beat in each cycle in which both are high. A valid
beat stays unchanged until it is taken, and ready may be high or low
independently of valid.

2 Ports
=======

The top-level ports are listed in the following table, grouped by interface.

==================  =====  =====  ==============================================
Port                Dir    Width  Description
==================  =====  =====  ==============================================
``clk``             in     1      Core clock, 1.2 GHz
``rst_n``           in     1      Core reset, active low, asynchronous assertion
``host_valid``      in     1      Host write beat valid
``host_ready``      out    1      Host write beat ready
``host_data``       in     512    New data of one 64-byte beat
``host_meta``       in     64     Key, disk and write tag (section 3.1)
``rd_valid``        in     1      Read return beat valid
``rd_ready``        out    1      Read return beat ready
``rd_data``         in     512    Old data, old P or old Q
``rd_meta``         in     32     Kind and fields (section 3.2)
``wr_valid``        out    1      Write port beat valid
``wr_ready``        in     1      Write port beat ready
``wr_data``         out    512    Log record half or new parity
``wr_meta``         out    64     Kind and fields (section 3.3)
``apb_pclk``        in     1      APB clock, 100 MHz
``apb_presetn``     in     1      APB reset, active low, asynchronous assertion
``apb_psel``        in     1      APB select
``apb_penable``     in     1      APB enable
``apb_pwrite``      in     1      APB write
``apb_paddr``       in     12     APB byte address
``apb_pwdata``      in     32     APB write data
``apb_prdata``      out    32     APB read data
``apb_pready``      out    1      APB ready
``apb_pslverr``     out    1      APB error response
``irq``             out    1      Interrupt, level, synchronous to ``apb_pclk``
``scan_en``         in     1      Scan shift enable
``scan_mode``       in     1      Scan mode, bypasses the reset synchronizers
``scan_in``         in     40     Scan chain inputs
``scan_out``        out    40     Scan chain outputs
==================  =====  =====  ==============================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0 and
``scan_out`` carries no information. Chains 0 to 31 run through the slices
(chains 8s to 8s+7 through slice s) and chains 32 to 39 through the top level.

3 Beat formats
==============

3.1 Host write beat
-------------------

A host beat carries the new data of one 64-byte beat of a chunk. The line
key is ``{stripe, chunk}``, 30 bits, with the stripe in the upper 24 bits.
``host_meta`` is laid out as the following table gives.

==========  ======  ==========================================================
Bits        Field   Description
==========  ======  ==========================================================
[23:0]      stripe  Stripe index
[29:24]     chunk   Beat within a 4 KiB chunk
[37:30]     disk    Data disk index, 0 to 254 (255 is rejected, section 5.2)
[53:38]     tag     Write tag. The host numbers its beats in increasing order
                    modulo 2^16
[63:54]     --      Reserved, ignored
==========  ======  ==========================================================

3.2 Read return beat
--------------------

``rd_meta[1:0]`` gives the kind of the beat. The other fields depend on the
kind, as the following table gives.

=====  ==========  ==========================================================
Kind   Name        Fields
=====  ==========  ==========================================================
0      old data    [17:2] tag, [25:18] disk, [31:26] chunk of the host beat
                   that it answers
1      old P       [31:2] key
2      old Q       [31:2] key
3      --          Reserved. The beat is discarded and counted as an order
                   error
=====  ==========  ==========================================================

3.3 Write port beat
-------------------

``wr_meta[1:0]`` gives the kind of the beat, as the following table gives.
Unused bits are 0.

=====  ============  ========================================================
Kind   Name          Fields
=====  ============  ========================================================
0      log P half    [31:2] key, [62:32] record number
1      log Q half    [32:2] previous record number, [33] previous valid,
                     [36:34] status
2      new P         [31:2] key, [32] hit, [63:33] newest record number of
                     the key's bucket
3      new Q         [31:2] key, [32] hit, [33] newest valid, [36:34] status
=====  ============  ========================================================

A number field is 0 whenever its valid bit is 0. The previous record number
of a log Q half is 0 when previous valid is 0, and the newest record number
of new P is 0 when newest valid in the following new Q is 0.

A log record is two beats: the P half carries the P accumulator of the
evicted line in ``wr_data``, and the Q half, which is always the next beat on
the port, carries the Q accumulator. The status field has the following bits.

====  ==============  =======================================================
Bit   Name            Meaning
====  ==============  =======================================================
0     corrected       A single-bit error was corrected in the line
1     uncorrectable   A double-bit error was detected in the line. The data
                      may be wrong
2     flushed         The line was written by a flush, not by a replacement
====  ==============  =======================================================

For new P, ``wr_data`` is old P XOR the cached P accumulator of the key, and
for new Q it is old Q XOR the cached Q accumulator. When the key was not
cached (hit is 0) the accumulators are taken as zero, so new parity equals
old parity.

4 Data path
===========

4.1 Delta and the Q coefficient
-------------------------------

The P delta of a paired beat is ``host_data XOR old_data``. The Q delta scales
each byte of the P delta by g^disk over GF(2^8) with the polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and g = 2. Byte i is bits [8i+7:8i].

4.2 Address functions
---------------------

The slice, set, tag and log bucket follow from the key by the functions in
the following table. ``fold2`` XORs the 2-bit groups of its argument, and
``fold5`` XORs its 5-bit groups, the last group padded with zeros at the top.

==========  ======  ==========================================================
Function    Width   Definition
==========  ======  ==========================================================
slice       2       fold2(stripe[23:0])
set         5       chunk[4:0] XOR fold5(stripe[23:2])
tag         23      {stripe[23:2], chunk[5]}
bucket      12      stripe[11:0] XOR stripe[23:12]
==========  ======  ==========================================================

All beats of one stripe go to one slice. The key can be recovered from the
slice, the set and the tag.

4.3 Cached lines
----------------

Each slice caches 128 lines, 32 sets of 4 ways. A line holds the key, a P
accumulator and a Q accumulator (512 bits each) and a status. A delta that
hits a line is XORed into both accumulators. A delta that misses allocates a
line: the lowest-numbered invalid way of its set, or else the way that the
tree pseudo-LRU of the set names. The old content of a valid way that is
replaced is evicted as a log record with the flushed bit clear. The new line
holds exactly the missing delta.

The tree pseudo-LRU of a set has three bits. Bit 0 selects the pair of ways
0 and 1 (0) or ways 2 and 3 (1), bit 1 selects way 0 (0) or way 1 (1), and
bit 2 selects way 2 (0) or way 3 (1). A delta that hits or allocates way w
sets the bits on its path to point away from w. Merge lookups and flushes do
not change the pseudo-LRU bits. A core reset clears every line and every
pseudo-LRU bit.

Each 64-bit word of a line is stored with 8 check bits of a SEC-DED code. A
single-bit error is corrected when the line is read, and sets the corrected
status bit of the line. A double-bit error is detected and sets the
uncorrectable status bit, and the line's data is used as read. The status
bits of a line stay set until it leaves the cache, and are reported with it.

5 Operation
===========

5.1 Normal flow
---------------

A host beat is accepted into a host queue of 16 beats. Old-data beats are
accepted into an old-data queue of 4 beats. The two queues are paired in
order: the head host beat and the head old-data beat form a delta when their
tags, disks and chunks are equal. The delta is dispatched to the command
queue of its slice, and the slice folds it into a line. With one host beat and
one old-data beat each cycle, the block takes one host beat each cycle,
76.8 GB/s, provided that lines average two deltas, that the old data of a host
beat arrives after the host beat is accepted and within 12 cycles of it,
and that the write port is ready. When every beat evicts a line, the write
port carries two beats for each host beat and the rate halves.

Evicted lines are numbered in the order in which the log appender takes them,
starting from the record number register and wrapping modulo 2^31. A record
either goes straight to the write port or waits in a staging buffer of 64
records. Records may therefore leave out of record-number order. The two
beats of one record are always adjacent on the write port.

The appender takes one line a cycle, granted over the four slices. The slice
of an open merge lookup is granted first whenever it has a line. Every other
grant goes round robin, to the first slice with a line after the slice
granted last. A slice with a line therefore waits for at most 3 grants to
other slices while no lookup is open. A lookup is open from the cycle after
its old P beat is registered until its response has landed, and its slice
is granted at most 12 lines in that time: at most 8 ahead of the response in
the slice's in-order line-out queue, the response, and at most 3 behind it.
The round robin starts again after each of these grants, so each can let 2
further grants to other slices pass a waiting slice, and each lookup adds at
most 36 grants to the wait. Records of the slices are numbered in the order
of their grants.

Each record carries the number of the previous record of the same bucket
(section 4.2) in its Q half, or previous valid 0 when the bucket has no live
record. A record is live when it is not older than the log tail register,
that is when ``(next - record) mod 2^31`` is at most ``(next - tail) mod
2^31``. The log index holds the newest record of each bucket. After a core
reset the index is cleared by a sweep of 2048 cycles, and idle index cycles
remove entries that are no longer live.

5.2 Pairing
-----------

The head beats of the two queues are compared as the following table gives.
The tag difference is ``d = (old-data tag - host tag) mod 2^16``.

================================  ============================================
Case                              Outcome
================================  ============================================
d = 0, disk and chunk equal,      Both beats form a delta
disk < 255
d = 0, disk and chunk equal,      Both beats are discarded, DISK_ERR counts
disk = 255                        once
d = 0, disk or chunk differ       Both beats are discarded, PAIR_ERR counts
0 < d < 2^15                      The host beat is discarded (its old data is
                                  taken as lost), PAIR_ERR counts
d >= 2^15                         The old-data beat is discarded (it is
                                  stale), UNMATCHED counts
old data, host queue empty        The old-data beat is discarded, UNMATCHED
                                  counts
================================  ============================================

A discarded beat is never folded. The rule never leaves a beat waiting for a
partner that has already been discarded.

5.3 Merge
---------

A merge is started by an old P beat and completed by an old Q beat of the same
key, which must be the next parity beat on the read return port. Old-data
beats may come between them. The old P beat is registered when it is
accepted, and its lookup goes to the key's slice ahead of every queued delta.
The lookup takes the line as it is at that moment and invalidates it. Deltas
that the slice has not yet folded at that moment start a new line, and so
appear in a later record or a later merge. Every delta is in exactly one new
parity beat or one log record. When no host beat and no write port beat
waited with its ready low in the 40 cycles before the old P beat, and
``wr_valid`` was low in at least one of the 50 cycles before it, every delta
whose host beat was accepted more than 40 cycles before the old P beat is in
this merge's new parity or in an earlier record. The second condition keeps
the staging buffer from holding traffic back, because staging is almost empty
when ``wr_valid`` is low and takes at most one record a cycle.

New P leaves on the write port with the key, the hit flag and the newest
record number of the key's bucket. Every record that holds an earlier delta
of the key has already been numbered at that point, so the controller can walk
the log backward from the reported record. The newest record may still be in
staging. New parity has priority over records at the write port, except that
the Q half of a record always follows its P half.

New P is valid on the write port at most 15 cycles after the cycle in which
the old P beat was accepted, counted with ``wr_ready`` high, when the staging
buffer has room, from the old P beat until the response is granted, for the
evictions that the key's slice has ahead of the response. New Q follows when
the old Q beat has been accepted. The block accepts the next old P beat only
after new Q has left, because it holds ``rd_ready`` low from the acceptance
of the old Q beat until then.

The parity beat order is checked as the following table gives. A beat that
breaks it is discarded and ORDER_ERR counts.

======================================  ======================================
Beat                                    Outcome
======================================  ======================================
old P, no merge open                    Starts a merge
old Q of the open merge's key           Completes it
old Q, no merge open                    Discarded, ORDER_ERR
old Q of another key                    Discarded, ORDER_ERR
old P while a merge is open             Discarded, ORDER_ERR
kind 3                                  Discarded, ORDER_ERR
======================================  ======================================

5.4 Flush
---------

Writing 1 to CTRL.FLUSH writes every valid line of every slice to the log as a
record with the flushed status bit set, and invalidates it. ``host_ready`` is
low from the write until the flush ends. The flush waits until every host
beat in the host queue has been paired before it flushes any line, so
software writes CTRL.FLUSH only when the controller has no old data
outstanding. A host beat whose old data never comes holds the flush, and
``host_ready`` low, until a later old-data beat discards it (section 5.2) or
a core reset. The flush pauses while the log
space rule of section 5.5 holds it. CTRL.FLUSH reads 1 until the last flushed
record has been numbered, and then FLUSH_DONE is raised.

5.5 Log space
-------------

The free records of the log ring are ``LOG_SIZE - ((next - tail) mod 2^31)``.
While fewer than 256 records are free, ``host_ready`` is low, no flush
command is dispatched to a slice, and LOG_FULL is raised. 256 covers every record that beats already accepted can still
produce, so they always drain and merges can still free the ring. Merges are
accepted while the log is full.

6 Resets
========

Each clock domain has its own reset pin, which may fall at any time. A
two-stage synchronizer passes the pin to the logic of its domain, so a reset
takes effect and is released two rising edges of its clock after the pin
changes, and both clocks must run meanwhile. The cycles in this section are
counted in rising edges, edge 1 being the first edge of the clock named that
samples the pin at its new level. ``rst_n`` must stay low for at least 2
edges of ``apb_pclk``, and ``apb_presetn`` for at least 2 edges of
``apb_pclk``. A shorter core reset can pass unseen by the APB half of the
register crossing.

No port takes a transfer while the logic behind it is in reset.
``host_ready`` and ``rd_ready`` change only after rising edges of ``clk``,
also when ``rst_n`` falls between edges. They are low from edge 3, one edge
before the logic behind them takes the reset, and stay low until the release
and the index clear are over. An APB access reaches the
core registers only through the core half of the crossing, which takes the
core reset with them and is released after them. The APB bridge starts no
access at an edge at which it is in reset.

6.1 Core reset
--------------

The outcome of ``rst_n`` falling is given in the following table. Every
cached line, queued beat, pipeline entry, staged record and credit is
dropped, and the core registers return to their reset values.

=========================  ===================================================
Part                       Effect of ``rst_n`` low
=========================  ===================================================
``host_ready``,            Low after edge 3 of ``clk``. A beat taken at edge
``rd_ready``               1, 2 or 3 is dropped by the reset at edge 4, and no
                           beat is taken at edge 4 or later
Core registers of the top  Reset values from edge 4 of ``clk``
Core half of the APB       Held in reset from edge 3 of ``clk``
crossing
``wr_valid``               Low from edge 4 of ``clk``. A beat may still be
                           taken at edges 1 to 4, so a record or new parity
                           cut by the reset may lack its second beat
Slices                     Reset from edge 6 of ``clk``
APB half of the crossing   Held in reset from edge 3 of ``apb_pclk``
``irq``                    Low from the second edge of ``apb_pclk`` after
                           edge 4 of ``clk``
APB accesses               An access set up after ``rst_n`` falls completes
                           with ``apb_pslverr`` high, reads 0 and has no
                           effect
=========================  ===================================================

The outcome of ``rst_n`` rising is given in the following table, with edges
of ``clk`` unless another clock is named.

=========================  ===================================================
Part                       Effect of ``rst_n`` high
=========================  ===================================================
Core registers of the top  Released, first updated at edge 4
Slices                     Released, first updated at edge 6
Log index clear            Edges 4 to 2051 (2048 cycles), STATUS bit 0 set.
                           ``host_ready`` and ``rd_ready`` stay low
``rd_ready``               High from edge 2052, so a read return beat offered
                           throughout is taken at edge 2053
APB half of the crossing   Released at edge 3 of ``apb_pclk``
Core half of the crossing  Released at edge 3 of ``clk`` counted from the
                           release of the APB half, so always after the core
                           registers
``host_ready``,            Low until software sets CTRL.HOST_EN.
``wr_valid``               ``host_ready`` rises 2 cycles after that write
=========================  ===================================================

After the clear, every read return beat is discarded (UNMATCHED for old data,
no count for other kinds) until the first write of HOST_EN = 1 after the
core reset. Software makes that write once the controller has no read
outstanding from before the reset. Clearing HOST_EN later only lowers
``host_ready``, and read return beats are not discarded again. A host beat or
read return beat offered from the first cycle after the release is taken in
the first cycle in which its ready output is high, and processed normally.

The APB side learns of the core reset through a synchronizer. An access that
is in progress when ``rst_n`` falls or rises, or that starts within 8
``apb_pclk`` cycles after it rises, may complete either way: normally, or with
``apb_pslverr`` high, read data 0 and no effect. One that completes normally
reads the register as it was before the reset, or its reset value after the
release.

6.2 APB reset
-------------

An APB reset alone clears the APB bridge and the register crossing. Core
registers, traffic on the core ports and ``irq`` are not disturbed. The
master holds ``apb_psel`` low while ``apb_presetn`` is low. The outcome is
given in the following table, in edges of ``apb_pclk``.

=========================  ===================================================
Part                       Effect of ``apb_presetn``
=========================  ===================================================
APB bridge and APB half    Held in reset from edge 3 after the pin falls, and
of the crossing            first updated at edge 3 after it rises
``apb_pready``,            Low from edge 3 after the pin falls
``apb_pslverr``
Core half of the crossing  Held in reset from edge 3 of ``clk`` counted from
                           the reset of the APB half, and released likewise
Access cut off by the      No effect when the pin falls before the first
reset                      edge with ``apb_penable`` high, and either way
                           when it falls between the first and the second
                           such edge. When it falls later the access is
                           made, because the bridge
                           hands it to the core at the third such edge, also
                           when that edge follows the fall, with
                           ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata``
                           as sampled there
First access after the     Completes normally, with one wait state more when
release                    it is set up in the first cycle after the pin
                           rises
=========================  ===================================================

A master whose reset changes ``apb_paddr`` or ``apb_pwdata`` must therefore
drive ``apb_pwrite`` low at the same time, or a write cut off just before its
third edge with ``apb_penable`` high is made with the changed address or data.

7 Registers
===========

Registers are 32 bits wide at word addresses. An access to any other address
completes with ``apb_pslverr`` high, reads 0 and has no effect. Every access
takes wait states. It holds ``apb_penable`` high for 6 to 7 ``apb_pclk``
cycles, the last of them with ``apb_pready`` high. Counters are 16 bits,
saturate at 0xFFFF, and any write clears them. Bits that no field names read
0 and ignore writes. A write to an RO register completes normally and has no
effect. The registers are listed in the following table.

=======  ================  ====  ==========  ==================================
Offset   Name              Type  Reset       Fields
=======  ================  ====  ==========  ==================================
0x000    ID                RO    0x50445743  Block identifier
0x004    CTRL              RW    0           [0] HOST_EN, [1] FLUSH (write 1
                                             starts, reads 1 while running)
0x008    STATUS            RO    --          [0] index clear running,
                                             [1] flush running, [2] log full,
                                             [3] merge open
0x00C    IRQ_STATUS        W1C   0           Bits in section 7.1
0x010    IRQ_ENABLE        RW    0           Same bits as IRQ_STATUS
0x014    LOG_TAIL          RW    0           [30:0] oldest live record
0x018    LOG_SIZE          RW    0x7FFFFFFF  [30:0] ring size in records
0x01C    REC_NEXT          RW    0           [30:0] next record number.
                                             Write only while no line is on
                                             its way to the log
0x020    DISK_ERR_COUNT    CNT   0           Pairs discarded for disk 255
0x024    PAIR_ERR_COUNT    CNT   0           Pairing mismatches
0x028    UNMATCHED_COUNT   CNT   0           Discarded old-data beats
0x02C    ECC_CORR_COUNT    CNT   0           Line or index reads with a
                                             corrected error
0x030    ECC_UNCORR_COUNT  CNT   0           Line or index reads with an
                                             uncorrectable error
0x034    ORDER_ERR_COUNT   CNT   0           Parity beats out of order
0x038    RECORD_COUNT      RO    0           Records numbered, modulo 2^32
0x03C    MERGE_COUNT       RO    0           Merges completed, modulo 2^32
0x040    ERR_INJECT        RW    0           [3:0] slice select, [8] single,
                                             [9] double, [12] index single,
                                             [13] index double. Bits 8, 9,
                                             12 and 13 self-clearing
=======  ================  ====  ==========  ==================================

7.1 Interrupt
-------------

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. An event
sets its bit. Writing 1 clears it. The bits are listed in the following
table.

====  ============  ===========================================================
Bit   Name          Event
====  ============  ===========================================================
0     DISK_ERR      A beat with disk 255 was discarded
1     PAIR_ERR      A pairing mismatch discarded a beat
2     UNMATCHED     An old-data beat was discarded
3     ECC_CORR      A corrected error in a line or in the log index
4     ECC_UNCORR    An uncorrectable error in a line or in the log index
5     ORDER_ERR     A parity beat was out of order
6     LOG_FULL      Fewer than 256 records of the log ring are free (section
                    5.5), whatever HOST_EN
7     FLUSH_DONE    A flush completed
====  ============  ===========================================================

7.2 Error injection
-------------------

ERR_INJECT tests the SEC-DED codes from the ports. With bit 8 or 9 set, the
next line write in each slice selected by bits [3:0] flips bit 0 (single) or
bits 0 and 1 (double) of P word 0 as stored. With bit 12 or 13 set, the next
log index write after the index clear flips bit 0 or bits 0 and 1 of the
stored entry, memory 0 first when both are written in one cycle. With bits
12 and 13 both set, bits 0 and 1 are flipped and both bits clear. Bits 8, 9,
12 and 13 each clear themselves once applied, and bits [3:0] keep their
value. A line error shows at the next read
of that line, also when that read takes the line from the pipeline's bypass
rather than from the macro. An index error shows at the next read of that
entry that comes at least 4 cycles after the write. An index entry read with
a double-bit error is used as read, so the newest record of new P and the
previous record of a log Q half may then be any number that passes the
liveness check (section 5.1), or none.

8 Ordering rules
================

The outcome where requests meet on one address or resource is given in the
following table. Where the order is free, every order given is allowed and a
checker must accept each.

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
Two deltas to one line, back to back   Both are folded. Accepted every cycle
Delta and merge lookup on one key      The delta is in this merge's new
                                       parity or in a later record or merge.
                                       Free for a delta not yet folded when
                                       the lookup reaches the slice
                                       (section 5.3)
Eviction and merge of one key          If the eviction's delta was folded
                                       before the lookup, its record is the
                                       reported newest record or older than it
Two records in one bucket              The later one names the earlier as
                                       previous, if it is live
LOG_TAIL written while a record is     Free whether the record names a
on its way to the log                  previous record that the write moves
                                       the tail past
Staging full                           The appender stops taking lines. The
                                       slices stall, then ``host_ready``
                                       falls. Nothing is lost
Records of one log index memory        Each record needs a read and a write
                                       of its bucket's memory. The writes
                                       wait for the cycles after the run, and
                                       a run of up to about 120 such records
                                       keeps one record a cycle
``wr_ready`` low                       The beat on the port is held. Work
                                       backs up as for staging full
Order of records on the write port     Free within the grant order of
                                       section 5.1, each record's halves
                                       adjacent
Delta dispatched during a flush        Not possible: the flush starts once
                                       the host queue is empty, and
                                       ``host_ready`` is low until it ends
APB access during core reset           Error response, no effect
Core reset in mid-traffic              Section 6
Access after a reset or the index      Section 6
clear
=====================================  ======================================
