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

The main figures of the design are listed in the following table. A
measured figure names the run that gave it, as listed in the table of runs
of the repository, and every other figure is a design value or an estimate.

==============  ==============================================================
Item            Figure
==============  ==============================================================
Process         ASAP7, signal layers M1 to M7, M8 and M9 for power only
Core clock      1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C
Throughput      One host beat a cycle (76.8 GB/s) when lines average two
                deltas, 76.83 GB/s measured in run R05
Merge latency   13 cycles from old P accepted to new P valid, 14 when the Q
                half of a record must go first, against a limit of 15
                (section 7.4)
Cache           Four slices of 128 lines each, 32 sets of 4 ways
Log             31-bit record numbers, 64 staged records, 4,096 index buckets
SRAM macros     86, of which 20 are in each slice and 6 at the top
Cells           65,000 a slice and 71,003 at the top as planned, 65,574 and
                71,003 in sign-off's synthesis (runs R14 and R15, section 7.2)
Slice outline   361.152 um by 82.08 um at 63% (run R02, section 8.2)
Die             1016.064 um by 178.2 um, 5.7 : 1, fixed at the RTL freeze
                (run R06, section 8.1)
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

Each clock domain has its own reset synchronizer (``pdwc_reset_sync``), two
plain flip-flops in series of which only the first sees its input. The
output is the second stage alone, so the internal reset is asserted and
released two rising edges of the domain's clock after its input changes. No
flip-flop with an asynchronous clear is used, because ASAP7 has no scan flop
of that kind. The synchronizer flops are therefore ordinary flops, and the
flow makes them scan flops like every other flop. In runs R14 and R16 the
top's chains 38 and 39 hold them, and neither the chain stitch nor the
order after the clock tree ends a chain on a first stage, whose input comes
from a pin or from the other clock. Control and
valid registers reset synchronously from the synchronized reset. Datapath
registers have no reset, since their valid bits qualify them. In functional
operation the raw reset pins reach only the first stages, and no data pin of
a register with a synchronous reset or any output.

The four synchronizers of ``pdwc_reset`` are listed in the following table.

====================  ============  ===========================  =================
Instance              Clock         Input                        Holds in reset
====================  ============  ===========================  =================
``u_core_sync``       ``clk``       ``rst_n``                    Core registers of
                                                                 the top, and the
                                                                 slices through
                                                                 ``slice_rst_n``
``u_apb_sync``        ``apb_pclk``  ``apb_presetn``              APB bridge
``u_apb_link_sync``   ``apb_pclk``  ``apb_presetn`` and          Request of the
                                    ``rst_n``                    crossing
``u_core_link_sync``  ``clk``       ``rst_n`` and the output of  Core half of the
                                    ``u_apb_link_sync``          crossing
====================  ============  ===========================  =================

The output of ``u_core_sync`` is the ready reset, which clears the
``host_ready`` and ``rd_ready`` registers. One more register after it gives
the core reset of the top's logic, so the two ready outputs are low one edge
before the logic behind them takes the reset. ``scan_mode`` bypasses that
register as well. The top drives the ``rst_n``
of each slice from a register, and the slice registers it once more at its
pin edge before use, so a slice takes the core reset two cycles after the top
and sees it as an ordinary synchronous input.
Counted in rising edges of ``clk``, edge 1 being the first that samples
``rst_n`` at its new level, the core reset takes the steps of the following
table.

======  ========================================  ==============================
Edge    ``rst_n`` falls                           ``rst_n`` rises
======  ========================================  ==============================
1       First stages sample the pin               First stages sample the pin
2       Ready reset and core half of the          Ready reset released
        crossing asserted
3       ``host_ready`` and ``rd_ready`` low       Core reset released
        after this edge, core reset asserted
4       Top registers take their reset values,    Top registers first updated,
        ``wr_valid`` low after this edge          index clear starts
5       ``slice_rst_n`` low                       ``slice_rst_n`` high
6       Slice registers take their reset values   Slice registers first updated
2051                                              Last cycle of the index clear
2052                                              ``rd_ready`` register set
2053                                              First read return beat taken
======  ========================================  ==============================

The APB reset takes the same two edges of ``apb_pclk`` to reach the bridge.
Each reset holds both halves of the crossing. The core reset holds the core
half from edge 3, and the APB half from edge 3 of ``apb_pclk``. The APB reset
holds the APB half from its edge 3, and the core half from the third edge of
``clk`` after that. The core half is released only after the APB half, so
after the core registers (section 3.7). ``rst_n`` must stay low for 2 edges
of ``apb_pclk``, so that the APB half of the crossing sees it. What each
reset does at the ports is given in Parity-delta write cache interface,
section 6.

``host_ready`` and ``rd_ready`` are the pairing unit's registers alone, so
they change only after rising edges of ``clk``. They are cleared while the
ready reset or the core reset is asserted, so they are low from edge 3 until
the release and the index clear are over. A shorter pulse than the 2 edges
of ``apb_pclk`` above can release the top before the slices have taken the
reset, which leaves stale command credits, and is not allowed. A beat offered at edge 1, 2 or 3 can still enter the host or
read-return register, and the reset at edge 4 drops it without a trace at
the ports.

In ``scan_mode`` each synchronizer passes its input straight through. The
pins then drive the internal resets directly: ``rst_n`` the core reset,
``apb_presetn`` the APB reset, and both together the two halves of the
crossing. The reset that the top's registers see in a capture cycle thus
comes from the tester, not from synchronizer flops that the shift has just
loaded. The slices take it through ``slice_rst_n`` and their pin register,
both scan flops, which the pattern sets.

3 Top units
===========

3.1 Units
---------

The top contains the units in the following table.

==================  ===========================================================
Unit                Function
==================  ===========================================================
Host port           Host port register at the north edge, host queue of 16
                    beats behind it
Read return         Read-return register at the south edge, old-data queue of 4
                    beats behind it, parity beat order check
Pairing             Comparison of the two queue heads, delta XOR, pairing error
                    counts
Dispatch            Stripe hash, 8 command credits for each slice, a dispatch
                    register beside each slice pin edge
Merge               Open merge state, old P register, held Q accumulator, new
                    parity XOR
Line-out arbiter    One grant a cycle over the four slices from their
                    ``sts_lines`` pins, the slice with an open lookup first
Log appender        Record numbers, two holding registers, staging, staging
                    metadata, log space
Log index           Two index macros, 128 record slots, record queue,
                    drain pointer, sweep
Write-port arbiter  Priority order of section 3.5, output register pair
Flush               One flush command for every line of every slice
Configuration       APB bridge, registers, counters, interrupt, error injection
Reset and clock     Reset synchronizers, clock-gate and synchronizer wrappers
==================  ===========================================================

3.2 Delta path
--------------

