.. ===========================================================================
.. spec.rst    Specification, floorplan and clocking of pdwc
.. ===========================================================================

======================================
Parity-delta write cache specification
======================================

1 Design
========

The parity-delta write cache (``pdwc``) turns host write beats into parity
deltas and keeps them until the DRAM cache controller merges them into
parity. Each host beat is paired with the old data of the same location,
which the controller returns, and the XOR of the two is the P delta. The Q
delta is the P delta with each byte multiplied by g^disk over GF(2^8). The
delta goes to one of four slices, chosen by a hash of the stripe, and is
folded into a cached line that holds a P and a Q accumulator of 512 bits
each.

A line leaves its slice in one of two ways. An eviction or a flush sends it
to the log appender, which numbers it and writes it to the DRAM log as a
two-beat record. A merge lookup, started by an old P beat on the read return
port, sends it to the merge unit, which XORs it into old P and old Q and
writes new parity. Records and new parity share the write port. The ports,
beat formats, registers and ordering rules are given in Parity-delta write
cache interface and are not repeated here.

The main figures of the design are listed in the following table.

==============  ==============================================================
Item            Figure
==============  ==============================================================
Process         ASAP7, signal layers M1 to M7, M8 and M9 for power only
Core clock      1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C
Throughput      One host beat a cycle (76.8 GB/s) when lines average two
                deltas
Merge latency   At most 15 cycles from old P accepted to new P valid
Cache           Four slices of 128 lines each, 32 sets of 4 ways
Log             31-bit record numbers, 64 staged records, 4,096 index buckets
SRAM macros     86, of which 20 are in each slice and 6 at the top
Cells           65,000 a slice and 35,000 at the top (estimate, section 7.2)
Die             760 um by 180 um (first cut, section 8.1)
==============  ==============================================================

2 Levels, clocks and resets
===========================

2.1 Levels
----------

The block is built at two levels, which the following table lists.

=========  ===============  ===============  ========  ========================
Level      Module           Instances        Layers    Supply
=========  ===============  ===============  ========  ========================
Partition  ``pdwc_slice``   ``u_slice0`` to  M1 to M6  M6 straps are the supply
                            ``u_slice3``               pins
Top        ``pdwc``         one              M1 to M7  M7 straps, M8 and M9
                                                       straps fed from bumps
=========  ===============  ===============  ========  ========================

The slice is hardened once and placed four times, with no parameter
override. The top routes no signal over a slice. Each level has a sign-off
configuration of its own, named after its module.

2.2 Clocks and modes
--------------------

The block has two clocks and two modes, as the following table gives.

======  ==============  =========  ======  ====================================
Clock   Port            func       shift   Source
======  ==============  =========  ======  ====================================
Core    ``clk``         0.833 ns   10 ns   DFI clock of the cache controller,
                                           middle of the south edge
APB     ``apb_pclk``    10 ns      10 ns   West edge, asynchronous to ``clk``
======  ==============  =========  ======  ====================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. The uncertainty
is 25 ps for setup and 8 ps for hold, and 5% derates apply to cells and nets,
early and late. In the mode ``shift``, ``scan_en`` and ``scan_mode`` are held
at 1. Capture uses the functional clocks and is not a timed mode. Signals cross
between the two clocks only in the APB bridge, the interrupt output and the
reset synchronizers.

2.3 Resets
----------

Each clock domain has its own reset, asserted asynchronously at the pin and
released through a two-stage synchronizer (``pdwc_reset_sync``). Control and
valid registers reset synchronously from the synchronized reset, because no
ASAP7 scan flop has an asynchronous reset. Datapath registers have no reset,
since their valid bits qualify them. The top drives the ``rst_n`` of each
slice from a register, and the slice registers it once more at its pin edge
before use, so a slice sees the core reset as an ordinary synchronous input.
In ``scan_mode`` the synchronizers are bypassed so that shift does not
disturb them.

``host_ready`` and ``rd_ready`` fall in the cycle in which ``rst_n`` is
asserted. Each is its registered ready term ANDed with the ``rst_n`` pin, and
this one path from the reset is bounded by a maximum delay with a written
reason in the constraints. The APB bridge crosses into the core domain with a
four-phase request and acknowledge. Each reset is synchronized into the other
domain and holds both halves of the crossing in reset, so a reset of one
domain alone can neither replay nor invent an access. What each reset does at
the ports is given in Parity-delta write cache interface, section 6.

3 Top units
===========

3.1 Units
---------

The top contains the units in the following table.

==================  ===========================================================
Unit                Function
==================  ===========================================================
Host port           Host port register at the north edge, host queue of 16
                    beats
Read return         Read-return register at the south edge, old-data queue of 4
                    beats, parity beat order check
Pairing             Comparison of the two queue heads, delta XOR, pairing error
                    counts
Dispatch            Stripe hash, 8 command credits for each slice, a dispatch
                    register beside each slice pin edge
Merge               Open merge state, old P register, held Q accumulator, new
                    parity XOR
Line-out arbiter    One grant a cycle over the four slices, the slice with an
                    open lookup first
Log appender        Record numbers, staging, staging metadata, log index, log
                    space
Write-port arbiter  New parity ahead of records, the two halves of a record
                    adjacent
