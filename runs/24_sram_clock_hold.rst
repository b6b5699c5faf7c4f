===========================================
Run 24: hold uncertainty at the SRAM clocks
===========================================

The layout was built with the flow of commit a33aa97. Against run 23's flow,
it times the SRAM clock pins with 0.1 ns of hold uncertainty in place of the
constraints' 0.05 ns, in the flow alone and in both modes. The sign-off keeps
0.05 ns everywhere. The layout scripts, constraints and RTL equal those of
a33aa97, and the views script and make files differ from it in steps that the
layout does not use. The synthesized netlist is that of run 22, and the flow
from the floorplan to GDS took 5 minutes 1 s at four threads. The layout was
timed with ``signoff run signoff/fme_160.toml --only timing`` and with
``make signoff-margins-fme_160``. The ``fme`` configuration was not run.

1 Result
========

Hold at the window SRAM data inputs rose from +0.052 to +0.106 ns at the
fast corner and from +0.054 to +0.203 ns at the slow corner. The floorplan,
scan and placement equal those of run 23 byte for byte, and the tree stage's
log gives the same SRAM taps and ``search_row`` moves, so the difference comes
from repair. The worst hold of the block is now elsewhere:

.. code-block:: text

   figures: period_ns=6.25 setup_slack_ns=0.24739 hold_slack_ns=0.063736 timed_endpoints=43696 ...

The sign-off's endpoint tables give the worst hold of each mode at the fast
corner, shown here with the mode and three of their columns:

.. code-block:: text

   func   hold  0.086984  u_res.u_port.out_data[63]$_DFF_P_/SCD  u_res.u_port.skid_data[62]$_DFF_P_/Q
   shift  hold  0.063736  u_pred.pick_c[4]$_DFF_PN0_/SCD         scan_in[2]
   shift  hold  0.065725  u_desc.next_above[42]$_DFF_P_/D        desc_data[58]

In ``shift`` the worst hold paths come from the ports (scan inputs and the
descriptor and window data), whose minimum input delay is 0 in that mode
against 0.1 ns in ``func``. Setup fell from +0.311 to +0.247 ns, on the
aligner. The flow's own routed figure was +0.506 ns on ``u_cur``'s read path,
and its figure for the aligner's worst endpoint (``u_align.align_pixels[3]``)
was +0.573 ns, against the sign-off's +0.247 ns. The scaled estimates serve
repair, but the flow's report after routing still rests on its own extraction
at nominal capacitance. The electrical check passed.

This flow was taken as that of release 2.0, with the port buffers of run 25
added.

2 Figures against run 23
========================

The sign-off's worst slack in each mode and corner at 160 MHz is listed
below (ns).

=====================  ==========  ==========
Check                  Run 23      Run 24
=====================  ==========  ==========
Setup, func, slow      +0.311      +0.247
Setup, func, typical   +1.462      +1.452
Setup, func, fast      +1.898      +1.879
Setup, shift, slow     +1.514      +1.669
Setup, shift, typical  +3.326      +3.443
Setup, shift, fast     +4.356      +4.425
Hold, func, slow       +0.054      +0.203
Hold, func, typical    +0.067      +0.152
Hold, func, fast       +0.052      +0.087
Hold, shift, slow      +0.054      +0.203
Hold, shift, typical   +0.067      +0.126
Hold, shift, fast      +0.052      +0.064
=====================  ==========  ==========

The flow's own figures are listed below (``6_route_summary.txt``). The hold
figures of run 24 carry the added uncertainty at the SRAM clock pins.

===============================  ============  ============
Flow figure                      Run 23        Run 24
===============================  ============  ============
Setup, slow, global routes (ns)  -0.103        -0.145
Setup, slow, repaired (ns)       +0.190        +0.296
Setup, slow, routed (ns)         +0.459        +0.506
Hold, global routes (ns)         -0.109        -0.049
Hold, repaired (ns)              +0.096        +0.100
Hold, slow / fast, routed (ns)   -0.021 /      +0.075 /
                                 +0.023        +0.029
Clock latency, slow (ns)         1.862         1.863
Utilization, routed              56.56%        57.10%
Cell area (µm²)                  1,263,276     1,281,877
Hold cells                       757           813
Tracks over capacity             246           199
Router violations                0             0
===============================  ============  ============

The hold cells are counted by their names in ``final.v``.

3 Classes at 6.25 ns
====================

The endpoints of ``func`` at the slow corner are grouped below as in run 22,
from the sign-off's endpoint table, with the count of endpoints under 0.6 ns.

