=======================================================
Run 30: release 2.1, power recovery at both grades
=======================================================

Release 2.1 lowers the standard-cell power of the block by 10% at both grades
and keeps every figure of release 2.0 that is a target. The release is commit
4d203f0. Its layout is that of run 29, built from the RTL of commit 7aa8703
with the flow of commit b62a974, and its sign-off record run wrote the figures
of both configurations into ``runs/signoff.csv`` in commit 163b844. Commit
4d203f0 sets the layout stages' default thread count to the eight threads on
which run 29 was built, since the layout repeats exactly only at a fixed
thread count. Run 30 is ``make signoff`` of commit 4d203f0 in a fresh clone
with an empty build folder, which rebuilds that layout. The figures below are
those of run 29's layout and its record run, against release 2.0 (run 26,
commit da7fc0b).

Run 30 ran from 04:56 to 06:45 UTC, 108 minutes, beside a copy of the lock.
It rebuilt the synthesized netlist, every DEF, the routed netlist, the scan
chains and the views byte for byte as in run 29's work tree, and a GDS that
differs only in its 378 date records. Both configurations ended in SIGNOFF
PASS with the release bars, and all 19 steps of ``make signoff`` passed::

    SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fme_160: 31 passed; not applicable: frozen, rebuilt, levels
    PASS: grade 137.5 full = 52.177 mW (target 52.3 mW)
    PASS: grade 160 full = 60.771 mW (target 60.9 mW)
    signoff: 19 passed, 0 failed

The lock check passed 3 of 3 items and the record check 22 of 22 in each
configuration. The power faults, the white-box fault and both gating faults
were seen to fail as they must. CI passed on commit 3c3dc47, which adds only
documents to 4d203f0, in 12 minutes 23 seconds on a clean clone with an empty
home folder (``ci: 14 passed, 0 failed``), while run 30 was running.

1 Sources
=========

Between da7fc0b and 4d203f0 the RTL changed in ``fme_satd.v``,
``fme_current_writer.v``, ``fme_compare.v``, ``fme_rate_cost.v`` and
``fme_result.v``, which add 47 clock gates, each for registers that had
reloaded an unchanged value (runs 27 and 29). The constraints did not change.
The bench, the model, the cases and the limits are locked and did not change
either, and the lock check passed in both record runs. The flow aims the clock
tree at 120 ps at the register clock pins (run 28), and its routed report
extracts and scales the wires as the sign-off does. Each sign-off
configuration has a goal that holds its power to release 2.0's figure. The
measures tried and dropped are given in the Tarporley-FME Specification,
section 15.3.

2 Power
=======

The power script's figures at 137.5 MHz are listed below by group, with the
register clock-pin power in brackets. They come from the routed netlist, the
sign-off's typical extraction and each workload's window of the locked
testbench.

==============  ===============  ==============  =============  =============  ==============  ==============
Group (mW)      Full,            Full,           Idle,          Idle,          1,120 cycles,   1,120 cycles,
                run 26           run 29          run 26         run 29         run 26          run 29
==============  ===============  ==============  =============  =============  ==============  ==============
Clock network   13.511           11.974          3.524          3.470          8.326           7.541
Sequential      29.263 [10.874]  26.400 [9.127]  1.064 [0.509]  1.022 [0.489]  15.258 [5.480]  13.746 [4.617]
Combinational   15.314           13.804          0.008          0.007          7.774           6.986
Standard cells  58.088           52.177          4.596          4.499          31.358          28.272
Of full load    100.0%           100.0%          7.9%           8.6%           54.0%           54.2%
SRAMs           13.033           13.033          0.001          0.001          4.015           4.015
==============  ===============  ==============  =============  =============  ==============  ==============

The same figures at 160 MHz, with the bench's ``clk`` at 6.24 ns, are listed
below.

==============  ===============  ===============  =============  =============  ==============  ==============
Group (mW)      Full,            Full,            Idle,          Idle,          1,120 cycles,   1,120 cycles,
                run 26           run 29           run 26         run 29         run 26          run 29
==============  ===============  ===============  =============  =============  ==============  ==============
Clock network   15.731           13.937           4.095          4.030          9.690           8.773
Sequential      34.088 [12.667]  30.753 [10.632]  1.236 [0.591]  1.187 [0.568]  17.774 [6.383]  16.012 [5.378]
Combinational   17.840           16.080           0.008          0.007          9.056           8.138
Standard cells  67.660           60.771           5.339          5.224          36.519          32.922
Of full load    100.0%           100.0%           7.9%           8.6%           54.0%           54.2%
SRAMs           15.161           15.161           0.001          0.001          4.671           4.671
==============  ===============  ===============  =============  =============  ==============  ==============