Flush               One flush command for every line of every slice
Configuration       APB bridge, registers, counters, interrupt, error injection
Reset and clock     Reset synchronizers, clock-gate and synchronizer wrappers
==================  ===========================================================

3.2 Delta path
--------------

A host beat is taken into the host port register and then into the host
queue. An old-data beat is taken into the read-return register and then into
the old-data queue. The heads of the two queues are compared by the rules of
Parity-delta write cache interface, section 5.2, and a matching pair is XORed
into the P delta. The dispatch unit computes the slice from the stripe and
sends the delta, its key and its disk to the dispatch register beside the pin
edge of that slice, provided that it holds a command credit for the slice.

The top starts with 8 credits for each slice after reset. It spends one for
each delta or flush that it sends, and gains one for each ``cmd_credit``
pulse. A credit comes back at most 6 cycles after it was spent (the dispatch
register, the C0 register, the exit from the command queue, the credit
register of the slice, the credit register of the top and the counter), so
8 credits keep one command a cycle flowing into a single slice.

Writing CTRL.FLUSH makes the flush unit send one flush command for each of
the 128 lines of each slice, with ``{set, way}`` in ``cmd_key[6:0]``, through
the same credits as deltas and while ``host_ready`` is low.

3.3 Merge path
--------------

An old P beat is registered when it is accepted, so ``rd_ready`` depends
only on registered state. The merge unit checks the order of parity beats
(Parity-delta write cache interface, section 5.3), opens the merge and sends
a lookup with the key to the slice of the key. A lookup takes no command
credit. It goes to the one-entry lookup slot of the slice, and the top keeps
at most one lookup outstanding in the block, so the slot is always free when
a lookup arrives.

From the dispatch of the lookup on, the line-out arbiter grants the slice of
the lookup first. Its earlier evictions are ahead of the merge response in
its in-order line-out queue, so they are numbered before the response
arrives. The merge unit reads the index entry of the key's bucket and
replaces the number read with that of each later record of the same bucket
that the appender numbers before the response arrives. New P therefore
reports the newest record of the bucket, which may still be staged.

The response, hit or miss, is XORed into old P on its way to the write-port
register. New P goes to the write port ahead of records, except that the Q
half of a record always follows its P half. The Q accumulator of the response
is held until the old Q beat is accepted, and new Q follows. ``rd_ready``
stays low from the acceptance of the old Q beat until new Q has left, so no
further old P beat is accepted before then.

3.4 Log appender
----------------

The appender takes one line a cycle from the line-out arbiter. A victim or a
flushed line becomes a record. It gets the next record number (REC_NEXT,
modulo 2^31), the number of the previous record of its bucket from the log
index, and the index entry is written with its own number. Index updates that
have not reached the macro yet are forwarded to later reads of the same
bucket, the merge's read included.

A record goes straight to the write port when the port is free and into
staging otherwise, so records may leave out of number order. Staging holds 64
records in four single-port macros, which take the low and the high 256 bits
of the P half and of the Q half. The P half of a record is written while the
Q macros are read and the Q half while the P macros are read, so staging
writes one record and reads one record in every two cycles, which is the rate
of the write port. The key, status, record number and previous record of
each staged record are kept in a flop FIFO beside the macros.

The index holds 4,096 buckets in two macros of 2,048 entries. An entry is a
valid bit and the 31-bit number of the newest record of the bucket, with 7
check bits of a SEC-DED code. Idle index cycles remove entries that are no
longer live. After a core reset a sweep of 2,048 cycles, over both macros at
once, clears every entry, because the content of an SRAM is undefined after
power-up.

The appender also keeps the log space rule of Parity-delta write cache
interface, section 5.5. While fewer than 256 records are free, ``host_ready``
is low and no flush command is sent. The records that beats already accepted
can still produce are bounded by the beats and lines held in queues and
pipelines: 16 in the host queue, 8 in each command queue, 7 in each slice
pipeline, 8 in each line-out queue, and the port, dispatch and output
registers, about 125 in all. 256 covers that bound twice, so accepted work
always drains and merges can still free the ring.

4 Slice pipeline
================

4.1 Stages
----------

A slice takes one command a cycle and processes its commands in order, in
the stages of the following table. Only C1 can stall. Every later stage moves
each cycle, so no stall signal fans out over the lanes.

=====  ========================================================================
Stage  Work
=====  ========================================================================
C0     Command register at the pin edge. Deltas and flushes go to the command
       queue of 8 entries and a lookup to the one-entry lookup slot. The tag
       read address goes to both tag macros, from the lookup slot when it holds
       a lookup and from the head of the command queue otherwise.
C1     Tag compare over the four ways, with the valid bits and the three
       pseudo-LRU bits of each set in flip-flops. Hit, allocation or victim
       choice, with forwarding of tag allocations that have not reached the tag
       macros. A lookup goes before the queue head and invalidates the line
       that it hits. A command that will emit a line reserves a line-out slot
       (section 4.3), and the stage stalls when none is free.
C2     Data read address ``{set, way}`` to the 18 line macros. Coefficient
       g^disk from the disk index.
C3     Data read register beside each macro. Q delta, each byte of the P delta
       multiplied by g^disk (polynomial 0x11D).
C4     SEC-DED check and correction of the 16 words, 8 P words and 8 Q words.
       The check byte of P word l is bits [8l+7:8l] of ``u_line_check_p``, and
       likewise for Q.
