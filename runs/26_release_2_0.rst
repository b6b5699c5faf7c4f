=========================================================
Run 26: release 2.0, one layout at 137.5 MHz and 160 MHz
=========================================================

Release 2.0 adds a 160 MHz grade to the block. One netlist and one routed
layout are built with ``clk`` at 6.25 ns and signed off twice, as ``fme`` at
137.5 MHz (7.27 ns) against the specification's locked limits and as
``fme_160`` at 160 MHz (6.25 ns). The layout is that of run 25, made with the
flow of commit 5d5d744. Its sign-off with ``--record`` renewed
``runs/signoff.csv`` in commit 54dba3e. The release is commit da7fc0b, which
adds to 54dba3e a fix of the power script, the SRAM read paths of the margins
report and the records of runs 22 to 25. One ``make signoff`` rebuilt the
release in a fresh clone with an empty build folder (section 5). The figures
below are those of the work tree's layout, which the release run rebuilt byte
for byte.

1 Sources
=========

``git diff 330d383 da7fc0b -- rtl`` is empty, so the RTL is that of release
1.2 and no pipeline stage was added. The bench, the model, the cases and the
limits of ``fme`` are locked and did not change either. The constraints take
the grade from ``FME_GRADE``, which sets the ``clk`` period of the ``func``
mode and the bound of the reset inputs and of the ring-to-core crossing
(7.27 ns or 6.25 ns), and nothing else. ``design_160.json`` differs from
``design.json`` only in the ``clk`` line, with a target of 6.25 ns and a bench
period of 6.24 ns (section 6).

Synthesis at 6.25 ns gave 59,282 cells without buffers and ties and 61,445
with them (2,161 buffers and 2 ties), against 58,424 and 60,741 at 7.27 ns in
release 1.2. The flip-flops stay at 10,148. The netlist is 555 cells under the
ceiling of 62,000.

2 Changes for 160 MHz
=====================

Run 21 timed release 1.2's layout at 6.25 ns and found 27 failing endpoints in
six classes, none of which needed a pipeline stage if the layout could recover
it. Release 2.0 therefore closes timing in the layout flow alone. Run 22 built
the layout at 6.25 ns with the flow unchanged. The flow read +0.354 ns of
setup slack where the sign-off read +0.079 ns, because the sign-off times the
slow corner with 1.12 times the extracted capacitance and the flow had
estimated nominal wires. The sign-off's electrical check also failed on the
slew at seven test enables of clock gates, whose nets are constant in both
modes and so carry no slew in the flow's timing.

Run 23 scaled the flow's wire estimates by 1.12 at the slow corner and 0.88 at
the fast corner, repaired setup to a guard band of 0.15 ns and the electrical
limits with a margin of 20% on slew, and clocked each SATD unit's
``search_row`` register from the net that clocks its unit's gate, so that
launch and capture share the tree down to that gate. Hold at the window SRAM
data inputs then fell by 0.044 ns between global routing and sign-off, and
run 24 gave the SRAM clock pins 0.05 ns more hold uncertainty in the flow
alone (commit a33aa97). Run 25 gave every port but the clocks one buffer at
its pin (commit 5d5d744). The fan-out trees of ``scan_en`` and ``test_mode``
had started at the pin, and the router's repair had warned, as in release 1.2,
that coupling on the long pin net could move ``test_mode``, which bypasses
both reset synchronizers. The records of runs 22 to 25 give the failing paths
and the figures of each step.

None of run 21's classes remains among the ten worst endpoints at 6.25 ns
(section 3), so the ``search_row`` paths and the 16-term sums of the SATD
units keep more than +0.530 ns. The worst path now runs from the window reader
into the aligner, at +0.324 ns, where one ``a221oi_1`` drives 64 fF at a slew
of 1.31 ns. This class failed on release 1.0's layout at 6.25 ns and passed on
release 1.2's (run 21).

3 Against release 1.2
=====================

The sign-off's figures of both grades are listed below against release 1.2's
figures from run 20. The project's power comes from ``make signoff-power`` on
the final netlist with the sign-off's typical parasitics, with the bench's
``clk`` at 7.27 ns for 137.5 MHz and at 6.24 ns for 160 MHz. The partition
loop and the cycle count were measured on the RTL.

==========================  ======================  ======================  ======================
Figure                      Release 1.2, run 20,    Release 2.0, ``fme``,   Release 2.0,
                            7.27 ns                 7.27 ns                 ``fme_160``, 6.25 ns
