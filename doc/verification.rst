.. ===========================================================================
.. verification.rst    Testbench and test plan of pdwc
.. ===========================================================================

===========================================
Parity-delta write cache verification plan
===========================================

1 Testbench
===========

The top-level testbench ``pdwc_tb`` instantiates the design once as ``dut``
and drives only its ports. It plays the host, the DRAM cache controller and
the APB master, and checks every beat that leaves the design against a
reference model written from the interface description alone. No signal
inside the design is read.

The bench is built from the files in the following table.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``pdwc_tb.sv``             Top module, clocks, ``dut`` and the run sequence
``pdwc_tb_if.sv``          Port bundle used by the classes
``pdwc_tb_common_pkg.sv``  Beat formats, register map, address functions,
                           GF(2^8) scaling
``pdwc_tb_model_pkg.sv``   Reference model and scoreboard
``pdwc_tb_port_pkg.sv``    Host driver, controller model, APB master, monitor
``pdwc_tb_test_pkg.sv``    Directed and random tests
=========================  ==================================================

The core clock period is taken from ``+period_ns`` (0.833 ns by default) and
``apb_pclk`` runs at 10 ns. Every run resets both domains, waits for STATUS
bit 0 to clear, checks the reset value of every register, sets
IRQ_ENABLE to 0xFF and CTRL.HOST_EN, and then runs its test. It ends with one
merge from an idle port, a flush of every line, a check of all counters,
RECORD_COUNT, MERGE_COUNT, STATUS, IRQ_STATUS and ``irq``, and the final
checks of the model. The last line is ``BENCH PASS`` only when no check
failed. A failed check prints ``BENCH FAIL`` and raises ``$error``. A
watchdog ends a run after 40,000 core cycles.

The controller model returns old data in order, 1 to 12 cycles after the host
beat was accepted, and returns old P and old Q beats to start merges. Old P
and old Q can also be placed among the old-data beats of a running stream by
the cycle in which each is due, and old P can be held for up to 16 cycles
until the cycle after a record's P half was taken, so that it is accepted
beside the Q half.
It drives ``wr_ready`` high, randomly low, or low for a set time. Design outputs
reach the bench classes through copies taken at the falling clock edge,
because one of the simulators never settles when a design output drives a
virtual interface member. Bench inputs change only at rising edges, so the
copies equal the values at the next rising edge. Core resets fall between
two rising edges, 0.3 periods after one or 178, 421, 551 and 721 ps after
one at the 833 ps period. The outputs are copied once more 1 ps after
``rst_n`` falls, so that an output that moves with the pin after the falling
edge is still seen as it is at the next rising edge.

A monitor in the top module watches ``host_ready`` and ``rd_ready`` in every
run. Either may change only in the time step of a rising edge of ``clk``,
and a change at any other time fails with the output, its new value, the
time since the last rising edge and the phase.

2 Reference model
=================

The model pairs host and old-data beats by the rules of section 5.2 of the
interface description and forms each delta, with Q scaled by g^disk over
GF(2^8) with the polynomial 0x11D. It then checks every output as the
following table gives.

=======================  ====================================================
Check                    Rule
=======================  ====================================================
Conservation             Every log record and every merge hit holds the XOR
                         of a run of consecutive deltas of its key, in P and
                         in Q. The runs of one key do not overlap, and at the
                         end of a test (after the final flush) they cover
                         every delta. A line with the uncorrectable bit may
                         differ in bits 1 and 0 of P word 0.
Merge placement          Records of one key hold older deltas than records
                         numbered after them. A merge holds no delta whose
                         host beat came after old P, and, when no port or the
                         staging buffer held traffic back in the 40 cycles
                         before old P, leaves no delta accepted more than 40
                         cycles before old P to a later output. A miss is
                         placed between outputs of its key.
Cache model              Allocation (lowest invalid way, else the tree
                         pseudo-LRU), hits, lookups and flushes are replayed
                         in fold order. Every eviction and flushed line is
                         matched to a record with the same deltas and the
                         right flushed bit, and every hit flag to the model.
                         A set is left unchecked from a lookup whose order
                         against another miss in its set is free.
Record numbers           Unique, consecutive from each REC_NEXT write modulo
                         2^31, and equal in count to RECORD_COUNT.
Previous record          The previous record of the bucket, named when it
                         stayed live since it was numbered, not named when it
                         is older than the tail. The tail values possible in
                         the numbering window of a record are all tried. In
                         the workload run's rounds of full stripes, the 64
                         records of each run of one bucket are numbered in a
                         row, and each names the record numbered just before
                         it.