C5     Fold, line = base XOR delta (section 4.2).
C6     SEC-DED encode and line write, with the error-injection flip. The
       victim, flushed line or merge response goes into the line-out queue.
=====  ========================================================================

The corrected and uncorrectable status bits of each line are kept in
flip-flops (128 by 2) and are reported with the line when it leaves.

4.2 Fold bypass and allocation
------------------------------

A line is written to its macro in C6 and read by later commands in C2. A
read and a write of one address at the same edge return the old data, so the
data that a command reads lacks up to four newer folds to the same line
address, the one in the C6 register and the last three writes. C5 takes its
base from the first of the following that applies:

- zero, for a command that allocated a new line in C1,
- the newest of the four newest folds to the same line address,
- the corrected macro data.

A command that allocates a way holding a valid line evicts that line. The
victim's data comes from the same bypass, the newest fold to that line
address, and else from the macro, so a delta still in the pipeline is never
lost with its victim. The new line holds only the allocating delta.

A lookup folds a zero delta, so it returns every delta folded before it, and
it invalidates the line in C1. Deltas that it overtook in C1 start a new line
and appear in a later record or merge. Hits and allocations update the
pseudo-LRU bits as Parity-delta write cache interface, section 4.3, gives,
and lookups and flushes leave them unchanged.

4.3 Line-out slots
------------------

The line-out queue holds 8 lines in order, victims, flushed lines and merge
responses alike. One entry is reserved for lookups and the other 7 serve
deltas and flushes. A delta that replaces a valid way, a flush of a valid
line and every lookup reserve a slot in C1. A slot is free again in the cycle
in which ``out_credit`` grants the line in it, and C1 may reserve it in that
cycle.

The slot rule sets the eviction rate of a slice. A slot reserved in C1 in
cycle u holds a line that enters the queue after C6 in cycle u+5, is
announced on ``sts_lines`` in cycle u+6 and is granted in cycle u+7, when C1
can take the slot again. Seven slots therefore cover the seven cycles u to
u+6, and a slice that is granted every cycle takes an evicting command every
cycle. If a slot became free only once its line had left the queue, it would
be held for 8 cycles, and a run of evicting misses to one slice would stall
one cycle in eight.

5 Slice partition boundary
==========================

5.1 Ports
---------

The ports of ``pdwc_slice`` are listed in the following table.

=======================  ====  ======  ========================================
Port                     Dir   Width   Description
=======================  ====  ======  ========================================
``clk``                  in    1       Core clock, pin at the middle of the pin
                                       edge
``rst_n``                in    1       Core reset, active low, synchronous,
                                       driven from a top register
``cmd_valid``            in    1       Command valid, one command a cycle
``cmd_kind``             in    2       0 delta, 1 merge lookup, 2 flush, 3
                                       reserved and ignored
``cmd_key``              in    30      Line key. For a flush, [6:0] is ``{set,
                                       way}``
``cmd_disk``             in    8       Disk index 0 to 254, delta only
``cmd_data``             in    512     P delta, delta only
``cmd_credit``           out   1       Pulse for each delta or flush taken out
                                       of the command queue
``out_valid``            out   1       Line on ``out_*``, one cycle for each
                                       grant
``out_kind``             out   2       0 victim, 1 flushed, 2 merge response
                                       hit, 3 merge response miss with zero
                                       data
``out_key``              out   30      Key of the line
``out_status``           out   3       [0] corrected, [1] uncorrectable, [2]
                                       reserved (0)
``out_p``                out   512     P accumulator
``out_q``                out   512     Q accumulator
``out_credit``           in    1       Grant of the oldest queued line
``sts_lines``            out   4       Lines in the line-out queue, counting
                                       grants up to the previous cycle
``sts_idle``             out   1       Command queue, lookup slot, pipeline and
                                       line-out queue empty
``sts_corrected``        out   1       Pulse, a line read needed a single-bit
                                       correction
``sts_uncorrectable``    out   1       Pulse, a line read found a double-bit
                                       error
``cfg_inject_single``    in    1       Pulse, flip bit 0 of P word 0 at the
                                       next line write
``cfg_inject_double``    in    1       Pulse, flip bits 0 and 1 of P word 0 at
                                       the next line write
``scan_en``              in    1       Scan shift enable, 0 in functional
                                       operation
``scan_mode``            in    1       Scan mode, 0 in functional operation
``scan_in``              in    8       Scan chain inputs
``scan_out``             out   8       Scan chain outputs
=======================  ====  ======  ========================================

The slice has 1,644 signal pins. Of these, 553 carry commands and 1,060 carry
lines out.

5.2 Boundary protocol
---------------------

Every functional port of the slice is registered at the pin edge. Commands
are registered into C0, ``out_*`` leave the output register, and
``cmd_credit`` and ``sts_*`` leave registers. On the top side each slice
input is driven from a top register placed in front of its pin, and each
output goes to a top register there. ``out_credit`` is the one input that
acts in the cycle in which it arrives, as the load enable of the output
register.

The top sends a delta or a flush only while it holds a credit for the slice
(section 3.2). Lookups take no credit and go to the lookup slot.