Full load meets its target of 52.3 mW at 137.5 MHz and 60.9 mW at 160 MHz,
5.911 and 6.889 mW (10.2%) under release 2.0. Idle rises from 7.9% to 8.6% of
full load and the 1,120-cycle run from 54.0% to 54.2%, against limits of 15%
and 58%. The figures by unit at 137.5 MHz are listed below. The ten SATD units
are given together, and the other units include the SRAM wrappers and the
port nets.

===============  ======  ======  ======  ======  =============  =============
Unit (mW)        Full,   Full,   Idle,   Idle,   1,120 cycles,  1,120 cycles,
                 run 26  run 29  run 26  run 29  run 26         run 29
===============  ======  ======  ======  ======  =============  =============
Clock network    13.511  11.974  3.524   3.470   8.326          7.541
SATD units, ten  20.247  16.920  0.130   0.130   10.033         8.379
``u_interp``     9.869   9.690   0.038   0.038   4.830          4.744
``u_win_rd``     3.031   3.158   0.097   0.097   1.596          1.638
``u_cand``       3.012   2.973   0.085   0.085   1.619          1.598
``u_win_wr``     2.550   2.620   0.139   0.139   1.555          1.596
``u_align``      1.572   1.208   0.006   0.006   0.859          0.626
``u_cur_wr``     1.391   0.998   0.000   0.000   0.782          0.554
``u_prd``        0.917   0.891   0.188   0.188   0.571          0.557
``u_seq``        0.610   0.597   0.205   0.205   0.388          0.382
``u_rate``       0.368   0.273   0.000   0.000   0.173          0.127
``u_res``        0.126   0.098   0.109   0.067   0.114          0.081
``u_cmp``        0.176   0.118   0.000   0.000   0.085          0.057
Other units      0.708   0.658   0.078   0.078   0.425          0.393
===============  ======  ======  ======  ======  =============  =============

The figures by unit at 160 MHz are listed below.

===============  ======  ======  ======  ======  =============  =============
Unit (mW)        Full,   Full,   Idle,   Idle,   1,120 cycles,  1,120 cycles,
                 run 26  run 29  run 26  run 29  run 26         run 29
===============  ======  ======  ======  ======  =============  =============
Clock network    15.731  13.937  4.095   4.030   9.690          8.773
SATD units, ten  23.588  19.712  0.150   0.140   11.687         9.759
``u_interp``     11.498  11.289  0.043   0.043   5.627          5.527
``u_win_rd``     3.531   3.680   0.112   0.113   1.859          1.908
``u_cand``       3.510   3.463   0.099   0.099   1.886          1.862
``u_win_wr``     2.970   3.051   0.161   0.161   1.811          1.860
``u_align``      1.831   1.407   0.007   0.007   1.001          0.730
``u_cur_wr``     1.620   1.163   0.000   0.000   0.911          0.645
``u_prd``        1.068   1.038   0.219   0.219   0.664          0.649
``u_seq``        0.711   0.696   0.239   0.239   0.452          0.444
``u_rate``       0.429   0.318   0.000   0.000   0.202          0.148
``u_res``        0.146   0.114   0.127   0.078   0.133          0.094
``u_cmp``        0.205   0.138   0.000   0.000   0.099          0.067
Other units      0.822   0.765   0.089   0.089   0.495          0.458
===============  ======  ======  ======  ======  =============  =============

The sign-off's own power averages its whole workload run, start-up included,
with the SRAMs. Its figures are listed below.

==============================  ==============  ==============  ==============  ==============
Figure                          ``fme``,        ``fme``,        ``fme_160``,    ``fme_160``,
                                run 26          run 29          run 26          run 29
==============================  ==============  ==============  ==============  ==============
Power, workload (mW)            65.194          59.900          75.921          69.753
Goal, at most (mW)              -               65.194          -               75.922
SRAMs (mW)                      12.377          12.376          14.411          14.410
SRAM share                      19.0%           20.7%           19.0%           20.7%
Workload energy (nJ)            2,808.9         2,580.8         2,808.6         2,580.4
==============================  ==============  ==============  ==============  ==============

3 Timing
========

The worst slack in each mode and corner is listed below from the sign-off's
reports. Hold does not depend on the period, and both grades give the same
hold figures.