A host beat is taken into the host port register and then into the host
queue of 16 entries. An old-data beat is taken into the read-return register
and then into the old-data queue of 4 entries. With the port register in
front of it, the host queue keeps one host beat a cycle flowing when the old
data of each beat arrives up to 13 cycles after its host beat. The heads of
the two queues are compared by the rules of Parity-delta write cache
interface, section 5.2, and a matching pair is XORed into the P delta. The
dispatch unit computes the slice from the stripe and sends the delta, its
key and its disk to the dispatch register beside the pin edge of that slice,
provided that it holds a command credit for the slice.

``host_ready`` and ``rd_ready`` are registered, each from a conservative
count of the free entries of its queue, and are cleared by the ready reset
(section 2.3). After a core reset, read return beats are
dropped until the first write of CTRL.HOST_EN = 1, and ``host_ready`` rises
2 cycles after that write. Clearing HOST_EN later only lowers
``host_ready``, and read return beats are then taken as usual.

The top starts with 8 credits for each slice after reset. It spends one for
each delta or flush that it sends, and gains one for each ``cmd_credit``
pulse. A credit comes back at most 6 cycles after it was spent (the dispatch
register, the C0 register, the exit from the command queue, the credit
register of the slice, the credit register of the top and the counter), so
8 credits keep one command a cycle flowing into a single slice.

Writing CTRL.FLUSH lowers ``host_ready``, and the flush unit waits until
every host beat in the host queue has paired. It then sends one flush
command for each of the 128 lines of each slice, with ``{set, way}`` in
``cmd_key[6:0]``, through the same credits as deltas, and pauses while the
log space rule holds it (section 3.4). The flush is done when every credit
has come back, every slice reports ``sts_idle`` and no line has been on its
way between a slice and the appender for 4 cycles in a row. A write of
CTRL.FLUSH during a flush is ignored.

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
arrives. While the lookup is open, the other slices are granted only while
two staging records and two index slots stay free, which keeps room for
the slice of the lookup when staging is nearly full. The latency limit holds
when staging has room for that slice's evictions (Parity-delta write cache
interface, section 5.3). The index finds the newest record of the
key's bucket, and every record of that bucket that the appender numbers
after the merge started replaces it (section 3.6). New P therefore reports the newest
record of the bucket, which may still be staged. Its number field is 0 when
the bucket has no live record.

The response, hit or miss, is XORed into old P on its way into the
write-port register, so the XOR and the register are one stage. New P goes
to the write port ahead of records, except that the Q half of a record
always follows its P half (section 3.5). The Q accumulator of the response
is held until the old Q beat is accepted, and new Q follows. MERGE_COUNT
counts when new Q enters the write-port register.

While a merge is open, ``rd_ready`` is high at most every other cycle.
``rd_ready`` is low from the acceptance of the old Q beat until new Q has
been pushed into the write-port register, so no old P beat is taken before
new Q has left the merge unit.

3.4 Log appender
----------------

The appender takes one line a cycle from the line-out arbiter. A victim or a
flushed line becomes a record. The record is numbered when the appender
takes the line, which is always the cycle in which the line lands, because
the arbiter reserves room in staging when it grants the line. The record
gets the next record number (REC_NEXT, modulo 2^31) and the number of the
previous record of its bucket from the log index, and the index entry of the
bucket is written with its own number (section 3.6).

A new record goes to one of two holding registers when one is free, and to
staging otherwise, so records may leave out of number order. The P half of a
record can go to the write port once the index has returned its previous
record, 4 cycles after the line landed at the earliest. Staging holds 64 records in four single-port
macros, which take the low and the high 256 bits of the P half and of the Q
half. A whole record is written into all four macros in one cycle and read
from them in one cycle, and a write has priority over a read.
The output registers of the macros hold the record read until both of its
halves have left, and the next record is read in the cycle in which the Q
half of the held one is pushed. The key, status, record number and previous record of each
staged record (96 bits) are kept in a flop FIFO of 64 entries beside the
macros. The first three are written as the record is staged, and the
previous record when the index returns it. The index returns the previous
records in number order, so the staged ones arrive in FIFO order, and each
result names its holding register or staging.

The appender also keeps the log space rule of Parity-delta write cache
interface, section 5.5. While fewer than 256 records are free, ``host_ready``
is low and no flush command is sent. The records that beats already accepted
can still produce are bounded by the beats and lines held in queues and
pipelines: 16 in the host queue, 8 in each command queue, 7 in each slice
pipeline, 8 in each line-out queue, and the port, dispatch and output
registers, about 125 in all. 256 covers that bound twice, so accepted work
always drains and merges can still free the ring.

3.5 Write port
--------------

The write-port arbiter pushes one beat a cycle, in the priority order of the
following table.

========  =====================================================================
Priority  Beat
========  =====================================================================
1         Q half of a record whose P half has been pushed
2         New P
3         New Q
4         P half of the older record in the holding registers
5         P half of the record read from staging
========  =====================================================================

The port has a pair of output registers, the one that drives the port and a
spare that takes a beat pushed while the port holds. ``wr_ready`` therefore
drives only the enables of their clock gates and no arbiter logic. The merge
latency is 13 cycles (section 7.4), and 14 when the P half of a record was
pushed in the cycle before new P, because its Q half must go first.

3.6 Log index
-------------

The index holds 4,096 buckets in two macros of 2,048 entries. Bucket bit 0
selects the macro and bits 11:1 the address. An entry is ``{valid,
number[30:0]}``, the newest record of the bucket, in bits 31:0 of the 39-bit
word. It is protected by a Hamming code with its check bits at code positions
1, 2, 4, 8, 16 and 32 (stored in bits 37:32), the 32 entry bits taking the
other positions from 3 to 38 in order, and by an overall parity bit in bit 38,
which makes the parity of the word even. After a core reset a clear of 2,048
cycles, over both macros at once, writes every entry invalid, because the
content of an SRAM is undefined after power-up.

Every record takes one of 128 slots, the one given by the low 7 bits of its
number, from the cycle in which it is numbered until its entry has been
written into its macro or a newer record of its bucket has replaced it. A
slot stores the bucket. Its record number follows from its place and is not
stored. A slot is queued until its record is looked up, and pending after
that.