==========================  ======================  ======================  ======================
Setup, func, slow           +0.862 ns               +1.344 ns               +0.324 ns
Setup, func, typical        +2.213 ns               +2.449 ns               +1.429 ns
Setup, func, fast           +2.758 ns               +2.888 ns               +1.868 ns
Setup, shift, slow          +2.678 ns               +2.178 ns               +1.158 ns
Setup, shift, typical       +4.506 ns               +4.149 ns               +3.129 ns
Setup, shift, fast          +5.530 ns               +5.261 ns               +4.241 ns
Hold, func, slow            +0.273 ns               +0.241 ns               +0.241 ns
Hold, func, typical         +0.162 ns               +0.135 ns               +0.135 ns
Hold, func, fast            +0.082 ns               +0.050 ns               +0.050 ns
Hold, shift, slow           +0.273 ns               +0.200 ns               +0.200 ns
Hold, shift, typical        +0.162 ns               +0.118 ns               +0.118 ns
Hold, shift, fast           +0.082 ns               +0.050 ns               +0.050 ns
TNS, both modes             0                       0                       0
Full load power             57.686 mW               58.088 mW               67.660 mW
Idle power                  4.266 mW, 7.4%          4.596 mW, 7.9%          5.339 mW, 7.9%
1080p15 power               30.885 mW, 53.5%        31.358 mW, 54.0%        36.519 mW, 54.0%
Sign-off power, workload    64.78 mW                65.19 mW                75.92 mW
Static IR drop, VDD         0.064%                  0.070%                  0.082%
Static IR drop, VSS         0.075%                  0.110%                  0.128%
Utilization, sign-off       55.44%                  55.92%                  55.92%
Cells, synthesis            58,424 (60,741 with     59,282 (61,445 with     the same netlist
                            buffers and ties)       buffers and ties)
Placed cells                71,421                  73,372                  73,372
Cell area                   1,245,319 µm²           1,261,826 µm²           1,261,826 µm²
Wire length                 3.805 m                 3.943 m                 3.943 m
Clock insertion, slow       1.719 ns                2.054 ns                2.054 ns
Port register spread, slow  0.142 ns                0.097 ns                0.097 ns
Clock skew, sign-off        0.321 ns                0.925 ns                0.925 ns
Worst clock slew, typical   54 ps                   113 ps                  113 ps
Ungated registers           179 of 10,148           179 of 10,148 (1.76%)   the same
Chains on clk               972 or 973              972 or 973              the same
Chain on ring_clk           424                     424                     the same
Scan flush                  2011 shift edges, pass  2011 shift edges, pass  the same
Partition loop              12 cycles               12 cycles               12 cycles
Cycles a macroblock         536                     536                     536
==========================  ======================  ======================  ======================

Setup is 1.020 ns lower at 160 MHz than at 137.5 MHz in every mode and
corner, which is the difference of the periods. In ``shift`` the worst path is
the recovery check from ``rst_n`` through the reset bypass and 23 buffers to
``u_prd.count``, which takes 4.84 ns against the bound of one functional core
period. It keeps 0.50 ns less than in release 1.2, whose path passed 17
buffers (run 21).

The sign-off's skew of 0.925 ns covers every clock pin, the ten
``search_row`` registers among them. They are clocked from the net of their
unit's gate, 7 or 8 buffers below ``clk`` instead of 11, and arrive early on
purpose. The worst clock slew, 113 ps against the limit of 150 ps, is at the
clock pin of ``u_satd4.search_row``. The port registers, from which the port
budgets count, lie within 0.097 ns of the mean at the slow corner. The flow's
own clock report after routing puts the registers at
1.265 to 2.213 ns (mean 2.031 ns) and the SRAM clock pins 0.590 to 0.723 ns
ahead of that mean at the slow corner, against 0.43 to 0.74 ns in release 1.2.

Release 1.2's ungated count comes from ``tests/check_gating.py`` run on run
20's final netlist for this record. It counts the same 179 registers and
fails ``search_row``, since those registers were on the ungated tree there,
11 buffers deep. On release 2.0's netlist the check passes all 7 items, and
its fault, which moves the 32 row pair registers of ``u_satd0`` to the
ungated tree, fails ``row_pairs`` as it must.