=====================  ==========  ==========  ============  ============
Check (ns)             ``fme``,    ``fme``,    ``fme_160``,  ``fme_160``,
                       run 26      run 29      run 26        run 29
=====================  ==========  ==========  ============  ============
Setup, func, slow      +1.344      +1.541      +0.324        +0.521
Setup, func, typical   +2.449      +2.428      +1.429        +1.408
Setup, func, fast      +2.888      +2.880      +1.868        +1.860
Setup, shift, slow     +2.178      +2.919      +1.158        +1.899
Setup, shift, typical  +4.149      +4.573      +3.129        +3.553
Setup, shift, fast     +5.261      +5.462      +4.241        +4.442
Hold, func, slow       +0.241      +0.270      +0.241        +0.270
Hold, func, typical    +0.135      +0.139      +0.135        +0.139
Hold, func, fast       +0.050      +0.065      +0.050        +0.065
Hold, shift, slow      +0.200      +0.270      +0.200        +0.270
Hold, shift, typical   +0.118      +0.139      +0.118        +0.139
Hold, shift, fast      +0.050      +0.065      +0.050        +0.065
TNS, both modes        0           0           0             0
=====================  ==========  ==========  ============  ============

The worst hold slack at each SRAM input group in the func mode is listed
below, from ``make signoff-margins`` with each layout's sign-off parasitics.
No group is below release 2.0's worst of +0.255 ns at the slow corner and
+0.105 ns at the fast corner.

=====================  ===============  ============  ============  ============  ============
SRAM                   Pin group        Slow, run 26  Slow, run 29  Fast, run 26  Fast, run 29
=====================  ===============  ============  ============  ============  ============
``u_cur``              A_ADDR           +0.654        +0.874        +0.260        +0.310
``u_cur``              A_DIN            +0.644        +0.515        +0.232        +0.157
``u_cur``              A_MEN/WEN/REN    +0.974        +1.207        +0.332        +0.417
``u_cur``              B_ADDR           +0.559        +1.240        +0.176        +0.412
``u_cur``              B_MEN/WEN/REN    +1.015        +1.429        +0.344        +0.451
``u_win_c0_b0``        A_ADDR           +1.161        +0.860        +0.417        +0.315
``u_win_c0_b0``        A_DIN            +0.690        +0.582        +0.237        +0.186
``u_win_c0_b0``        A_MEN/WEN/REN    +1.292        +0.983        +0.448        +0.322
``u_win_c0_b1``        A_ADDR           +0.255        +0.450        +0.105        +0.135
``u_win_c0_b1``        A_DIN            +0.414        +0.508        +0.139        +0.171
``u_win_c0_b1``        A_MEN/WEN/REN    +0.762        +0.776        +0.228        +0.261
``u_win_c0_b2``        A_ADDR           +1.067        +0.784        +0.341        +0.270
``u_win_c0_b2``        A_DIN            +0.735        +0.441        +0.271        +0.182
``u_win_c0_b2``        A_MEN/WEN/REN    +1.457        +0.852        +0.448        +0.277
``u_win_c1_b0``        A_ADDR           +1.000        +1.002        +0.359        +0.362
``u_win_c1_b0``        A_DIN            +0.693        +0.582        +0.241        +0.186
``u_win_c1_b0``        A_MEN/WEN/REN    +1.208        +0.886        +0.424        +0.291
``u_win_c1_b1``        A_ADDR           +0.268        +0.728        +0.113        +0.247
``u_win_c1_b1``        A_DIN            +0.401        +0.550        +0.139        +0.184
``u_win_c1_b1``        A_MEN/WEN/REN    +0.778        +1.373        +0.234        +0.500
``u_win_c1_b2``        A_ADDR           +0.993        +0.686        +0.317        +0.257
``u_win_c1_b2``        A_DIN            +0.733        +0.453        +0.269        +0.209
``u_win_c1_b2``        A_MEN/WEN/REN    +1.466        +1.121        +0.460        +0.405
=====================  ===============  ============  ============  ============  ============

The least slack is now +0.441 ns at the slow corner (``A_DIN`` of
``u_win_c0_b2``) and +0.135 ns at the fast corner (``A_ADDR`` of
``u_win_c0_b1``).

The worst slack of each port group and the clock arrival of the port
registers are listed below from the margins report, with the limits of the
Tarporley-FME Specification, section 14.4, as the margins report holds them.
Offsets are from the mean arrival at the registers.