The slice announces the lines in its line-out queue on ``sts_lines``. When
``out_credit`` is high in cycle t, the oldest queued line moves into the
output register, and ``out_valid`` is high in cycle t+1 for that one cycle.
``sts_lines`` in cycle t+1 counts the grant. The top grants only lines that
``sts_lines`` has announced, and at most one line a cycle over the four
slices, because the appender takes one record a cycle. The arbiter decides
from the ``sts_lines`` pins in the cycle in which it sees them, less the
grant on ``out_credit`` in that cycle, and it grants the slice with an open
lookup first.

``sts_corrected`` and ``sts_uncorrectable`` pulse once for each line read
that needed a correction or found a double-bit error, and the top counts
them in ECC_CORR_COUNT and ECC_UNCORR_COUNT. ``cfg_inject_single`` and
``cfg_inject_double`` carry ERR_INJECT bits 8 and 9 to the slices that bits
[3:0] select.

6 Memories
==========

The block contains 86 SRAM macros of four kinds, which the following table
lists. The two regfile macros have a read port and a write port, both clocked
by ``clk``, and a read and a write of one address at the same edge return the
old data. The two fakeram7 macros have a single port.

========================  ==============  =============  ====================
Macro                     Size (um)       Count          Wrapper
========================  ==============  =============  ====================
``fakeregfile_32x46``     6.08 x 16.8     2 a slice      ``pdwc_mem_tag``
``fakeregfile_128x64``    8.36 x 33.6     18 a slice     ``pdwc_mem_line``
``fakeram7_64x256``       33.25 x 46.8    4 at the top   ``pdwc_mem_stage``
``fakeram7_2048x39``      20.33 x 166.6   2 at the top   ``pdwc_mem_index``
========================  ==============  =============  ====================

Every macro is reached through its wrapper in ``rtl/lib``, and its instance
inside the wrapper is named ``u_macro``. Each macro has a behavioural model
in ``rtl/macros`` with the pin names and directions of its LEF and Liberty
views. The pins of all four kinds lie on one edge (the west edge of the LEF,
on M4) and need about 50 ps of hold buffering at each input. What each
wrapper instance holds is given in the following table.

========================================  =====================================
Instances                                 Contents
========================================  =====================================
``u_tag0``, ``u_tag1``                    Tags of ways 0 and 1, and of ways 2
                                          and 3, 23 bits a way, one set at each
                                          address
``u_line_p0`` to ``u_line_p7``            P word l of each of the 128 lines in
                                          ``u_line_p<l>``, at address ``{set,
                                          way}``
``u_line_q0`` to ``u_line_q7``            Q word l of each line in
                                          ``u_line_q<l>``
``u_line_check_p``, ``u_line_check_q``    The eight check bytes of the P words
                                          and of the Q words of each line
``u_stage_p_lo``, ``u_stage_p_hi``        Low and high 256 bits of the P half
                                          of 64 staged records
``u_stage_q_lo``, ``u_stage_q_hi``        Low and high 256 bits of the Q half
                                          of 64 staged records
``u_index0``, ``u_index1``                2,048 buckets each, a valid bit, a
                                          31-bit record number and 7 check bits
========================================  =====================================

7 Sizing
========

7.1 Lanes
---------

The parameter ``LANES`` sets the lanes of a slice, 8 bytes each, and a slice
absorbs ``LANES`` x 8 bytes a cycle. The value is 8, and the accepted range
is 4 to 8. A 64-byte beat must take a whole number of cycles, so 8 /
``LANES`` must be an integer, which leaves 4 and 8 in the range. Only 8
takes a beat to one line every cycle. With 4 a beat takes two cycles, and a
stream to one stripe runs at half the rate. ``LANES`` stays 8 unless a slice
outgrows what one sign-off level holds (about 110,000 synthesized cells on
ASAP7). If the first count is far from the estimate, the estimate is
corrected and the lane count is kept.

7.2 Registers and cells
-----------------------

The planned cell counts are 65,000 a slice and 35,000 at the top, about
295,000 in all. They are estimates, replaced by the counts of the first
synthesis. The registers follow from the widths of sections 4 and 5, and
they set the slice outline (section 8.2) and the scan chains (section 11).
The following table estimates them for a slice.

==================================================  ========
Registers of a slice                                Bits
==================================================  ========
C0 command register and lookup slot                 584
Command queue, 8 entries of 552 bits                4,416
C1, C2 and C3 command registers                     1,690
C4 read data and the two deltas                     2,200
C5 corrected line and the two deltas                2,070
C6 line and victim                                  2,070
Fold bypass, three written lines                    3,072
Line-out queue, 8 entries of 1,059 bits             8,472
Output register                                     1,060
Tag valid bits, pseudo-LRU, line status, counters   600
Total (estimate)                                    26,200
==================================================  ========

The following table estimates the registers of the top.

==================================================  ========
Registers of the top                                Bits
==================================================  ========
Host port register                                  567
Host queue, 16 beats of 566 bits                    9,056
Read-return register                                545
Old-data queue, 4 beats of 542 bits                 2,168
Merge, old P and held Q accumulator                 1,084
Dispatch registers, 4 of 553 bits                   2,212
Line-out registers, 4 of 1,060 bits                 4,240
Appender record register                            1,060
Staging metadata, 64 records of 96 bits             6,144
Write-port register                                 577
Index pipeline, counters, configuration             1,000
Total (estimate)                                    28,700
==================================================  ========