The project's power at 160 MHz is 1.162 to 1.165 times that at 137.5 MHz in
the three workloads, close to the ratio of the bench periods, so both ratios
are the same at the two grades. Against release 1.2 at 137.5 MHz, full-load power rose by
0.40 mW. The logic took 0.80 mW more and the clock network 0.35 mW less. At
idle the clock network took 0.33 mW more (3.52 mW against 3.19 mW), which
raised the idle ratio from 7.4% to 7.9%. Both ratios stay well within their
limits of 15% and 58%.

Sign-off power grows with the clock, while the energy of the workload stays
at 2,808.9 nJ (137.5 MHz) and 2,808.6 nJ (160 MHz). The two power figures
differ by a factor of 1.1645, close to the ratio of the bench periods
(7.27 / 6.24 = 1.1651). The seven SRAMs take 12.38 mW at 137.5 MHz and
14.41 mW at 160 MHz. The worst IR drop lies at the same nodes in both grades,
on ``VSS`` at the clock buffer ``clkbuf_2_0_0_clk`` (959.28, 540.93 µm).

The ten worst setup endpoints of ``func`` at the slow corner are listed below,
from ``make signoff-margins``. Run 20's are at 7.27 ns and run 21's at
6.25 ns on release 1.2's layout. Release 2.0's are at 6.25 ns (``fme_160``),
and the same endpoints are the ten worst at 7.27 ns, each 1.020 ns higher.

====  ======  ========  ======  ========  ======  ========  ============================================
Rank  Run 20  Unit      Run 21  Unit      2.0     Unit      Endpoint, release 2.0
====  ======  ========  ======  ========  ======  ========  ============================================
1     +0.862  u_satd1   -0.158  u_satd1   +0.324  u_align   ``u_align.align_pixels[0]``
2     +0.887  u_satd0   -0.133  u_satd0   +0.336  u_align   ``u_align.align_pixels[78]``
3     +0.895  u_satd0   -0.125  u_satd0   +0.464  u_cur_wr  ``u_cur_wr.capture_data[31]``
4     +0.906  u_satd1   -0.114  u_satd1   +0.474  u_cur_wr  ``u_cur_wr.capture_data[29]``
5     +0.908  u_satd0   -0.112  u_satd0   +0.499  u_align   ``u_align.align_pixels[64]``
6     +0.915  u_satd1   -0.105  u_satd1   +0.503  u_align   ``u_align.align_pixels[72]``
7     +0.917  u_cand    -0.103  u_cand    +0.512  u_win_rd  ``u_win_rd.g_capture[4].data[63]``
8     +0.919  u_cand    -0.101  u_cand    +0.514  u_cur_wr  ``u_cur_wr.capture_data[30]``
9     +0.937  u_cand    -0.083  u_cand    +0.526  u_win_rd  ``u_win_rd.g_capture[4].data[4]``
10    +0.940  u_satd5   -0.080  u_satd5   +0.530  u_win_rd  ``u_win_rd.g_capture[5].data[27]``
====  ======  ========  ======  ========  ======  ========  ============================================

Six of the ten are SRAM read paths into their capture registers. The worst
read path of each SRAM at the slow corner and 6.25 ns is listed below, from
the margins report of commit da7fc0b, which was run for this record on the
work tree's layout and the parasitics of ``fme_160``. The access is the read
output's arrival less the late clock at the macro, the clocks are midway
between early and late, and the tap is the capture register's clock less the
macro's. Run 21's slack on release 1.2's layout is given for comparison.

====================  ======  ======  ==========  ==========  ======  ======
SRAM                  Slack,  Access  Macro       Capture     Tap     Slack,
                      2.0     (ns)    clock (ns)  clock (ns)  (ns)    run 21
====================  ======  ======  ==========  ==========  ======  ======
``u_cur``, port B     +0.464  5.565   1.373       2.045       +0.672  +0.588
``u_win_c0_b0``       +0.737  5.474   1.382       2.133       +0.751  +0.706
``u_win_c0_b1``       +0.696  5.454   1.473       2.148       +0.675  +0.443
``u_win_c0_b2``       +0.624  5.466   1.431       2.132       +0.701  +0.731
``u_win_c1_b0``       +0.714  5.472   1.380       2.030       +0.650  +0.878
``u_win_c1_b1``       +0.512  5.457   1.473       2.087       +0.614  +0.461
``u_win_c1_b2``       +0.530  5.468   1.433       2.155       +0.722  +0.736
====================  ======  ======  ==========  ==========  ======  ======

