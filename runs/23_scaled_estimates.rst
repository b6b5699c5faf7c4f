=====================================================
Run 23: scaled wire estimates, guard band, search_row
=====================================================

The layout was built again at 6.25 ns with the changes that run 22 called for.
Its flow is that of commit a33aa97 without the SRAM hold uncertainty lines of
``flow/setup.tcl``. That working tree was never committed on its own. Its
layout scripts, constraints and RTL differ from a33aa97 only in those lines,
and its views script and make files differ in steps that the layout does not
use. The changes against run 22 are listed below.

=====================================  ==============  ==============
Setting                                Run 22          Run 23
=====================================  ==============  ==============
Wire capacitance, slow / fast          nominal         1.12 / 0.88
estimates
Setup guard band, tree and routing     none            0.15 ns
repair
Slew margin of limit repair            none            20%
Clock of each SATD ``search_row``      free tree       net of the
                                                       unit's gate
=====================================  ==============  ==============

The synthesized netlist is that of run 22. The flow from the clock tree stage
to GDS took 4 minutes 14 s at four threads, after floorplan, scan and
placement had been run in the same build folder. Their outputs equal those of
run 24 byte for byte. The layout was timed with
``signoff run signoff/NAME.toml --only timing`` in both configurations and
with ``make signoff-margins-fme_160``.

1 Result
========

Setup rose to +0.311 ns at 160 MHz and the electrical check passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 380 s
   figures: period_ns=6.25 setup_slack_ns=0.31079 hold_slack_ns=0.051968 timed_endpoints=43696 ...

The aligner class is the worst at +0.311 ns, and no ``row_pairs`` endpoint has
its worst path from ``search_row`` any more. Hold fell to +0.052 ns at the
fast corner and +0.054 ns at the slow corner, both at the data inputs of the
two b1 window SRAMs, from the window writer's bank 1 registers. Three columns
of the sign-off's endpoint table of ``func`` at the fast corner give:

.. code-block:: text

   hold  0.051968  u_win_c0_b1.u_macro/A_DIN[31]  u_win_wr.g_bank[1].data[31]$_DFF_P_/Q
   hold  0.052113  u_win_c1_b1.u_macro/A_DIN[31]  u_win_wr.g_bank[1].data[31]$_DFF_P_/Q

The flow's worst hold after repair on global routes was +0.096 ns, against its
margin of 0.1 ns, and the sign-off's is 0.044 ns lower. In runs 09 and 20 the
fall from the flow's figure to the sign-off's had been 0.031 and 0.018 ns, at
SRAM inputs too (Tarporley-FME Specification, section 14.5). The tree stage's
log puts the clocks of the two b1 macros 0.668 and 0.661 ns ahead of the
register mean, the least of the window SRAMs (0.661 to 0.794 ns), where run 22
had 0.714 and 0.713 ns.

The hold check passed, but with half of the margin that repair had aimed for.
The flow therefore times the SRAM clock pins with 0.05 ns more hold
uncertainty than the constraints give, so that repair keeps that much more in
hand there. That change completes commit a33aa97 and was built in run 24.

The sign-off's clock skew rose from 0.250 to 0.905 ns. The ten ``search_row``
registers now arrive at 1.13 to 1.24 ns at the slow corner, ahead of every
other register, whose earliest arrives at 1.765 ns. The clocks check passed
with it.

2 Figures against run 22
========================

The sign-off's worst slack in each mode and corner is listed below (ns).

=====================  ==========  ==========  ==========  ==========
Check                  160 MHz,    160 MHz,    137.5 MHz,  137.5 MHz,
                       run 22      run 23      run 22      run 23
=====================  ==========  ==========  ==========  ==========
Setup, func, slow      +0.079      +0.311      +1.099      +1.331
Setup, func, typical   +1.267      +1.462      +2.287      +2.482
Setup, func, fast      +1.735      +1.898      +2.755      +2.918
Setup, shift, slow     +2.326      +1.514      +3.346      +2.534
Setup, shift, typical  +3.794      +3.326      +4.814      +4.346
Setup, shift, fast     +4.594      +4.356      +5.614      +5.376
Hold, func, slow       +0.278      +0.054      +0.278      +0.054
Hold, func, typical    +0.164      +0.067      +0.164      +0.067
Hold, func, fast       +0.082      +0.052      +0.082      +0.052
Hold, shift, slow      +0.278      +0.054      +0.278      +0.054
Hold, shift, typical   +0.164      +0.067      +0.164      +0.067
Hold, shift, fast      +0.082      +0.052      +0.082      +0.052
=====================  ==========  ==========  ==========  ==========

The worst setup in ``shift`` is the recovery check from ``rst_n``
(``u_prd.count[0]``), which is bounded by the core period at both grades.

The flow's own figures are listed below (``6_route_summary.txt``).

===============================  ============  ============
Flow figure                      Run 22        Run 23
===============================  ============  ============
Setup, slow, global routes (ns)  +0.205        -0.103
Setup, slow, repaired (ns)       +0.389        +0.190
Setup, slow, routed (ns)         +0.354        +0.459
Hold, global routes (ns)         +0.018        -0.109
Hold, repaired (ns)              +0.100        +0.096
Hold, slow / fast, routed (ns)   +0.274 /      -0.021 /
                                 +0.088        +0.023