The registers alone are 40% of the planned cells of a slice and 82% of those
of the top, so the first count of the top is expected well above 35,000.
With 0.29 um2 for a register (DFFHQNx1) and 0.09 um2 for each other cell, a
slice needs about 11,100 um2 of cells, against the 9,460 um2 that the planned
outline holds (section 8.2).

7.3 Rates
---------

The sustained rates at one host beat a cycle and two deltas a line are
given in the following table.

================  ==============  ============  ===============================
Resource          Capacity a      Average use   Burst
                  cycle
================  ==============  ============  ===============================
Host port         1 beat          1 beat, 76.8
                                  GB/s
Read-return port  1 beat          1 old-data    Parity beats in idle cycles
                                  beat
Dispatch          1 command       1 command     1 command a cycle to one slice
Slice pipeline    1 command       0.25 command  1 command
Line-out grants   1 line          0.5 line      1 line a cycle from one slice
                                                for 64 cycles
Log appender      1 record        0.5 record    1 record
Staging           0.5 record in,  Up to 0.5     32 of 64 records held
                  0.5 out         record
Write port        1 beat          1 beat
Log index         1 access a      0.5 read,
                  macro           0.5 write
================  ==============  ============  ===============================

Two deltas a line means one eviction every two cycles, and each record is two
beats, so records fill the write port. New parity takes the cycles that the
host leaves idle, which is why merges wait for idle cycles and no unit may
put a bubble into the log path.

The burst is a full-stripe write over two data disks into a warm cache. The
64 beats of the first disk miss and evict, and the 64 beats of the second hit
the same lines. During the misses the appender takes one record a cycle, half
of which go straight to the write port and half into staging, so staging
holds at most 32 records and drains during the 64 hits. One slice can evict
a line a cycle only with the slot rule of section 4.3.

7.4 Merge latency
-----------------

The merge latency is counted from the cycle in which the old P beat is
accepted (cycle 0) to the cycle in which new P is valid on the write port,
with ``wr_ready`` high. The steps are given in the following table.

======  =======================================================================
Cycle   Step
======  =======================================================================
0       Old P beat accepted
1       Read-return register
2       Dispatch register beside the slice pin edge, after the order check and
        the stripe hash
3       C0, command register, lookup slot, tag read address
4       C1, lookup ahead of the queued deltas, reserved slot
5       C2, data read address
6       C3, data read register
7       C4, SEC-DED check and correction
8       C5, fold with a zero delta
9       C6, response into the line-out queue
10      Response announced on ``sts_lines``
11      Grant on ``out_credit``
12      Slice output register, ``out_valid``
13      Top line-out register
14      Write-port register, new P valid, XOR with old P ahead of it
======  =======================================================================

New P is valid 14 cycles after the old P beat was accepted, against the limit
of 15. The spare cycle is taken when the P half of a record has just left,
because its Q half must follow before new P. The count holds when the
appender can take the earlier evictions of the slice as they are granted,
which is the staging condition of Parity-delta write cache interface,
section 5.3. Those evictions do not delay the response, because they
reserved their slots in C1 before it and are granted one a cycle from the
dispatch of the lookup on.

Three steps of the top share a cycle with a wire crossing: the stripe hash on
the way to the dispatch register, the arbiter decision from the
``sts_lines`` pins to the ``out_credit`` register, and the XOR on the way to
the write-port register. A further register on any of these paths would
bring the worst case to 16 cycles.

8 Floorplan
===========

8.1 Die and instances
---------------------

The die is 760 um by 180 um in the first cut. Its height is set by the log
index macros, which stand upright (166.6 um) in the middle with 6.7 um of
rows above and below them. Two slices of 82 um and a channel of 12 um take
176 um of that height, which leaves 2 um at the north and south edges. The
slices sit in the four corners with their pin edges facing the centre
region, as the following table gives. Coordinates are in um from the
south-west corner of the die.

============  ===========  ============  =========  ==========================
Instance      Place        Orientation   Pin edge   Outline
============  ===========  ============  =========  ==========================
``u_slice0``  north-west   R0            east       (0, 96) to (285, 178)
``u_slice1``  south-west   MX            east       (0, 2) to (285, 84)
``u_slice2``  north-east   MY            west       (475, 96) to (760, 178)
``u_slice3``  south-east   R180          west       (475, 2) to (760, 84)
============  ===========  ============  =========  ==========================

The centre region between the pin edges is 190 um wide and holds all shared
logic and the six top macros. No slice signal crosses another slice, and no
slice is farther from the shared logic than another. The hardened slice is
placed in four orientations with unchanged views, so one pin assignment and
one set of budgets serve all four instances (High-Density Integration of
Functional Modules Using Monolithic 3D-IC Technology, section Design and
analysis methodology).

8.2 Slice outline
-----------------

The slice outline follows from its cells and macros at a start utilization of
63%, with the height held at 82 um by the die. The derivation is given in
the following table, for the planned figures and for the register estimate
of section 7.2.

==========================================  ============  ==================
Item                                        Planned       Register estimate
==========================================  ============  ==================
Macros, 18 x 280.9 um2 and 2 x 102.1 um2    5,260 um2     5,260 um2
Cells                                       9,460 um2     11,140 um2
Cells and macros                            14,720 um2    16,400 um2
Outline at 63%                              23,370 um2    26,030 um2
Width at a height of 82 um                  285 um        317 um
==========================================  ============  ==================