Newest record            A record of the key's bucket, no older than any
                         record of the key before the lookup or any record of
                         the bucket that left before old P, valid when such a
                         record is live, and not valid when the record named
                         is no longer live. The REC_NEXT and LOG_TAIL values
                         possible between old P and new P are all tried. For
                         a merge whose key's own line is evicted about when
                         the merge starts (merge run), exactly the record of
                         that line whenever it exists.
Log ring                 No record numbered more than LOG_SIZE past the tail.
                         ``host_ready`` low while fewer than 256 records are
                         free.
Write port format        Q half always the next beat after its P half, unused
                         bits 0, keys and hit flags of new P and new Q equal,
                         new parity equal to old parity on a miss, new Q only
                         after old Q, a held beat unchanged.
Parity order             Order errors counted as the model counts them, and
                         the next old P accepted only after new Q left.
Merge latency            New P valid at most 15 cycles, counted with
                         ``wr_ready`` high, after old P, for every merge
                         where the staging buffer provably has room (below)
                         and for every merge in the merge run's full-stripe
                         bursts over warm lines of one index memory. After
                         eight evictions from an idle write port, at most
                         ``PIPELINE_LATENCY`` (13) cycles, one more when the
                         beat before new P is the Q half of a record.
Host rate                One host beat every cycle through each timed window
                         of the workload run's one-slice stream, full-stripe
                         phases over lines of distinct buckets, rounds of
                         full stripes over warm lines of one index memory or
                         of a 3:1 skew, and rounds over distinct buckets of
                         one index memory. ``FIGURE write_gbps`` is the
                         lowest rate over all timed windows of the run.
Write port progress      While every set of every slice is full and every
                         host beat brings a new key (``backpressure`` run),
                         ``wr_valid`` low with ``wr_ready`` high for fewer
                         than ``IDLE_PORT_LIMIT`` (32) cycles in a row while
                         a record or new parity is due, and every merge
                         completed within 1,000 cycles.
Resets                   Ready outputs low at every edge with ``rst_n`` low
                         from ``PORT_CLOSED_EDGE`` (4), no beat taken on
                         either port from ``CORE_RESET_EDGE`` (4), ready
                         outputs changed only at rising edges of ``clk``,
                         ``wr_valid`` low from edge 5, ``rd_ready`` low
                         until edge 2053 after the release and high at it,
                         ``host_ready`` and ``wr_valid`` low until HOST_EN,
                         ``irq`` low 4 ``apb_pclk`` edges after ``rst_n``
                         falls, ``apb_pready`` low from edge 4 of an APB
                         reset, host beats taken during an APB reset. A
                         write cut off by ``apb_presetn`` made or not made
                         exactly as section 6.2 of the interface description
                         gives.
Line-out grant order     In a flush with no merge and no LOG_SIZE write, for
                         each slice whose sets the model followed: at most 3
                         records of other slices numbered before its first
                         flushed record or between two of them, plus the
                         ways that it skipped in ``{set, way}`` order.
Registers and interrupt  Counters equal to the model, IRQ_STATUS equal to the
                         events seen, ``irq`` equal to IRQ_STATUS AND
                         IRQ_ENABLE, PSLVERR and 0 outside the map.
=======================  ====================================================

A record can be held in the design only if a delta missed since the design
was last seen empty (32 quiet cycles). A delta can miss only if its key is
new since then, or its set took a possible miss or its key was merged after
the key's last delta. The number of such deltas, plus unpaired host beats,
less the records that left, bounds the staged and pending records. The
latency bound is asserted when that number is at most 48, so that at least 16
of the 64 staging entries are free. Other merges are checked for data and
order, and their largest latency is printed for information. The merge run's
phases of section 3 that time old P after evictions in one index memory
start each stream from a drained design, and a merge of theirs that this
bound leaves untimed fails the bench. The merges in its full-stripe bursts
over warm lines of one index memory are timed whatever the bound. Staging
holds at most 32 records in such a burst (section 7.3 of the specification),
but the bound counts every delta of the burst as a possible miss once
another key of its set has missed.