The macro clocks lead their capture registers by 0.61 to 0.75 ns. The worst
read path, from ``u_cur``, passes a ``buf_1`` on the read output that adds
0.207 ns. At the typical corner every read path keeps +2.760 ns or more, and
at the fast corner +4.019 ns or more.

The worst hold slack at each SRAM input group in the func mode is listed
below, at the slow and fast corners, from ``make signoff-margins``. Hold does
not depend on the period, and both grades give the same figures. No group is
below +0.105 ns, against +0.082 ns in release 1.2.

=====================  ===============  ============  ============  ============  ============
SRAM                   Pin group        Slow, run 20  Slow, 2.0     Fast, run 20  Fast, 2.0
=====================  ===============  ============  ============  ============  ============
``u_cur``              A_ADDR           +0.683        +0.654        +0.279        +0.260
``u_cur``              A_DIN            +0.277        +0.644        +0.107        +0.232
``u_cur``              A_MEN/WEN/REN    +0.900        +0.974        +0.330        +0.332
``u_cur``              B_ADDR           +0.543        +0.559        +0.180        +0.176
``u_cur``              B_MEN/WEN/REN    +1.147        +1.015        +0.376        +0.344
``u_win_c0_b0``        A_ADDR           +1.173        +1.161        +0.336        +0.417
``u_win_c0_b0``        A_DIN            +0.576        +0.690        +0.157        +0.237
``u_win_c0_b0``        A_MEN/WEN/REN    +0.953        +1.292        +0.310        +0.448
``u_win_c0_b1``        A_ADDR           +0.413        +0.255        +0.130        +0.105
``u_win_c0_b1``        A_DIN            +0.273        +0.414        +0.092        +0.139
``u_win_c0_b1``        A_MEN/WEN/REN    +1.120        +0.762        +0.396        +0.228
``u_win_c0_b2``        A_ADDR           +0.363        +1.067        +0.110        +0.341
``u_win_c0_b2``        A_DIN            +0.288        +0.735        +0.082        +0.271
``u_win_c0_b2``        A_MEN/WEN/REN    +0.659        +1.457        +0.235        +0.448
``u_win_c1_b0``        A_ADDR           +0.701        +1.000        +0.255        +0.359
``u_win_c1_b0``        A_DIN            +0.647        +0.693        +0.213        +0.241
``u_win_c1_b0``        A_MEN/WEN/REN    +0.833        +1.208        +0.296        +0.424
``u_win_c1_b1``        A_ADDR           +0.326        +0.268        +0.103        +0.113
``u_win_c1_b1``        A_DIN            +0.274        +0.401        +0.093        +0.139
``u_win_c1_b1``        A_MEN/WEN/REN    +0.797        +0.778        +0.262        +0.234
``u_win_c1_b2``        A_ADDR           +0.364        +0.993        +0.111        +0.317
``u_win_c1_b2``        A_DIN            +0.290        +0.733        +0.083        +0.269
``u_win_c1_b2``        A_MEN/WEN/REN    +0.673        +1.466        +0.240        +0.460
=====================  ===============  ============  ============  ============  ============

The worst hold of the block fell from +0.082 ns to +0.050 ns at the fast
corner, in both modes and at both grades. In ``func`` it is a scan hop inside
the window writer, from ``u_win_wr.slot_data_1[107]`` into the scan data
input of ``u_win_wr.g_bank[2].data[4]``, whose gated clock arrives 0.156 ns
after the launch clock. In ``shift`` the west inputs ``cur_data`` into
``u_cur_wr.skid_data`` follow at +0.051 ns, with the minimum input delay of
0 ns that ``shift`` gives them.

The worst slack of each port group in the func mode at the slow corner, from
the sign-off's own timing (``port_slacks.txt``), is listed below with the
clock arrival of the port registers from the margins report. The window is
that of the Tarporley-FME Specification, section 14.4, as offsets from the
mean arrival at the registers (2.053 ns at the slow corner and 0.889 ns at the
fast corner).

==================================  ============  ============  =================
Figure                              137.5 MHz     160 MHz       Limit
==================================  ============  ============  =================
West inputs, setup slack            +1.895 ns     +0.875 ns     above 0
West ready outputs, setup slack     +3.096 ns     +2.076 ns     above 0
East ready inputs, setup slack      +1.681 ns     +0.661 ns     above 0
East outputs, setup slack           +2.204 ns     +1.184 ns     above 0
Mean arrival at the registers       2.053 ns      2.053 ns      3.37 ns at most
Port registers, slow, from mean     -0.097 to     -0.097 to     -0.17 to +0.43 ns
                                    +0.019 ns     +0.019 ns
