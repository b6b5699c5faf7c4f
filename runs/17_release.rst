=========================================================
Run 17: release 1.0, whole sign-off from an empty build
=========================================================

``make signoff`` was run once on commit 47cf04f in a fresh clone whose build
folder was a new, empty folder. It synthesized the RTL, laid the block out to
GDS with the fixed outline, built and checked the hand-off views, ran the
sign-off command with the release bars (``signoff run signoff/fme.toml -j 8
--release``) and then the project's own steps. The sign-off gave SIGNOFF PASS,
every one of the ten steps passed, and the run took 68 minutes (4,095 s) on
this machine: about 7 minutes to the views, 35 in the sign-off command and
the rest in the project's steps, of which the power script and the scan flush
take most.

The synthesized netlist, every DEF of the layout, the final netlist, the
LEF, the netlists and the timing models of the views are byte-identical to
those of run 16 and of the build from which the views were developed. The
SPEF files differ only in their date line, and the GDS in the dates of its
records.

Sign-off result
===============

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 23 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  crossings    6 of 6 items passed, 198 s
   PASS  antenna      1 of 1 items passed, 232 s
   PASS  placement    3 of 3 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 310 s
   PASS  electrical   19 of 19 items passed, 311 s
   PASS  slack        39 of 39 items passed, 321 s
   PASS  grid         7 of 7 items passed, 325 s
   PASS  corners      12 of 12 items passed, 327 s
   PASS  macros       11 of 11 items passed, 545 s
   PASS  exceptions   3 of 3 items passed, 602 s
   PASS  constrained  19 of 19 items passed, 603 s
   PASS  clocks       16 of 16 items passed, 603 s
   PASS  sdc          23 of 23 items passed, 605 s
   PASS  power        4 of 4 items passed, 808 s
   PASS  gatesim      22 of 22 items passed, 822 s
   PASS  rtl          7 of 7 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  routing      6 of 6 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1493 s
   PASS  lvs          11 of 11 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 2062 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 22 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels

The report records ``release: true``. The goals read 536 cycles a macroblock
(at most 544), a die of 3,509,998.5 µm² (at most 3,510,000), 2216.16 µm wide
(at most 2216.16) and 1583.82 µm high (at most 1583.82). The faults check
caught both of the project's faults, a macro in the keep-out and a widened
die. The record check held every figure within its bound of
``runs/signoff.csv``, so the file was not renewed.

Timing
======

The worst slack of the sign-off in each mode and corner is listed below (ns).
No endpoint has negative slack, so the total negative slack is 0 everywhere.
The shift mode's worst late check is the recovery of the reset pins, which
the shift mode times from ``rst_n``.

=====  ==========  ======  ======  ===
Mode   Corner      Setup   Hold    TNS
=====  ==========  ======  ======  ===
func   slow        +0.764  +0.188  0
func   typical     +2.243  +0.103  0
func   fast        +2.777  +0.052  0
shift  slow        +2.372  +0.188  0
shift  typical     +4.272  +0.103  0
shift  fast        +5.300  +0.052  0
=====  ==========  ======  ======  ===

The ten worst setup endpoints of the ``func`` mode at the slow corner, from
``make signoff-margins``, are listed below. Five lie in the aligner, fed from
the window reader, and five in the SATD units.

====  ======  ======================  ============================
Rank  Slack   Endpoint unit           Start point
====  ======  ======================  ============================
1     +0.764  ``u_align``             ``u_win_rd.shift_4[1]``
2     +0.797  ``u_align``             ``u_win_rd.shift_4[1]``
3     +0.829  ``u_satd6``             ``u_satd6.search_row``
4     +0.834  ``u_align``             ``u_win_rd.bank_data[30]``
5     +0.836  ``u_align``             ``u_win_rd.shift_4[1]``
6     +0.839  ``u_satd6``             ``u_satd6.search_row``
7     +0.852  ``u_satd5``             ``u_satd5.accumulator[79]``
8     +0.854  ``u_align``             ``u_win_rd.bank_data[23]``
9     +0.856  ``u_satd6``             ``u_satd6.accumulator[49]``
10    +0.869  ``u_satd7``             ``u_satd7.accumulator[39]``
====  ======  ======================  ============================

