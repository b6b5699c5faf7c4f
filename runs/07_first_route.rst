======================================
Run 07: first clock tree and routing
======================================

The placed block of run 05 was taken through the clock tree, global and
detailed routing, fill and the GDS merge, and a partial sign-off run was made
on it (slack, electrical, clocks, routing and antenna).

Clock tree
==========

The draft tree clocked the SRAMs level with the registers, and hold into their
inputs was -0.57 ns (``u_win_c1_b2`` ``A_DIN[11]``), as finding R5 of the
review predicts. Each SRAM clock pin now hangs on an earlier net of the tree
that still drives fewer than eight pins, so the macros are clocked 0.45 to
0.75 ns ahead of the registers' mean at the slow corner and 0.08 to 0.28 ns at
the fast corner. That took the hold buffers from 615 to 547. The tree builder
first spent skew on slack (arrivals spread over 813 ps, 1.01 to 1.83 ns). Its
own skew bound of 0.15 ns brought the spread back to 169 ps. The 131 clock
gates stay single at the roots of their groups.

Figures
=======

Setup is at the slow corner and hold at both corners, all in the functional
mode, from the flow's own timing (extracted parasitics after routing).

=====================  ===============  ===============
Figure                 After the tree   Routed
=====================  ===============  ===============
Setup slack (ns)       +0.737           +0.826
Hold slow / fast (ns)  +0.107 / +0.100  +0.112 / +0.085
Skew slow / fast (ns)  0.279 / 0.230    0.267 / 0.089
Insertion slow / fast  2.016 / 0.872    1.813 / 0.723
Cell area (µm²)        1,245,426        1,250,024
Utilization            55.8%            55.9%
=====================  ===============  ===============

Global routing left 386 tracks over the adjusted capacity on 212 gcell edges,
each with free tracks beside it, the tightest at 115% near (921, 763) µm.
Antenna repair added 2 diodes for 58 nets, and the detailed router cured the
rest. The router ended with 0 violations from 30,944 at its first iteration,
and the fill uses plain fill cells only. The merged GDS carries 300,917 Via1,
258,340 Via2, 80,948 Via3 and 223,270 Via4 shapes in the design's own wiring.

Partial sign-off
================

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 148 s
   FAIL  electrical   16 of 19 items passed, 637 s
         fail slew/func/slow_1p08V_125C: 8 pins over; worst
         u_win_wr.g_bank[0].data[35]$_DFF_P_/RESET_B 2.695 ns (at most 2.507)
         fail port_buffers: 169 ports meet logic with no buffer or pad between
   FAIL  slack        38 of 39 items passed, 638 s
         fail hold/shift/fast_1p32V_m40C: -0.017339 ns (at least 0),
         win_data[3] to u_win_wr.slot_data_1[3]$_DFF_P_/D; 6 of 20487 endpoints miss

The slew misses are the reset pins of registers that have no reset in the RTL,
which synthesis ties through a tie cell whose net grew long, and no design
repair ran after the tree. The ports have no buffers because no stage inserts
them. The hold miss is in the shift mode only, where the inputs' minimum delay
is 0 ns against 0.1 ns in the functional mode, in which the flow repaired hold.
The sign-off's own router check also reported about 450 spacing and 42 width
markers on Metal1 and Metal2, where the router's final check had found none.
These are the work of the next run.