Port registers, fast, from mean     -0.050 to     -0.050 to     -0.18 to +0.19 ns
                                    +0.045 ns     +0.045 ns
Clock pin of the current writer's   1.00 ns       1.00 ns       0.46 ns at least
gate, slow, early clock
==================================  ============  ============  =================

The port hold slacks do not depend on the grade. At the slow corner they are
+0.375 ns (west inputs), +0.680 ns (west ready outputs), +0.690 ns (east
ready inputs) and +0.608 ns (east outputs). The margins report does not give
the clock arrival of the gates on port paths, so that of the current
writer's gate, which takes ``cur_valid``, was read from a path of the
sign-off's report at 160 MHz that passes the gate (0.9997 ns at the output of
the leaf buffer that drives its clock pin).

4 Project steps in the work tree
================================

Each project step of ``make signoff`` was run on the work tree's layout, with
the results below.

==========================  ===============================================
Step                        Result
==========================  ===============================================
``views``                   209 passed, 0 failed (both grades, func and
                            shift models, 4 SDC files)
``signoff-margins``         no slack is negative, the port register clock
                            arrival passes at both grades
``signoff-scan``            SCAN PASS, 11 chains, 2011 shift edges
``signoff-power``           137.5 MHz: idle 7.9%, 1080p15 54.0% of full
                            load, POWER PASS. 160 MHz: POWER FAIL with the
                            script of 54dba3e, passed after the change
                            below
``sim-fourstate``           workload, core_reset and ring_reset pass
``sim-whitebox``            workload and core_reset pass
``sim-prereset``            33 of 33 seeds pass
``loop-figure``             worst hand-off 12 cycles at both grades
``check-floorplan``         20 passed, 0 failed (placed DEF)
``check-floorplan-tables``  the tables match ``final.def``
``check-gating``            7 passed, 0 failed, 179 of 10,148 registers
                            ungated (1.76%)
``gating-fault``            the check failed ``row_pairs`` (32 of 320), as
                            it must
``views-fault``             166 passed, 43 failed, so the faults were caught
``check-grades``            11 passed, 0 failed
==========================  ===============================================

``check-floorplan`` and ``check-grades`` were run both for this record and in
the work tree, with the same result. The 43 items that ``views-fault`` failed
include the LEF's corner and TopMetal2 items, the slow models built from the
fast SPEF, the typical ``shift`` models and the 137.5 MHz ``func`` SDC file.

The power step failed at 160 MHz with the script of commit 54dba3e. The
script holds the power analysis to the bench's ``clk`` period, which is
6.24 ns for this grade, while the analysis reads the constraints, which give
6.25 ns:

.. code-block:: text

   power: grade 160 MHz, clk 6.24 ns in the bench (design_160.json) and in the constraints
   POWER FAIL: full: the analysis ran with clk at 6.25 ns, not 6.24 ns
   POWER FAIL: grade 160, 5 problems

The 160 MHz figures of section 3 come from a rerun in the work tree with
``tests/power/power.py`` changed to hold the analysis to the constraints'
period, while the bench's period must still lie no more than 1% under that
of the constraints. That change is commit da7fc0b. The rerun gave:

.. code-block:: text

   power: grade 160 MHz, clk 6.24 ns in the bench (6.25 ns in the constraints), build/fme/final.v, extracted parasitics
   PASS: grade 160 idle / full = 7.9% (limit 15%)
   PASS: grade 160 1080p15 / full = 54.0% (limit 58%)
   POWER PASS: grade 160

The views check times every model against both grades. One set of six timing
models serves both, since no arc of a model depends on the ``clk`` period.
The minimum period of ``clk`` in the ``func`` models is 5.925 ns at the slow
corner, which holds the derates and the setup uncertainty, and the check holds
it at or under 7.27 ns and 6.25 ns. The four resolved SDC files,
``fme_func.sdc``, ``fme_shift.sdc``, ``fme_160_func.sdc`` and
``fme_160_shift.sdc``, each carry the clock and exception statements of their
grade and mode. The LEF keeps the pin shapes of release 1.2, all 364 of them,
while its antenna figures come from the new layout.

