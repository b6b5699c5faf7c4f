==========================================
Run 09: second routed run, whole sign-off
==========================================

The flow was changed for the misses of run 07 and the block was rebuilt to
GDS on commit 0968111. A whole ``signoff run`` was made on it. The rebuild in
the repository's own build folder gave a ``final.def`` and ``final.v``
identical byte for byte to those of the run, so the figures belong to that
commit.

Causes and fixes
================

=====================================  ====================================  ======================================
Miss in run 07                         Cause                                 Fix
=====================================  ====================================  ======================================
Hold in shift at the fast corner,      The flow read only the functional     The flow reads the SDC once per mode
-0.017 ns, ``win_data[3]``             constraints, whose inputs have a      and repairs hold in four scenes
                                       0.1 ns minimum delay                  (both modes, both corners)
Slew 2.695 ns on reset pins of         Chains of small inverters on the      ``repair_design`` after the tree and
unreset registers                      tie nets, and no design repair after  on global routes
                                       placement
169 ports with no buffer               No stage inserted port buffers        ``buffer_ports`` at placement
About 450 router markers               Raw tile reports of an unfinished     None; the finished check keeps only
                                       check                                 markers seen at all three tile sizes
Netlist unreadable by synthesis and    Scan tree nets named as their         Nets named ``NAME_net``
simulators, parasitics missing on      buffers
1,166 nets
=====================================  ====================================  ======================================

Figures
=======

The flow's own figures after routing, and the sign-off's slack, are listed
below.

=====================================  ===============  ===============
Figure                                 Run 07           Run 09
=====================================  ===============  ===============
Setup slack, slow, flow (ns)           +0.826           +0.896
Hold slack slow / fast, flow (ns)      +0.112 / +0.085  +0.226 / +0.083
Clock skew slow / fast (ns)            0.267 / 0.089    0.352 / 0.154
Clock latency slow / fast (ns)         1.813 / 0.723    1.855 / 0.767
Global-route tracks over capacity      386              280 (202 edges)
Router violations / antennas           0 / 0            0 / 0
Cell area (µm²)                        1,250,024        1,244,566
Utilization                            55.9%            56.0%
=====================================  ===============  ===============

The sign-off's worst slack in each mode and corner is below (ns).

=====  ==========  ======  ======
Mode   Corner      Setup   Hold
=====  ==========  ======  ======
func   slow        +0.764  +0.188
func   typical     +2.243  +0.103
func   fast        +2.777  +0.052
shift  slow        +2.372  +0.188
shift  typical     +4.272  +0.103
shift  fast        +5.300  +0.052
=====  ==========  ======  ======

The worst hold at the slow corner is +0.188 ns and at the fast corner
+0.052 ns, both at a window SRAM's input (``u_win_c1_b1``). Finding R5 of the
review expected these pins to need the most hold at the slow corner. With the
early SRAM clocks and hold repaired at both corners, the slow corner keeps
+0.188 ns there. The SRAM clock pins arrive 0.43 to 0.83 ns before the
registers' mean at the slow corner, and 0.15 to 0.32 ns at the fast corner.
Static IR drop was 0.08% on VDD and 0.10% on VSS, each fed over its 29
TopMetal1 pin shapes.

Sign-off result
===============

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, crossings, placement,
         antenna, equiv, grid, parasitics, electrical (19 of 19), slack
         (39 of 39), macros, corners, exceptions, constrained, clocks, sdc,
         gatesim (20 of 20), power, rtl, ir, routing (6 of 6), mutants, lvs
   N/A   frozen, rebuilt

The run was stopped while the DRC deck was running, so ``drc``, ``goals``,
``faults``, ``levels`` and ``record`` have no verdict from it, and the run
gave none as a whole. The ``rtl`` check rests on 20,000 random cycles for 377
of 32,522 compare points (the interpolator's line registers), and both
equivalence checks compare with ``scan_en`` at 0. Run 10 covers the missing
checks.

The routed layout is shown in ``images/09_routed.png``, made by ``make picture-routed``.
