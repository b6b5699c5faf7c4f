==========================================
Run 28: clock tree aimed at 120 ps
==========================================

Run 28 rebuilt run 27's layout from its placement on with the clock tree
aimed at 120 ps at the register clock pins (commit b62a974). Its routed
report extracts and times the layout as the sign-off does (commit 33e2c6a).
The RTL and synthesis are those of run 27. The power script was run on the
routed netlist at both grades, and the sign-off's timing checks alone at
160 MHz (``fme_160``).

1 Cause and fix
===============

Run 27's tree drove many leaves with ``buf_8`` and ``buf_16`` (Run 27,
section 3), and its clock network took 13.618 mW at 137.5 MHz and full load.
Left to itself the tree builder aims at 84 ps at the register clock pins. Tree
changes were first tried on release 2.0's placement and then on run 27's, and
each was judged at the tree stage with placement parasitics, run 27's
full-load trace and ``power_estimate.tcl`` at 137.5 MHz. That estimate reads
the sequential group lower than the power script, so only its differences
count. The trials on run 27's placement are listed below against run 27's own
tree (clock network 14.066 mW, standard cells 46.199 mW).

=====  ========================================  =========  =========  ==========  ============
Trial  Change                                    Clock      Standard   Setup,      Result
                                                 network    cells      tree stage
                                                 (mW)       (mW)       (ns)
=====  ========================================  =========  =========  ==========  ============
X1     aim of 120 ps                             12.489     44.652     +0.205      adopted
X2     aim of 150 ps                             12.473     44.766     -0.215      fails setup
X3     X1 with a skew bound of 0.25 ns           12.406     44.677     +0.204      no gain
X4     X1 with sink clusters of 60 µm at most    14.058     46.406     -0.935      fails setup
X5     X1 with ``buf_4`` as cluster buffer       12.484     44.791     +0.103      no gain
X6     X1 without ``buf_16``                     12.008     44.263     -0.437      fails setup
X7     aim of 130 ps                             12.158     44.649     -0.424      fails setup
=====  ========================================  =========  =========  ==========  ============

X1 saves 1.547 mW. X6 saves 0.389 mW more but fails at an SRAM read capture
(``u_win_c0_b1`` into ``u_win_rd.g_capture[1].data[55]``), and X7 saves as
much as X1 with 0.424 ns of negative slack. On release 2.0's placement the
aim of 120 ps saved 0.646 mW at placement and 0.675 mW on global routes. The
other trials there are listed below.

============================================  ================  ==============
Change on release 2.0's placement             Power             Setup (ns)
============================================  ================  ==============
``buf_2`` leaves                              -                 -1.459
Gates at their group's centroid               +0.65 mW          -
Aim of 200 ps                                 -1.22 mW          -0.354
Aim of 150 ps                                 -0.76 mW          -0.120
``buf_2`` in the buffer list                  +0.17 mW          -
No non-default rule on clock wires            no change         -
Data slew limit of 0.8 ns                     +0.43 mW          -
Data slew limit of 1.4 ns, global routes      -0.078 mW         -
Clock trunks on Metal4 and Metal5, tree       +0.38 mW          -
Clock trunks on Metal4 and Metal5, routing    -0.08 mW          -
Power recovery, floor 0.20 ns                 no cell resized   -
============================================  ================  ==============

With ``buf_2`` leaves the SRAM clocks sat on weak leaves. Placement priced by
power with the full-load trace, started from run 28's floorplan with the aim
of 120 ps, was tried twice against X1. With the registers also lined up by
clock, standard cells rose by 0.31 mW (combinational +0.40, clock network
-0.11 mW) at +0.008 ns. Without that, they fell by 0.04 mW at -0.187 ns. Both
were dropped.

2 Timing
========

The flow's figures are listed below. The routed figures of run 28 come from
the new routed report, which reads the router's parasitics scaled as the
sign-off scales its own.

===============================  ============  ============
Flow figure                      Run 27        Run 28
===============================  ============  ============
Setup, slow, tree stage (ns)     +0.318        +0.205
Clock skew, slow, tree stage     0.822         1.023
Setup, slow, global route (ns)   -0.115        -0.160
Setup, slow, repaired (ns)       +0.325        +0.291
Setup, slow, routed (ns)         +0.497        +0.443
Setup, fast, routed (ns)         +1.832        +1.859
Hold, slow, routed (ns)          +0.234        +0.290
Hold, fast, routed (ns)          +0.076        +0.081
Hold, shift, fast, routed (ns)   +0.060        +0.080
Clock latency, slow (ns)         1.695         1.737
Clock skew, slow (ns)            0.718         0.801
Clock latency, fast (ns)         0.681         0.700
Clock skew, fast (ns)            0.269         0.322
Cell area (µm²)                  1,215,093     1,209,203
Utilization, routed              55.14%        54.96%
===============================  ============  ============

