===============================================
Run 22: first layout at 6.25 ns, flow unchanged
===============================================

The block was synthesized and laid out for the 160 MHz grade for the first
time, with the flow of commit 40ba546. That is release 1.2's flow with the
constraints at ``FME_GRADE`` 160. Synthesis and every repair therefore worked
at 6.25 ns, and nothing else was changed. The flow from synthesis to GDS took
5 minutes 55 s at four threads. The routed layout was timed with
``signoff run signoff/NAME.toml --only timing`` in both configurations and
with ``make signoff-margins-fme_160``. Setup passed at both grades, but the
sign-off read 0.275 ns less than the flow, and the electrical check failed.

1 Synthesis
===========

The counts of ``build/fme/synth/fme.count.txt`` are listed below against
release 1.2 (run 20), whose netlist was synthesized at 7.27 ns.

===========================  =============  =============
Count                        Run 20         Run 22
===========================  =============  =============
Logic cells                  58,424         59,282
Flip-flops among them        10,148         10,148
Buffers                      2,315          2,161
Ties                         2              2
Standard cells in all        60,741         61,445
===========================  =============  =============

This leaves 555 cells under the ceiling of 62,000. Synthesis estimated that
the 6.25 ns clock was met with 0.18 ns to spare, on a path from
``u_interp.sample_tag[8]`` to ``u_cand.predicted_register[30]``.

2 Setup against the flow
========================

After routing the flow read +0.354 ns at the slow corner, on
``u_satd4.block_sum[10]``. The sign-off read +0.079 ns, on the aligner:

.. code-block:: text

   figures: period_ns=6.25 setup_slack_ns=0.078777 hold_slack_ns=0.081648 timed_endpoints=43696 ...

The worst class runs from the window reader's ``rotate_4`` and ``shift_4``
registers into ``u_align.align_pixels`` (24 endpoints under 0.6 ns). Its
worst path passes an ``a221oi_1`` and a ``nand2_2`` that each drive a long
wire. The flow's routed report (``6_route_setup.rpt``) gives for that path:

.. code-block:: text

        1    0.057    1.173    1.142    5.110 ^ _086723_/Y (sg13g2_a221oi_1)
        2    0.151    0.865    1.130    6.243 v _092758_/Y (sg13g2_nand2_2)
                                          0.447   slack (MET)

The sign-off's report (``timing/func/slow_1p08V_125C/setup.rpt``) gives:

.. code-block:: text

        1   62.4088    1.2870    1.2427    5.3890 ^ _086723_/Y (sg13g2_a221oi_1)
        2  170.7100    0.9925    1.2302    6.6192 v _092758_/Y (sg13g2_nand2_2)
                                           0.0788   slack (MET)

The sign-off extracts nominal wires and times the slow corner with their
capacitance times 1.12 (its log notes that max and min RC are the
capacitance times 1.12 and 0.88). The flow's estimates and its own
extraction use nominal values, so its report shows 57 fF where the sign-off
sees 62 fF, and 151 fF where it sees 171 fF. The same error did not show at
7.27 ns, where these paths keep more than 1 ns (+1.099 ns in the ``fme``
timing of this layout).

3 Electrical check
==================

The electrical check failed at both grades on slew:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 406 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_ring.u_ring_gate.u_cell/SCE 3.055 ns (at most 2.507), u_cur_wr.u_gate.u_cell/SCE 3.053 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 7 pins over; worst u_ring.u_ring_gate.u_cell/SCE 3.055 ns (at most 2.507), u_cur_wr.u_gate.u_cell/SCE 3.053 ns (at most 2.507)

The seven pins are one net, ``net2065``. Its driver is a ``buf_1``
(``rebuffer2065``) that repair added, and its loads are the test enables
(``SCE``) of six clock gates: ``u_ring.u_ring_gate``, ``u_cur_wr.u_gate``,
``u_win_rd.g_capture[2].u_gate`` and the horizontal gates of interpolator
columns 2, 3 and 4. In ``final.def`` the buffer stands at (274, 1323) µm and
its loads lie between x = 123 and 1,172 µm and y = 397 and 1,504 µm. The test
control nets are constant in both modes, so the timer gave repair no slew to
see on them, while the sign-off judges slew on the extracted wires.