=========================================  ==========  ==========  ========  =========
Class (end register from start register)   Worst,      Worst,      Under     Endpoints
                                           run 23      run 24      0.6 ns
=========================================  ==========  ==========  ========  =========
SATD ``row_pairs`` from ``search_row``     none        none        0         0
SATD ``row_pairs`` from                    +0.759      +0.928      0         33
``u_cand.predicted_register``
SATD ``block_sum`` from ``accumulator``    +0.700      +0.815      0         139
``u_cand.search_register`` from            +0.854      +1.317      0         96
``search_enable``
``u_cand`` rows from                       +0.313      +0.691      0         160
``u_interp.sample_tag``
``u_pred.left_top`` from                   +1.142      +0.833      0         18
``u_mode.md_mode``
``u_align.align_pixels`` from              +0.311      +0.247      4         87
``u_win_rd``
SATD ``row_pairs`` from                    +0.716      +0.850      0         133
``u_cur_wr.cur_row_a/b``
SATD ``row_pairs`` from                    +0.619      +0.764      0         172
``u_cand.search_register``
Interpolator ``line_0`` from               +0.436      +0.545      1         71
``horizontal_enable``
``u_mode``, ``u_seq`` from                 +0.747      +0.738      0         54
``u_ring.mask``
SRAM read captures                         +0.519      +0.503      4         416
West inputs                                +0.897      +0.921      0         588
West ready outputs                         +2.193      +2.195      0         3
East ready inputs                          +0.682      +0.677      0         18
East outputs                               +1.165      +1.183      0         98
Other endpoints                            +0.620      +0.810      0         18,931
=========================================  ==========  ==========  ========  =========

Nine endpoints are under 0.6 ns: four in the aligner, four SRAM read captures
and one interpolator row.

4 Port groups and port registers
================================

The worst slack of each port group in ``func`` is listed below, from
``make signoff-margins-fme_160`` with the locked budgets (ns). These
sessions agree with the sign-off's own table, from which the class table
takes its port rows, to within 1 ps.

====================  ============  ===========  ===========
Port group            Setup, slow   Hold, slow   Hold, fast
====================  ============  ===========  ===========
West inputs           +0.921        +0.377       +0.166
West ready outputs    +2.194        +0.561       +0.212
East ready inputs     +0.677        +0.704       +0.311
East outputs          +1.182        +0.493       +0.176
====================  ============  ===========  ===========

The clock arrival of the port registers is listed below against the window
of the Tarporley-FME Specification, section 14.4, as offsets from the mean
arrival at every register.

=======  ==========  ===========  ===========  ===============  ======
Corner   Mean (ns)   Earliest     Latest       Window           Result
                     offset (ns)  offset (ns)  (ns)
=======  ==========  ===========  ===========  ===============  ======
slow     1.879       -0.092       +0.059       -0.17 to +0.43   pass
fast     0.816       -0.037       +0.031       -0.18 to +0.19   pass
=======  ==========  ===========  ===========  ===============  ======

5 SRAM read paths
=================

The worst read path of each SRAM at the slow corner is listed below, from the
margins report.

====================  ======  ========  ===========  =============  ======
SRAM                  Slack   Access    Macro clock  Capture clock  Tap
                      (ns)    (ns)      (ns)         (ns)           (ns)
====================  ======  ========  ===========  =============  ======
``u_cur`` (port B)    +0.503  5.583     1.170        1.889          +0.719
``u_win_c0_b0``       +0.703  5.480     1.166        1.827          +0.661
``u_win_c0_b1``       +0.694  5.457     1.277        1.954          +0.677
``u_win_c0_b2``       +0.665  5.470     1.252        2.004          +0.751
``u_win_c1_b0``       +0.740  5.479     1.164        1.840          +0.676
``u_win_c1_b1``       +0.733  5.460     1.277        1.935          +0.658
``u_win_c1_b2``       +0.686  5.487     1.228        2.053          +0.825
====================  ======  ========  ===========  =============  ======

The taps equal run 23's to within 0.06 ns, since the tree is the same.

6 Not checked
=============

Only the sign-off's timing checks at 160 MHz were run. The ``fme``
configuration, power, IR drop, DRC, LVS, the testbench on the netlist and
equivalence were not run on this layout, and neither were the project's own
steps other than the margins. The clock tree was not compared net by net
with run 23's, beyond the tree stage's log, whose SRAM taps and
``search_row`` moves are identical.