The sign-off's timing checks of ``fme_160`` passed (8 checks):

.. code-block:: text

   figures: period_ns=6.25 setup_slack_ns=0.50777 hold_slack_ns=0.077381 ...
   SIGNOFF PARTIAL fme_160 (not signed off): 8 passed; not run: lock, design, ...

The worst slack in each mode and corner is listed below (ns), from the
endpoint tables of the sign-off's timing runs at 6.25 ns.

=====================  ==========  ==========  ==========
Check                  Run 26      Run 27      Run 28
=====================  ==========  ==========  ==========
Setup, func, slow      +0.324      +0.478      +0.508
Setup, func, typical   +1.429      +1.342      +1.427
Setup, func, fast      +1.868      +1.827      +1.866
Setup, shift, slow     +1.158      +0.930      +2.077
Setup, shift, typical  +3.129      +2.963      +3.678
Setup, shift, fast     +4.241      +4.064      +4.563
Hold, func, slow       +0.241      +0.256      +0.290
Hold, func, typical    +0.135      +0.156      +0.158
Hold, func, fast       +0.050      +0.083      +0.077
Hold, shift, slow      +0.200      +0.256      +0.290
Hold, shift, typical   +0.118      +0.145      +0.158
Hold, shift, fast      +0.050      +0.057      +0.077
=====================  ==========  ==========  ==========

The worst setup path now runs from ``u_pred.pred_mv[12]`` to
``u_cand.search_register[71]``. The flow read 0.065 ns less than the
sign-off, on the same side as on release 2.0's layout, where the router's
extraction gives 3.2% more capacitance (Tarporley-FME Specification,
section 15.4). The worst hold slack of the SRAM input groups and the worst
slack of each port group are listed below, from the same tables, grouped as
the margins report groups them.

===================================  ==========  ==========  ==========
Figure (ns)                          Run 26      Run 28      Limit
===================================  ==========  ==========  ==========
SRAM input hold, slow, worst group   +0.255      +0.346      +0.255
SRAM input hold, fast, worst group   +0.105      +0.116      +0.105
West inputs, setup, slow             +0.875      +0.880      above 0
West ready outputs, setup, slow      +2.076      +2.094      above 0
East ready inputs, setup, slow       +0.661      +0.642      above 0
East outputs, setup, slow            +1.184      +1.135      above 0
===================================  ==========  ==========  ==========

The worst SRAM input group is ``A_DIN`` of ``u_win_c1_b2`` at both corners.

3 Power
=======

The power script's figures at both grades are listed below, with the
register clock-pin power in brackets (mW).

==========================  ================  ================  ================  ================
Figure                      137.5 MHz,        137.5 MHz,        160 MHz,          160 MHz,
                            run 27            run 28            run 27            run 28
==========================  ================  ================  ================  ================
Clock network, full         13.618            11.997            15.853            13.964
Sequential, full            26.808 [9.290]    26.755 [9.268]    31.229 [10.822]   31.167 [10.797]
Combinational, full         13.466            13.694            15.688            15.952
Full load                   53.893            52.446            62.770            61.084
Idle                        4.858 (9.0%)      4.398 (8.4%)      5.643 (9.0%)      5.106 (8.4%)
1,120-cycle run             29.286 (54.3%)    28.355 (54.1%)    34.104 (54.3%)    33.018 (54.1%)
==========================  ================  ================  ================  ================

The clock network fell by 1.621 mW at 137.5 MHz against 1.547 mW expected
from X1, and the combinational group rose by 0.228 mW. Full load is 1.447 mW
under run 27 and 5.642 mW (9.7%) under run 26 at 137.5 MHz, and 6.576 mW
(9.7%) under run 26 at 160 MHz. It misses the target by 0.146 mW and
0.184 mW:

.. code-block:: text

   FAIL: grade 137.5 full = 52.446 mW (target 52.3 mW)
   PASS: grade 137.5 idle / full = 8.4% (limit 15%)
   PASS: grade 137.5 1080p15 / full = 54.1% (limit 58%)
   FAIL: grade 160 full = 61.084 mW (target 60.9 mW)
   PASS: grade 160 idle / full = 8.4% (limit 15%)
   PASS: grade 160 1080p15 / full = 54.1% (limit 58%)

Idle power fell below run 26's (4.398 against 4.596 mW), since the clock
network at idle fell from 3.787 to 3.326 mW.

4 Not checked
=============

The sign-off ran its timing checks only, at 160 MHz only. The margins report
was not run, so the clock arrival of the port registers and of the clock gates
on port paths was not measured, and the port-register window was not derived
again. The agreement of the flow's routed figures with the sign-off's was not
run on this layout. The scan flush, IR drop, the gating check and the
testbench on the routed netlist were not run. The picture and the clock report
were not recorded here.