4 Fix
=====

Commit a33aa97 followed from this run. The flow's wire estimates are scaled
by 1.12 at the slow corner and 0.88 at the fast corner, setup is repaired to
a guard band of 0.15 ns after the tree and on global routes, and limit repair
keeps a slew margin of 20%. The same commit clocks each SATD unit's
``search_row`` register from the net that clocks the unit's gate, for the
class that failed in run 21. Runs 23 and 24 built the layout with these
changes.

5 Figures against release 1.2
=============================

The sign-off's worst slack in each mode and corner is listed below (ns). The
160 MHz figures of release 1.2 are those of run 21, which timed run 20's
layout at 6.25 ns with the port budgets scaled with the period and did not
time the typical corner. Hold does not depend on the grade.

=====================  ==============  ==============  ==============  ==============
Check                  160 MHz,        160 MHz,        137.5 MHz,      137.5 MHz,
                       run 21          run 22          run 20          run 22
=====================  ==============  ==============  ==============  ==============
Setup, func, slow      -0.158          +0.079          +0.862          +1.099
Setup, func, typical   -               +1.267          +2.213          +2.287
Setup, func, fast      +2.201          +1.735          +2.758          +2.755
Setup, shift, slow     +1.658          +2.326          +2.678          +3.346
Setup, shift, typical  -               +3.794          +4.506          +4.814
Setup, shift, fast     +4.510          +4.594          +5.530          +5.614
Hold, func, slow       +0.273          +0.278          +0.273          +0.278
Hold, func, typical    -               +0.164          +0.162          +0.164
Hold, func, fast       +0.082          +0.082          +0.082          +0.082
Hold, shift, slow      +0.273          +0.278          +0.273          +0.278
Hold, shift, typical   -               +0.164          +0.162          +0.164
Hold, shift, fast      +0.082          +0.082          +0.082          +0.082
=====================  ==============  ==============  ==============  ==============

The flow's own figures are listed below (``6_route_summary.txt``).

===============================  ============  ============
Flow figure                      Run 20        Run 22
===============================  ============  ============
Setup, slow, global routes (ns)  +0.356        +0.205
Setup, slow, routed (ns)         +0.936        +0.354
Hold, fast, routed (ns)          +0.080        +0.088
Clock latency, slow (ns)         1.710         1.725
Utilization, routed              56.03%        56.63%
Cell area (µm²)                  1,245,319     1,265,620
Tracks over capacity             573           495
Router violations                0             0
===============================  ============  ============

6 Classes at 6.25 ns
====================

The endpoints of ``func`` at the slow corner are grouped below by end and
start register, from the sign-off's endpoint table
(``timing/func/slow_1p08V_125C/sta.tsv``), which gives each endpoint's worst
path. The first six classes are those of run 21. An endpoint is counted in
the class of its worst path, and endpoints under 0.6 ns are counted apart.

=========================================  ==========  ==========  ========  =========
Class (end register from start register)   Worst,      Worst,      Under     Endpoints
                                           run 21      run 22      0.6 ns
