.. ===========================================================================
.. protocol.rst    Protocol models of pdwc and what they found
.. ===========================================================================

=========================================
Parity-delta write cache protocol models
=========================================

1 Models
========

The rules by which deltas, merge lookups, evictions and flushes meet on one
line are checked by two Murphi models, which rumur turns into verifiers. Both
run at the smallest size at which requests collide, two keys that map to one
set, and both use an abstract data domain in which every delta has an
identifier and a line holds the set of identifiers folded into it. XOR of two
lines is the symmetric difference of the sets, so a delta folded twice
disappears and is caught like a lost one. Fields that carry no information
in a state (an empty stage, an invalid line, a free queue entry) are
undefined, so that they do not multiply the states.

``make model`` generates, compiles (``cc -O2 -mcx16``) and runs both
verifiers with 4 threads and a limit of 300 s each. A run passes on exit
status 0 together with the verifier's line "No error found". The rules are in
``proto/Makefile.inc``. rumur comes from the Debian package of that name.

1.1 Line protocol model
-----------------------

``proto/line_protocol.m`` holds the messages between the top and one slice.
Host beats wait in the host queue until their old data pairs them, and the
delta is then dispatched against a command credit. The slice takes one
command at a time, the lookup slot before the queue head, and processes it at
once (its pipeline is the subject of section 1.2). Lines leave through the
in-order line-out queue, in which one entry is kept for lookups. A grant
needs staging room, because the kind of a line is known only when it
arrives. Victims and flushed lines go to the log appender, which numbers
them, names the previous record of the bucket and writes the log index
through a queue of two pending writes. Merge responses go to the merge unit,
which reads the newest record of the bucket, sends new P ahead of records and
sends new Q once old Q has been accepted. The flush sequencer sends one flush
command for each way, once every host beat accepted before the flush has
paired.

A message that its receiver does not expect in its state stops the run as an
error. These are a merge response with no lookup open, a lookup into a busy
slot, a command into a full queue, a credit beyond the queue size, a line
into a full line-out queue, and a line taken without staging room.

1.2 Slice pipeline model
------------------------

``proto/slice_pipeline.m`` models the slice pipeline cycle by cycle, one
rule firing being one clock cycle, with the tag and line tables of one set.
Each cycle the environment may send a delta, a lookup or a flush and may
grant the head of the line-out queue. The model holds the following parts.

- C0, a command queue with credits and the one-entry lookup slot.
- C1, tag compare with valid bits and pseudo-LRU in flip-flops and tags in
  the tag macro, read at the edge that enters C1 and written from the C2
  register. Allocations in C2 and C3 are forwarded into C1. A command that
  stalls in C1 reads the tags of its own set again in every stall cycle. A
  lookup goes before the queue head and invalidates the line that it hits.
  A command that will emit a line reserves a line-out slot, and a slot
  granted in a cycle is free to C1 in the same cycle.
- C2 to C4, the line macro read at the edge that leaves C2, with old data
  for a read and a write of one address at the same edge.
- C5, the fold. The base is zero for an allocating command, else the newest
  of the C6 register and the writes of the last three cycles to the same
  line address, else the macro data. Victim, flushed and lookup data come
  from the same bypass.
- C6, the line write and the push into the line-out queue.

Beside the pipeline the model keeps a reference line table that is updated
when a command passes C1. Every line that C6 writes and every line that it
emits is compared with the value that the reference gave the command in C1,
so the order of merges and evictions is the order at C1.

1.3 Checks
----------

The properties of each model are listed in the following table.

==========  ======================================  =====================================
Check       Line protocol model                     Slice pipeline model
==========  ======================================  =====================================
Ownership   No two valid ways hold one key          No two valid ways hold one key, and
                                                    C1 compares the tag that the
                                                    reference holds
Data        Every delta dispatched is in exactly    Every write and every emitted line
            one place (host queue, command queue,   equals the reference. When the
            line, line-out queue, record, merge     pipeline is empty every delta is in
            response), and only under its key       exactly one of a valid line and an
                                                    emitted line, never emitted twice
Order       A merge response holds no delta that    A lookup response holds exactly the
            passed C1 after the lookup. Every       deltas of its key that passed C1
            earlier delta of the key is in the      before it since the last eviction or
            response, an earlier merge, or a        lookup. C1 never sees a line that a
            record numbered no later than the       lookup before it has removed
            newest record that the merge reports.
            Each record names the record before
            it in the bucket
