====================================================
Run 27: clock gates on the wide result registers
====================================================

Run 27 laid out the RTL of commit d38d004, which gives 43 wide result
registers clock gates of their own, with the flow of release 2.0. The tree
stage clocks each ``search_row`` register from the row-pair gate's clock net,
as before. The power script, with the breakdown of commit eb75b6f, was run on
the routed netlist at both grades, and the sign-off's timing checks alone
were run at 160 MHz (``fme_160``).

1 Cause and fix
===============

A flop takes about 38 fJ for every clocked cycle even when its data does not
change (Tarporley-FME Specification, section 15.2). Many registers took every
edge of their unit's gated clock and reloaded the same value through a hold
multiplexer. The groups that were gated are listed below with their figures
from release 2.0's full-load window (3,746 cycles, run 26's netlist). The
cycles are clocked against changed, and the power is the flops' clock energy
that a gate would save, which was the expected gain.

========================  ======  ===============  ==========  ====================
Group                     Bits    Clocked /        Expected    Enable
                                  changed cycles   (mW)
========================  ======  ===============  ==========  ====================
``u_satdN.accumulator``   160     2,464 / 1,764    0.156 each  ``row_valid``
``u_satdN.satd``          16      2,464 / 449      0.045 each  ``sum_valid``
``u_satdN.block_sum``     13      2,464 / 430      0.031 each  ``block_valid``
``u_satdN.row_pairs``     36      2,464 / 1,750    0.032 each  ``search_row``
``u_cur_wr.a_din``        32      2,867 / 246      0.117       ``registered_drain``
``u_cur_wr.cur_row_a/b``  64      2,867 / 1,793    0.096       ``capture_valid``
``u_cmp.cost``            160     252 / 64         0.042       ``satd_done``
========================  ======  ===============  ==========  ====================

The expected gain was 2.90 mW at 137.5 MHz in the flops. Each gate sits
behind the gate wrapper with ``scan_en`` on its test enable and is enabled
straight from the flop that was the multiplexer's select, so the gating check
is timed from a register. ``registered_drain`` is a new flop that equals
``drain`` in every cycle from reset, and ``search_row`` equals ``row_in``.
The skid and stage data of the current writer were left as they were, since
their load takes the ``cur_valid`` port in the same cycle. So were
``capture_data`` (an SRAM read path), the groups under 8 bits and
``u_rate.rate``, where a gate for each 14-bit slice costs about what it
saves.

2 Synthesis and checks
======================

Synthesis at 6.25 ns gave the counts below, against release 2.0 (run 26).

==================================  ===============  ===============
Figure                              Run 26           Run 27
==================================  ===============  ===============
Cells                               59,282           54,570
Cells with buffers and ties         61,445           56,060
Flip-flops                          10,148           10,149
Clock gates                         132              175
Ungated registers                   179 (1.76%)      179 (1.76%)
==================================  ===============  ===============

The netlist is 5,940 cells under the ceiling of 62,000. The equivalence
checker proved the netlist equal to the RTL. The locked testbench, coverage
and mutants passed at both grades with the survivors unchanged, and the
white-box, four-state and pre-reset runs passed. The white-box bench checks
that each new gate is on whenever its old load condition held, and its fault
(a late accumulator gate) was caught. ``check_gating.py`` checks that each
group sits behind its gate. On the synthesized netlists, without parasitics
or a clock tree, full-load power fell from 48.671 to 43.051 mW at 137.5 MHz
and from 56.698 to 50.150 mW at 160 MHz.

3 Layout and timing
===================

The flow's figures are listed below from its stage summaries. The routed
report of this flow still timed nominal extraction, so its routed setup is
not comparable with run 28's.

===============================  ============  ============
Flow figure                      Run 26        Run 27
===============================  ============  ============
Setup, slow, tree stage (ns)     -             +0.318
Setup, slow, global route (ns)   -             -0.115
Setup, slow, repaired (ns)       +0.239        +0.325
Setup, slow, routed (ns)         +0.481        +0.497
Hold, fast, routed (ns)          +0.050        +0.076
Clock latency, slow (ns)         2.031         1.695
Clock skew, slow (ns)            -             0.718
Cell area (µm²)                  1,261,826     1,215,093
Utilization, routed              56.51%        55.14%
===============================  ============  ============

The sign-off's timing checks of ``fme_160`` passed (8 checks):

.. code-block:: text

   figures: period_ns=6.25 setup_slack_ns=0.47796 hold_slack_ns=0.056967 ...
   SIGNOFF PARTIAL fme_160 (not signed off): 8 passed; not run: lock, design, ...