5 Release run
=============

``make signoff`` was first started on commit 54dba3e at 22:43 UTC. That run
was stopped in its sign-off step and started again at 23:09 UTC on commit
da7fc0b, in a new fresh clone whose ``build`` folder was a link to a new,
empty folder and beside which stood a copy of the project's lock folder. The
second run is run 26. It took 97 minutes 41 s. The sign-off ran both
configurations with the release bars:

.. code-block:: text

   SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fme_160: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: 16 passed, 0 failed

In each configuration the lock check passed 3 of 3 items, and the record
check held the clone's figures at those that the work tree's record runs had
written (22 of 22 items). Both reports record ``release: true``, and every
figure of each equals that of the work tree's report but for the time of the
RTL simulation. The two sign-offs ran side by side and ended 40 minutes after
the views check.

The flow from synthesis to the GDS took 5 minutes 30 s at four threads. The
synthesized netlist, ``2_floorplan.def``, ``3_scan.def``, ``4_place.def``,
``5_cts.def``, ``6_route.def``, ``final.def``, ``final.v``, the netlists of
the stages and the scan chains came out byte-identical to the work tree's, as
they had in the first start. The GDS has the same 11,421,047 records as the
work tree's, and only the 379 date records differ, those of its library and
of its 378 cells. The flow's route summary and clock report equal the work
tree's. The LEF, both netlists, the six timing models and the four SDC files
of the views are byte-identical to the work tree's, and the three SPEF files
differ only in their date line. The margins report of ``fme_160`` equals the
one made for this record (section 3), read paths included, and that of
``fme`` equals the work tree's with the read paths added. The port slacks of
both grades equal the work tree's.

==========================  ===============================================
Step                        Result in the release run
==========================  ===============================================
``gds``                     GDS of release 2.0, 378 cells
``views``                   209 passed, 0 failed
``signoff-run``             SIGNOFF PASS at both grades, release bars,
                            31 passed each
``signoff-margins``         no slack is negative, the port register clock
                            arrival passes at both grades
``signoff-scan``            SCAN PASS, 11 chains, 2011 shift edges
``signoff-power``           POWER PASS at 137.5 and at 160 MHz, figures
                            equal to section 4
``sim-fourstate``           workload, core_reset, ring_reset pass
``sim-whitebox``            workload, core_reset pass
``sim-prereset``            33 of 33 seeds pass
``loop-figure``             12 cycles at 137.5 and at 160 MHz
``check-floorplan``         20 passed, 0 failed
``check-floorplan-tables``  the Specification's tables match
``check-gating``            7 passed, 0 failed
``gating-fault``            caught: FAIL row_pairs, 6 passed, 1 failed
``views-fault``             caught: 166 passed, 43 failed, every
                            planted fault seen
``check-grades``            11 passed, 0 failed
==========================  ===============================================

6 Not checked
=============

The kit's extra DRC rules and its density rules were not run, as in every
release. The equivalence checker was not run on release 2.0's final netlist,
since the sign-off's equiv check (6 of 6) and rtl check (7 of 7) cover the
netlist against the RTL at both grades. The rtl check is not a full proof: 382
of 32,546 compare points rest on 20,000 random cycles (383 in release 1.2).
The views check still leaves out the ``ring_rst_n`` setup arc of the
``shift`` models.

The bench hangs with ``clk`` at exactly 6.25 ns. There ``ring_clk`` is 8
``clk`` periods, the two clocks keep one phase, and the bench's core release
waits for a ring edge in a window that never comes, so the ``core_reset``,
``config_update``, ``masks``, ``edges`` and ``sequence_wrap`` runs never end.
``design_160.json`` therefore runs the bench at 6.24 ns, 0.16% faster than
160 MHz and inside the sign-off's 1% on the bench period, and the loop and
power runs of the 160 MHz grade use the same period. The four-state,
white-box and random-start runs are made once, at the bench period of the
layout's grade (6.24 ns), and were not run at 7.27 ns. The sign-off's bench,
gate-level and power checks ran at both grades.

The worst hold slack is +0.050 ns at the fast corner, against +0.082 ns in
release 1.2, on register paths in ``u_win_wr`` in both modes and on the
``cur_data`` ports in ``shift``. The SRAM input groups kept +0.105 ns or more.
The clock arrival of the gates on port paths is not a figure of the margins
report, and only the current writer's gate was read from a path report.
