===============================================
Run 25: one buffer at every port, layout of 2.0
===============================================

The layout was built with the flow of commit 5d5d744, which is run 24's flow
with one change at placement: every port but the clocks meets exactly one
buffer, placed at its pin. This layout is that of release 2.0, whose record
(run 26) gives the full tables. The flow from placement to GDS took
10 minutes 23 s at four threads, on run 24's floorplan and scan, whose DEF it
shares byte for byte. The layout was copied into the
work tree, where ``final.def`` and ``final.v`` are identical to the run's, and
signed off there in whole runs of both configurations with ``--record``. Both
passed:

.. code-block:: text

   SIGNOFF PASS fme_160: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS fme: 30 passed; not applicable: frozen, rebuilt, levels, record

Each run wrote its configuration's 20 figures into ``runs/signoff.csv``.

1 Cause and fix
===============

Scan insertion builds fan-out trees for ``scan_en`` and ``test_mode`` that
start at the pin, and placement's port buffering leaves out ports that a mode
holds constant. In run 24 the routed net of ``scan_en`` ran 2.0 mm from its
pin to three tree buffers and that of ``test_mode`` 1.0 mm to two, by the
segments of ``final.def``. After routing, the router's repair warned that
switching neighbours could move ``test_mode`` by 0.74 of the supply, as in
release 1.2 and runs 23 and 24 (0.73 in run 22). A glitch on ``test_mode`` would bypass the
reset synchronizers. Placement now inserts a buffer at the pin of each port
net that does not already drive exactly one buffer, and its log counts
them:

.. code-block:: text

   place: 2 held ports buffered

The nets from the pins of ``scan_en`` and ``test_mode`` to their new buffers
are 14 and 68 µm long, and the warning no longer appears in any log of the
run.

2 Figures against run 24
========================

The sign-off's worst slack in each mode and corner is listed below (ns). The
figures of run 25 come from the endpoint tables of the record runs
(``build/signoff/fme_160.record`` and ``build/signoff/fme.record``). Run 24
was not timed at 137.5 MHz.

=====================  ==========  ==========  ==========
Check                  160 MHz,    160 MHz,    137.5 MHz,
                       run 24      run 25      run 25
=====================  ==========  ==========  ==========
Setup, func, slow      +0.247      +0.324      +1.344
Setup, func, typical   +1.452      +1.429      +2.449
Setup, func, fast      +1.879      +1.868      +2.888
Setup, shift, slow     +1.669      +1.158      +2.178
Setup, shift, typical  +3.443      +3.129      +4.149
Setup, shift, fast     +4.425      +4.241      +5.261
Hold, func, slow       +0.203      +0.241      +0.241
Hold, func, typical    +0.152      +0.135      +0.135
Hold, func, fast       +0.087      +0.050      +0.050
Hold, shift, slow      +0.203      +0.200      +0.200
Hold, shift, typical   +0.126      +0.118      +0.118
Hold, shift, fast      +0.064      +0.050      +0.050
=====================  ==========  ==========  ==========

The worst hold at the fast corner is a scan data input in both modes, and in
``shift`` the ``cur_data`` inputs follow it. Three columns of the endpoint
table of ``shift`` at the fast corner give:

.. code-block:: text

   hold  0.050398  u_win_wr.g_bank[2].data[4]$_DFF_P_/SCD  u_win_wr.slot_data_1[107]$_DFF_P_/Q
   hold  0.051462  u_cur_wr.skid_data[3]$_DFFE_PP_/D       cur_data[3]

The worst setup in ``shift`` is the recovery check from ``rst_n`` into
``u_prd.count[4]``, bounded by the core period. The flow's own figures are
listed below (``6_route_summary.txt``).

===============================  ============  ============
Flow figure                      Run 24        Run 25
===============================  ============  ============
Setup, slow, repaired (ns)       +0.296        +0.239
Setup, slow, routed (ns)         +0.506        +0.481
Hold, repaired (ns)              +0.100        +0.100
Hold, fast, routed (ns)          +0.029        +0.050
Clock latency, slow (ns)         1.863         2.031
Utilization, routed              57.10%        56.51%
Cell area (µm²)                  1,281,877     1,261,826
Tracks over capacity             199           154
Router violations                0             0
===============================  ============  ============

3 Classes at 6.25 ns
====================

The endpoints of ``func`` at the slow corner are grouped below as in run 22,
from the sign-off's endpoint table, with the count of endpoints under 0.6 ns.