Records are looked up in number order from a record register, which a
record enters as it is numbered when no earlier record waits, and a queue
of 16 behind it otherwise. The register and the queue hold the bucket and
the place that waits for the previous record (a holding register or
staging). In the register, the record's bucket is compared with every
slot's, and a match counts only with a slot that is pending in that cycle,
so the record just before it, which became pending at the cycle's start,
is matched. At most one slot of a bucket is pending. A record that matches
takes that slot's number as its previous record and replaces the slot.
Otherwise its previous record comes from its bucket's macro. The macro is
read for every record, match or not, so that no port control waits for the
compare, and a read whose record matched is not counted by the ECC
counters. The record's own slot becomes pending, and its previous record
is known 3 cycles later, so 4 cycles after it was numbered. The record
waits in the register only in the cycle after a merge starts, when the
compare takes the merge's bucket and the merge reads a macro, so each
merge puts lookups at most one record behind the numbering, and they catch
up in the first cycle without a record. Merges are at least 15 cycles
apart, and staging limits a run of records one a cycle to about 130
cycles, so the queue holds no more than about 10 records.

Pending slots are written into their macros (drained) in number order, by
a pointer at the oldest slot in use. The pointer passes over a free slot,
waits at a slot whose record waits for its lookup, and drains a pending
slot in a cycle in which its macro has no read, one slot a cycle. The check
bits are made from the slot's number as it drains. A slot that is replaced
in the cycle in which it drains is written with its own number and freed,
and the replacing slot drains later, so the macro ends with the newer
number. Each macro serves one access a cycle, in the priority order of the
following table.

========  =====================================================================
Priority  Access
========  =====================================================================
1         Read of the merge's bucket, for the newest record
2         Read of a new record's bucket, for its previous record
3         Write of a pending slot (drain)
4         Sweep read of one bucket, and its write when the entry is no
          longer live
========  =====================================================================

A record that replaces no pending slot needs two accesses of its macro, the
read and later the drain. When a run of such records falls in one macro,
every cycle of the run is a read, and the drains wait for the cycles after
it, so the slots hold the run. A run of up to about 120 records therefore
keeps one lookup a cycle, which covers what staging can take (section
7.3).

The line-out arbiter grants a line only while the slots from the drain
pointer to the next number, with the lines in flight, stay below 128
(below 126 for the other slices while a lookup is open), so a number never
finds its slot taken. The queue's entries count in the same bound as the
top 16 of the 128. The bound also holds back merge responses, which take
no slot, since the arbiter does not know a line's kind before it lands.
The numbers of the slots count back from the number after the last record,
which a REC_NEXT write does not move. After such a write the arbiter grants
no line until every slot is free, so the new numbers find the ring empty.

The merge's newest record is decided in the following order.

* A record of the bucket numbered in the start cycle or later, which the
  merge unit takes in the cycle in which it is numbered. A later such
  record replaces it.
* Otherwise the newest record of the bucket among the records numbered
  before the start and not yet drained: those in the queue, newest first,
  the one in the record register, and the one pending slot of the bucket.
  These records are newer than every entry of the macros. The queue and
  the register are compared in the start cycle, and the slots in the next,
  and the result is known 3 cycles after the start.
* Otherwise the macro's entry, which the merge reads in the cycle after the
  start, ahead of every record read.

The sweep takes one bucket at a time and writes the entry invalid when its
record is no longer live. It uses only cycles in which no slot is pending
and its macro has no other access, so traffic that keeps a macro busy
holds it back (Parity-delta write cache design review, section 5, F8). It skips the write when a record of the bucket
reaches the record register, or the bucket drains, between its read and its
write. A record looked up after the sweep's write reads the invalid entry,
which changes nothing, because the entry that it replaces is older than the
tail for that record too. The sweep does not correct a single-bit error in
place.

The liveness of a record's previous record is checked against the record's own
number and LOG_TAIL, and that of the merge's newest record and of a swept entry
against REC_NEXT and LOG_TAIL as they were one cycle earlier. Every number
field of a beat is 0 whenever its valid bit is 0.

An injected index error flips stored bit 0 (single) or bits 0 and 1
(double) of the first drain or sweep write, macro 0 first. ECC_CORR_COUNT
and ECC_UNCORR_COUNT count the record, merge and sweep reads of the index
together with the pulses of the four slices, up to 6 events a cycle. An
entry read with a double-bit error is used as read, so the merge's newest
record and a record's previous record may then be any number that passes the
liveness check.

3.7 Registers and crossing
--------------------------

The APB bridge crosses into the core domain with a four-phase request and
acknowledge. The core side synchronizes the request, captures the address
and data, performs the access one cycle later, and then acknowledges. An
access holds ``apb_penable`` high for 6 to 7 ``apb_pclk`` cycles. Each reset
is synchronized into the other domain and holds both halves of the crossing
in reset, and the reset of the core half is released only after that of the
APB half. A reset of one domain alone therefore neither replays nor invents
an access. An access made while the core reset holds the crossing ends with
``apb_pslverr`` high and read data 0, and so does a request cut off by a
reset.

A counter takes an event one cycle after it occurs. A write to a counter
clears it and wins over an event in the same cycle.
ERR_INJECT bits 8 and 9 clear when the pulse is sent to the slices, bits 12
and 13 when the index applies the flip, and bits [3:0] keep their value.

3.8 West and east halves
------------------------

The data paths of the top are split at the log index column, which blocks
the lower layers over almost the whole core height (section 8.5). Bits
[255:0] of every 512-bit word are handled on the west of the column and bits
[511:256] on the east, like the write port and the staging macros. The
line-out path selects one line on each side before it crosses, so only the
halves of one line from each side and the halves of one delta cross the
column. The data instances of the west are named ``u_west_*`` and those of
the east ``u_east_*``. The split is being implemented, and the next top run
judges it at global route (section 8.5).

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
       choice, with forwarding of tag state that has not been written yet
       (section 4.4). A command that will emit a line reserves a line-out
       slot (section 4.3), and the stage stalls when none is free. A lookup in
       C0 in cycle t is in C1 in cycle t+1, ahead of every command still in
       the command queue, unless a delta or flush is stalled in C1 in cycle
       t. The lookup then waits in the lookup slot and enters C1 at the edge
       at which that command moves on to C2. A lookup invalidates the line
       that it hits.
C2     Data read address ``{set, way}`` to the 18 line macros. Tag write.
       Delta data read from the lane queues. Coefficient g^disk looked up in a
       constant table of 256 entries by the disk index.
C3     Data read register beside each macro. g^disk registered in each lane,
       and the Q delta formed in each lane by its own 8 x 8 multiply matrix
       over GF(2^8) (polynomial 0x11D). Bypass select decoded (section 4.2).
C4     SEC-DED check and correction of the 16 words, 8 P words and 8 Q words
       (section 4.5). The check byte of P word l is bits [8l+7:8l] of
       ``u_line_check_p``, and likewise for Q.
C5     Fold, line = base XOR delta (section 4.2). Check bytes computed from
       the fold result. Line status read and written. The victim, flushed
       line or merge response enters the line-out queue at the end of C5.
C6     Stored word formed from the line, its registered check bytes and the
       error-injection flip, and written to the line macros.
=====  ========================================================================