In the ``backpressure`` run's phase of evictions, every set of every slice
holds four valid lines when the phase starts from a drained design, and every
host beat brings a new key. Each delta therefore evicts a line, unless a
merge has emptied a way of its set, so the deltas of the phase less its
merges and its records are records still due. The write port must not stay
idle for ``IDLE_PORT_LIMIT`` (32) cycles with ``wr_ready`` high while such a
record, new P or the new Q of an accepted old Q is due. An evicting delta
reaches the port about 18 cycles after its old data is accepted (the 13
cycles of the merge pipeline of section 7.4 of the specification, the
pairing and the appender's holding register), and new P comes within 15
cycles of old P, so 32 leaves room for a grant gap and index drains.

The bench cannot see the cycle in which a record is numbered, so the merges
of the ``merge`` run whose key's own line is evicted as the merge starts are
placed by estimate. In an empty set of an idle slice, the first of four keys
is the victim of a fifth key's miss. One such eviction without a merge gives
the cycles from the old data of the miss to the record's P half (20 on the
RTL of commit 4e64d5b), and the record is taken as numbered 4 cycles before
its P half, the fastest path through the appender's holding registers
(section 3.4 of the specification). Old P then comes 1 to 20 cycles after
the old data of the miss, one offset a set, which runs from 15 cycles before
the estimated numbering to 4 cycles after it. The lookup still finds the
line at offsets 1 to 3. From offset 4 on the line has been evicted, and the
8 cycles from C1 to the top's line-out register (section 7.4 of the
specification) then put the numbering 15 or 16 cycles after the old data,
within one cycle of the estimate. The merge opens in the cycle after old P,
so on either estimate one offset numbers the record in that cycle, but the
bench cannot show which. When the record exists, new P must name it, since
the other lines of the set have buckets of their own. An offset within 2
cycles of the estimate at which the lookup finds the line fails the bench,
because the offsets would then miss the numbering.

The bench sees line-out grants only as record numbers, and sees no cycle in
which a slice offers a line. A flush gives it one: each slice gets one flush
command a cycle in ``{set, way}`` order, so a slice lacks a line for at most
as many cycles as the invalid ways it skips, at one grant a cycle, and the
bound of 3 of section 5.1 of the interface description applies from there.
The part of the bound that an open lookup adds (36 grants a lookup) is
derived from the RTL and not checked, because no flush in the runs has a
merge in it. With a bound of 2 instead, ``workload``, ``flush`` and
``backpressure`` fail on a wait of 3, so the runs reach the bound exactly.

3 Runs
======

The sign-off runs the bench once for each of the following plusargs, with
``+period_ns`` added. Every run reaches all four slices. The review findings
are those of the Parity-delta write cache design review, and the ordering
rules those of section 8 of the interface description.

==============================  ============================================  ===========================
Run                             What it checks                                Covers
==============================  ============================================  ===========================
``+test=workload``              One host beat a cycle, full-stripe writes     R1, R7, R8. Two deltas to
                                over two disks into a warm cache (64          one line, order of records
                                evicting misses, then 64 hits), 36 stripes,   on the write port, records
                                4,096 beats timed after 1,152 beats of        of one log index memory,
                                warm-up. Then one slice filled with distinct  two records in one bucket
                                keys and a host beat every cycle on groups
                                of 16 new keys in 16 sets and buckets, each
                                written twice, old data after 12 cycles
                                (4,096 beats timed), and every slice filled
                                with distinct keys before 16 full stripes,
                                with old data after 12 cycles and after 1 to
                                6 (2,048 beats timed each). Last, after a
                                flush, one slice takes 128 warm lines of two
                                deltas, four in each set, with distinct
                                buckets all in index memory 0, and then
                                eight full stripes of the slice over two
                                disks each, old data after 12 cycles, each
                                stripe with a bucket of its own in index
                                memory 0 (1,024 beats timed). The first two
                                stripes evict the warm lines one a cycle,
                                and each later stripe evicts the 64 lines of
                                the stripe two before it, which share one
                                bucket. Another slice does the same with
                                index memory 1, and a third with one bucket
                                in four in the other memory. The fourth
                                slice takes warm lines and then eight rounds
                                of 64 new keys, two in each set, each key of
                                a bucket of its own in one index memory and
                                written twice (1,024 beats timed), so that
                                every record of the rounds reads and writes
                                that memory for a bucket of its own. The
                                windows after the first take one beat every
                                cycle. Prints ``FIGURE write_gbps``, the
                                lowest rate of the eight windows. Gives the
                                activity for power.