The planned outline allows 0.146 um2 a cell on average, which the register
estimate does not leave room for (26,200 registers at 0.29 um2 and 38,800
other cells at 0.09 um2). Both columns are estimates, replaced by the outline
that the first synthesis gives at 63%. The outline grows in width only, and
the die width follows as twice the slice width plus the 190 um of the centre
(824 um at 317 um).

Above the start utilization the slice must take the scan flops, the hold
buffers at the macro inputs, the clock tree and timing repair. The first two
are estimated in the following table, as shares of a 317 um outline, and the
tree and repair are measured at the first placement.

==========  ======  ===========================================================
Area        Share   Item
==========  ======  ===========================================================
1,910 um2   7.3%    Swap of 26,200 registers to SDFHx1, 0.073 um2 more each
1,040 um2   4.0%    Hold buffers, 5 at each of 2,840 macro inputs
==========  ======  ===========================================================

The slice is therefore at about 74% before the tree and repair.

8.3 Slice interior
------------------

The tag macros and the control sit at the pin edge. The lanes follow away
from it, each a column of its P macro above its Q macro (67.2 um of the 82 um
height), four lane columns, then the check-byte column, then four more. Each
stack is placed flush with one long edge of the slice, so the 14.8 um beside
it is one strip of rows, wider than the 14 um under which rows beside a macro
get no tap cells. The pins of each macro face the logic of its lane. Control
that every lane reads is sent to each lane as a registered copy.

The horizontal routing past a lane column is the margin to watch. Each lane
exchanges 192 signals with the pin edge (64 delta bits in, 64 P and 64 Q
bits out), so about 1,400 signals pass the column nearest the pin edge. At a
macro column the horizontal tracks are M6 over the whole height (1,281) and
M2 and M4 in the 14.8 um strip (692), about 1,970 in all before the share of
the grid, and the crossing uses about 71% of them. The placement and global
route of the slice are the check of this margin.

8.4 Slice pin edge
------------------

The 1,644 signal pins of the slice lie on its 82 um pin edge, on M2, M4 and
M6, each at every other track. The places are given in the following table.

======  ================================  ================  ================
Layer   Track pitch                       Places a micron   Places on 82 um
======  ================================  ================  ================
M2      0.036 um, 7 tracks a 0.27 um row  13.0              1,063
M4      0.048 um                          10.4              854
M6      0.064 um                          7.8               641
All                                       31.2              2,558
======  ================================  ================  ================

The pins take 64% of the places. The clock pin sits at the middle of the
edge, where it stays in every orientation. Each pin has its top register
directly in front of it, so the order of the pins along the edge does not
change the budgets, and one assignment holds in all four orientations.

8.5 Centre region
-----------------

The centre region is 190 um wide. From west to east it holds the items of
the following table.

==========  ===================================================================
Width (um)  Item
==========  ===================================================================
35          Free zone in front of the pin edges of ``u_slice0`` and
            ``u_slice1``
33.25       ``u_stage_p_lo`` over ``u_stage_q_lo``, pins facing west
6.42        Pin channel of ``u_index0``
20.33       ``u_index0``, pins facing west
20.33       ``u_index1``, pins facing east
6.42        Pin channel of ``u_index1``
33.25       ``u_stage_p_hi`` over ``u_stage_q_hi``, pins facing east
35          Free zone in front of the pin edges of ``u_slice2`` and
            ``u_slice3``
190         Centre region
==========  ===================================================================

Each free zone holds the top registers of the slice ports (1,644 for each
slice, about 480 um2, 6 um deep along the 82 um edge at full density) and
the turn of the slice wires from the horizontal layers of the pin edge to
the vertical layers that lead to the shared logic. Each index pin channel
carries the 92 signal pins of its macro north and south on M3 and M5, with
room for their hold buffers. The staging stacks (93.6 um) are centred in the
height, so the shared logic has about 43 um of rows above and below each
stack.

The free area of the centre, 34,200 um2 less 13,000 um2 of macros, is
21,200 um2 and holds 10,600 um2 of cells at 50%. The planned top (35,000
cells at 0.146 um2) needs 5,110 um2, and the register estimate of section 7.2
about 10,200 um2 (28,700 registers at 0.29 um2 and 20,000 other cells at
0.09 um2), which fills the centre to 48%.

The west and east halves of the centre exchange data over the index pair.
With the 512-bit paths split into low and high halves like the write port,
about 1,600 signals cross there: the half lines from the line-out arbiter
(1,024), the half deltas to the dispatch registers (512), and control. The
crossing has 2,603 M6 tracks over the index macros and 836 tracks on M2, M4
and M6 in the rows above and below them, about 3,440 in all, so it uses
about 47% of them before the share of the grid.

8.6 Channels
------------

The plain channels between the north and the south slices are 12 um wide,
the largest width allowed. The west channel carries the APB, interrupt and
scan signals and the grid from the west edge to the centre. The east channel
keeps the same width, so that the slices stay symmetric about the middle of
the die. The west ports sit at the mouth of the west channel (y = 84 um to
96 um) on M2, M4 and M6, each at every other track. The counts are given in
the following table.