Clock latency, slow (ns)         1.725         1.862
Utilization, routed              56.63%        56.56%
Cell area (µm²)                  1,265,620     1,263,276
Tracks over capacity             495           246
Router violations                0             0
===============================  ============  ============

The figures on global routes and after their repair use the scaled
estimates, and the routed figures the flow's own extraction at nominal
capacitance. The routed setup is 0.148 ns above the sign-off's, and the
repaired setup 0.121 ns below it.

3 Classes at 6.25 ns
====================

The endpoints of ``func`` at the slow corner are grouped below as in run 22,
from the sign-off's endpoint table, with the count of endpoints under 0.6 ns.

=========================================  ==========  ==========  ========  =========
Class (end register from start register)   Worst,      Worst,      Under     Endpoints
                                           run 22      run 23      0.6 ns
=========================================  ==========  ==========  ========  =========
SATD ``row_pairs`` from ``search_row``     +0.470      none        0         0
SATD ``row_pairs`` from                    +0.780      +0.759      0         33
``u_cand.predicted_register``
SATD ``block_sum`` from ``accumulator``    +0.291      +0.700      0         138
``u_cand.search_register`` from            +1.648      +0.854      0         72
``search_enable``
``u_cand`` rows from                       +0.386      +0.313      4         153
``u_interp.sample_tag``
``u_pred.left_top`` from                   +0.538      +1.142      0         19
``u_mode.md_mode``
``u_align.align_pixels`` from              +0.079      +0.311      4         87
``u_win_rd``
SATD ``row_pairs`` from                    +0.459      +0.716      0         121
``u_cur_wr.cur_row_a/b``
SATD ``row_pairs`` from                    +0.710      +0.619      0         184
``u_cand.search_register``
Interpolator ``line_0`` from               +0.454      +0.436      3         55
``horizontal_enable``
``u_mode``, ``u_seq`` from                 +0.413      +0.747      0         15
``u_ring.mask``
SRAM read captures                         +0.537      +0.519      3         416
West inputs                                +0.711      +0.897      0         588
West ready outputs                         +2.117      +2.193      0         3
East ready inputs                          +0.435      +0.682      0         18
East outputs                               +1.033      +1.165      0         98
Other endpoints                            +0.501      +0.620      0         19,017
=========================================  ==========  ==========  ========  =========

The candidate rows and the aligner are the worst classes, with four endpoints
each under 0.6 ns. The ``row_pairs`` endpoints now have their worst paths from
the search and current rows, not from ``search_row``.

4 Port groups and port registers
================================

The worst slack of each port group in ``func`` is listed below, from
``make signoff-margins-fme_160`` with the locked budgets (ns). These
sessions agree with the sign-off's own table, from which the class table
takes its port rows, to within 1 ps.

====================  ============  ===========  ===========
Port group            Setup, slow   Hold, slow   Hold, fast
====================  ============  ===========  ===========
West inputs           +0.897        +0.407       +0.161
West ready outputs    +2.193        +0.587       +0.227
East ready inputs     +0.682        +0.634       +0.286
East outputs          +1.164        +0.495       +0.178
====================  ============  ===========  ===========

The clock arrival of the port registers is listed below against the window
of the Tarporley-FME Specification, section 14.4, as offsets from the mean
arrival at every register.

=======  ==========  ===========  ===========  ===============  ======
Corner   Mean (ns)   Earliest     Latest       Window           Result
                     offset (ns)  offset (ns)  (ns)
=======  ==========  ===========  ===========  ===============  ======
slow     1.878       -0.080       +0.062       -0.17 to +0.43   pass
fast     0.814       -0.037       +0.036       -0.18 to +0.19   pass
=======  ==========  ===========  ===========  ===============  ======

5 SRAM read paths
=================

The worst read path of each SRAM at the slow corner is listed below, from the
margins report, as in run 22.

====================  ======  ========  ===========  =============  ======
SRAM                  Slack   Access    Macro clock  Capture clock  Tap
                      (ns)    (ns)      (ns)         (ns)           (ns)
====================  ======  ========  ===========  =============  ======
``u_cur`` (port B)    +0.518  5.591     1.179        1.881          +0.702
``u_win_c0_b0``       +0.707  5.480     1.174        1.831          +0.657
``u_win_c0_b1``       +0.691  5.458     1.285        1.962          +0.677
``u_win_c0_b2``       +0.633  5.467     1.230        1.970          +0.741
``u_win_c1_b0``       +0.738  5.480     1.173        1.848          +0.675
``u_win_c1_b1``       +0.738  5.460     1.285        1.935          +0.651
``u_win_c1_b2``       +0.581  5.493     1.232        2.002          +0.769
====================  ======  ========  ===========  =============  ======

The current SRAM has the worst read path. Its tap fell from 0.725 to
0.702 ns, and its slack from +0.591 to +0.518 ns.

6 Not checked
=============

Only the sign-off's timing checks were run. Power, IR drop, DRC, LVS, the
testbench on the netlist and equivalence were not run on this layout, and
neither were the project's own steps other than the margins.
