====================================
Run 13: whole sign-off, SIGNOFF PASS
====================================

``make signoff`` was run on commit 66dc2fe, after the record file of run 12
was completed and the bench's decoy update was moved into reset. The layout
stamps were unchanged, so the routed layout is that of run 09, and the hand-off
views were built from it. The sign-off took 52 minutes, the DRC deck with the
kit's main rules being the last check, and ``make signoff`` 74 minutes.

Sign-off result
===============

Every check passed, and three had nothing to judge.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        15 of 15 items passed, 16 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  crossings    6 of 6 items passed, 177 s
   PASS  placement    3 of 3 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  electrical   19 of 19 items passed, 309 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  slack        39 of 39 items passed, 337 s
   PASS  corners      12 of 12 items passed, 349 s
   PASS  grid         7 of 7 items passed, 352 s
   PASS  macros       11 of 11 items passed, 410 s
   PASS  exceptions   3 of 3 items passed, 682 s
   PASS  constrained  19 of 19 items passed, 685 s
   PASS  clocks       16 of 16 items passed, 686 s
   PASS  sdc          23 of 23 items passed, 692 s
   PASS  power        4 of 4 items passed, 902 s
   PASS  gatesim      22 of 22 items passed, 976 s
   PASS  rtl          7 of 7 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  routing      6 of 6 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 1727 s
   PASS  lvs          11 of 11 items passed, 2460 s
   PASS  drc          3 of 3 items passed, 3139 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 29 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels

``rebuilt`` and ``frozen`` are not applicable because no committed view is
listed and nothing is frozen.

Timing
======

The worst slack of each kind is below, in ns, for each mode and corner. No
path has negative slack, so the total negative slack is 0 everywhere.

=====  =======  ======  ======  ======================
Mode   Corner   Setup   Hold    Worst hold endpoint
=====  =======  ======  ======  ======================
func   slow     +0.764  +0.188  ``u_win_c1_b1`` A_ADDR
func   typical  +2.243  +0.103  ``u_win_c1_b1`` A_ADDR
func   fast     +2.777  +0.052  ``u_win_c1_b1`` A_ADDR
shift  slow     +2.372  +0.188  ``u_win_c1_b1`` A_ADDR
shift  typical  +4.272  +0.103  ``u_win_c1_b1`` A_ADDR
shift  fast     +5.300  +0.052  ``u_win_c1_b1`` A_ADDR
=====  =======  ======  ======  ======================

The worst setup path at the slow corner runs from the window reader's shift
register to the aligner (``u_win_rd.shift_4[1]`` to ``u_align.align_pixels[13]``).
The worst hold is at a window SRAM's address input at every corner, which is
finding R5: the slow corner keeps +0.188 ns there. Clock figures from the
project's clock report at the routed stage are below (ns).

========  =======  ========================  =========  ========================
Clock     Corner   Register insertion, mean  Skew       SRAM clocks early by
========  =======  ========================  =========  ========================
clk       slow     1.855                     0.352      0.43 to 0.83
clk       fast     0.767                     0.154      0.15 to 0.32
ring_clk  slow     1.222                     0.098      -
ring_clk  fast     0.491                     0.028      -
========  =======  ========================  =========  ========================

Project steps
=============

The steps of ``make signoff`` after the sign-off command all passed.

.. code-block:: text

   SCAN PASS: 11 chains, 2009 shift edges, margin 64
   FIGURE power_full_mw 56.825
   FIGURE power_idle_mw 4.308
   FIGURE power_1080p15_mw 30.552
   PASS: idle / full = 7.6% (limit 15%)
   PASS: 1080p15 / full = 53.8% (limit 58%)
   four-state workload: PASS
   four-state core_reset: PASS
   four-state ring_reset: PASS
   FIGURE loop_handoff_worst 12
   18 passed, 0 failed
   signoff: 6 passed, 0 failed

The power figures are standard-cell power of ``final.v`` with the sign-off's
extracted typical parasitics and the bench's activity. The sign-off's own
power check gave 64.01 mW for the workload run, SRAM macros included.
The views check passed on the LEF, the three timing models and the netlist.

Not checked
===========

The kit's extra DRC rules and its density rules were not run
(``[decks] extra_rules = false``). The bench's first reset was then changed
(run 14), so the whole run was repeated on that commit as run 15.