Deadlock    No state without an enabled rule, and   A lookup never stalls in C1, and
            from every state all traffic can        from every state the pipeline and
            drain                                   queues can drain
==========  ======================================  =====================================

2 Results
=========

The runs of ``make model`` and two wider runs made by hand are given in the
following table. The wider runs change only the size constants.

===============  ===============================  ==========  ===========  =======  ========
Model            Size                             States      Rules fired  Time     Result
===============  ===============================  ==========  ===========  =======  ========
line protocol    2 keys, 1 way, 4 deltas,         524,382     1,806,747    9 s      no error
                 2 merges, 1 flush, queue 2,
                 line-out 2, staging 1
slice pipeline   2 keys, 1 way, 4 deltas,         1,265,693   2,993,118    57 s     no error
                 2 lookups, 1 flush, queue 2,
                 line-out 2
line protocol    3 keys, 2 ways, otherwise as     4,070,439   13,377,969   114 s    no error
                 above
slice pipeline   3 keys, 2 ways, 3 deltas,        1,273,685   2,573,118    54 s     no error
                 1 lookup, otherwise as above
===============  ===============================  ==========  ===========  =======  ========

Times are wall-clock times of the verifier with 4 threads, on a machine
with a load average of about 11. Compiling each verifier takes about 10 s
more. Every run is well under the limit, so no model was cut down for time.

Every property of section 1.3 was seen to fail once. Each design rule of
section 3 that a model can break is a constant at the top of the model, and
setting it to its other value gives the counterexample of section 4. The
properties that none of those constants reaches were made to fail by copies
of the models with a victim dropped, a flushed line sent under the other key,
a lookup that covers too few deltas, the hit compare disabled, an emitted
line left out of the count, a flush command never taken, or a lookup
response never granted.

3 Decisions
===========

Writing the models required the following decisions. Each must be stated by
the specification, and each holds in the models as run.

==  ============================================================================
No  Decision
==  ============================================================================
1   The order of merges, evictions and folds is the order in which commands
    pass C1. A lookup takes the line as C1 finds it and invalidates it there,
    so a delta behind it starts a new line.
2   A lookup overtakes the queue head but never a command already in C1. A
    command that stalls in C1 keeps its place, and the lookup waits behind
    it in the slot.
3   A victim takes its data from the newest fold to its line address in the
    bypass, else from the macro.
4   An allocating command folds into zero, never into the data of the way.
5   The fold bypass matches the line address alone, newest first, over the C6
    register and the writes of the last three cycles, idle cycles included.
    No allocation compare is needed, because an allocating command writes its
    line and is newer than every fold of the victim.
6   Tag allocations that the tag macro does not yet return are forwarded into
    C1. With the tag written from the C2 register these are the allocations
    in C2 and C3.
7   A command that stalls in C1 compares tags read again in each stall
    cycle, with the tag read address held at its own set (section 5.2).
8   A line-out slot is reserved in C1 for every command that will emit a
    line, counted over the queue and every emitting command in C2 to C6. One
    entry is kept for lookups, so a lookup never stalls in C1, and a slot
    granted in a cycle may be reserved in that cycle.
9   A lookup writes no line and leaves nothing in the bypass. A lookup that
    misses returns all-zero data under its own key.
10  Every eviction of a key that passed C1 before the lookup is numbered
    before the merge reads the index. The in-order line-out queue gives this,
    and the merge's index read takes every pending index write of the bucket.
11  The previous record of a new record is taken from pending index writes of
    the bucket before the macro.
12  The line-out arbiter grants only while staging has room, whatever the
    kind of the line.
13  Flush commands are sent only once the host queue is empty, and software
    writes CTRL.FLUSH only once the controller has returned the old data of
    every host beat (section 5.1).
14  Old Q may be accepted before the merge response arrives. New Q leaves
    after new P.
==  ============================================================================

4 Counterexamples
=================

The counterexample that each design rule gives when it is removed is listed
in the following table, with the bench test that should cover it. The slice
model has 2 line-out slots, one of them kept for lookups.

