=======================================================
Run 20: release 1.2, ECO 1 in the sources, fresh layout
=======================================================

Release 1.2 takes ECO 1 into the sources and lays the block out afresh with
release 1.0's scripts and settings. The layout was first built and signed off
in the work tree, and then rebuilt by one ``make signoff`` in a fresh clone
with an empty build folder and the release bars. The figures below are those
of the work tree's layout, which the release run rebuilt (section 5).

1 Sources
=========

``rtl/fme_result.v`` is release 1.0's file with ``eco/01_rtl.patch`` applied,
and ``git diff 47cf04f -- rtl constraints`` shows only that file. It is
byte-identical to release 1.1's patched copy, so run 18's equivalence proof of
the final ECO netlist against the patched RTL holds for the merged sources:

.. code-block:: text

   c421cb904efeecabb7ae216063d53e39655869c3157c32658d9fab44ddf8bf39  47cf04f:rtl/fme_result.v + eco/01_rtl.patch
   c421cb904efeecabb7ae216063d53e39655869c3157c32658d9fab44ddf8bf39  rtl/fme_result.v
   c421cb904efeecabb7ae216063d53e39655869c3157c32658d9fab44ddf8bf39  run 19's build/fme_eco1/src/rtl/fme_result.v

The model, generator, self-test, cases and white-box, loop, power and scan
benches equal run 19's patched copy file for file. The bench differs from
release 1.0's bench with ``eco/04_bench.patch`` applied in one line, the case
folder (``CASES_DIR``), which is ``tests/cases/`` in place of the copy's
``build/fme_eco1/src/tests/cases/``. Its README says the same. The bench
keeps all 12 runs of release 1.1, ``+test=sequence_wrap +replays=257``
among them, and ``design.json`` lists them. The stuck-at-255 fault of the
sequence number now patches ``rtl/fme_result.v`` and is a fault entry of
``fme`` (``tests/faults/sequence_stuck.patch``).

Synthesis gave a netlist byte-identical to that of release 1.1's patched copy:
58,424 cells without buffers and ties, 60,741 with them, 10,148 flip-flops.

2 Layout
========

The flow from synthesis to GDS took 5 minutes 17 s at four threads. The first
layout routed clean with the flow's setup slack at +0.926 ns, but the sign-off
failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 395 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

After placement ``rst_n`` drove one buffer. The clock tree stage's timing
repair split that buffer's loads and left ``u_core_rst.stage2``'s reset pin on
the port net:

.. code-block:: text

   4_place.def  - rst_n ( PIN rst_n ) ( rebuffer2057 A ) + USE SIGNAL ;
   5_cts.def    - rst_n ( PIN rst_n ) ( rebuffer2056 A ) ( u_core_rst.stage2$_DFF_PN0_ RESET_B ) + USE SIGNAL ;

Release 1.0's repair had not touched that net. ``flow/cts.tcl`` now marks the
nets from the 360 ports other than the clocks to their port buffers
do-not-touch before repair, and the mark stays in the database through
routing. The layout was rebuilt from the clock tree stage (commit 55963ac),
and ``rst_n`` meets one buffer. Synthesis, floorplan, scan and placement were
not rerun, and their outputs are those of the first layout.

========================  ===========  ===========
Flow figure (ns, %)       First        Rebuilt
========================  ===========  ===========
Setup, slow, after tree   +0.725       +0.615
Setup, slow, routed       +0.926       +0.936
Hold, fast, routed        +0.073       +0.080
Utilization, routed       56.03        56.03
Router violations         0            0
Antennas, routed          0            0
========================  ===========  ===========

Global routing ended with 573 tracks over the adjusted capacity on 299 gcell
edges, 12 of them short of tracks, where release 1.0 ended with 280 on 202
and none short. The congestion report puts the worst edges at about x = 885
to 943 µm, y = 756 to 828 µm, east of the window SRAM column, on the window
reader's bank data and the window writer's data. The detailed router cleared
them, with no violation left in its own check or in the sign-off's routing
check.

The sign-off of the rebuilt layout with ``--record`` passed 30 checks, with
frozen, rebuilt and levels not applicable and the record written, in 38
minutes. It renewed ``runs/signoff.csv`` and left ECO 1's rows out.

3 Against release 1.1
=====================

Release 1.1's figures are those of run 19's ECO layout (``fme_eco1``). Slack
and power come from the sign-off, and the project's power from
``make signoff-power`` on the final netlist with the sign-off's typical
parasitics.