``+test=merge``                 Old P right after 64 evicting misses in each  R2, S3, S6. Delta and merge
                                slice, old P with 40 staged records behind a  lookup on one key, eviction
                                held write port, merges in traffic, two       and merge of one key,
                                merges back to back, a key merged twice, an   records of one log index
                                unwritten key, every row of the parity order  memory
                                table, STATUS bit 3, old P at 12 offsets
                                into a run of 17 evictions to buckets of one
                                index memory. Old P 0 to 12 cycles after
                                eight evictions in eight cycles from an idle
                                write port, all in index memory 0, timed
                                against ``PIPELINE_LATENCY``. Sixteen
                                streams of a host beat every cycle on nine
                                keys of one set, all in index memory 0, old
                                data after 3 cycles, each with old P 40 to
                                60 cycles in. After a flush, old P of a key
                                1 to 20 cycles after the old data of the
                                miss that evicts the key's own line, one
                                offset a set (section 2). Last, after a
                                flush, each slice in turn takes warm lines
                                as in the last phase of the workload run and
                                then two full stripes, over index memories 0
                                and 1 in turn, with old P of a warm key 20
                                to 80 cycles into each stripe (each slice in
                                its own quarter of that range) and old Q 0
                                to 3 cycles behind it.
``+test=reset``                 Core reset in traffic after an odd and an     R3, R4, S5. Core reset in
                                even APB access count, with stale old data,   mid-traffic, access after a
                                an open merge and ``irq`` high, PSLVERR       reset or the index clear,
                                during reset, beats on both ports and an      APB access during core
                                APB access in the first cycle after the       reset
                                release and after the index clear. APB
                                reset alone after an odd and an even count
                                with host traffic flowing, APB reset in the
                                setup phase of a write, and after each of
                                the first six edges of its access phase
                                with a held and a cleared bus. Core resets
                                178, 421, 551 and 721 ps after a rising
                                edge of ``clk``, with beats taken on both
                                ports at that edge and offered at the
                                fall.
``+test=pairing``               Disks 0, 1, 254 and 255, each row of the      R4, R6
                                pairing table including swapped old data,
                                counters, write-1-to-clear, a write to
                                every counter, ``irq``, addresses outside
                                the map, HOST_EN cleared after the start
                                with a host beat offered.
``+test=log``                   REC_NEXT 456 records below the 2^31 wrap,     R5, R8, S1. Two records in
                                LOG_SIZE 400, log full with merges still      one bucket, records of one
                                taken, the tail moved forward four times,     log index memory
                                reused buckets whose records fell behind
                                the tail. Then 32 flushed records on both
                                sides of 2^28, looked up by merges with the
                                tail below them, with the tail 4,096 ahead
                                of next, and after REC_NEXT and the tail
                                are moved to 0x8000. Last, three rounds of
                                48 evictions, each to a bucket of its own
                                in index memory 0 and each round evicting
                                the round before, with a merge of an
                                unwritten key of every bucket before the
                                third. The first record of each bucket
                                waits to drain behind the record reads of
                                its run, and is then read back as the
                                newest record and as the previous record
                                of the second, with the ECC counters at 0.
``+test=ecc``                   ERR_INJECT single and double on a line of     Section 7.2 of the
                                one slice, on two slices at once, on an       interface description
                                evicted line, and on the log index; status
                                bits in new Q and the record, counters,
                                interrupt.
``+test=sameline``              Bursts to one line every cycle, four ways     R7, S2, S4. Two deltas to
                                of one set in turn then misses that evict a   one line, eviction and
                                line still in the pipeline, a delta and a     merge of one key, two
                                lookup a few cycles apart, an eviction just   records in one bucket
                                before a merge of the victim, two records
                                in one bucket, 66 runs of three evictions
                                back to back (one staged record each).
``+test=flush``                 Flush of 12 partial stripes with host beats   S1. Delta dispatched during
                                offered during it, FLUSH_DONE, merges of      a flush
                                flushed keys (all miss), a flush of four
                                lines, a flush of an empty cache.
``+test=backpressure``          Random ``wr_ready``, read gaps, host gaps     Staging full, ``wr_ready``
                                and latencies 1 to 11, the write port held    low
                                for 400 cycles until ``host_ready`` falls.
                                Then staging filled from slices 1 to 3
                                behind a held write port and seven evictions
                                in slice 0. Forty deltas into a set of slice
                                0 with a free way must be taken without
                                holding the host, and a lookup behind a
                                stalled eighth eviction waits in the slot
                                while a delta to a line with its tag in
                                another set passes. Last, every set of every
                                slice filled with distinct keys, then 2,400
                                host beats offered every cycle, each with a
                                new key of a random slice and set and old
                                data after 4 cycles, so every beat evicts
                                and staging stays full. Old P of a written
                                key comes every 40 to 160 cycles, accepted
                                beside a record's Q half, and old Q 0 to 3
                                cycles behind it.
``+test=random +seed=1`` to     400 hot keys, random disks (1% disk 255),     All rules of section 8
``+test=random +seed=3``        lost, wrong and stale old data, merges, a
                                flush, random port timing. The beat before
                                the flush and the last beat never lose their
                                old data, because only the old data of a
                                later beat discards a host beat whose old
                                data is lost.
