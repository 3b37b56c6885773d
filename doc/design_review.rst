.. ===========================================================================
.. design_review.rst    Results of the design reviews of the plan
.. ===========================================================================

======================================
Parity-delta write cache design review
======================================

1 Reviews
=========

The plan of the parity-delta write cache was reviewed twice before design
work, each time from the requirements and the plan alone. The first review
worked concrete cases through ordinary operation, limits and mode changes,
and budgets, and gave ten findings (R1 to R10). The second gave six cases
(S1 to S6). Every finding held for the plan, and each was fixed in the
specification. The tables give the failing case, its severity, the fix and
the test or run that covers it. Bench runs are named by their test name,
and flow runs by level and stage. A third review, of later changes to the log index and
the resets, is given in section 4.

2 First review
==============

The findings of the first review are listed in the following table.

====  ========  ====================================  ======================================  ========================
ID    Severity  Failing case                          Fix                                     Covered by
====  ========  ====================================  ======================================  ========================
R1    High      A full-stripe write over two data     The line-out bus carries a whole line   workload (write_gbps at
                disks into a warm cache sends 64      a cycle. The appender takes one record  least 76.8),
                evicting misses and then 64 hits to   a cycle, straight to the write port     backpressure
                one slice. With a half-line line-out  when it is free and into staging
                bus and half-line staging writes the  otherwise, and records may leave out
                64 victims need 128 bus cycles, and   of number order. A line-out slot is
                the 128 beats take about 184 cycles   free again in the cycle of its grant,
                (53 GB/s).                            so one slice can evict a line every
                                                      cycle.
R2    High      Old P arrives in the first idle       The lookup overtakes queued deltas at   merge (old P after a
                cycle after a run of evicting         C1 with a line-out slot of its own.     64-miss run and with a
                misses. Its lookup waits behind       Behind a delta or flush stalled in C1   staging backlog, latency
                misses stalled at the tag stage and   it waits in a one-entry slot until a    assertion on every
                victims on the line-out bus, and new  grant lets that command move on. The    merge)
                P behind staged records, which gives  arbiter grants its slice first, and
                16 to 54 cycles.                      new parity goes ahead of records. The
                                                      path takes 14 cycles against 15 (S6
                                                      gives the acceptance rule).
R3    High      After an odd number of accesses both  A four-phase request and acknowledge.   reset (each domain
                toggles of the APB toggle handshake   Each reset is synchronized into the     alone, after odd and
                are 1. A core reset alone clears the  other domain and holds both halves of   even access counts, in
                core toggle and the last access is    the crossing in reset.                  mid-traffic, access in
                replayed. An APB reset alone clears                                           the first cycle after
                the request toggle and the core sees                                          the reset)
                a new request.
R4    High      With synchronous resets the ready     host_ready and rd_ready are registers   reset (core reset in
                outputs stay high one edge after      that fall after edge 3, one edge        mid-traffic with stale
                rst_n falls, and the controller       before the logic behind them takes the  old data, swapped old
                still returns old data for beats      reset, so a beat taken at edges 1 to 3  data, rst_n falling
                accepted before the reset. In a       is dropped with it. Host beats carry a  between clock edges)
                full-stripe write consecutive beats   16-bit write tag, and old-data beats
                share a key, so old data of disk 5    carry tag, disk and chunk. A mismatch
                pairs with new data of disk 6         is discarded, counted and raises the
                unnoticed.                            interrupt.
R5    Medium    16-bit record numbers wrap in 109 us  31-bit record numbers in the log P      log (record number
                at one record every two cycles, so a  half and the previous record in the Q   preset near the wrap,
                bucket left alone reports a number    half, a log tail register, and idle     tail moved, every
                that now belongs to another bucket.   index cycles that remove entries older  reported record checked)
                                                      than the tail.
R6    Medium    g = 2 has order 255 over 0x11D, so    Disk indices are 0 to 254. A beat with  disks (disks 0, 1, 254
                g^255 = g^0 and a delta for disk 255  disk 255 is not folded, is counted in   and 255)
                folds into Q as one for disk 0.       DISK_ERR_COUNT and raises the
                                                      interrupt.