=========================================  ==========  ==========  ========  =========
Class (end register from start register)   Worst,      Worst,      Under     Endpoints
                                           run 24      run 25      0.6 ns
=========================================  ==========  ==========  ========  =========
SATD ``row_pairs`` from ``search_row``     none        none        0         0
SATD ``row_pairs`` from                    +0.928      +0.774      0         33
``u_cand.predicted_register``
SATD ``block_sum`` from ``accumulator``    +0.815      +0.730      0         138
``u_cand.search_register`` from            +1.317      +0.779      0         51
``search_enable``
``u_cand`` rows from                       +0.691      +0.641      0         17
``u_interp.sample_tag``
``u_pred.left_top`` from                   +0.833      +0.736      0         18
``u_mode.md_mode``
``u_align.align_pixels`` from              +0.247      +0.324      6         87
``u_win_rd``
SATD ``row_pairs`` from                    +0.850      +0.852      0         168
``u_cur_wr.cur_row_a/b``
SATD ``row_pairs`` from                    +0.764      +0.817      0         137
``u_cand.search_register``
Interpolator ``line_0`` from               +0.545      +0.546      1         70
``horizontal_enable``
``u_mode``, ``u_seq`` from                 +0.738      +0.694      0         19
``u_ring.mask``
SRAM read captures                         +0.503      +0.464      18        416
West inputs                                +0.921      +0.875      0         588
West ready outputs                         +2.195      +2.076      0         3
East ready inputs                          +0.677      +0.661      0         18
East outputs                               +1.183      +1.184      0         98
Other endpoints                            +0.810      +0.562      1         19,156
=========================================  ==========  ==========  ========  =========

4 Port groups and port registers
================================

The worst slack of each port group in ``func`` is listed below, from
``make signoff-margins-fme_160`` with the locked budgets (ns). These sessions
agree with the sign-off's own table to within 1 ps.

====================  ============  ===========  ===========
Port group            Setup, slow   Hold, slow   Hold, fast
====================  ============  ===========  ===========
West inputs           +0.876        +0.375       +0.151
West ready outputs    +2.075        +0.680       +0.225
East ready inputs     +0.662        +0.690       +0.302
East outputs          +1.183        +0.609       +0.213
====================  ============  ===========  ===========

The worst west input is now ``cur_valid`` into the current writer's clock
gate. The clock arrival of the port registers is listed below against the
window of the Tarporley-FME Specification, section 14.4.

=======  ==========  ===========  ===========  ===============  ======
Corner   Mean (ns)   Earliest     Latest       Window           Result
                     offset (ns)  offset (ns)  (ns)
=======  ==========  ===========  ===========  ===============  ======
slow     2.053       -0.097       +0.019       -0.17 to +0.43   pass
fast     0.889       -0.050       +0.045       -0.18 to +0.19   pass
=======  ==========  ===========  ===========  ===============  ======

The mean arrival at the registers rose from 1.879 to 2.053 ns at the slow
corner, under its limit of 3.37 ns.

5 SRAM read paths
=================

The worst read path of each SRAM at the slow corner is listed below, from the
margins report.

====================  ======  ========  ===========  =============  ======
SRAM                  Slack   Access    Macro clock  Capture clock  Tap
                      (ns)    (ns)      (ns)         (ns)           (ns)
====================  ======  ========  ===========  =============  ======
``u_cur`` (port B)    +0.464  5.565     1.373        2.045          +0.672
``u_win_c0_b0``       +0.737  5.474     1.382        2.133          +0.751
``u_win_c0_b1``       +0.696  5.454     1.473        2.148          +0.675
``u_win_c0_b2``       +0.624  5.466     1.431        2.132          +0.701
``u_win_c1_b0``       +0.714  5.472     1.380        2.030          +0.650
``u_win_c1_b1``       +0.512  5.457     1.473        2.087          +0.614
``u_win_c1_b2``       +0.530  5.468     1.433        2.155          +0.722
====================  ======  ========  ===========  =============  ======

Every tap is at least 0.614 ns, above the 0.42 ns that a window read with a
buffer on its output needs (Tarporley-FME Specification, section 14.3).

6 Not checked
=============

The project's own steps other than the margins at 160 MHz (among them scan
flush, power, the four-state and white-box runs and the floorplan checks) were
not run for this record. The cause of the later clock tree (mean arrival
0.174 ns later than in run 24) was not looked into, nor the fall of the
``shift`` recovery slack from +1.669 to +1.158 ns. The clock arrival of
the clock gates that end port paths was not measured.