The worst hold slack at each SRAM's address and data inputs in the ``func``
mode is listed below (ns, slow / typical / fast). The enables keep at least
+0.633 / +0.366 / +0.217 ns. The window SRAMs' address inputs keep the least,
down to +0.052 ns at the fast corner on ``u_win_c1_b1``, as finding R5 of the
review expected.

=================  ========================  ========================
SRAM               Address                   Data
=================  ========================  ========================
``u_win_c0_b0``    +0.277 / +0.151 / +0.082  +0.303 / +0.166 / +0.080
``u_win_c0_b1``    +0.214 / +0.117 / +0.060  +0.412 / +0.237 / +0.141
``u_win_c0_b2``    +0.711 / +0.406 / +0.224  +0.487 / +0.305 / +0.173
``u_win_c1_b0``    +0.254 / +0.135 / +0.070  +0.372 / +0.213 / +0.115
``u_win_c1_b1``    +0.188 / +0.103 / +0.052  +0.426 / +0.248 / +0.141
``u_win_c1_b2``    +0.704 / +0.359 / +0.170  +0.276 / +0.163 / +0.085
``u_cur``, port A  +0.460 / +0.277 / +0.170  +0.432 / +0.365 / +0.149
``u_cur``, port B  +0.611 / +0.345 / +0.201  tied off
=================  ========================  ========================

Figures
=======

Every figure equals that of run 15 and run 16, as listed below.

=====================================  ==================================
Figure                                 Run 17
=====================================  ==================================
Power, full load (standard cells)      56.825 mW
Power, idle                            4.308 mW, 7.6% of full load
Power, 1080p15                         30.552 mW, 53.8% of full load
Power, sign-off workload               64.01 mW, of which SRAMs 12.38 mW
Static IR drop, VDD / VSS              0.08% / 0.10%
Die                                    2216.16 x 1583.82 µm (3.510 mm²)
Utilization, floorplan / placed /      53.0% / 54.7% / 55.4%
routed
Cells, logic / synthesized / placed    58,443 / 60,741 / 71,744
Clock, clk port registers, slow        1.911 ns mean, spread 0.284 ns
Clock slew                             62 ps
Coverage, lines / branches             99.9% / 99.6%
Mutants, all / control                 28 of 30 / 19 of 20
Cycles a macroblock                    536
=====================================  ==================================

The power figures are standard-cell power of ``final.v`` at the typical
corner, with the sign-off's extracted typical parasitics and the bench's
activity.

Project steps
=============

Each project step of ``make signoff`` passed, as listed below.

.. code-block:: text

   views: 55 passed, 0 failed
   PASS  signoff-run (SIGNOFF PASS, release bars)
   signoff-margins: no slack is negative
   SCAN PASS: 11 chains, 2009 shift edges, margin 64
   PASS: idle / full = 7.6% (limit 15%)
   PASS: 1080p15 / full = 53.8% (limit 58%)
   four-state workload: PASS
   four-state core_reset: PASS
   four-state ring_reset: PASS
   pre-reset core_reset: 33 of 33 seeds PASS
   FIGURE loop_handoff_worst 12
   check-floorplan: 20 passed, 0 failed
   floorplan tables: doc/floorplan_placed.rst matches build/fme/final.def
   views-fault: 41 passed, 14 failed (the fault was caught)
   signoff: 10 passed, 0 failed

The views check passed 55 of 55 items: every port in every view, the LEF's
outline with the PLL corner free on every layer and TopMetal2 free over the
block, the scale of each SPEF, and 14 arcs of each corner's timing model
within 2% or 10 ps of the block timed at that corner, for example:

.. code-block:: text

   PASS slow setup win_data[0]: model -0.653/-0.714 ns, block -0.654/-0.713 ns (rise/fall)
   PASS slow late res_data[0]: model 2.859/2.777 ns, block 2.859/2.776 ns (rise/fall)
   PASS slow insertion_max clk: model 2.068/2.015 ns, block 2.068/2.015 ns (rise/fall)
   PASS fast hold win_data[0]: model 0.553/0.579 ns, block 0.553/0.579 ns (rise/fall)

Not checked
===========

The kit's extra DRC rules and its density rules were not run
(``[decks] extra_rules = false``), and fill is left to the chip. The DRC and
LVS decks read the SRAM macros as black boxes. The views check compares a
few arcs of each port group, not every arc of the models.