==========================  ==============================  ==============================
Figure                      Release 1.1, run 19             Release 1.2, run 20
==========================  ==============================  ==============================
Setup, func, slow           +0.721 ns                       +0.862 ns
Setup, func, typical        +2.246 ns                       +2.213 ns
Setup, func, fast           +2.778 ns                       +2.758 ns
Setup, shift, slow          +2.372 ns                       +2.678 ns
Setup, shift, typical       +4.272 ns                       +4.506 ns
Setup, shift, fast          +5.300 ns                       +5.530 ns
Hold, func, slow            +0.188 ns                       +0.273 ns
Hold, func, typical         +0.103 ns                       +0.162 ns
Hold, func, fast            +0.052 ns                       +0.082 ns
Hold, shift, slow           +0.188 ns                       +0.273 ns
Hold, shift, typical        +0.103 ns                       +0.162 ns
Hold, shift, fast           +0.052 ns                       +0.082 ns
TNS, both modes             0                               0
Full load power             56.920 mW                       57.686 mW
Idle power                  4.405 mW, 7.7%                  4.266 mW, 7.4%
1080p15 power               30.647 mW, 53.8%                30.885 mW, 53.5%
Sign-off power, workload    64.10 mW                        64.78 mW
Static IR drop              0.079% VDD, 0.099% VSS          0.064% VDD, 0.075% VSS
Utilization, sign-off       55.44%                          55.44%
Logic cells, synthesis      58,424                          58,424
Placed cells                71,781                          71,421
Cell area                   1,245,384 µm²                   1,245,319 µm²
Clock insertion, slow       1.911 ns                        1.719 ns
Clock skew, sign-off        0.396 ns                        0.321 ns
Wire length                 3.784 m                         3.805 m
Chains on clk               971 or 972, chain 4 at 979      972 or 973
Chain on ring_clk           424                             424
Scan flush                  2023 shift edges, pass          2011 shift edges, pass
==========================  ==============================  ==============================

Release 1.1's worst path was the ECO's own, from a new minimum-size gate into
the result port register. In release 1.2 the result unit is synthesized and
placed with the rest, and the ten worst setup endpoints at the slow corner are
in the SATD and candidate units:

====  ======  ========  ===============================================  ======  ========  ===============================================
Rank  Run 19  Unit      Endpoint                                         Run 20  Unit      Endpoint
====  ======  ========  ===============================================  ======  ========  ===============================================
1     +0.721  u_res     ``u_res.u_port.out_data[46]``                    +0.862  u_satd1   ``u_satd1.row_pairs[30]``
2     +0.764  u_align   ``u_align.align_pixels[13]``                     +0.887  u_satd0   ``u_satd0.row_pairs[22]``
3     +0.797  u_align   ``u_align.align_pixels[6]``                      +0.895  u_satd0   ``u_satd0.block_sum[10]``
4     +0.829  u_satd6   ``u_satd6.row_pairs[6]``                         +0.906  u_satd1   ``u_satd1.row_pairs[22]``
5     +0.834  u_align   ``u_align.align_pixels[78]``                     +0.908  u_satd0   ``u_satd0.row_pairs[23]``
6     +0.836  u_align   ``u_align.align_pixels[11]``                     +0.915  u_satd1   ``u_satd1.row_pairs[31]``
7     +0.839  u_satd6   ``u_satd6.row_pairs[7]``                         +0.917  u_cand    ``u_cand.search_register[86]``
8     +0.852  u_satd5   ``u_satd5.block_sum[10]``                        +0.919  u_cand    ``u_cand.predicted_register[22]``
9     +0.854  u_align   ``u_align.align_pixels[79]``                     +0.937  u_cand    ``u_cand.search_register[46]``
10    +0.856  u_satd6   ``u_satd6.block_sum[10]``                        +0.940  u_satd5   ``u_satd5.block_sum[10]``
====  ======  ========  ===============================================  ======  ========  ===============================================

The worst hold slack at each SRAM input group in the func mode is listed
below, at the slow and fast corners, from ``make signoff-margins``. The fast
corner's worst rose from +0.052 ns to +0.082 ns. Four groups lost more than
0.1 ns at the fast corner, the most being the enables of ``u_win_c0_b2``
(-0.215 ns, to +0.235 ns), and none is below +0.082 ns.

