.. ===========================================================================
.. budgets.rst    Port budgets of the block and of the slice partition
.. ===========================================================================

=====================================
Parity-delta write cache port budgets
=====================================

1 Budgets
=========

The block (``pdwc``) and its slice partition (``pdwc_slice``) are timed at
their ports against budgets. A budget is the share of a clock period that a
path across the boundary may spend outside the level: an input delay is the
time from the outside register's clock edge to the pin, and an output delay
is the time from the pin to the outside register, its setup included. The
rest of the period, less the setup uncertainty, belongs to the level.

Every budget counts from the mean clock arrival at the registers of the
level, not from its clock pin. After the clock tree is built, the
constraints take as reference the register whose arrival lies nearest that
mean. Setup is judged at SS with 25 ps of uncertainty and 5% early and late
derates, and hold at SS and FF with 8 ps of uncertainty. The core period is
833 ps in the mode ``func`` and 10 ns in the mode ``shift``, and the APB
period is 10 ns in both.

2 Block
=======

2.1 Budgets by pin group
------------------------

The budgets of the block are given in the following table, as the
constraints of both modes and the sign-off limits of the block set them.
Minimum delays are 0 ps on every port, with a ``BUFx4_ASAP7_75t_R`` driving
each input and 5 fF on each output.

======  =====================================  ============  ======  ===========  ============
Edge    Ports                                  Clock         Mode    Input delay  Output delay
======  =====================================  ============  ======  ===========  ============
North   ``host_valid``, ``host_data``,         ``clk``       both    333 ps
        ``host_meta``
North   ``host_ready``                         ``clk``       both                 333 ps
South   ``rd_valid``, ``rd_data``,             ``clk``       both    375 ps
        ``rd_meta``, ``wr_ready``
South   ``rd_ready``, ``wr_valid``,            ``clk``       both                 375 ps
        ``wr_data``, ``wr_meta``
West    ``apb_psel``, ``apb_penable``,         ``apb_pclk``  both    5 ns
        ``apb_pwrite``, ``apb_paddr``,
        ``apb_pwdata``
West    ``apb_prdata``, ``apb_pready``,        ``apb_pclk``  both                 5 ns
        ``apb_pslverr``, ``irq``
West    ``scan_in[38:0]``, ``scan_out[38:0]``  ``clk``       shift   3 ns         3 ns
West    ``scan_in[39]``, ``scan_out[39]``      ``apb_pclk``  shift   3 ns         3 ns
======  =====================================  ============  ======  ===========  ============

In the mode ``func`` the scan ports carry nothing and their paths are false.
Their delays in that mode count from the clock of their chain, so
``scan_in[39]`` and ``scan_out[39]`` count from ``apb_pclk``, and no path
between the two clocks through them is left unbounded. ``scan_en`` and
``scan_mode`` are held by case analysis in each mode. The reset inputs have
no clock. Paths from each reset pin are bounded to one core period
(``set_max_delay`` with ``-ignore_clock_latency``), and the path from
``rst_n`` to ``host_ready`` and ``rd_ready`` has the same bound with the
output delay included, so it gets the 500 ps of a registered output. Hold
is not checked from either reset.

The layout reads these constraints with a few additions of its own, which
sign-off does not read. Among them, the scan ports are timed as in the mode
``shift``, with a maximum delay of 7 ns, so that the chain heads and tails
get the hold repair of shift and no setup repair at the core clock. Each
reset pin also gets an arrival at the ideal edge of its clock, because the
layout tools count an input without one as unconstrained.

2.2 Derivation
--------------