==============================  ============================================  ===========================

4 Checks seen to fail
=====================

Each class of check was run against outputs corrupted on purpose, by a
wrapper that stood between the bench and an unchanged copy of the design. The
checks added since were seen to fail on a mutant of the sign-off draw or on
an edited copy of the RTL outside the repository, as the rows from top mutant
107 on give. The checks of the one-slice stream, the full stripes over lines
of distinct buckets, the merges after evictions in one index memory and the
ready outputs off the clock edge fail on the RTL of commit f0f3314 itself, as
the last rows give. Of those, the rows of the full stripes and of the stream
of evictions come from runs carried past their first failure, with
Verilator's error limit raised, since a run otherwise ends at its first
failed check. Every row of the table but that of top mutant 96 was run on
RTL before commit c150c6b, whose logic took the core reset at edge 3, and
the rows of corrupted outputs and edited copies were not repeated since.
Top mutant 96 was edited into a copy of the RTL of commit 043588d. On the
RTL of commit 043588d every run passes, with ``PORT_CLOSED_EDGE`` and
``CORE_RESET_EDGE`` at 4. The runs and the first message of each are listed
in the following table.

=========================================  ===============  ====================================================
Corruption                                 Run              First message
=========================================  ===============  ====================================================
One bit of a record's P half               random           P half is not the XOR of consecutive deltas
One bit of a record's Q half               random           Q half differs from the scaled deltas
One bit of a record's key                  random           delta is in no record and no merge
Record number changed                      random           record number used twice
Previous valid inverted                    random           names record 0 as previous, but it is the first
Flushed bit set on an eviction             random           flushed bit but no flush was started
Corrected bit set without injection        random           status 001 with no injected error
Newest valid inverted                      random           reports newest record 0, of another bucket
Hit flag of new P inverted                 random           hit 0 in new P, 1 in new Q
One bit of new P                           random           new P XOR old P is not the XOR of consecutive deltas
One record not shown to the bench          random           RECORD_COUNT differs, deltas in no record
New P held back 11 cycles                  sameline         new P valid 25 cycles after old P
``host_ready`` high during reset           reset            host_ready is high at an edge where rst_n is low
``host_ready`` high before HOST_EN         sameline         host_ready is high before CTRL.HOST_EN was set
No PSLVERR during core reset               reset            write completed without PSLVERR
UNMATCHED_COUNT read off by one            pairing          register 028 reads 1
``irq`` stuck low                          pairing          irq is 0 with IRQ_STATUS 01
Top mutant 107 (REC_NEXT against a         log              reports newest record 268435464 as valid, but it is
swept or merged entry)                                      no longer live
Slice mutant 109 (every delta may emit)    backpressure     deltas into a set with a free way were held for 172
                                                            cycles
HOST_EN kept set by a write of 0           pairing          a host beat was taken while CTRL.HOST_EN was 0
Reset synchronizer with a third stage      reset            rd_ready is low at edge 2052 after rst_n rose, the
                                                            first edge after the index clear
Read return port open during the index     reset            rd_ready is high at edge 4 after rst_n rose, before
clear                                                       the index clear ends
Log appender reset one cycle after the     reset            wr_valid is high at edge 4 of a core reset
other top registers
``irq_level`` kept through a core reset    reset            irq is still high 4 apb_pclk edges after rst_n fell
APB bridge reset one edge late             reset            apb_pready is high at edge 4 of an APB reset
``host_ready`` held by ``apb_presetn``      reset            no host beat was taken while apb_presetn was low
Reset synchronizer of before commit        reset            IRQ_ENABLE reads 000000ff after a write of 000000fb
70e7acd (assertion through a gate)                          cut off 2 edges into its access phase (bus held),
                                                            expected 000000fb
Top mutant 16 (bit 1 of ``round_robin``    workload, flush  flush at cycle 10354: the line of slice 0 at set 0
stuck at 1, in an edited copy)                              way 0 waited for 253 grants to other slices, more
                                                            than 3
Top mutant 96 (entry 30 of the log index   log              record 32834 of key 35422524: names record 32816 as
pending buffer takes the record register                    previous, the previous record of bucket 000005c4 is
in cycles without a match, in an edited                     32798
copy)
RTL of commit f0f3314, one-slice stream    workload         Two deltas a line in slice 3: 4096 host beats in
                                                            4187 cycles, 0.9783 a cycle (host_ready low in 91
                                                            cycles), one a cycle required