The delta data of a command waits in a queue of 9 entries in each lane and
is read at C2. Nine entries hold the 8 commands that the credits allow and
the one held in a stalled C1. Every lane takes its own registered copy of the
controls that it reads (queue pointers, bypass select, pop), so no control
wire runs the length of the slice within one cycle.

The corrected and uncorrectable status bits of each line are kept in
flip-flops (128 by 2) and are reported with the line when it leaves. They
are read and written at C5, and are cleared when the line is allocated, hit
by a lookup or flushed.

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

The bypass select is decoded in C3, where the C3 line address is compared
with those of C4, C5, C6 and the last write. It is registered as
``select_c4`` and then once more in each lane as its own ``select_c5``, so
the select crosses the slice from register to register.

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
line and every lookup reserve a slot in C1. A slot is counted free again from
the cycle after the one in which ``out_credit`` grants the line in it.

The stall is decided before the tag compare, to keep it off the tag-compare
path. A delta into a set whose four ways are all valid waits in C1 until one
of the 7 slots is free, even if it then hits, and takes the slot only when it
evicts. Every flush needs one of the 7 slots. A lookup may use the eighth,
so a lookup in C1 never stalls. A lookup that reaches C0 while a delta or
flush is stalled in C1 waits behind it in the lookup slot, until a grant on
``out_credit`` frees one of the 7 slots and that command moves on.

The slot rule sets the eviction rate of a slice. A slot reserved in C1 in
cycle u holds a line that enters the queue at the end of C5 in cycle u+4, is
announced on ``sts_lines`` in cycle u+5 and is granted on ``out_credit`` in
cycle u+6. C1 can take the slot again in cycle u+7, so seven slots cover the
seven cycles u to u+6, and a slice that is granted every cycle takes an
evicting command every cycle. This holds only because the arbiter decides
from the ``sts_lines`` pins without a register of its own. With such a
register a run of evicting misses to one slice took 6 lines in 7 cycles
(run R04).

4.4 Tag state and forwarding
----------------------------

Tags are written to the tag macros at the end of C2, from registers. The
tag macro does not yet return the allocations of the commands in C2 and C3,
so these two are forwarded into the compare of C1. The valid bits, the
pseudo-LRU bits and the stored key bits are written at C2 and forwarded one
deep. A command that stalls in C1 reads the tags of its own set again in
every stall cycle, so that tag writes made meanwhile are seen.

4.5 SEC-DED code
----------------

Each 64-bit word of a line is stored with 8 check bits of a Hsiao (72,64)
code. Data bits 0 to 55 take the 56 columns of weight 3 in increasing order,
data bits 56 to 63 take 0x1F rotated left by 0 to 7, and check bit i has the
column 1 << i. The outcomes of the check at C4 are given in the following
table.

=========================  ====================================================
Syndrome                   Outcome
=========================  ====================================================
Zero                       No error
Odd weight                 One error, corrected. The corrected status bit is
                           set
Even weight, not zero      Two errors, uncorrectable. The data is used as read
                           and the uncorrectable status bit is set
=========================  ====================================================

Three or more errors are not told apart from one. They are reported as
corrected, and the data is used as read. The single-error flag is taken as
the parity of the whole 72-bit stored word, which equals the parity of the
syndrome because every column has odd weight.

The check bytes are computed in C5 from the fold result and registered into
C6, where the stored word is formed and the injection flip is applied, so
the check bytes always cover the true data. A slice arms an injection on
``cfg_inject_single`` or ``cfg_inject_double``, and the armed flag clears on
the line write that it applies to. When both are armed, the double flip wins
and both clear. An injected error is reported at the next read of the line,
also when that read takes the line from the bypass.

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
slices, because the appender takes one record a cycle. The arbiter reads the
``sts_lines`` pins directly, with no top register between, and decides in
the cycle in which it sees them, less the grant on ``out_credit`` in that
cycle. It grants the slice with an open lookup first.

The timing of the slice outputs is given in the following table.

=====================  ========================================================
Output                 Timing
=====================  ========================================================
``cmd_credit``         Registered pulse, high in the first cycle in which the
                       command is in C1
``sts_lines``          Counts a line from C6, because the line enters the
                       queue at the end of C5
``out_valid``          Cycle t+1 for a grant on ``out_credit`` in cycle t. A
                       lookup in C0 in cycle t gives ``out_valid`` in cycle
                       t+8 at the earliest
``sts_idle``           In cycle t+1, the state of the slice in cycle t
=====================  ========================================================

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
``u_index0``, ``u_index1``                The even and the odd buckets, 2,048
                                          each, a valid bit, a 31-bit record
                                          number and 7 check bits
========================================  =====================================

7 Sizing
========

7.1 Lanes
---------

The parameter ``LANES`` sets the lanes of a slice, and each lane holds 8 /
``LANES`` of the eight 64-bit words of P and of Q. The value is 8, and the
accepted range is 4 to 8, in which only 4 and 8 divide the words evenly.
With 4, each lane holds two words with their check bytes and Q scaling, and
the slice still takes a 64-byte delta every cycle, to one line or to many.
The lanes' copies of the stage controls (section 4.1) are then halved.
``LANES`` stays 8 unless a slice outgrows what one sign-off level holds
(about 110,000 synthesized cells on ASAP7). If the first count is far from
the estimate, the estimate is corrected and the lane count is kept.

7.2 Registers and cells
-----------------------

The planned sizes are 65,000 cells a slice and 71,003 cells at the top. The
slice keeps the estimate from which the plan was made. The top's estimate of
35,000 cells was corrected to its measured size, the 71,003 cells of
sign-off's synthesis in run R15, as section 7.1 provides for a count far
from its estimate. The first synthesis (run R01) and sign-off's synthesis
gave the counts of the following table.

==========  ==========  =======  ==========  =========  ======================
Level       Planned     Cells,   Cells,      Registers  Cell area (um2), R01
            cells       R01      sign-off    R01
==========  ==========  =======  ==========  =========  ======================
Slice       65,000      62,934   65,574      25,328     11,475, macros 5,118
                                 (R14)
Top         71,003      65,993   71,003      31,772     13,004, slices and
            (35,000 in           (R15)                  macros excluded
            the plan)
All         331,003     317,729  333,299     133,084
==========  ==========  =======  ==========  =========  ======================

The slice lies within 4% of its estimate in both syntheses, so ``LANES``
stays 8 (section 7.1). The top came out at twice its first estimate, mostly
in the registers of the queues and the staging metadata that one beat a
cycle needs. The registers set the slice outline (section 8.2) and the scan
chains (section 11).

The sign-off limits of each level also hold a cell count, 130,000 for the
slice and 70,000 for the top. That count is a ceiling for the synthesized
netlist, which sign-off allows to reach 1.5 times it (195,000 and 105,000
cells), and not a restatement of the planned size. Both netlists lie well
within it.