=====================  ========================================  ========================================
Rule removed           Counterexample                            Bench test
=====================  ========================================  ========================================
``TAG_FORWARD``        Delta of key B allocates a way whose tag  Back-to-back deltas of two keys of one
                       macro still holds key A, and a delta of   set, where the second key is the one
                       A follows in the next cycle. C1 compares  that the first replaces, and the same
                       the old tag A and would fold A's delta    with a lookup of A following
                       into B's line
``TAG_REREAD``         Delta of A allocates, delta of B evicts   Line-out queue full (``out_credit``
                       A, delta of A follows and stalls in C1    withheld), then three misses A, B, A to
                       for its victim slot. After two stall      one set. The third stalls in C1 and must
                       cycles B's allocation has left the        start a new line
                       forwarding window and the stalled
                       command sees the stale tag A
``FOLD_BYPASS`` 3      Two deltas to one line issued 4 cycles    Two deltas to one line with 0 to 5 idle
                       apart. The older write is the third last  cycles between them
                       write when the younger folds, and the
                       younger loses it
``VICTIM_BYPASS``      Delta of A allocates and a delta of B     A miss that evicts a line folded 1 to 4
                       evicts it 2 cycles later. The victim is   cycles earlier
                       read from the macro before A's write and
                       is empty
``ALLOCATE_ZERO``      A lookup of A invalidates its line and a  Deltas of A in each of the 5 cycles
                       delta of A in the next cycles allocates   after A's merge lookup. The merge holds
                       the same way. The new line takes the old  none of them, and the next record or
                       data from the bypass, so those deltas     merge of A holds each once
                       appear twice
``LOOKUP_AT_C1``       Invalidation at C6. A delta of A one      Same test as the row before
                       cycle behind A's lookup still hits the
                       line and is lost when C6 invalidates it
``RESERVE_AT_C1``      Slots counted at the queue only. Two      A run of evicting misses with
                       evicting misses pass C1 together and      ``out_credit`` withheld, then a merge
                       fill both entries, and the lookup that    lookup, which must not wait
                       follows stalls in C1
``FLUSH_AFTER_HOSTS``  Host beat of A accepted, CTRL.FLUSH       Write CTRL.FLUSH while host beats wait
                       written, and the flush command of A's     for old data, and return that old data
                       way sent before A's old data returns.     some cycles later. Every delta must be
                       The delta passes C1 behind that command,  in a record at FLUSH_DONE
                       and a valid line remains at FLUSH_DONE
``CHAIN_FORWARD``      Two victims of one bucket in successive   Full-stripe write over two disks into a
                       grants. The second reads the index        warm cache. Each record names the one
                       before the first one's write and names    before it in the bucket
                       no previous record
``MERGE_FORWARD``      Delta of B evicts A, then A's lookup      Merge of A issued in the cycle after a
                       misses. The merge reads the index before  delta of B that evicts A. New P reports
                       the victim's write and reports no         the victim's record
                       record, while A's delta is in the log
=====================  ========================================  ========================================

5 Faults in the rules
=====================

5.1 Deltas dispatched during a flush
------------------------------------

Parity-delta write cache interface, section 8, says that a delta cannot be
dispatched during a flush because ``host_ready`` is low. ``host_ready`` only
stops new host beats. Up to 16 host beats accepted before CTRL.FLUSH was
written may still be waiting for their old data, and the pairing dispatches
them when it arrives. Such a delta is queued behind the flush commands,
passes C1 after the flush command of its way, and leaves a valid line when
FLUSH_DONE is raised (``FLUSH_AFTER_HOSTS`` in section 4).

The models send flush commands only once the host queue is empty. Because a
host beat whose old data is lost leaves the queue only when a later old-data
beat arrives, software must write CTRL.FLUSH only once the controller has no
read outstanding, as it does before setting HOST_EN after a reset. Holding
the pairing during the flush instead was rejected. The old-data queue would
fill after 4 beats and stop the read-return port, and a flush that waits for
log space (section 5.3) would then also stop the merges that free the ring.
The interface should state the software rule in section 5.4 and correct the
row of section 8.

5.2 Tag compare of a command stalled in C1
------------------------------------------

Parity-delta write cache specification, section 4.1, reads the tag macros at
the address of the lookup slot or the queue head, and forwards into C1 the
allocations that have not reached the tag macros. A command that stalls in C1
keeps the tags that it read when it entered. An allocation made just before it reaches the tag
macro during the stall, after the read, and is then neither forwarded nor
seen (``TAG_REREAD`` in section 4). The stalled command compares a stale tag
and can fold into another key's line. Either the tag read address must be the
stalled command's set in every stall cycle, as in the model, or every tag
write of that set during the stall must be forwarded into the held tags.

