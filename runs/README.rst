.. ===========================================================================
.. README.rst    Table of layout and bench runs
.. ===========================================================================

====
Runs
====

1 Table of runs
===============

Each run that decided something is listed in the following table, oldest
first, with the record that explains it. Timing is at SS with 5% OCV and
25 ps setup uncertainty, from the flow's own reports unless the record says
sign-off. Hold is at the corner named. Area is the standard-cell area
reported by the flow.

====  ==========  ===============  ========  ========  =========  ========  ===  ==========  ===================
Run   Level       Stage            WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Record
====  ==========  ===============  ========  ========  =========  ========  ===  ==========  ===================
R01   pdwc_slice  synthesis        +1        0         --         --        --   11,475      r01_first_synthesis
R01   pdwc        synthesis        +2        0         --         --        --   13,004      r01_first_synthesis
R02   pdwc_slice  placement        +42.4     0         --         --        --   --          r02_slice_layout
R02   pdwc_slice  clock tree       +7.7      0         +8.6 SS    --        --   --          r02_slice_layout
R02   pdwc_slice  global route     -18.0     -0.09     +8.0 SS    292       --   --          r02_slice_layout
R02   pdwc_slice  detailed route   --        --        --         0         320  --          r02_slice_layout
R03   pdwc        clock tree       -89.7     -2.9      +13.9 SS   --        --   --          r03_top_congestion
R03   pdwc        global route     --        --        --         138,883   --   --          r03_top_congestion
R04   pdwc        bench            --        --        --         --        --   --          r04_first_bench
R05   pdwc        bench            --        --        --         --        --   --          r05_bench_pass
R06   pdwc        clock tree       -3.5      -0.004    +11.8 SS   --        --   --          r06_top_split
R06   pdwc        global route     --        --        --         4,063     --   --          r06_top_split
R07   pdwc_slice  detailed route   +6.5      0         +11.0 FF   0         0    15,375      r07_slice_routed
R07   pdwc_slice  sign-off timing  +34.4     0         +11.0 FF   --        --   15,375      r07_slice_routed
R09   pdwc_slice  detailed route   -8.6      -0.009    --         0         0    --          r09_grid_and_top_units
R09   pdwc        clock tree       -49.8     -4.3      -14.6      --        --   --          r09_grid_and_top_units
R09   pdwc        global route     -149.8    -72.3     --         910       --   --          r09_grid_and_top_units
R10   pdwc        global route     -173.1    -22.4     --         50        --   --          r10_top_routed
R10   pdwc_slice  detailed route   -30.4     -0.10     --         0         0    --          r10_top_routed
R10   pdwc_slice  sign-off timing  +10.2     0         +10.9      --        --   --          r10_top_routed
R10   pdwc        clock tree       -7.0      -0.007    +9.2       --        --   --          r10_top_routed
R10   pdwc        global route     -10.65    -0.027    +5.45      395       --   --          r10_top_routed
R10   pdwc        detailed route   --        --        --         --        11   --          r10_top_routed
R11   pdwc_slice  detailed route   -222.7    -2.10     --         0         0    --          r11_slice_grid
R12   pdwc_slice  whole sign-off   +10.2     0         +10.9      --        0    15,324      r12_slice_signoff
R13   pdwc_slice  whole sign-off   +19.7     0         +10.9      --        0    15,324      r13_top_signoff
R13   pdwc        routed ECO       +12.27    0         +2.94      --        0    --          r13_top_signoff
R13   pdwc        flat timing      -19.2     --        +3.1       --        --   --          r13_top_signoff
R14   pdwc_slice  routed ECO       +2.78     0         +7.15      --        0    --          r14_both_levels
R14   pdwc_slice  whole sign-off   +15.1     0         +7.8       --        0    15,423      r14_both_levels
R14   pdwc        clock tree       -86.43    -3.13     +8.78      --        --   --          r14_both_levels
R14   pdwc        global route     -58.82    -0.45     +10.21     675       --   --          r14_both_levels
R14   pdwc        routed ECO       +2.45     0         +2.62      --        0    --          r14_both_levels
R14   pdwc        flat timing      +2.4      --        +2.6 FF    --        --   --          r14_both_levels
R14   pdwc        whole sign-off   +5.2      0         +3.4       --        115  21,702      r14_both_levels
R15   pdwc        clock tree       +8.14     0         +9.45      --        --   --          r15_balanced_tree
R15   pdwc        global route     -37.33    -0.14     +10.41     479       --   --          r15_balanced_tree
R15   pdwc        routed ECO       +2.94     0         +5.37      --        0    --          r15_balanced_tree
R15   pdwc        flat timing      +2.9      --        +5.4 FF    --        --   --          r15_balanced_tree
R15   pdwc        whole sign-off   +20.0     0         +5.3       --        115  21,726      r15_balanced_tree
R16   pdwc_slice  routed ECO       +2.18     0         +10.34     --        0    --          r16_closure
R16   pdwc_slice  whole sign-off   +14.3     0         +10.2      --        0    15,381      r16_closure
R16   pdwc        clock tree       +11.77    0         +9.45      --        --   --          r16_closure
R16   pdwc        global route     -15.36    -0.04     +10.02     750       --   --          r16_closure
R16   pdwc        routed ECO       +7.85     0         +5.92      --        0    --          r16_closure
R16   pdwc        flat timing      +4.5      --        +5.9 FF    --        --   --          r16_closure
R16   pdwc        whole sign-off   +15.5     0         +5.7       --        0    20,209      r16_closure
R17   pdwc_slice  whole sign-off   +14.3     0         +10.2      --        0    15,381      r17_closure
R17a  pdwc        global route     -22.70    --        +10.04     --        --   --          r17_closure
R17a  pdwc        routed ECO       +7.69     0         +6.59      --        0    --          r17_closure
R17a  pdwc        sign-off timing  -0.5      --        --         --        --   --          r17_closure
R17   pdwc        clock tree       +12.41    0         +9.79      --        --   --          r17_closure
R17   pdwc        global route     -17.03    -0.04     +10.56     3,149     --   --          r17_closure
R17   pdwc        routed ECO       +14.86    0         +3.69      --        0    --          r17_closure
R17   pdwc        flat timing      +4.5      --        +3.7 FF    --        --   --          r17_closure
R17   pdwc        whole sign-off   +26.9     0         +3.6       --        0    19,935      r17_closure
R18   pdwc_slice  whole sign-off   +14.3     0         +10.2      --        0    15,381      r18_release
R18   pdwc        flat timing      +4.5      --        +3.7 FF    --        --   --          r18_release
R18   pdwc        whole sign-off   +26.9     0         +3.6       --        0    19,935      r18_release
R21   pdwc_slice  whole sign-off   +14.3     0         +10.2      --        0    15,381      r20_r21_rerun
R21   pdwc        whole sign-off   +26.9     0         +3.6       --        0    19,935      r20_r21_rerun
R22   pdwc        global route     +1.62     0         +9.54      --        --   --          r22_index_reset
R22   pdwc        routed ECO       +24.32    0         +2.58      --        0    --          r22_index_reset
R22   pdwc        flat timing      +4.5      --        +2.6 FF    --        --   --          r22_index_reset
R22   pdwc_slice  whole sign-off   +14.3     0         +10.2      --        0    15,381      r22_index_reset
R22   pdwc        whole sign-off   +29.3     0         +3.1       --        0    21,146      r22_index_reset
R23   pdwc        global route     -41.5     -0.36     +11.37     --        --   --          r23_index_slots
R23   pdwc        routed ECO       +14.78    0         +2.13      --        0    --          r23_index_slots
R23   pdwc        flat timing      +4.5      --        +1.8 FF    --        --   --          r23_index_slots
R23   pdwc_slice  whole sign-off   +14.3     0         +10.2      --        0    15,381      r23_index_slots
R23   pdwc        whole sign-off   +18.0     0         +1.2       --        0    21,410      r23_index_slots
R24   pdwc        routed ECO       +10.56    0         +2.22      --        0    --          r24_command_gates
R24   pdwc        flat timing      +4.5      --        +1.9 FF    --        --   --          r24_command_gates
R24   pdwc        whole sign-off   +15.4     0         +0.4       --        0    21,410      r24_command_gates
R25   pdwc        routed ECO       +10.57    0         +5.25      --        0    --          r25_hold_margin
R25   pdwc        flat timing      +4.5      --        +4.4 FF    --        --   --          r25_hold_margin
R25   pdwc        whole sign-off   +15.1     0         +3.6       --        0    21,410      r25_hold_margin
====  ==========  ===============  ========  ========  =========  ========  ===  ==========  ===================

2 Records without a row
=======================

Two records of R16 hold analyses made on R14's layouts, whose changes the
closing run carries. The record on the slice views' clock to output arcs
finds why those arcs read up to 28 ps short at the top, and the record on
the top's drop measures it with the slices' current at their supply points.
The record of the closing run gives the outcome of both on R16's layouts.