=====================  ===============  ============  ============  ============  ============
SRAM                   Pin group        Slow, run 19  Slow, run 20  Fast, run 19  Fast, run 20
=====================  ===============  ============  ============  ============  ============
``u_cur``              A_ADDR           +0.460        +0.683        +0.170        +0.279
``u_cur``              A_DIN            +0.431        +0.277        +0.148        +0.107
``u_cur``              A_MEN/WEN/REN    +1.371        +0.900        +0.457        +0.330
``u_cur``              B_ADDR           +0.610        +0.543        +0.201        +0.180
``u_cur``              B_MEN/WEN/REN    +1.241        +1.147        +0.418        +0.376
``u_win_c0_b0``        A_ADDR           +0.277        +1.173        +0.082        +0.336
``u_win_c0_b0``        A_DIN            +0.303        +0.576        +0.080        +0.157
``u_win_c0_b0``        A_MEN/WEN/REN    +0.633        +0.953        +0.217        +0.310
``u_win_c0_b1``        A_ADDR           +0.214        +0.413        +0.060        +0.130
``u_win_c0_b1``        A_DIN            +0.412        +0.273        +0.141        +0.092
``u_win_c0_b1``        A_MEN/WEN/REN    +0.987        +1.120        +0.373        +0.396
``u_win_c0_b2``        A_ADDR           +0.711        +0.363        +0.224        +0.110
``u_win_c0_b2``        A_DIN            +0.487        +0.288        +0.173        +0.082
``u_win_c0_b2``        A_MEN/WEN/REN    +1.248        +0.659        +0.450        +0.235
``u_win_c1_b0``        A_ADDR           +0.254        +0.701        +0.070        +0.255
``u_win_c1_b0``        A_DIN            +0.372        +0.647        +0.115        +0.213
``u_win_c1_b0``        A_MEN/WEN/REN    +0.653        +0.833        +0.221        +0.296
``u_win_c1_b1``        A_ADDR           +0.188        +0.326        +0.052        +0.103
``u_win_c1_b1``        A_DIN            +0.426        +0.274        +0.141        +0.093
``u_win_c1_b1``        A_MEN/WEN/REN    +0.750        +0.797        +0.274        +0.262
``u_win_c1_b2``        A_ADDR           +0.704        +0.364        +0.170        +0.111
``u_win_c1_b2``        A_DIN            +0.276        +0.290        +0.085        +0.083
``u_win_c1_b2``        A_MEN/WEN/REN    +1.173        +0.673        +0.372        +0.240
=====================  ===============  ============  ============  ============  ============

Full-load power rose by 0.77 mW, mostly in the clock network, and idle power
fell by 0.14 mW, with both ratios within their targets.

4 Project steps in the work tree
================================

Each project step of ``make signoff`` was run on the work tree's layout, with
the results below.

==========================  ===============================================
Step                        Result
==========================  ===============================================
``views``                   100 passed, 0 failed (func and shift models)
``signoff-margins``         no slack is negative
``signoff-scan``            SCAN PASS, 11 chains, 2011 shift edges
``signoff-power``           idle 7.4%, 1080p15 53.5% of full load
``sim-fourstate``           workload, core_reset and ring_reset pass
``sim-whitebox``            workload and core_reset pass
``sim-prereset``            33 of 33 seeds pass
``loop-figure``             worst hand-off 12 cycles
``check-floorplan``         20 passed, 0 failed (placed DEF)
``check-floorplan-tables``  the tables match ``final.def``
``views-fault``             77 passed, 23 failed, so the faults were caught
==========================  ===============================================

5 Release run
=============

``make signoff`` was run once on commit 330d383 in a fresh clone, whose
``build`` folder was a link to a new, empty folder and beside which stood a
copy of the project's lock folder, so that the lock check could run. It took
84 minutes (5,061 s), with a CI run of the same commit beside it for the first
11 minutes. The sign-off ran with the release bars and passed every check:

.. code-block:: text

   SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: 13 passed, 0 failed

The lock check passed 2 of 2 items, and the record check held the clone's
figures at those that the work tree's sign-off had written (22 of 22 items).
The report records ``release: true``.

The synthesized netlist, ``2_floorplan.def``, ``3_scan.def``, ``4_place.def``,
``5_cts.def``, ``6_route.def``, ``final.def``, ``final.v`` and the scan chains
came out byte-identical to the work tree's, and so did the LEF, the netlist,
the six timing models and both resolved SDC files of the views, the margins
report and the port slacks. The GDS has the same 11,224,284 records, and only
the dates of its library and of its 377 cells differ. The sign-off's figures
equal the work tree's, and the project's steps gave the figures of section 4:

==========================  ===============================================
Step                        Result in the release run
==========================  ===============================================
``gds``                     GDS of release 1.2
``views``                   100 passed, 0 failed
``signoff-run``             SIGNOFF PASS, release bars, 31 passed
``signoff-margins``         no slack is negative
``signoff-scan``            SCAN PASS, 11 chains, 2011 shift edges
``signoff-power``           idle 7.4%, 1080p15 53.5% of full load
``sim-fourstate``           workload, core_reset and ring_reset pass
``sim-whitebox``            workload and core_reset pass
``sim-prereset``            33 of 33 seeds pass
``loop-figure``             worst hand-off 12 cycles
``check-floorplan``         20 passed, 0 failed (placed DEF)
``check-floorplan-tables``  the tables match ``final.def``
``views-fault``             77 passed, 23 failed, so the faults were caught
==========================  ===============================================

The CI run (``.ci/run`` in another fresh clone of 330d383, with an empty home
folder) ended with ``ci: 12 passed, 0 failed`` in 669 s.

6 Not checked
=============

The kit's extra DRC rules and its density rules were not run, as in every
release. The equivalence checker was not run on release 1.2's final netlist,
since the sign-off's equiv check (6 of 6) and rtl check (7 of 7) cover the
netlist against the RTL. The rtl check is not a full proof: 383 of 32,546
compare points rest on 20,000 random cycles (377 in release 1.0, 378 in
release 1.1). The views check leaves out the ``ring_rst_n`` setup arc of the
``shift`` models, whose model value lies about 15 ps below the block's own at
the slow corner, just past the check's tolerance.