The estimates from which the plan was made follow from the widths of
sections 4 and 5, and are kept below for comparison. The following table
estimates the registers of a slice.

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

The measured registers are 40% of the cells of a slice and 48% of those of the
top. The register estimate was 3% high for the slice (26,200 against 25,328)
and 10% low for the top (28,700 against 31,772). The measured cell area of a
slice, 11,475 um2, is 21% above the 9,460 um2 that the planned outline held
(section 8.2).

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
Staging           1 record in or  Up to 0.5     32 of 64 records held
                  out             record in
                                  and out
Write port        1 beat          1 beat
Log index         1 access a      0.5 read,     1 record a cycle, in one
                  macro           0.5 write     macro or both, drains after
                                                the run
================  ==============  ============  ===============================

Two deltas a line means one eviction every two cycles, and each record is two
beats, so records fill the write port. New parity takes the cycles that the
host leaves idle, which is why merges wait for idle cycles and no unit may
put a bubble into the log path.

The burst is a full-stripe write over two data disks into a warm cache. The
64 beats of the first disk miss and evict, and the 64 beats of the second hit
the same lines. During the misses the appender takes one record a cycle.
Records go to the write port through the holding registers and staging, and
staging reads its next record in the cycle in which the Q half of the record
in its output registers is pushed, so staging holds at most about 32 records
and drains during the 64 hits. One slice can evict a line a cycle only with
the slot rule of section 4.3.

Each record of the burst reads its bucket's index macro and later drains
into it. When the buckets of the burst all fall in one macro, every cycle of
the misses reads that macro, and the 64 drains wait for the hits, during
which the macro is free. The slots hold the 64 records meanwhile, and each
record's previous record is known 4 cycles after it lands, so the holding
registers turn over as they do for spread buckets. In run R23 eight such
rounds in one macro, and eight with three buckets in four in one macro,
took one host beat a cycle in the workload run.

7.4 Merge latency
-----------------

The merge latency is counted from the cycle in which the old P beat is
accepted (cycle 0) to the cycle in which new P is valid on the write port,
with ``wr_ready`` high. The steps of the implemented pipeline are given in
the following table.

======  =======================================================================
Cycle   Step
======  =======================================================================
0       Old P beat accepted
1       Read-return register, order check, lookup to the dispatch unit
2       Dispatch register beside the slice pin edge, after the stripe hash
3       C0, command register, lookup slot, tag read address
4       C1, lookup ahead of the queued deltas, reserved slot
5       C2, data read address
6       C3, data read register
7       C4, SEC-DED check and correction
8       C5, fold with a zero delta, response into the line-out queue at the
        end of the cycle
9       C6, response counted on ``sts_lines``, grant decided from the pins
10      Grant on ``out_credit``
11      Slice output register, ``out_valid``
12      Top line-out register
13      New P valid, XORed with old P on its way into the write-port register
======  =======================================================================

New P is valid 13 cycles after the old P beat was accepted, against the limit
of 15. It takes 14 cycles when the P half of a record was pushed in cycle
12, because its Q half must go first. The count holds when staging can
take the earlier evictions of the slice as they are granted, which is the
condition of Parity-delta write cache interface, section 5.3. Those
evictions do not delay the response, because they reserved their slots in
C1 before it and are granted one a cycle from the dispatch of the lookup
on. With staging full, each of them waits for a record to leave, two cycles
a record, and new P came 25 cycles after old P in the bench's merges while
every beat evicts (run R23).

The index compares the merge's bucket with its queue and record register
in cycle 1 and with its slots in cycle 2, and reads the macro in cycle 2,
ahead of record reads, so the value is known in cycle 6 at the latest, well
before the response lands. A record of the bucket numbered from cycle 1 on
is taken by the merge unit in the cycle in which it is numbered. The
largest latency over the bench runs of R23 was 14 cycles.

When C1 holds a delta or flush stalled for a line-out slot as the lookup
reaches C0 in cycle 3 (during a flush, for example), the lookup waits in the
lookup slot (section 4.1). The grant of cycle 3 to the slice frees a slot,
the stalled command leaves C1 at the end of cycle 4, and the lookup is in C1
in cycle 5. Such a merge takes one cycle more, 14 cycles, or 15 when the Q
half of a record goes first.

Three steps of the top share a cycle with a wire crossing: the stripe hash on
the way to the dispatch register, the arbiter decision from the
``sts_lines`` pins to the ``out_credit`` register, and the XOR on the way
into the write-port register. A further register on any of these paths adds
a cycle to every merge. A register on ``sts_lines`` did so in run R04, where
the largest latency reached 16 cycles.

8 Floorplan
===========

8.1 Die and instances
---------------------

The die is 1016.064 um by 178.2 um, as placed in run R06. The core keeps
1.08 um free at every die edge for the ports, which leaves 1013.904 um by
176.04 um. Two slices of 82.08 um and a channel of 11.88 um (44 rows of
0.27 um, the widest whole number of rows within 12 um) fill the core height.
The log index macros stand upright (166.6 um) in the middle of the centre,
with 4.72 um of rows above and below them. The core width is two slices and
the centre, 2 x 361.152 um + 291.6 um. The slices sit in the four corners
with their pin edges facing the centre region, as the following table gives.
Coordinates are in um from the south-west corner of the die.

============  ===========  ============  =========  ==========================
Instance      Place        Orientation   Pin edge   Outline
============  ===========  ============  =========  ==========================
``u_slice0``  north-west   R0            east       (1.08, 95.04) to
                                                    (362.232, 177.12)
``u_slice1``  south-west   MX            east       (1.08, 1.08) to
                                                    (362.232, 83.16)
``u_slice2``  north-east   MY            west       (653.832, 95.04) to
                                                    (1014.984, 177.12)
``u_slice3``  south-east   R180          west       (653.832, 1.08) to
                                                    (1014.984, 83.16)
============  ===========  ============  =========  ==========================

The die is 5.7 : 1, where the requirements ask for a block about four times
as long as tall. Its height of 178.2 um keeps to the place that the plan
gave the block between its neighbours (760 um by 180 um in the plan), and
it holds exactly two slice heights and the channel. At that height the four
slices at 63% alone span 722 um, 4.05 : 1, before the centre region is
added. The slice came out 361 um wide instead of the planned 285 um
(section 8.2), and the centre 291.6 um instead of 190 um (section 8.5). A
4 : 1 outline of the same area would be about 851 um by 213 um, which does
not fit that place. The outline therefore stays as it was fixed at the RTL
freeze (section 14), and the sign-off limits lock it as die area goals of
181,063 um2 at the top and 29,644 um2 for the slice outline of 361.152 um
by 82.08 um.