R7    Medium    A first synthesis of 72,000 or        Only 4 and 8 split a beat evenly. A     sameline (back-to-back
                75,000 cells at 8 lanes, with a rule  lane holds 8 / LANES words, so either   beats to one line),
                that picks the lane count nearest to  takes a beat to one line every cycle.   first slice synthesis
                65,000 cells, picks 7 lanes. A beat   LANES stays 8 unless a slice outgrows
                then takes two cycles and a stream    one sign-off level, and the estimate
                to one stripe slows down.             is corrected instead. Datapath
                                                      registers carry no reset.
R8    Medium    Four 64x256 macros hold the P and Q   A flop FIFO beside the staging macros   log (metadata of every
                data of 64 records and nothing more,  holds key, status, record number and    record checked), top
                and each record also needs its key,   previous record of each staged record,  placement
                status and chain fields, which had    counted in the estimate of the top.
                no place.
R9    High      Four staging and two index macros in  The staging macros stand in a stack of  top placement and global
                one south row take 173.7 um of the    two beside each index macro, pins       route, congestion map
                centre width and leave too little     facing outward, and 35 um in front of   read before detailed
                room to bring out their pins and      every slice pin edge stay free of       routing
                those of the south slices.            macros.
R10   Medium    The 166 APB, interrupt and scan       12 um channels, with the west ports on  floorplan check script
                ports enter through the west          M2, M4 and M6 at every other track,     (pin sides), top global
                channel, and an 8 um mouth at 18      374 places of which 166 are used.       route
                places a micron holds 145.
====  ========  ====================================  ======================================  ========================

3 Second review
===============

The cases of the second review are listed in the following table.

====  ========  ====================================  ======================================  ========================
ID    Severity  Failing case                          Fix                                     Covered by
====  ========  ====================================  ======================================  ========================
S1    High      At full rate the log grows by one     A LOG_SIZE register. While fewer than   log (log-full part),
                128-byte record every two cycles and  256 records are free, host_ready is     flush, backpressure
                fills a 16 GiB ring in about 0.22 s.  low and no flush is dispatched. 256
                The appender then overwrites live     covers every record that accepted
                records, or a lowered wr_ready holds  beats can still produce, and merges
                back the new parity that would free   are still accepted.
                the ring and the block hangs.
S2    High      All four ways of a set are valid.     A new line starts from zero and its     sameline (hits on ways
                Commands hit ways 0, 1 and 2, and a   own delta. The victim's data comes      0, 1 and 2, then a miss
                miss then evicts way 0 before the     from the fold bypass, the newest of     evicting way 0), model
                fold of the first hit is written. A   the four newest folds to that line      check of the slice
                forward that also matches the         address, else from the macro.           pipeline
                allocation skips the victim, so its
                last delta is lost with valid ECC.
S3    High      A controller returns a chunk as 64    The old Q beat of the same key must be  merge, disks (order
                old P beats and then 64 old Q beats.  the next parity beat after old P, with  violations)
                Each lookup returns both              old-data beats allowed between them.
                accumulators and clears the line,     Old Q without an open merge or of
                and the Q accumulator has nowhere to  another key, old P while a merge is
                wait. Waiting for old Q blocks the    open, and kind 3 are discarded and
                port and hangs the block.             counted in ORDER_ERR_COUNT.
S4    High      A delta evicts key A in C1, and a     The line-out queue keeps victims and    sameline (eviction just
                lookup of A misses one cycle later.   responses in order, and the arbiter     before a merge of the
                The victim waits for a record number  grants the slice with an open lookup    same key), model check
                while the merge reads the index, so   first, so its earlier evictions are     of the line-out protocol
                new P reports a chain without the     numbered before the response. The
                delta although it was dispatched      index read of the merge takes the
                first.                                updates in flight.
S5    High      A host beat is accepted and the core  CTRL.HOST_EN resets to 0. After the     reset
                alone is reset while its old data     index clear rd_ready rises and every
                waits at the read port. The           read return beat is discarded until
                restarted host sends the same tag,    software sets HOST_EN, once the
                disk and chunk for another stripe,    controller has no read outstanding
                the stale old data pairs with it,     from before the reset. host_ready
                and a wrong delta is folded.          stays low until then.
