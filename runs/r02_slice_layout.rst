.. ===========================================================================
.. r02_slice_layout.rst    First slice layout to detailed routing
.. ===========================================================================

========================================
R02 First slice layout to detailed route
========================================

1 Result
========

The slice was floorplanned at 63% start utilization with its 20 macros,
which gave an outline of 361.152 um by 82.08 um against 285 um by 82 um in
the plan. The height is fixed by the die, so the extra area went into the
width. The first arrangement, with each lane's P macro directly above its Q
macro, overflowed global routing by about 44,000: each macro column left
about 1,130 tracks for the 2,030 lane-bus wires that cross it. The Q macros
were moved half a column east of their P macros, and the run then went
through detailed routing with the figures in the following table.

==============  ==========  =========  ========  ========  ===========
Stage           WNS (ps)    TNS (ns)   Hold      Overflow  Utilization
==============  ==========  =========  ========  ========  ===========
Placement       +42.4       0          --        --        66%
Clock tree      +7.7        0          +8.6 ps   --        67%
Global route    -18.0       -0.09      +8.0 ps   292       --
Detailed route  --          --         --        --        71%
==============  ==========  =========  ========  ========  ===========

Detailed routing left 320 violations (209 on M4, 64 shorts) at the pins of
the east lanes' Q macros, and the shorts stopped extraction in the final
stage.

2 Failing paths and fix
=======================

The worst paths at global route had their cause in the RTL:

.. code-block:: text

   -18.0 ps  gen_lane[L].u_lane.line_p_c6 -> u_line_check_p.u_macro/wdata_in
             (check-byte XOR tree of full-adder cells, then 150 um of wire)
   -18.0 ps  out_p/out_q of lanes 4 to 7, behind the clock gate u_out_gate,
             70 ps after the mean clock arrival of the port budgets
    -5.5 ps  u_pipeline.c4_line -> gen_lane[7].u_lane.select_c5
             (select decoded before a 300 um wire)

The RTL was changed in commit "Slice: fix the paths that the slice layout
reported": check bytes computed in C5 and registered, no clock gate on port
registers, the bypass select decoded in C3 and sent register to register.
The synthesis estimate went from 62,727 to 65,594 cells.

3 Open
======

The detailed-route violations at the Q macro pins, the final stage, the
routed views and every sign-off check of the slice.