The centre region between the pin edges holds all shared logic and the six
top macros. No slice signal crosses another slice, and no slice is farther
from the shared logic than another. The hardened slice is placed in four
orientations with unchanged views, so one pin assignment and one set of
budgets serve all four instances (High-Density Integration of Functional
Modules Using Monolithic 3D-IC Technology, section Design and analysis
methodology).

8.2 Slice outline
-----------------

The slice outline follows from its cells, scan flops and macros at a start
utilization of 63%, with the height held by the die. The derivation is given
in the following table, for the plan and for the first synthesis (run R01),
and the outline in the last row is that of the slice floorplan of run R02.

==========================================  ==============  ==================
Item                                        Planned         Runs R01 and R02
==========================================  ==============  ==================
Macros                                      5,260 um2       5,118 um2
Cells                                       9,460 um2       11,475 um2
Scan flop swap, 0.073 um2 a register        Not included    1,846 um2
Cells, flops and macros                     14,720 um2      18,439 um2
Core at 63%                                 23,370 um2      29,270 um2
Core height                                 82 um           81.54 um
Outline                                     285 x 82 um     361.152 x 82.08 um
==========================================  ==============  ==================

The core is 302 rows (81.54 um) high, and one row stays free at the north
and at the south edge, where the rails could not be joined to the straps, so
the outline is 82.08 um high. The core of 29,270 um2 is then 358.992 um
wide, and 1.08 um free at the west and the east edge for access to the pins
gives 361.152 um. The slice grew 76 um in width over the plan for two
reasons. The cells came out 21% above the planned area, and the scan flops
now count in the 63% instead of being added above it.

Above the start utilization the slice must take the hold buffers at the
macro inputs, the clock tree and timing repair. The hold buffers are
estimated at 1,040 um2 (5 at each of 2,840 macro inputs), 3.5% of the
29,643 um2 outline. In run R02 the utilization was 66% after placement, 67%
after the clock tree and 71% after detailed routing.

8.3 Slice interior
------------------

The tag macros and the control sit at the pin edge. The lanes follow away
from it, each a column of its P macro at the north edge and its Q macro at
the south edge, four lane columns, then the check-byte column, then four
more. The pins of each macro face the logic of its lane. Control that every
lane reads is sent to each lane as a registered copy (section 4.1).

The horizontal routing past a lane column is the margin to watch. The plan
counted about 1,400 signals past the column nearest the pin edge (192 for
each lane, 64 delta bits in and 64 P and 64 Q bits out) against about 1,970
tracks, 71% of them. In run R02, with each P macro directly above its Q
macro, 2,030 lane-bus wires crossed a column that left them about 1,130
tracks, and global routing overflowed by about 44,000. The Q macro of each
column was then moved half a column east of its P macro, so that no
horizontal position holds two macros, and the lane logic lies between the
two. Global routing then overflowed by 292, and the run reached detailed
routing with 320 violations at the pins of the east lanes' Q macros, which
are open.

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

The centre region is 291.6 um wide, from x = 362.232 um to 653.832 um. From
west to east it holds the items of the following table, as placed in run
R06.

==========  ===================================================================
Width (um)  Item
==========  ===================================================================
80.22       Free zone in front of the pin edges of ``u_slice0`` and
            ``u_slice1``
33.25       ``u_stage_p_lo`` over ``u_stage_q_lo``, pins facing west
12          Pin channel of ``u_index0``
20.33       ``u_index0``, pins facing west
20.33       ``u_index1``, pins facing east
12          Pin channel of ``u_index1``
33.25       ``u_stage_p_hi`` over ``u_stage_q_hi``, pins facing east
80.22       Free zone in front of the pin edges of ``u_slice2`` and
            ``u_slice3``
291.6       Centre region
==========  ===================================================================

The width follows from the first synthesis of the top (run R01). The six
macros with their halos take about 14,900 um2, and the cells with their scan
flops about 15,300 um2 (13,004 um2, and 0.073 um2 more for each of 31,772
registers). With the cells at half of the free area the centre needs about
45,500 um2, 258.5 um of the 176.04 um core height, which is rounded up to
259.2 um. Placement in run R03 reached 54.7% in the centre. With the
datapath split around the log index column and the control on the west,
the west half of the centre reached 78% of its free area and the east half
42% (run R06, B and C), so the centre was widened by 32.4 um to 291.6 um,
which brought the west half to about 65%.

Each free zone holds the top registers of the slice ports (1,644 for each
slice, about 480 um2, 6 um deep along the 82 um edge at full density) and
the turn of the slice wires from the horizontal layers of the pin edge to
the vertical layers that lead to the shared logic. Each free zone is wider
than the 35 um kept free of macros. Each index pin channel carries the 92
signal pins of its macro north and south on M3 and M5, with room for their
hold buffers. The staging stacks (93.6 um) are centred in the height, so the
shared logic has about 41 um of rows above and below each stack.

The index macros block M1 to M4 over 166.6 um of the 176.04 um core height,
so signals cross the column on M6 over the macros or through the two gaps of
about 4.7 um at their ends. In run R03 every slice's command and line-out
buses reached logic on both sides of the column, and global routing
overflowed by 138,883, with M6 at 81%. 3,414 nets had to cross x = 472.0 um
against 1,951 tracks, and the tightest spot, at (472.0, 21.7), was at 241%.
Setup after the clock tree was -89.7 ps (TNS -2.9 ns), worst from the west
line-out registers to the log index.

The top is therefore split into a west and an east half at the column
(section 3.8). Only the halves of one line from each side and the halves of
one delta cross, about 1,600 nets: the half lines after the line-out
selection (1,024), the half deltas to the dispatch registers (512), and
control. M6 over the index column is kept free of straps. The next top run
judges the split at global route.

8.6 Channels
------------

The plain channels between the north and the south slices are 11.88 um
wide, the widest whole number of rows within the 12 um allowed. The west
channel carries the APB, interrupt and scan signals and the grid from the
west edge to the centre. The east channel keeps the same width, so that the
slices stay symmetric about the middle of the die. The west ports sit at the
mouth of the west channel (y = 83.16 um to 95.04 um), 0.5 um clear of each
slice, on M2, M4 and M6, each at every other track. The counts are given in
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
339     Places in the 10.88 um of the mouth, 141 on M2, 113 on M4 and 85 on
        M6
======  ======================================================================

The west ports take 49% of the places. Along the channel the 166 signals use
22% of the 740 horizontal tracks on M2, M4 and M6, and the rest serves the
grid and the repeaters.

8.7 Top ports
-------------

The top ports lie on three edges, as the following table gives. The north
and south ports lie over the centre region (x = 362.232 um to 653.832 um),
inside the middle third of each long edge (x = 338.7 um to 677.4 um), where
the pins of the neighbouring blocks are. No port lies over the index column.
The low halves of the data buses lie west of it and the high halves east of
it, each half keeping 2 um from the edge of the centre and 6 um from the
index macros, which leaves 117.47 um a half.