S6    High      Accepting old P only when its         Every old P beat is registered on       merge (latency assertion
                slice's command queue is empty makes  arrival, so rd_ready depends only on    on every merge), timing
                rd_ready depend on rd_meta in the     registered state. Its lookup overtakes  of rd_ready at top
                same cycle, which leaves 58 ps of     queued deltas at C1, where merge order  sign-off
                the period after both port budgets    is defined, and waits for a command
                and the uncertainty. Registering the  stalled there. The deltas it overtakes
                beat first starts the 15 cycles       start a new line.
                early, and deltas entering the slice
                meanwhile push the latency to about
                18.
====  ========  ====================================  ======================================  ========================

4 Review of the index and reset changes
=======================================

The pending buffer of the log index was enlarged to 48 entries (40 since
commit 90b7905), and the ready outputs became registers that take the reset one edge ahead of the
logic behind them (commit c150c6b). Both changes were reviewed from the
requirements and the plan alone, before the layout that carries them. The
findings are listed in the following table. D1, D3 and D4 were mended later
by the record queue of the log index, which section 5 reviews.

====  ========  ====================================  ======================================  ========================
ID    Severity  Failing case                          Fix                                     Covered by
====  ========  ====================================  ======================================  ========================
D1    High      Records of one index macro decided    The merge's read goes ahead of record   merge (eight evictions
                in every cycle from -3 to 8 hold the  reads and issues in cycle 2; records    into one macro before
                merge's read of the newest record     wait in the index's queue meanwhile     old P, evictions to one
                back until cycle 13, so new P comes   (commit b58fef8).                       set and one macro, a
                in cycle 17.                                                                  one-macro burst), 14
                                                                                              cycles at most
D2    High      A sweep reads bucket B, a record of   None needed in the RTL: the sweep       not reached by a bench
                B then reads and drains, and the      skips its write when a record of the    run; RTL read
                sweep write erases the live entry.    bucket reaches the record register or
                                                      the bucket drains after its read. The
                                                      plan now says so.
D3    Medium    A burst into one macro fills the      Records wait for their lookup in a      merge (merges during a
                buffer to 47 entries; the response    queue in number order, and the          one-macro burst), 14
                of a merge of that slice waits for    arbiter no longer waits for the index   cycles at most
                drains and new P comes in cycle 17    (commit b58fef8).
                or later.