=========================================  ==========  ==========  ========  =========
SATD ``row_pairs`` from ``search_row``     -0.158      +0.470      4         224
SATD ``row_pairs`` from                    -0.133      +0.780      0         9
``u_cand.predicted_register``
SATD ``block_sum`` from ``accumulator``    -0.125      +0.291      22        129
``u_cand.search_register`` from            -0.103      +1.648      0         80
``search_enable``
``u_cand`` rows from                       -0.101      +0.386      17        160
``u_interp.sample_tag``
``u_pred.left_top`` from                   -0.021      +0.538      1         18
``u_mode.md_mode``
``u_align.align_pixels`` from              -           +0.079      24        81
``u_win_rd``
SATD ``row_pairs`` from                    -           +0.459      7         75
``u_cur_wr.cur_row_a/b``
Interpolator ``line_0`` from               -           +0.454      9         75
``horizontal_enable``
``u_mode``, ``u_seq`` from                 -           +0.413      6         53
``u_ring.mask``
SRAM read captures                         -           +0.537      69        416
West inputs                                +0.317      +0.711      0         588
West ready outputs                         +1.880      +2.117      0         3
East ready inputs                          +0.204      +0.435      1         18
East outputs                               +0.856      +1.033      0         98
Other endpoints                            -           +0.501      9         18,964
=========================================  ==========  ==========  ========  =========

The port figures of the run 21 column are those of run 20's layout timed at
6.25 ns with the locked budgets (Tarporley-FME Specification, section 14.4).
Every class of run 21 passes with synthesis and repair at 6.25 ns. The aligner
class, which did not fail in run 21, is now the worst.

7 Port groups and port registers
================================

The worst slack of each port group in ``func`` is listed below, from
``make signoff-margins-fme_160`` with the locked budgets (ns). These
sessions agree with the sign-off's own table, from which the class table
takes its port rows, to within 1 ps.

====================  ============  ===========  ===========
Port group            Setup, slow   Hold, slow   Hold, fast
====================  ============  ===========  ===========
West inputs           +0.711        +0.459       +0.198
West ready outputs    +2.117        +0.697       +0.239
East ready inputs     +0.435        +0.727       +0.317
East outputs          +1.033        +0.641       +0.222
====================  ============  ===========  ===========

The clock arrival of the port registers is listed below against the window
of the Tarporley-FME Specification, section 14.4, from the same report.
Offsets are from the mean arrival at every register, and each arrival is
taken midway between early and late.

=======  ==========  ===========  ===========  ===============  ======
Corner   Mean (ns)   Earliest     Latest       Window           Result
                     offset (ns)  offset (ns)  (ns)
=======  ==========  ===========  ===========  ===============  ======
slow     1.768       -0.081       +0.116       -0.17 to +0.43   pass
fast     0.807       -0.026       +0.069       -0.18 to +0.19   pass
=======  ==========  ===========  ===========  ===============  ======

The earliest port register is a west input register at the slow corner. The
mean of 1.768 ns lies under its limit of 3.37 ns.

8 SRAM read paths
=================

The worst read path of each SRAM at the slow corner is listed below, from the
margins report. The access is the macro's clock-to-output delay with the late
derate as the path is timed. The tap is the capture register's clock arrival
less the macro's, each midway between early and late.

====================  ======  ========  ===========  =============  ======
SRAM                  Slack   Access    Macro clock  Capture clock  Tap
                      (ns)    (ns)      (ns)         (ns)           (ns)
====================  ======  ========  ===========  =============  ======
``u_cur`` (port B)    +0.591  5.605     1.084        1.809          +0.725
``u_win_c0_b0``       +0.537  5.502     1.157        1.729          +0.572
``u_win_c0_b1``       +0.648  5.493     1.141        1.857          +0.715
``u_win_c0_b2``       +0.664  5.495     1.136        1.893          +0.757
``u_win_c1_b0``       +0.582  5.504     1.157        1.742          +0.585
``u_win_c1_b1``       +0.688  5.494     1.141        1.860          +0.719
``u_win_c1_b2``       +0.643  5.497     1.136        1.899          +0.762
====================  ======  ========  ===========  =============  ======

Every tap is above the 0.42 ns that a window read with a buffer on its output
needs. Against run 21 the worst read path rose from +0.443 ns to +0.537 ns.

9 Not checked
=============

Only the sign-off's timing checks were run. Power, IR drop, DRC, LVS, the
testbench on the netlist and equivalence were not run on this layout, and
neither were the project's own steps other than the margins.