RTL of commit f0f3314, full stripes over   workload         Full stripes over lines of distinct buckets, old
lines of distinct buckets                                   data after 12 to 12 cycles: 2048 host beats in
                                                            2137 cycles, 0.9584 a cycle (host_ready low in 89
                                                            cycles), one a cycle required
RTL of commit f0f3314, old P after eight   merge            merge of key 07bb1e86: new P valid 20 cycles
evictions in one index memory                               (wr_ready high) after old P at cycle 10033 (Old P
                                                            0 to 12 cycles after eight evictions in eight
                                                            cycles, one index memory)
RTL of commit f0f3314, old P in a stream   merge            merge 6 in a stream of evictions to one set: new P
of evictions to one set                                     valid 16 cycles after old P, more than 15
RTL of commit f0f3314, ready outputs       reset            host_ready went to 0 0.250 ns after a rising edge
gated by the ``rst_n`` pin                                  of clk, between two edges (Core reset in traffic
                                                            after an odd access count)
=========================================  ===============  ====================================================

The checks of the rounds of full stripes and over distinct buckets, of the
runs of records of one bucket and of the merges as the key's own line is
evicted, and the end of the random run, were seen to fail on an edited copy
of the bench outside the repository, run on the RTL of commit 4e64d5b with
``+seed=1`` and one edit at a time. A value taken lower is changed as the
bench reads it from the write port, which stands for a design that names an
older record. The edits and the first message of each are listed in the
following table.

=========================================  ===============  ====================================================
Edit                                       Run              First message
=========================================  ===============  ====================================================
``wr_ready`` high in 90% of the cycles of  workload         Full stripes of slice 3 over warm lines of index
the rounds of full stripes                                  memory 0: 1024 host beats in 1051 cycles, 0.9743 a
                                                            cycle (host_ready low in 27 cycles), one a cycle
                                                            required
``wr_ready`` high in 90% of the cycles of  workload         Rounds of 64 misses and 64 hits in slice 2 over
the rounds over distinct buckets                            distinct buckets of index memory 0: 1024 host beats
                                                            in 1072 cycles, 0.9552 a cycle (host_ready low in 48
                                                            cycles), one a cycle required
Sixth stripe of the rounds with a bucket   workload         bench: the stripes of slice 3 gave 512 records of
in the other memory                                         the chosen buckets, 448 in index memory 0, not 512
One key of the sixth round over distinct   workload         bench: the rounds in slice 2 gave 512 records, 511
buckets in the other memory                                 in index memory 0, not 512
Previous record of a log Q half taken one  workload         record 8222 of bucket 3cc names record 8220 (valid
lower when it names the record numbered                     1) as previous, the record numbered just before it
just before                                                 is 8221
Newest record of new P taken one lower in  merge            merge of key 366f3910, old P 12 cycles before the
the merges as the key's own line is                         estimated numbering of the record of its own line:
evicted                                                     new P names record 2327 (valid 1), not record 2328
Estimated numbering 14 cycles early        merge            bench: old P 1 cycles before the estimated numbering
                                                            found the line still cached, so the offsets miss the
                                                            numbering
Old data of the last beat skipped,         random +seed=1   the design did not go quiet within 30000 cycles
without the rule that keeps it             and +seed=2
Old data of the last beat skipped, with    random +seed=1   passes
the rule
=========================================  ===============  ====================================================

5 Surviving mutants
===================

Both draws below were taken on the RTL of commit b76670a. The top-level draw
mutates the whole of ``pdwc``, and the slice draw mutates ``u_slice0`` under
this bench. Four top-level survivors sat in the record-number comparisons
that decide the liveness of the merge's newest record and of a swept entry.
Records had only ever been numbered near 0 or across the 2^31 wrap, so no
run made those comparisons turn on bits 16 to 28. The ``log`` run now looks
up records on both sides of 2^28 with the tail below them, with the tail
ahead of next, and after REC_NEXT is moved below them. The first two cases
are caught by the existing newest-record check as "reports no newest
record, but record ... is live". The third needed the new check that a
newest record named as valid must still be live (Parity-delta write cache
specification, section 3.3), and is caught as "reports newest record ... as valid,
but it is no longer live". The slice survivors of the lookup slot and of
the slot rule are caught by the stall phase of the ``backpressure`` run.

The top-level draw on the RTL of commit 043588d left mutant 96 as its one
survivor. In the mutated netlist the inverted term
``request_q && record_match[entry]`` enables the number and the check bits
of entry 30 of the log index's pending buffer, so the entry takes the
number in the record register in every cycle without a match. An entry that
waits two or more cycles to drain is then written with a later number, and
with check bits that fit it, which shows only when its bucket is read
again. Entry 30 is taken only while entries 0 to 29 are all pending, and
the longest run of records to distinct buckets of one index memory that the
other phases aim for has 17 (``merge`` run). The last phase of the ``log``
run (section 3) answers it. The copies of the following table are edited
copies of the RTL outside the repository, and the message is the first of
the failing run unless the row says otherwise.

