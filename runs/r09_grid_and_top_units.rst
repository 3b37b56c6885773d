.. ===========================================================================
.. r09_grid_and_top_units.rst    Slice macro straps, top units kept whole
.. ===========================================================================

=====================================================
R09 Slice macro straps and the top's units kept whole
=====================================================

1 Slice
=======

The whole sign-off run of the R07 layout failed its IR check with 7.18%
(VDD) and 9.48% (VSS) of drop against the limit of 1.0%, worst at the
north tag macro u_tag0. The core grid's M5 straps stop at each macro's
halo, and u_tag0 was fed through one M5 strap a net, with 11 vias to its M4
supply pins and 2 to M6. The macro grid now has M5 straps every 2.16 um
over the register files, joined to M6, as the following table shows for
the floorplan of commit 86e9d03.

=====================  ================  ================
Macro                  Vias M4-M5 a net  Vias M5-M6 a net
=====================  ================  ================
u_tag0 before          11                2
u_tag0 after           33                6
u_line_p0 before       44                3
u_line_p0 after        176               12
=====================  ================  ================

The slice then routed with no router violation, and the flow's report
after routing gave the first lines below. The sign-off command's IR check
(``--only ir``) on this layout gave the rest: the drop fell to about a third
and still misses the limit, now at the south tag macro.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   wns max -8.55
   tns max -8.8
   fail drop/VDD: 3.4649 % (at most 1), 24.3 mV at u_tag1.u_macro (345.022, 8.832)
   fail drop/VSS: 3.3047 % (at most 1), 23.1 mV at u_tag1.u_macro (345.022, 8.064)

A band of port registers at the pin edge was also tried (1,623 registers
in 12 um). Global route then failed (GRT-0116) with 29,279 overflowing
edges around the tag macros, 512% of capacity at (345.4, 10.3), so the band
was dropped.

2 Top
=====

Synthesis now keeps the 17 top units whole, so each gate carries its
unit's name and the placement guides put it on its side of the index
column. Both runs below are of commit e0862eb's RTL and flow, against the
slice views of section 1, with 4 threads.

=====  ==========  ======  ===========  ==========================  ==============
Run    Hierarchy   Cells   After tree   Global route                Slack at GR
=====  ==========  ======  ===========  ==========================  ==============
T5     flat        63,996  -36.7 ps     failed, 5,184 edges over    --
T4     kept        69,652  -49.8 ps     passed, 910 edges over      -149.8 ps
=====  ==========  ======  ===========  ==========================  ==============

Slack at global route is from a timing session on the flow's database with
global-route parasitics (TNS -72.3 ns). Of the 400 worst endpoints, 284
lie in the log index and its macros, 60 at the staging macros' write data
and 54 in the write and merge data units. The worst path runs from
u_east_line_out3.landed east of the index column through a select to the
west staging macro u_stage_q_lo, and its launch clock arrives at 683 ps
against 531 ps at the macro: the tree's leaf branch on the east side gained
that delay from global-route parasitics (24.5 ps of skew at the tree
stage).

The top's own chains are stitched: chains 32 to 38 hold 4,546 or 4,547
flops each, and chain 39 (apb_pclk) 94.

3 Not checked
=============

T4 was stopped during detailed routing. Of the sign-off checks, only IR
drop was run on the new slice layout, and none on the top.