======  ========================================  ======  =====================
Edge    Ports                                     Count   Layers
======  ========================================  ======  =====================
North   ``host_*``                                578     M5 and M7 (planned)
South   ``rd_*``, ``wr_*``, ``clk``, ``rst_n``    1,126   M5 and M7 (planned)
West    ``apb_*``, ``irq``, ``scan_*``            166     M2, M4 and M6
======  ========================================  ======  =====================

At every other track M5 and M7 give 18.2 places a micron, 1,843 places a
half and 3,686 an edge. The north ports take 16% of them and the south ports
31%. The fullest half is the west half of the south edge, where the
handshakes, metadata, ``rst_n``, ``rd_data[255:0]`` and ``wr_data[255:0]``
(613 ports) take 33% of its places. ``clk`` sits at the middle of the south
edge (x = 491.832 um). The host
port registers sit at the north edge, and the read-return and write-port
registers at the south edge. The placement notes for the neighbouring blocks
are given in Parity-delta write cache integration notes.

9 Power grid
============

A slice has M1 rails and M5 and M6 straps, and its M6 straps are its supply
pins. The top has the same lower grid in the centre and the channels, except
that no M6 strap runs over the index column, whose M6 tracks carry the
crossing of section 8.5. It adds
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

The M8 and M9 straps of the top carry the current of all four slices from
the bumps, so they are 2.0 um wide, the widest that the deck allows, and
1.2 um apart. Each rail thus has a strap every 6.4 um on each layer.

The bump pitch follows from the share of the top. For a uniform load, the
drop of the top grows with the power density and with the square of the
bump pitch. A drop run of a trial plan gives the drop d of the worse rail,
and the pitch is then set to the trial pitch x sqrt(1.5% / d), rounded down
to the bump grid, with the rows closed up in proportion. Sign-off's own drop
check takes each slice as one point load, so the run is the project's
stand-in, which draws each slice's sign-off power at the slice's supply
points, and each cell and macro of the top at its power in the top's
sign-off run, with 3 mW on each SRAM. M9 is thin, so each bump feeds the
straps under its whole pad rather than at one point.

The first plan had each rail's bumps 48 um apart along the rows and
44.4 um between its rows. On the layout of run R14 the stand-in read 4.28%
on VSS, so the rule gives 48 um x sqrt(1.5% / 4.28%) = 28.4 um. The plan is
given in the following table.

=====================  ====================================================
Item                   Plan
=====================  ====================================================
Pads                   16 um, on the M9 straps of their own net
Rows                   12.95 um apart, alternating between VDD and VSS
Bumps in a row         28 um apart, the VSS rows shifted by 14 um
Pitch of each rail     28 um along the rows, 25.9 um across them
Bumps                  252 on VDD, 216 on VSS
=====================  ====================================================

The drop of each level on this plan is given in the following table, from
run R25 at the top and R17 in the slice. Over each slice the top draws its
M7 straps twice as dense as over its own cells, every 2.7 um: no signal of
the top runs on M7 over a slice but for short ways into pins at its edges.
The ground strap that would lie on a slice's pin edge is left out, because
it took the tracks and vias by which the router reaches the slices' M6
pins, so a ground strap of its own lies 2.7 um inside that edge. Each slice
then takes its current at 1,913 supply points.

==================================  ======  =======  =======
Level                               Share   VDD      VSS
==================================  ======  =======  =======
Top, stand-in, at the slice points  1.5%    1.36%    1.42%
Top, its own cells                  1.5%    1.19%    0.81%
Slice, sign-off                     1.0%    0.849%   0.801%
==================================  ======  =======  =======

10 Clock structure
==================

The core clock enters at the middle of the south edge. The tree of the top
reaches the four slice clock pins, at the middle of each pin edge, through
four trunks of equal length. From the clock pin at (491.832, 0) each trunk
runs along the south rows to the middle of a free zone (x = 394.242 um or
589.422 um), north to the middle of the die (y = 89.1 um), north or south to
the height of the slice clock pin (y = 136.08 um or 42.12 um), and across to
the pin, about 266 um in all. The trunks keep to the free zones and to the
rows under the index macros, so no trunk buffer is placed over a macro.

The registers of the top on slice paths are balanced to the internal
insertion delay of the slice, taken from its timing views, so a top register
and the slice register at the other end of a port see the same clock
arrival. Port budgets count from the mean clock arrival, and sign-off holds
the registers on port paths near it. The slice's views hold the slice's own
derates in their setup and hold arcs only. Their clock to output arcs carry
none, so the top derates them as it derates its own cells.

SRAM clock pins are disconnected before the tree is built and joined to the
register tree afterwards, so each macro is clocked with the registers around
it and not on a separate macro tree. Pipeline registers are gated by the
valid bit of their stage through ``pdwc_clock_gate``, which instantiates the
kit cell ``ICGx1_ASAP7_75t_R`` and whose test enable is tied to ``scan_en``,
so every gated register shifts in the mode ``shift``. The routed ECO of the
top gives two of these gates a larger cell (below). In a slice the
internal banks of C3 to C6, the history of the fold bypass and the queues
are gated. At the top, each of the 128 record slots of the log index and
each staging record's metadata (twice: as it is staged, and as its
previous record returns) has a gate of its own. Registers that drive or
capture slice ports have plain enables and no clock gate, because a gated
clock arrives after the mean clock arrival from which the port budgets count
(70 ps late in run R02). The 512-bit command data registers of each slice
are the exception, and their trees are sped up as described below.
``apb_pclk`` has a small tree of its own for the APB bridge and the interrupt
register.