The worst setup path runs from ``prd_ready`` to ``u_prd.prd_room``, an east
ready input, at +0.478 ns, and the worst hold (+0.057 ns) is in ``shift`` at
the fast corner. The clock tree grew under the gates, and its buffers are
listed below.

================  ======  ==========  ==========  =========  =========
Tree              Run     Buffers     ``buf_16``  ``buf_8``  ``buf_4``
================  ======  ==========  ==========  =========  =========
Above the gates   26      159         -           -          -
Above the gates   27      158         41          69         48
Under the gates   26      1,645       145         434        1,066
Under the gates   27      1,723       236         822        665
================  ======  ==========  ==========  =========  =========

4 Power
=======

The power script's figures at both grades are listed below against run 26,
by group, with the register clock-pin power in brackets (mW).

==========================  ================  ================  ================  ================
Figure                      137.5 MHz,        137.5 MHz,        160 MHz,          160 MHz,
                            run 26            run 27            run 26            run 27
==========================  ================  ================  ================  ================
Clock network, full         13.511            13.618            15.731            15.853
Sequential, full            29.263 [10.874]   26.808 [9.290]    34.088 [12.667]   31.229 [10.822]
Combinational, full         15.314            13.466            17.840            15.688
Full load                   58.088            53.893            67.660            62.770
Idle                        4.596 (7.9%)      4.858 (9.0%)      5.339 (7.9%)      5.643 (9.0%)
1,120-cycle run             31.358 (54.0%)    29.286 (54.3%)    36.519 (54.0%)    34.104 (54.3%)
SRAMs, full                 13.033            13.033            15.161            15.161
==========================  ================  ================  ================  ================

The measured gain at 137.5 MHz is 4.195 mW. The sequential group fell by
2.455 mW, of which 1.584 mW at the register clock pins, and the
combinational group by 1.848 mW, since the hold multiplexers are gone. The
units that changed most at full load and 137.5 MHz are listed below.

====================  ==========  ==========
Unit (mW)             Run 26      Run 27
====================  ==========  ==========
``u_satd0``           2.083       1.763
``u_satd4``           2.013       1.659
``u_align``           1.572       1.162
``u_cur_wr``          1.391       1.137
``u_cmp``             0.176       0.116
====================  ==========  ==========

Idle power rose by 0.262 mW, all of it in the clock network (3.524 to
3.787 mW), as the larger tree under the gates runs while the block is idle.
Full load misses its target at both grades:

.. code-block:: text

   FAIL: grade 137.5 full = 53.893 mW (target 52.3 mW)
   PASS: grade 137.5 idle / full = 9.0% (limit 15%)
   PASS: grade 137.5 1080p15 / full = 54.3% (limit 58%)
   FAIL: grade 160 full = 62.770 mW (target 60.9 mW)

Over run 27's full-load window the bound on the flops' clock energy over all
register groups fell from 5.88 to 2.97 mW, spread over many groups.

5 Hold and port groups
======================

The worst hold slack of the SRAM input groups and the worst slack of each
port group are listed below. They come from the endpoint tables of the
sign-off's timing run of ``fme_160``, grouped as the margins report groups
them. On run 26's tables the same grouping gives the margins report's figures
within 1 ps.

===================================  ==========  ==========  ==========
Figure (ns)                          Run 26      Run 27      Limit
===================================  ==========  ==========  ==========
SRAM input hold, slow, worst group   +0.255      +0.342      +0.255
SRAM input hold, fast, worst group   +0.105      +0.135      +0.105
West inputs, setup, slow             +0.875      +0.804      above 0
West ready outputs, setup, slow      +2.076      +1.947      above 0
East ready inputs, setup, slow       +0.661      +0.478      above 0
East outputs, setup, slow            +1.184      +1.155      above 0
===================================  ==========  ==========  ==========

The worst SRAM input group is ``A_DIN`` of ``u_win_c0_b1`` at both corners.
The east ready inputs lost 0.183 ns, and their worst path is now the block's
worst.

6 Not checked
=============

The sign-off ran its timing checks only, at 160 MHz only. The margins report
was not run, so the clock arrival of the port registers and of the clock gates
on port paths was not measured, and the port-register window was not derived
again. The scan flush, IR drop, the gating check on the layout, the loop and
cycle figures on the netlist and the equivalence of the routed netlist were
not run. The cause of the larger tree under the gates was taken up in run 28.