5.3 Flush and log space
-----------------------

Parity-delta write cache interface, section 5.5, keeps 256 records free for
the work that accepted beats can still produce. A flush can write 512
records, so a flush into a nearly full ring would overrun it.
Parity-delta write cache specification, section 3.4, sends no flush command
while fewer than 256 records are free, so a flush waits for the tail to move.
The interface does not say so. Sections 5.4 and 5.5 of the interface should
state that a flush pauses while the log is full and that CTRL.FLUSH reads 1
until it ends. The
reference model follows that rule, and its test
``test_flush_waits_for_host_queue_and_log_space`` writes a flush of 512 lines
into a ring of 300 records in 12 parts, the tail moved between them.

5.4 Error injection and the fold bypass
---------------------------------------

Parity-delta write cache interface, section 7.2, says that an injected error
shows at the next read of the line. The flip is applied to the stored word in
C6, but a command that reaches the same line within four cycles takes its
base from the bypass, reads the macro before the write, and writes the line
again without the flip. The error is then never reported. This follows from
the bypass of decision 5 and was not model-checked, because the models carry
no check bits. The interface should state that the error shows at the next read
of the line that comes at least 4 cycles after the write, and the bench test
of error injection should keep that distance.

6 What the models leave out
===========================

The parts of the design that each model leaves out are listed in the
following table.

===============  ==================================================================
Model            Left out
===============  ==================================================================
Both             More than one set and more than 2 ways (pseudo-LRU is one bit),
                 more than one slice and the arbiter's priority for the slice
                 with an open lookup, which affects latency only. Q scaling,
                 SEC-DED, status bits and error injection. Reset
line protocol    The slice pipeline (one command is processed at once). Record
                 number wrap, the log tail, liveness of index entries and the
                 log-space rule. The 40-cycle rule and merge latency. Order of
                 records on the write port and the two halves of a record.
                 Pairing errors and parity beat order errors, whose beats are
                 never folded. One bucket for both keys
slice pipeline   The top. Commands arrive in any order that the credits and the
                 one open lookup allow, flushes mixed with deltas included, and
                 grants come in any cycle. The C0 pin register and credit
                 latency. The command queue and line-out queue have 2 entries
                 (8 in the design)
===============  ==================================================================

7 Reference model
=================

``model/pdwc_model.py`` is a bit-accurate reference model in Python with the
standard library only. It holds GF(2^8) arithmetic with polynomial 0x11D and
g = 2, the Q scaling of a 512-bit delta, the address functions and their
inverse, SEC-DED codes, the tree pseudo-LRU and allocation, and a
transaction-level model of the block. The transaction-level model handles
each call completely before the next, so its record order is one of the
orders that the interface allows, and a testbench that compares against it
must accept the others. Its tests are in ``model/test_pdwc_model.py``.

The model makes the following choices where the interface leaves the choice
open.

- The SEC-DED codes are Hsiao codes. The data columns of the check matrix
  have odd weight, weight 3 first and then weight 5, each in increasing
  numeric order, and the check bits are the unit columns. The RTL may use
  another SEC-DED code, because no port shows check bits.
- A flush writes lines in the order slice, set, way.
- The newest-record field of new P is 0 when the bucket has no live record.
- A lookup writes no line, so the next line write after an injection is the
  next delta.
- A flush waits until the host queue is empty, and then stops while the log
  is full. ``flush()`` returns False while it waits and is called again to go
  on.

``python3 model/pdwc_model.py vectors tests/cases`` writes the vector files
of the following table, in hexadecimal. Each file begins with two comment
lines (``//``) that name the generator and the columns. The test
``test_vector_files_are_current`` fails if a committed file differs from what
the model writes.

=====================  =======  ===========================================
File                   Lines    Columns
=====================  =======  ===========================================
gf_vectors.hex         383      disk, input byte, product with g^disk
qscale_vectors.hex     30       disk, 512-bit P delta, 512-bit Q delta
hash_vectors.hex       256      key, slice, set, tag, bucket
secded72_vectors.hex   96       64-bit data word, 8 check bits
secded39_vectors.hex   64       32-bit data word, 7 check bits
=====================  =======  ===========================================