Sign-off holds every register clock pin to 60 ps of slew at the typical
corner. The tree builder sizes each leaf for a wire estimated on M5, and
where the global routes lead a leaf's wire round crowded rows, as beside the
index column, the edge at the far registers came out slower: up to 78.4 ps
at 17 register clock pins of the log appender in R16. The top's flow
therefore splits, after global routing, each clock leaf whose slowest
register clock pin is over 55 ps at the slow corner on the routes'
parasitics: a copy of the leaf's buffer, fed from the same net and standing
beside it, takes the half of the registers farther from it. A second pass
splits what is still over. In R17 the first pass split 27 leaves and the
second none, and the slowest register clock pin read 46.2 ps at the typical
corner on the routed layout (a timing session of the project on the final
database and the flow's parasitics).

Each side of a slice port may take 42 ps of skew from the mean arrival (5%
of the period). The command data registers load through a clock gate of
their own for each slice, so their gated trees clock them later than the
registers around them. The routed ECO of the top gives the buffer below
each command gate a BUFx12f, and the two west command gates, which stand
latest in the tree, an LVT ``ICGx2_ASAP7_75t_L`` in place of the ICGx1,
which drives that buffer in 22 ps instead of 35 ps at the slow corner. The
largest skew across a slice boundary is then 41.6 ps at the slow corner,
out of ``u_slice0``, and 27.5 ps at the fast corner (runs R24 and R25,
``make clock-report``).

11 Scan
=======

Scan is full scan. The plain flops are swapped for scan flops (SDFH) after
the floorplan and stitched by location after the first global placement.
After the clock tree is built, each level puts its chains in the order of
the tree's leaves, so that the flops of one leaf net follow each other and
few scan hops cross between clock nets, and no chain ends on the first
stage of a synchronizer. At the top this cut the hold buffers after the tree
from 18,807 in a trial with the stitch order to 6,001 in run R16. The chains
are given in the following table.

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

``scan_en`` reaches the flops and the test enables of the clock gates
through a buffer tree. ``scan_mode`` bypasses the reset synchronizers.
SDFHx1 has only an inverted output, so the data inverts at each stage of a
chain.

The scan ports of both levels are fixed by Parity-delta write cache
interface, section 2, and with them the number of chains: 8 in each slice,
and 8 at the top, of which 7 hold the core-clock flops and one the
``apb_pclk`` flops. No requirement sets a chain length, so the length
follows from the flops of a level and its chain count. The chains of each
level must meet the rules of the following table, which the project's
floorplan check applies to the placed design of each level.

=================  ============================================================
Rule               Requirement
=================  ============================================================
Balance            The chains of one level differ by at most one flop. The
                   ``apb_pclk`` chain of the top is apart from this rule.
Clocks and edges   All flops of a chain take the same clock port on the same
                   edge.
Chain end          No chain ends on the first stage of a synchronizer, whose
                   output must not also drive the route to a scan output port.
=================  ============================================================

A pattern takes as many shift cycles as its longest chain has flops, and in
the mode ``shift`` both clocks run at 100 MHz. The chains of runs R14 and
R16 give the shift of one pattern in the following table. At the top the 32
slice chains shift in the same cycles as the top's own chains, so a pattern
of the whole block takes 4,573 cycles.

=====  ===============================  ================  ======  =========
Level  Flops                            Flops a chain     Shift   Shift
                                                          cycles  time
=====  ===============================  ================  ======  =========
Slice  25,494 on ``clk`` in 8 chains    3,186 or 3,187    3,187   31.9 us
Top    32,006 on ``clk`` in 7 chains,   4,572 or 4,573,   4,573   45.7 us
       94 on ``apb_pclk`` in 1 chain    and 94
=====  ===============================  ================  ======  =========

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

The figures measured so far are given in the following table, with the run
that gave each.

============================  ==================  ========================  ====
Figure                        Estimate            Measured                  Run
============================  ==================  ========================  ====
Cells of a slice              65,000              62,934, and 65,574 in     R01,
                                                  sign-off's synthesis      R14
Cells of the top              35,000, corrected   65,993, and 71,003 in     R01,
                              to 71,003           sign-off's synthesis      R15
Registers                     26,200 a slice,     25,328 a slice,           R01
                              28,700 at the top   31,772 at the top
Mean cell area                0.146 um2           0.182 um2 a slice,        R01
                                                  0.197 um2 at the top
Slice outline                 285 um by 82 um     361.152 um by 82.08 um    R02
Die                           760 um by 180 um    1016.064 um by 178.2 um   R06
Centre                        190 um              291.6 um                  R06
Channel                       12 um               11.88 um                  R03
Lane column crossing          71% of the tracks   Overflow 44,000 stacked,  R02
                                                  292 with offset Q macros
Centre crossing               47% of the tracks   3,414 nets against 1,951  R03
                                                  tracks before the split
Scan shift a pattern          Not estimated       3,187 cycles a slice,     R14
                                                  4,573 at the top
Write rate                    76.8 GB/s           76.83 GB/s                R05
Largest merge latency         14 cycles           13 cycles                 R05
Bump pitch of each rail       50 um               28 um by 25.9 um          R16
============================  ==================  ========================  ====

The other figures are still estimates, each to be replaced by the figure of
the run named beside it in the following table.

==============================  ====================  =========================
Figure                          Estimate              Replaced by
==============================  ====================  =========================
Hold buffers at macro inputs    5 an input            Hold repair of the slice
Centre crossing after the       About 1,600 nets      Next global route of the
split                                                 top
Outside path of a slice port    130 ps                Timing of the slice and
                                                      the top
North and south pin layers      M5 and M7             Floorplan of the top
Logic power                     None yet              Workload power on the
                                                      routed netlist
M7 strap pitch                  None yet              Drop run of the slice fed
                                                      at the crossings
==============================  ====================  =========================

14 RTL freeze
=============

The RTL is frozen at commit d9867cc. The runs of R14 (both levels laid out
from that commit's files, the slice's whole sign-off run, flat timing of the
top with extracted parasitics) called for no change to the RTL. From now on
an RTL change needs a reason from a report, a review or a failing test, and
its commit names that reason. The items in the following table are fixed
with the RTL.

======================  =======================================================
Item                    Fixed at
======================  =======================================================
Die outline             1016.064 um by 178.2 um, core 1013.904 um by
                        176.04 um (section 8.1, run R06, the floorplan of
                        R14)
Slice outline           361.152 um by 82.08 um, 63% utilization at the start
                        (section 8.2, run R02, the floorplan of R14)
Slice places            Section 8.1: four orientations of one view, pin edges
                        facing the centre
Top ports               Section 8.7 and Parity-delta write cache interface,
                        section 2
Slice ports             Section 5.1
Slice port budgets      Section 12: 300 ps outside each port in func, 3.6 ns in
                        shift
Bump plan               28 um along the rows and 25.9 um across them for each
                        rail (section 9, runs R16 and R17)
======================  =======================================================

Since the freeze the RTL of the top has changed in the commits of the
following table, each for a reason from a report, a review or a failing
test that its commit message names. The run records give the failing
figures. The slice's RTL has not changed.

===================  ==========================================  ============
Commits              Change                                      First layout
===================  ==========================================  ============
70e7acd              The reset synchronizer asserts from its     R16
                     second stage only (section 2.3)
c150c6b to 90b7905   The log index's pending buffer, the grant   R22
                     gap for a held merge read, and ready
                     outputs taken from registers
b58fef8 to 1ac1712   The record slots of the log index in        R23
                     place of the pending buffer and the grant
                     gap (section 3.6)
===================  ==========================================  ============

The present layouts are R25's top, from commit f9980de, and the slice of
release 1.0. Their sign-off verdicts and open items are given in the README.
