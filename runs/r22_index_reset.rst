.. ===========================================================================
.. r22_index_reset.rst    R22: the top laid out again for the index and reset mends
.. ===========================================================================

===================================================
R22: log index, merge read and ready outputs mended
===================================================

R22 is the layout of the top from commit ``90b7905``, its whole sign-off run
and the project's own checks. The slice is unchanged since R18. Both levels
were built from committed files on a replaced machine, and the slice's whole
sign-off run was repeated on its layout.

1 Faults and causes
===================

Two faults lay in the top, and the bench's new phases (doc/verification.rst)
show both on the RTL of release 1.0 (commit ``f0f3314``):

- Line-out grants stopped while index records landed one a cycle. Each
  record that misses the pending buffer reads its bucket's memory and later
  drains into it, and a memory drains only in a cycle without a record or
  merge read. With 8 pending entries and the arbiter's room check at 8, a
  run of records that fell mostly in one memory filled the buffer in a few
  cycles. The host port then took 0.978 beats a cycle on a one-slice stream
  of two deltas a line, and 0.958 on the full-stripe burst over lines of
  distinct buckets.
- The merge's read of its bucket's newest record has a lower priority than
  record reads, so records of one memory landing every cycle held it back
  until the response's own cycle without a record. New P came 16 to 20
  cycles after old P behind eight evictions into one memory.
- ``host_ready`` and ``rd_ready`` were their registers ANDed with the
  ``rst_n`` pin, so they fell between clock edges.

2 Mends
=======

- Log index: a pending buffer of 40 entries, each on its own gated clock,
  with its check bits made as it drains and its match with the record
  register decided a cycle ahead. The arbiter compares its registered counts
  with each bound for 0 to 3 lines in flight.
- A merge read held back in two cycles in a row gets one cycle without a
  grant, once a lookup, and no record starts on the write port from then
  until the response has landed.
- The ready outputs are the pairing unit's registers. The core
  synchronizer's output clears them, and a register after it resets the
  core logic one edge later. The maximum delay from ``rst_n`` to the ready
  outputs left the constraints.

The changes were reviewed from the requirements and the plan alone (design
review, section 4, findings D1 to D8). D1 is mended by the grant gap, D3 and
D4 remain open, and the others changed the documents.

3 Layouts
=========

The first layouts overflowed or did not converge in detailed routing, all in
the west half in front of the low staging macros. The table gives the
global route of each and how detailed routing went. "Tightest" is the
router's most crowded gcell, and "Over" the share of the die above what
detailed routing can fill.

===========  ================================  =========  ======  ========  ===============================
Layout       Index logic                       Tightest   Over    WNS (ps)  Detailed routing
===========  ================================  =========  ======  ========  ===============================
``f0f3314``  8 entries (release 1.0)           140%       6.9%    -17.03    0 violations (R18)
``c150c6b``  64 entries, west region           152%       10.1%   --        global route failed, 24,814
                                                                            over
trial        48 entries, west region           148%       9.4%    --        global route failed
trial        48 entries, no region             147%       10.0%   -69.35    not run
``182d94e``  48 entries, match a cycle ahead   143%       9.9%    -59.52    stopped for ``043588d``
``043588d``  as ``182d94e``, merge read gap    --         --      -10.56    1,117 after 12 iterations,
                                                                            then 1,320: stopped
trial        48 entries, gated, no check bits  145%       9.2%    -98.26    not run
``90b7905``  40 entries, gated, no check bits  142%       8.6%    +1.62     0 violations (R22)
===========  ================================  =========  ======  ========  ===============================

In ``043588d`` the index logic (about 16,500 cells) took the north of the
west half, and the log appender moved south: between x = 400 and 460 um and
below y = 80 um it had 4,384 cells against 2,006 in the layout of
``f0f3314``, in front of the pins of ``u_stage_q_lo``. The gated entries and
the check bits made at the drain took 5,400 cells out of synthesis (82,353
to 77,029 cells at 48 entries), and 40 entries 600 more (76,473).

R22's detailed routing went from 52,662 violations to 0, and the routed ECO
ended with 0, setup +24.37 ps and hold +2.70 ps by the flow. A second build
of the same commit, in another checkout with 6 threads, gave the same DEF
(md5).