======  ======================================================================
Count   Item
======  ======================================================================
83      APB ports, ``apb_pclk`` to ``apb_pslverr`` (``apb_paddr`` 12,
        ``apb_pwdata`` 32, ``apb_prdata`` 32)
1       ``irq``
82      Scan ports, ``scan_en``, ``scan_mode``, ``scan_in`` 40, ``scan_out``
        40
166     West ports
374     Places in the 12 um mouth, 156 on M2, 125 on M4 and 94 on M6
======  ======================================================================

The west ports take 44% of the places. Along the channel the 166 signals use
22% of the 749 horizontal tracks on M2, M4 and M6, and the rest serves the
grid and the repeaters.

8.7 Top ports
-------------

The top ports lie on three edges, as the following table gives. The north
and south ports lie within the edges of the centre region (x = 285 um to
475 um), inside the middle third of each long edge, where the pins of the
neighbouring blocks are.

======  ========================================  ======  =====================
Edge    Ports                                     Count   Layers
======  ========================================  ======  =====================
North   ``host_*``                                578     M5 and M7 (planned)
South   ``rd_*``, ``wr_*``, ``clk``, ``rst_n``    1,126   M5 and M7 (planned)
West    ``apb_*``, ``irq``, ``scan_*``            166     M2, M4 and M6
======  ========================================  ======  =====================

At every other track M5 and M7 give 3,460 places on the 190 um of each edge,
of which the north ports take 17% and the south ports 33%. ``clk`` sits at
the middle of the south edge (x = 380 um), ``wr_data[255:0]`` leaves on the
west part of that edge and ``wr_data[511:256]`` on the east part. The host
port registers sit at the north edge, and the read-return and write-port
registers at the south edge. The placement notes for the neighbouring blocks
are given in Parity-delta write cache integration notes.

9 Power grid
============

A slice has M1 rails and M5 and M6 straps, and its M6 straps are its supply
pins. The top has the same lower grid in the centre and the channels. It adds
M7 straps over the whole die, which join the M6 straps of the slices where
they cross, and M8 and M9 straps, which carry power only and are fed from a
bump array. Power thus flows from the bumps through the top-metal straps and
the intermediate straps to the cell rails (Power-Delivery Network in 3D ICs:
Monolithic 3D vs. Skybridge 3D CMOS, section III).

The static drop limit of 2.5% of the supply on each rail is shared between
the levels, because their drops add. The shares are given in the following
table, with the drop in mV at the 0.7 V supply of the typical corner, at
which the drop is analysed.

======  ======  ========  ==========  =========================================
Level   Share   Drop      SRAM power  Fed at
======  ======  ========  ==========  =========================================
Top     1.5%    10.5 mV   6 x 3 mW    Bumps, down to the M7 crossings over the
                                      slices
Slice   1.0%    7.0 mV    20 x 3 mW   Crossings of the M7 straps of the top
                                      with its M6 straps
======  ======  ========  ==========  =========================================

Each SRAM is taken at 3 mW, 258 mW for the 86 macros. The power of the logic
comes from the workload run on the routed netlist. A slice's own drop run is
fed only at the points where the M7 straps of the top cross its M6 straps,
not along whole straps, so the M7 pitch is chosen with that run to hold the
1.0% of the slice.

The bump pitch follows from the share of the top. For a uniform load, the
drop of the top grows with the power density and with the square of the
bump pitch. The first drop run of the top uses a trial pitch of 50 um for
each rail, with the power of the workload and the bumps as its only sources,
and the pitch is then set to 50 um x sqrt(1.5% / d), where d is the drop of
that run, rounded down to the bump grid. M9 is thin, so each bump feeds the
straps over its whole pad rather than at one point. The trial pitch is a
starting figure, and the pitch from that run replaces it.

10 Clock structure
==================

The core clock enters at the middle of the south edge. The tree of the top
reaches the four slice clock pins, at the middle of each pin edge, through
four trunks of equal length. From the clock pin at (380, 0) each trunk runs
along the south rows to the middle of a free zone (x = 302.5 um or 457.5 um),
north to the middle of the die (y = 90 um), north or south to the height of
the slice clock pin (y = 137 um or 43 um), and across to the pin, 232 um in
all. The trunks keep to the free zones and to the rows under the index
macros, so no trunk buffer is placed over a macro.

The registers of the top on slice paths are balanced to the internal
insertion delay of the slice, taken from its timing views, so a top register
and the slice register at the other end of a port see the same clock
arrival. Port budgets count from the mean clock arrival, and sign-off holds
the registers on port paths near it.

SRAM clock pins are disconnected before the tree is built and joined to the
register tree afterwards, so each macro is clocked with the registers around
it and not on a separate macro tree. Pipeline registers are gated by the
valid bit of their stage through ``pdwc_clock_gate``, whose test enable is
tied to ``scan_en``, so every gated register shifts in the mode ``shift``.
``apb_pclk`` has a small tree of its own for the APB bridge and the interrupt
register.

11 Scan
=======

Scan is full scan. The plain flops are swapped for scan flops (SDFH) after
the floorplan and stitched by location after the first global placement. The
chains are given in the following table.

