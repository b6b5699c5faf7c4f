=========================================
Run 15: whole sign-off on the final bench
=========================================

``make signoff`` was run again on commit afafde2, after the bench's first
reset was changed (run 14). The layout stamps were unchanged, so the routed
layout and the hand-off views are those of runs 09 and 13. The sign-off took
32 minutes and gave SIGNOFF PASS.

Sign-off result
===============

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  placement    3 of 3 items passed, 221 s
   PASS  crossings    6 of 6 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  grid         7 of 7 items passed, 352 s
   PASS  antenna      1 of 1 items passed, 368 s
   PASS  electrical   19 of 19 items passed, 504 s
   PASS  parasitics   3 of 3 items passed, 507 s
   PASS  slack        39 of 39 items passed, 522 s
   PASS  macros       11 of 11 items passed, 538 s
   PASS  corners      12 of 12 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 849 s
   PASS  constrained  19 of 19 items passed, 850 s
   PASS  clocks       16 of 16 items passed, 850 s
   PASS  sdc          23 of 23 items passed, 860 s
   PASS  gatesim      22 of 22 items passed, 862 s
   PASS  power        4 of 4 items passed, 940 s
   PASS  rtl          7 of 7 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  routing      6 of 6 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  lvs          11 of 11 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 1898 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 13 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels

Figures
=======

The slack in each mode and corner equals that of run 13, since the layout is
the same. The bench and sign-off figures of this run are listed below.

====================================  ==================================
Figure                                Run 15
====================================  ==================================
Setup slack func / shift, slow (ns)   +0.764 / +2.372
Hold slack, slow / fast (ns)          +0.188 / +0.052, both modes
Total negative slack                  0 in every mode and corner
Coverage, lines / branches            99.9% / 99.6%
Mutants, all / control                28 of 30 / 19 of 20
Gate simulation                       22 of 22 runs from three random
                                      starts and from all ones
Power, sign-off workload              64.01 mW, SRAM macros included
Static IR drop, VDD / VSS             0.08% / 0.10%
Utilization, routed                   55.4%
Port skew / clock slew                0.284 ns / 62 ps
Cycles a macroblock                   536
====================================  ==================================

Project steps
=============

Every step of ``make signoff`` after the sign-off command passed, and
``make signoff`` took 46 minutes.

.. code-block:: text

   PASS views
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

The three power figures are standard-cell power of ``final.v`` at the typical
corner with the sign-off's extracted parasitics and the bench's activity.

Not checked
===========

The kit's extra DRC rules and its density rules were not run
(``[decks] extra_rules = false``).
