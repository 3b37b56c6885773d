.. ===========================================================================
.. integration.rst    Integration and floorplan notes for the neighbours
.. ===========================================================================

==========================================
Parity-delta write cache integration notes
==========================================

1 Block
=======

The parity-delta write cache (``pdwc``) is a hard block that lies between
the host write path to the north and the DRAM cache controller to the south.
It is 1016.064 um by 178.2 um (run R06), and its width follows from the
first synthesis as Parity-delta write cache specification, sections 8.1 and
8.5, give. The
block uses M1 to M7 for signals over its whole area and M8 and M9 for power,
so no chip signal may be routed over it. Its core clock is the DFI clock of
the controller at 1.2 GHz, and its registers are reached over APB at
100 MHz.

2 Edges and pin groups
======================

The pins lie on three edges, as the following table gives. Coordinates are
in um from the south-west corner of the block. The north and south groups lie
within x = 362 um to 654 um, inside the middle third of each long edge
(x = 339 um to 677 um), where the pins of the neighbouring blocks face them.
No pin lies over the log index column in the middle of the block.
The exact positions are those of the LEF in the hand-off.

======  ==================  =====  ============================================
Edge    Group               Pins   Ports
======  ==================  =====  ============================================
North   Host write beats    578    ``host_valid``, ``host_ready``,
                                   ``host_data[511:0]``, ``host_meta[63:0]``
South   Read return         546    ``rd_valid``, ``rd_ready``,
                                   ``rd_data[511:0]``, ``rd_meta[31:0]``
South   Write port          578    ``wr_valid``, ``wr_ready``,
                                   ``wr_data[511:0]``, ``wr_meta[63:0]``
South   Clock and reset     2      ``clk``, ``rst_n``
West    APB and interrupt   84     ``apb_*``, ``irq``
West    Scan                82     ``scan_en``, ``scan_mode``,
                                   ``scan_in[39:0]``, ``scan_out[39:0]``
======  ==================  =====  ============================================

On the south edge ``clk`` sits at the middle (x = 508 um), with ``rst_n``
on the west part. ``wr_data[255:0]`` leaves west of the clock pin and
``wr_data[511:256]`` east of it. The north and south pins are planned on M5
and M7 at every other track, where they take 17% of the places on the north
edge and 33% on the south edge. The west pins sit at the mouth of the west
channel (y = 84 um to 96 um) on M2, M4 and M6. If the first synthesis widens
the block, the slices grow outward and the pin groups keep their order and
their span of 190 um about the middle of each edge.

3 Clock and reset
=================

``clk`` enters at the middle of the south edge. The port budgets count from
the mean clock arrival at the registers of the block, which its Liberty view
gives as the clock latency, so the chip's tree must bring the port registers
of each neighbour to that arrival. ``rst_n`` may be asserted asynchronously,
and the block synchronizes its release. ``host_ready`` and ``rd_ready`` fall
in the cycle in which ``rst_n`` is asserted. ``apb_pclk`` and
``apb_presetn`` enter at the west channel mouth, and ``apb_pclk`` is
asynchronous to ``clk``. ``scan_en`` and ``scan_mode`` are held at 0 in
functional operation.

4 Port budgets
==============

The budgets are given in the following table, at SS with 5% derates and
counted from the mean clock arrival at the registers of the block.

====================  ======  ==============  ============  ===================
Ports                 Edge    Clock           Input delay   Output delay
====================  ======  ==============  ============  ===================
``host_*``            North   ``clk``         333 ps        333 ps
``rd_*``, ``wr_*``    South   ``clk``         375 ps        375 ps
``apb_*``, ``irq``    West    ``apb_pclk``    5 ns          5 ns
====================  ======  ==============  ============  ===================

An input delay is the time that the neighbour may take from its clock edge to
the pin of the block. An output delay is the time that it may take from the
pin to its own register, setup included. Each neighbour should therefore
place its port registers facing the pin groups of the block.

5 North neighbour
=================

The host write path sends one 64-byte beat a cycle at most on the
valid/ready interface of Parity-delta write cache interface, section 2, with
write tags that increase modulo 2^16 (section 3.1 of that document). A beat
stays unchanged until it is taken. ``host_ready`` is low while the host queue
is full, while a flush runs, while the log is short of space, and after a
core reset until software sets CTRL.HOST_EN.

6 South neighbour
=================

The cache controller returns old data, starts and completes merges, and
takes records and new parity. It must keep the following rules:

- It returns the old data of host beats in the order of the host beats, each
  within 12 cycles of its host beat, for the block to take one host beat a
  cycle when lines average two deltas. Later old data slows the host port
  and loses nothing.
- After an old P beat, the next parity beat on the read return port is the
  old Q beat of the same key. Old-data beats may come between them.
- After a core reset, software sets CTRL.HOST_EN only once the controller
  has no read outstanding from before the reset. Until then every read
  return beat is discarded.
- Software writes LOG_SIZE with the size of the log ring before traffic, and
  advances LOG_TAIL to the oldest live record as the controller retires
  records. ``host_ready`` falls while fewer than 256 records are free.
- Software writes REC_NEXT only while no line is on its way to the log.
- A new P beat may report a newest record that is still staged. The
  controller reads a record from the log only after the record has left on
  the write port.

``wr_ready`` may be low at any time. The beat on the port is held and
nothing is lost, but the merge latency limit of 15 cycles counts only cycles
with ``wr_ready`` high. What the block does in every other case is given in
Parity-delta write cache interface, sections 5, 6 and 8.

7 Power
=======

The block is fed from a bump array over its whole area onto its M8 and M9
straps. The static drop limit of 2.5% of the supply is shared as 1.5% for the
top level of the block and 1.0% inside each slice. The bumps stand 50 um
apart on each rail (Parity-delta write cache specification, section 14),
and the package must follow that pitch. The sign-off runs of R14 put the
block at 906.6 mW and each slice at 208.8 mW, at the typical corner with the
bench's workload. In R14 the slices' own drop was 0.975% on
VDD and 0.850% on VSS, and the drop of the top's own cells was 0.73% and
0.85%.

8 Hand-off
==========

The hand-off contains the views in the following table, built from the
routed databases of both levels. `make slice` writes the slice's views and
`make pdwc-views` the top's, each Liberty view in a session with one
corner loaded and from constraints without driving cells. The top's timing
model leaves out the exceptions that have -through or -to, so it may be
too tight on those paths.

================  =============================================================
View              Content
================  =============================================================
GDS               Layout of the block with the four slices merged
LEF               Abstract of the block with its pins, layers and obstructions
Liberty           Timing model of the block at SS, TT and FF, with its clock
                  latency
Netlist           Final Verilog netlists of the top level and of the slice
SPEF              Extracted parasitics of the top level and of each slice
                  instance, for flat timing
SDC               Constraints of the modes func and shift, with the port
                  budgets and the written reason for each exception
Budgets           The port budgets of section 4, and the slice budgets of
                  Parity-delta write cache specification, section 12
Floorplan note    This document
================  =============================================================