The core budgets are the specification's choice: 40% of the period to the
north neighbour and 45% to the south neighbour. The block keeps the rest, as
the following table gives, and places its port registers at the edges so
that its share is mostly spare. The distances and slacks are from a timing
session on the routed top of run R14 (extracted parasitics, the functional
constraints, the slices' views of the same corner).

========================================  ==============  ==============
Item                                      North           South
========================================  ==============  ==============
Period                                    833 ps          833 ps
Setup uncertainty                         25 ps           25 ps
Outside budget                            333 ps (40%)    375 ps (45%)
Inside share                              475 ps          433 ps
Port register from its pin, median        15.6 um in,     10.9 um in,
                                          23.4 um out     21.0 um out
Farthest endpoint of an input             174.6 um        172.6 um
Worst setup slack into the block, SS      +33.0 ps        +12.9 ps
Worst setup slack out of the block, SS    +195.6 ps       +80.3 ps
Worst hold slack into the block, FF       +8.2 ps         +5.6 ps
========================================  ==============  ==============

The host port register stands at the north edge and the read-return and
write-port registers at the south edge, in the same halves of the centre as
their pins. The farthest endpoints are the clock gates of the far data half,
which ``host_valid``, ``rd_valid`` and ``wr_ready`` enable: the worst input
paths are ``host_valid`` to the clock gate of ``u_east_host_port`` and
``wr_ready`` to the clock gate of ``u_east_write_data``. The worst output
path is ``wr_data[470]``, 126.1 um from its register.

The APB budgets are half of the 10 ns APB period, also a choice of the
specification. The APB bridge lies in the centre, about 390 um from the
west pins, and its paths had more than 3.8 ns of setup slack at SS (R14).
The scan budgets of 3 ns are 30% of the shift period.

The minimum delays of 0 ps hold with the ``BUFx4_ASAP7_75t_R`` drive of the
constraints. The Liberty views are written without that drive, and in the
sessions that wrote them from the layout of R14 hold at ``rd_meta[30]`` was
9.4 ps short at SS, 1.8 ps at TT and 3.1 ps at FF. A south neighbour must
therefore take at least 10 ps from its clock edge to ``rd_meta`` at every
corner, which a register and a buffer at the pin give.

2.3 Clock arrival
-----------------

The budgets count from the arrival at the register nearest the mean of the
block's registers, given in the following table with the run that measured
each figure. Flat timing loads SS and FF only, so the TT figure of ``clk``
for R17 is not given here.

============  =========  =========  =========  ==========================
Clock         SS         TT         FF         Run
============  =========  =========  =========  ==========================
``clk``       480.6 ps   --         287.6 ps   R17, flat timing
``apb_pclk``  220.8 ps   173.0 ps   145.9 ps   R14, sign-off
============  =========  =========  =========  ==========================

In R17 the budgets of ``clk`` count from
``u_east_line_out3.q_q[101]`` at SS and from
``u_west_read_port.port_q[10]`` at FF, and the 1,692 port registers of
``clk`` lie within 20.1 ps of the mean at SS and 11.7 ps at FF (R16: 13.2 ps
and 8.4 ps). The tree of
R14 was balanced to the slices' latest clock path and put that mean at
574.4 ps at SS (sign-off). Since R15 the tree is balanced to the mean
arrival at the slices' registers, which brought it down to 480.4 ps at SS in
R15, 477.4 ps in R16 and 480.6 ps in R17.

3 Slice partition
=================

3.1 Budgets
-----------

The slice is placed four times in four orientations, and each port has its
top register directly in front of its pin in every one of them. One set of
budgets therefore serves all four instances, as the following table gives.

===============================================  ======  ===============  ============
Ports                                            Mode    Input delay      Output delay
===============================================  ======  ===============  ============
``cmd_*``, ``out_credit``, ``cfg_*``, ``rst_n``  func    20 ps to 300 ps
``out_*``, ``cmd_credit``, ``sts_*``             func                     0 to 300 ps
``scan_in``, ``scan_out``                        func    20 ps to 300 ps  0 to 300 ps
Every port but ``clk``, ``scan_en`` and          shift   20 ps to 3.6 ns  0 to 3.6 ns
``scan_mode``
===============================================  ======  ===============  ============

The scan ports keep a functional budget because the last flop of each chain
also drives its scan output in functional operation. Each slice input is
driven by a ``BUFx4_ASAP7_75t_R`` and each output sees 6 fF, with a 150 ps
transition limit, so the top's registers take the slice outputs with a sharp
edge. The minimum input delay of 20 ps is a choice of the slice's
constraints and sign-off configuration, below the clock to output of the
top's register. The table of the specification (Parity-delta write cache
specification, section 12) gives 0 ps there.

3.2 Derivation
--------------

Every functional port of the slice is registered at its pin edge, and the
top places its own register for the port in the free zone in front of that
edge, which is kept free of macros for 35 um. The period is shared as the
following table gives, at SS.

============================================  ==========  ===========================
Part of the path                              Delay       Source
============================================  ==========  ===========================
Period                                        833 ps
Setup uncertainty                             25 ps
Outside budget, input or output delay         300 ps      Choice, 36% of the period
Inside the slice                              508 ps      Rest of the period
Top register clock to output, SDFHx1          90 ps       Estimate
Wire and buffer over up to 35 um              40 ps       Estimate
Outside path as estimated                     130 ps
============================================  ==========  ===========================

The outside budget covers the estimated 130 ps with 170 ps for the skew of
the top's registers to the mean arrival and for the derates. The one longer
outside path is that of the line-out arbiter, from the four ``sts_lines``
pins to the ``out_credit`` registers, about 200 um of wire and four levels
of logic, estimated at 200 ps. Inside, 508 ps covers a pin buffer, the setup
of the C0 register and hold buffering.

The skew between the registers on either side of a slice port is held to
42 ps, 5% of the period and a choice of the project. The top's tree is
balanced to the mean arrival at the slices' registers for it (296.0 ps from
the slice's clock pin at SS, written by the slice's views step in R16 and R17,
and 329.4 ps in R15). In R17 that skew was at most 37.1 ps at SS and
30.2 ps at FF, in R16 at most 35.3 ps at SS and at FF, and in R15 at most
36.5 ps at SS and 41.8 ps at FF.

3.3 Flat timing
---------------

Flat timing reads the top and the four slices from their netlists and
parasitics and times every boundary path without budgets. The following
table gives its worst slacks in R17 and in R16. The closing run R18, built
from a clean checkout, rebuilt R17's layouts bit for bit and gave the same
flat-timing figures.

=================================  =====================  =====================
Figure                             R16                    R17
=================================  =====================  =====================
Setup, SS                          +4.5 ps                +4.5 ps
Worst setup path                   Inside ``u_slice2``    Inside ``u_slice0``
Worst boundary setup path, SS      +8.9 ps                +45.6 ps
Hold, SS                           +27.2 ps               +30.7 ps
Hold, FF                           +5.9 ps                +3.7 ps
=================================  =====================  =====================

The worst setup path of both runs lies inside a slice, from
``gen_lane[3].u_lane.history_p_w1[36]`` to ``write_check_p[0]``. The worst
boundary path of R17 runs from ``u_arbiter.out_credit[3]`` into lane 1 of
``u_slice3``, and that of R16 from the ``out_p`` register of lane 5 in
``u_slice0`` to ``u_west_line_out0``. The worst hold path of R17 at FF lies
in the top, on a scan input from ``u_west_old_data`` to
``u_west_delta_data``.