====================================  =========  ==========================================================
Run                                   Bench      Outcome
====================================  =========  ==========================================================
Copy with the term inverted for       b9d0d36    ``log``, ``merge`` and ``random +seed=1`` pass (no other
entry 30 alone, three runs                       run was made)
Same copy, bench check                916c6bb    ``log`` fails, the other eleven runs pass: "record 32834
                                                 of key 35422524: names record 32816 as previous, the
                                                 previous record of bucket 000005c4 is 32798"
Same copy, ``log`` with Verilator's   916c6bb    Also fails the third record of another bucket, and the
error limit raised                               merge of bucket 000005c4, which "reports newest record
                                                 32816, which belongs to bucket 01e"
Copy that refreshes only the check    916c6bb    ``log`` fails at the phase's counter check:
bits of every entry without a match              "ECC_CORR_COUNT reads 321 after the entries that waited
(one reading of the mutant's                     to drain were read back"
description), ``log``
Mutation check of the top, ``-j 3``   916c6bb    Mutant 96 caught in ``log`` with the message of the copy;
                                                 30 of 30 and 20 of 20 caught
====================================  =========  ==========================================================

The mutants that still survive are answered in the following table.

======================================  ===============================================================
Mutant                                  Answer
======================================  ===============================================================
Top 16, bit 1 of ``round_robin``        Not equivalent. Slices 0 and 1 are then granted only in cycles
stuck at 1 (line arbiter)               where slices 2 and 3 offer no line, which breaks the bound of
                                        section 5.1 of the interface description. The grant-order check
                                        of section 2 catches it in a flush: an edited copy failed
                                        ``workload`` and ``flush``, with waits of 253 and 57 grants.
                                        In the draw on commit 2748a7e the same change is top mutant 15,
                                        and the mutation check caught it in ``flush`` ("the line of
                                        slice 1 at set 0 way 0 waited for 6 grants to other slices, more
                                        than 3").
Slice 18, lane 3 P word check,          Not equivalent, and a weakness of the bench. The changed compare
syndrome bit 4 inverted in one column   no longer matches the syndrome of a single-bit error in its own
compare                                 column, so such an error in a lane-3 P word would be reported as
                                        corrected and left in the data. The bench cannot make that
                                        error, because error injection reaches only P word 0 (section
                                        7.2 of the interface description), and no run has a real error.
                                        The design is unchanged.
Slice 90, 95 and 100, lane 6            Argued equivalent at the ports, not proven. ``line_ready`` of a
``ready_kept`` and ``ready_popped``     lane matters only for a credit that reaches an empty line-out
                                        queue. The top grants only lines announced on ``sts_lines``,
                                        which the slice counts in step with every lane, so no such credit
                                        arrives.
Slice 105, ``slot_free`` as for a       Argued equivalent at the ports, not proven. Deltas and flushes
lookup for every command                may then take the eighth slot. A lookup that follows waits in C1
                                        for the grant that the eighth delta would have waited for in the
                                        unmutated design, and the same line stands ahead of its response
                                        either way.
Earlier top draw, ``newest_resolved``   From the draw before commit b76670a, on a pending buffer that
not set by a pending index entry        commit 1ac1712 replaced by the record slots. The mutated code is
(log index)                             no longer in the RTL.
Top 0 (draw on commit 1ac1712),         Argued equivalent at the ports, not proven. The hold is then also
``renumber_hold`` set by every          set by a REC_NEXT write into an empty ring, and it clears in the
REC_NEXT write                          next cycle, so grants wait one cycle after the write. Software
                                        writes REC_NEXT only while no line is on its way to the log
                                        (interface, section 7), so no grant is asked for in that cycle.
Top 106 (draw on commit 1ac1712),       Argued equivalent at the ports, not proven. The newest record
``newest_resolved`` without waiting     then counts as known from the start of a merge with the last
for the search of the slots             merge's result, for at most 3 cycles. New P waits for the
                                        response, which lands in cycle 12 at the earliest (specification
                                        7.4), when the search has long ended.
======================================  ===============================================================

6 Mutant and coverage figures
=============================

The figures before the added phases come from the sign-off runs on commit
b76670a, and those after from the same runs on commit cd5961c, which
changes only the bench. The column of commit 2748a7e is the top's mutation
check alone, after the reset synchronizer change of commit 70e7acd, which
draws anew, and that of commit 916c6bb the same check on the RTL of commit
043588d with the last phase of the ``log`` run. Each was made with
``signoff run CONFIG --only mutants`` or ``--only coverage``, with ``-j 4``,
except the last, with ``-j 3``. They are listed in the following table.

=========================  ===============  ===============  ===============  ===============
Figure                     b76670a          cd5961c          2748a7e          916c6bb
=========================  ===============  ===============  ===============  ===============
Top mutants, all           28 of 30         29 of 30         30 of 30         30 of 30
Top mutants, control       17 of 20         20 of 20         20 of 20         20 of 20
Slice mutants, all         29 of 30         29 of 30         not run          not run
Slice mutants, control     14 of 20         16 of 20         not run          not run
Top lines                  98.7 %           99.2 %           not run          not run
Top branches               97.0 %           98.6 %           not run          not run
Slice lines                98.1 %           99.8 %           not run          not run
Slice branches             97.3 %           98.6 %           not run          not run
=========================  ===============  ===============  ===============  ===============

The twelve runs took 13.8 s of simulation in Verilator (14.1 s before), and
the bench check 34 s in all. On commit a18c8cc, with the added reset steps,
they took 14.2 s and the bench check 32 s. The phases of the last rows of
section 4 lengthen three runs: ``workload`` from 13,118 to 24,391 cycles,
``merge`` from 12,362 to 16,671 and ``reset`` from 22,470 to 32,218. Run one
after another and carried to their end, the twelve runs took about 20 s of
CPU in Verilator against about 17 to 19 s before, on a shared machine.

The last phase of the ``log`` run lengthens it from 14,583 to 16,359
cycles. In the bench check at ``-j 3`` on commit 916c6bb, the twelve runs
took 15.8 s of simulation and the check 42 s, against 18.5 s and 45 s on
commit b9d0d36 just before. Run one after another, three times each on the
shared machine, they took 14.6 to 15.4 s of CPU against 14.0 to 16.3 s.

The last phases of the ``workload``, ``merge`` and ``backpressure`` runs
lengthen them from 24,113 to 26,058 cycles, from 16,706 to 20,584 and from
10,824 to 17,211 (with ``+seed=8``). Run one after another and carried to
their end, with ``backpressure`` at ``+seed=8``, the twelve runs took 17.9
and 18.3 s of CPU against 16.2 and 17.5 s for the bench before them, on a
shared machine. The bench check at ``-j 4`` took 47 s against 42 to 44 s.

The rounds of the ``workload`` run and the merges as the key's own line is
evicted lengthen ``workload`` from 26,023 to 30,945 cycles and ``merge`` from
20,453 to 23,310, on the RTL of commit 4e64d5b. The random runs of seeds 1 to
3 are unchanged. Run alone on one core, the best of four runs took 4.20 s of
CPU against 3.33 s for ``workload``, and 2.85 s against 2.42 s for
``merge``. Run one after another, the twelve runs took 25.5 and 26.0 s of CPU
against 24.1 and 26.5 s before, on a shared machine.

On the RTL of commit 1ac1712, with the record slots of the log index, the
top's mutation check (``--only mutants``, ``-j 4``) passed both items with
survivors 0 and 106 (section 5), and the top's coverage check in R23's
whole sign-off run passed all three items.

The points that no run reaches are listed in the following table, with the
reason. The log index's points are those of the coverage report of R23.

=================================  ==================================================================
Point                              Reason
=================================  ==================================================================
Reset synchronizer, ``scan_mode``  The bench holds ``scan_mode`` at 0. The scan bench, which is not
arm                                part of the sign-off runs, drives it.
Slice tag stage, line 320, key     A command in C1 that reads the way that the allocation in C2 is
bits forwarded from C2             writing, in the same set. No run was seen to make that pair.
Counter saturation at 0xFFFF       It needs 65,535 events of one counter, more than the 40,000
                                   cycles of the watchdog.
Log index, slots in use above the  The slots in use never reached the 112 at which the queue's
queue's count (``used_base``)      share of the arbiter's bound starts. The longest runs of one
                                   macro hold about 64 slots.
Log index, ``renumber_hold`` set   A REC_NEXT write while a slot is in use. Software writes REC_NEXT
                                   only while no line is on its way to the log.
Log index, merge's bucket in the   A merge that starts while a record of its bucket waits in the
queue                              queue. The queue holds records only in the cycle after a merge
                                   starts, behind a record of that merge's macro.
Log index, sweep conflict          A record or drain of the swept bucket while the sweep is in
                                   flight.
=================================  ==================================================================