D4    Medium    Victims whose buckets all fall in     Records of one macro are looked up one  workload (full stripes
                one macro need a read and a drain     every other cycle from the queue, the   into warm lines of one
                each; a round of 64 misses and 64     write port's record rate, and wait in   macro), one beat a
                hits takes at least 144 cycles, at    staging meanwhile (commit b58fef8).     cycle
                most 68.3 GB/s.
D5    Low       A core reset of 1 or 2 edges of clk   The reset must stay low for 2 edges of  not simulated
                releases the top before the slices    apb_pclk. Shorter pulses are not
                take it, leaving stale credits.       allowed (interface, section 6).
D6    Low       The plan said the core reset comes    The register is bypassed in scan_mode   scan shift of the top
                straight from the pin in scan_mode,   in the RTL. The plan now says so.
                but it is one register after the
                synchronizer.
D7    Low       An APB access set up before rst_n     The access may complete either way      not simulated
                rises can complete normally, against  when it is in progress as the pin
                the promise of an error response.     falls or rises (interface, 6.1).
D8    Low       apb_presetn falling between the       Either way for a fall between the       not simulated
                first and second enable edges races   first and second enable edges
                the hand-over, so the write may be    (interface, section 6.2).
                made.
====  ========  ====================================  ======================================  ========================

5 Review of the record slots of the log index
=============================================

The log index was changed in two steps, each reviewed from the requirements
and the plan alone. The first step looked records up in number order from
a queue, with a pending buffer of 16 entries, the merge's read ahead of
record reads and no grant gap (commit b58fef8). Its findings E1 to E9 led
to the second step, in which every record holds one of 128 slots until its
entry has drained, so that lookups keep pace with the records
(specification 3.6). The findings F1 to F9 are those of the second step.

====  ========  ====================================  ======================================  ========================
ID    Severity  Failing case                          Fix                                     Covered by
====  ========  ====================================  ======================================  ========================
E1    High      Repeated rounds of 64 misses and 64   Records are looked up as they are       workload (eight rounds
                hits of one slice, every bucket in    numbered. A run of records of one       in one memory, and a
                one macro: lookups fall behind, both  macro fills slots and drains after      3:1 skew), one beat a
                holding registers wait, every line    it, up to about 120 records.            cycle
                lands in staging, staging is never
                read, and the port idles. 0.864
                beats a cycle sustained.
E2    High      A record of the merge's bucket        The merge unit takes such a record      merge (old P swept over
                numbered in the start cycle is        from the start cycle on. The plan now   the key's own eviction)
                covered by no rule of the plan.       says so.
E3    Medium    A hit on a pending entry in the       The slot is written with its own        workload (runs of one
                cycle in which it drains could lose   number and freed, and the replacing     bucket)
                the update.                           slot drains later.
E4    Low       The plan does not say in which cycle  The slots are compared in the cycle     RTL read
                the merge checks the pending          after the start, and the macro is
                buffer.                               read in the same cycle.
E5    Low       No ordering rule for a LOG_TAIL       Interface section 8 now gives it as     log (tail moves)
                write while a record is on its way.   free.
E6    Low       Interface and plan differ on which    Both now say the first index write      ecc
                index write an injected error         after the clear, macro 0 first.
                takes.
E7    Low       The queue bound of 65 rests on when   The queue of the second step holds 16   RTL read
                a staging slot frees.                 and is bounded by the arbiter.
E8    Low       Under E1, staging is not nearly       Holds again with E1 mended.             merge (early rule)
                empty when ``wr_valid`` is low.
E9    Low       The latency condition of interface    Interface 5.3 now counts room from      merge
                5.3 names no cycle, and the plan      old P to the response's grant, and
                overstated what the reserve of two    the plan no longer claims more for
                records protects.                     the reserve.
F1    Medium    Drains that take the macros in turn   Drains now go in number order by one    workload (eight rounds
                would waste half the idle cycles of   pointer, which waits only for its own   in one memory)
                one-macro rounds, and the slots       macro.
                would fill by the third round.
F2    Medium    With every beat evicting, staging is  None. The limit holds when staging has  backpressure (merges
                full, the slice has 7 evictions       room (interface, section 5.3), as       while every beat
                ahead of the response, and new P      before this change. Open in the         evicts, 25 cycles, not
                comes in cycle 19 or 20.              README.                                 asserted)
F3    Low       Text of the first step left in the    Rewritten from specification 3.6.       review of the documents
                plan (rates, ordering table, units,
                register estimate).
F4    Low       The rates rest on staging reading     The plan now says so (specification     workload
                its next record in the cycle in       3.4).
                which the held record's Q half
                leaves.
F5    Low       The reason given for the queue bound  The plan now gives the reason: one      RTL read
                did not follow.                       lookup cycle lost per merge, merges
                                                      15 cycles apart.
F6    Low       The slot bound and the wait after a   None needed: the arbiter cannot tell    merge
                REC_NEXT write also hold back merge   a line's kind before it lands. The
                responses, which take no slot.        plan now says so.
F7    Low       The plan did not say when a match is  A match counts with a slot pending in   workload (runs of one
                qualified as pending; if at the       the lookup's cycle. The plan now says   bucket)
                compare, a pair of one bucket would   so.
                break the chain.
F8    Low       The sweep has no progress guarantee   None in this change. The plan states    not simulated
                when every beat evicts into one       it (specification 3.6). Open in the
                macro: a dead entry may look live     README.
                again after 2^31 records.
F9    Low       ERR_INJECT bits 12 and 13 together    The double error wins and both bits     ecc
                have no stated outcome.               clear. The interface now says so.
====  ========  ====================================  ======================================  ========================