===================================  ==========  ==========  ============  ============  ===================
Figure                               ``fme``,    ``fme``,    ``fme_160``,  ``fme_160``,  Limit
                                     run 26      run 29      run 26        run 29
===================================  ==========  ==========  ============  ============  ===================
West inputs, setup, slow (ns)        +1.896      +1.808      +0.876        +0.788        above 0
West ready outputs, setup, slow      +3.095      +2.998      +2.075        +1.978        above 0
East ready inputs, setup, slow       +1.682      +1.634      +0.662        +0.614        above 0
East outputs, setup, slow            +2.203      +2.273      +1.183        +1.253        above 0
West inputs, hold, fast              +0.151      +0.190      +0.151        +0.190        above 0
West ready outputs, hold, fast       +0.225      +0.234      +0.225        +0.234        above 0
East ready inputs, hold, fast        +0.302      +0.366      +0.302        +0.366        above 0
East outputs, hold, fast             +0.213      +0.138      +0.213        +0.138        above 0
Mean arrival, slow (ns)              2.053       1.747       2.053         1.747         3.37 at most
Port registers, slow (ns)            -0.097 to   -0.140 to   -0.097 to     -0.140 to     -0.17 to +0.43
                                     +0.019      +0.075      +0.019        +0.075
Port registers, fast (ns)            -0.050 to   -0.090 to   -0.050 to     -0.090 to     -0.18 to +0.19
                                     +0.045      +0.051      +0.045        +0.051
Earliest gate on a port path,        1.008       0.868       1.008         0.868         0.46 at least
slow, early clock (ns)
===================================  ==========  ==========  ============  ============  ===================

The clock of the tree is listed below. The insertion is the sign-off's mean
arrival at the registers, and the skew and slew are the sign-off's.

================================  ================  ================
Clock                             Run 26            Run 29
================================  ================  ================
Insertion, slow (ns)              2.054             1.747
Insertion, typical (ns)           1.314             1.126
Insertion, fast (ns)              0.890             0.772
Skew, sign-off (ns)               0.925             0.839
Worst clock slew, typical (ps)    113               96
Tree buffers                      1,881             1,976
``buf_4``, ``buf_8``, ``buf_16``  1,132, 550, 199   1,372, 376, 228
Buffers above the gates           159               145
Clock gates                       132               179
================================  ================  ================

4 Layout and checks
===================

The remaining figures are listed below. Figures that do not depend on the
grade are given once.

==============================  ======================  ======================
Figure                          Release 2.0, run 26     Release 2.1, run 29
==============================  ======================  ======================
Static IR drop, VDD, 137.5 MHz  0.070%                  0.098%
Static IR drop, VSS, 137.5 MHz  0.110%                  0.066%
Static IR drop, VDD, 160 MHz    0.082%                  0.114%
Static IR drop, VSS, 160 MHz    0.128%                  0.076%
Utilization, floorplan          53.0%                   51.8%
Utilization, sign-off           55.92%                  54.62%
Cells, synthesis                59,282 (61,445 with     54,481 (55,960 with
                                buffers and ties)       buffers and ties)
Placed cells                    73,372                  67,602
Cell area                       1,261,826 µm²           1,217,194 µm²
Wire length                     3.943 m                 3.581 m
Flip-flops                      10,148                  10,153
Ungated registers               179 (1.76%)             172 (1.69%)
Chains on clk                   972 or 973              972 or 973
Chain on ring_clk               424                     424
Scan flush                      2011 shift edges, pass  2011 shift edges, pass
Partition loop                  12 cycles               12 cycles
Cycles a macroblock             536                     536
==============================  ======================  ======================

The IR drop was computed at the sign-off's workload power of each grade and
stays far under the limit of 2% on each rail. The worst ``VDD`` drop now lies
at the clock buffer ``clkbuf_0__000548_``, and the worst ``VSS`` drop fell
with the power. The cell count stays 6,040 cells under the ceiling of 62,000.
The outline, keep-out and pins are those of release 2.0, and the floorplan
check passed 20 of 20 items on run 29's layout.

5 Not checked
=============

The figures above are those of run 29's work tree, which run 30 rebuilds.
The delay cells on the SRAM input paths fell from 392 in run 26 to 235 in run
29, because the layout was built anew and hold repair on its tree inserted
fewer (run 29's record). No step removed any, and every SRAM input group keeps
its hold above release 2.0's worst at both corners, but the count itself is
not held. The flow's routed timing reads up
to 0.149 ns lower than the sign-off on 37 pairs of endpoints, all on the safe
side, and the comparison step fails on them as written.