========  ==========================  ==========  =============================
Chains    Level                       Clock       Ports
========  ==========================  ==========  =============================
0 to 31   Slices, chains 8s to 8s+7   ``clk``     ``scan_in[31:0]``,
          in ``u_slice<s>``                       ``scan_out[31:0]``, through
                                                  the slice ports
                                                  ``scan_in[7:0]`` and
                                                  ``scan_out[7:0]``
32 to 39  Top, one chain for the      both,       ``scan_in[39:32]``,
          ``apb_pclk`` registers      never       ``scan_out[39:32]``
                                      mixed
========  ==========================  ==========  =============================

The planned limit is 2,000 flops a chain. No chain mixes clocks, and none
ends on the first stage of a synchronizer. ``scan_en`` reaches the flops and
the test enables of the clock gates through a buffer tree. ``scan_mode``
bypasses the reset synchronizers. SDFHx1 has only an inverted output, so the
data inverts at each stage of a chain.

Eight chains of 2,000 flops hold 16,000 flops a slice, and seven hold 14,000
core-clock flops at the top. The register estimates of section 7.2, about
26,200 a slice and 28,700 at the top, exceed both. The scan ports are fixed
by Parity-delta write cache interface, section 2, so the chain limit is the
figure that can move, to about 3,300 flops a chain in a slice and 4,100 at
the top (33 us and 41 us of shift a pattern at 100 MHz). The limit is set
from the register counts of the first synthesis.

12 Slice port budgets
=====================

A port path of the slice runs from a register on one side of the pin edge
to a register on the other (section 5.2). The period is shared between the
two sides as the following table gives, at SS and counted from the mean
clock arrival.

========================================================  ==========
Part of the path                                          Delay (ps)
========================================================  ==========
Period                                                    833
Setup uncertainty                                         25
Outside budget, input or output delay                     300
Left inside the slice                                     508
Top register clock to output, SDFHx1 at SS (estimate)     90
Wire and buffer over up to 35 um (estimate)               40
Outside path as estimated                                 130
========================================================  ==========

The outside budget of 300 ps (36% of the period) covers the estimated 130 ps
with room for the skew to the mean arrival and the derates. Inside, 508 ps
covers a pin buffer, the setup of the C0 register and the hold buffering with
a wide margin. The one longer outside path is that of the line-out arbiter,
from the four ``sts_lines`` pins to the ``out_credit`` registers, about
200 um of wire and four levels of logic, estimated at 200 ps.

The budgets, minimum and maximum, are given in the following table. They
form one set for all four instances and orientations, because the outside
register of each port stands in front of its pin in every one of them.

===============================================  ======  ==========  ==========
Ports                                            Mode    Input       Output
===============================================  ======  ==========  ==========
``cmd_*``, ``out_credit``, ``cfg_*``, ``rst_n``  func    0, 300 ps
``out_*``, ``cmd_credit``, ``sts_*``             func                0, 300 ps
Every other port but ``clk``                     shift   0, 3.6 ns   0, 3.6 ns
===============================================  ======  ==========  ==========

``scan_en`` and ``scan_mode`` are held by case analysis in each mode.

13 Sign-off
===========

Each level is signed off by the installed sign-off command in the modes
``func`` and ``shift``, with the limits of this specification. The testbench
of the top tests all four slice instances, and the slice level uses the same
testbench at the instance ``dut.u_slice0``. The workload run prints
``FIGURE write_gbps`` over a steady window of at least 4,000 beats, and every
run with merges prints ``FIGURE merge_latency_cycles``, the largest latency
that it saw. The limits hold ``write_gbps`` to at least 76.8 and the largest
merge latency over all runs to at most 15. Static drop is held to 1.5% at the
top and 1.0% in the slice, SLVT cells to 32% of the cells of each level, and
signal routing to M6 in the slice and to M7 at the top.

The project's own scripts add flat timing across both levels with extracted
parasitics, a shift simulation through every chain, a four-state simulation
in which no control output is unknown after reset, and a check of the placed
design against the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers).

Nothing in this document has been measured yet. The figures in the following
table are estimates, each to be replaced by the figure of the run named
beside it.

==============================  ====================  =========================
Figure                          Estimate              Replaced by
==============================  ====================  =========================
Cells of a slice                65,000                First synthesis of the
                                                      slice
Cells of the top                35,000                First synthesis of the
                                                      top
Registers                       26,200 a slice,       First synthesis of each
                                28,700 at the top     level
Area of a non-register cell     0.09 um2              First synthesis of each
                                                      level
Slice outline                   285 um by 82 um       Outline at 63% from the
                                                      first synthesis
Die                             760 um by 180 um      Twice the slice width
                                                      plus 190 um, by 180 um
Hold buffers at macro inputs    5 an input            Hold repair of the slice
Lane column crossing            71% of the tracks     Global route of the slice
Centre crossing                 47% of the tracks     Global route of the top
Outside path of a slice port    130 ps                Timing of the slice and
                                                      the top
North and south pin layers      M5 and M7             Floorplan of the top
Logic power                     None yet              Workload power on the
                                                      routed netlist
Bump pitch                      50 um a rail          First drop run of the top
M7 strap pitch                  None yet              Drop run of the slice fed
                                                      at the crossings
Scan chain limit                2,000 flops           Register counts of the
                                                      first synthesis
==============================  ====================  =========================
