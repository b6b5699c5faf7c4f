=======================
Run 02: first placement
=======================

The first run of the layout flow on the real netlist took it through the
floorplan, scan insertion, global placement, chain stitching, repair and
detailed placement. It decided the outline and showed that placed timing meets
the specification's bound of -0.36 ns.

Floorplan
=========

The floorplan script computed the outline from the synthesized cell area plus
the growth of every flop into a scan flop, at 53% utilization.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         2221.44 x 1587.60 µm (1.40:1)
Core                        2201.28 x 1564.92 µm
Utilization                 53.0% at the floorplan, 54.2% after
                            global placement, 54.6% placed
Window SRAM column          x = 158.88 µm, pairs at y = 275.9 to 1309.5 µm
Current SRAM                R0 at (1303.2, 1439.3) µm, pins facing south
Keep-out                    x = 2021.44 to 2221.44, y = 0 to 200 µm
Instances placed            70,426
==========================  ==========================================

Scan
====

All 10,140 flops became ``sg13g2_sdfrbpq`` scan flops. Chains 0 to 9 on
``clk`` hold 971 or 972 flops and chain 10 on ``ring_clk`` holds 424. The
three synchronizer first stages end no chain, and each scan output goes
through an AND2 with ``test_mode``.

Timing
======

With ideal clocks the worst setup slack on ``clk`` was +0.195 ns and the total
negative slack 0. The worst paths lie inside the SATD units, 25 to 31 cells
deep (``u_satd4.accumulator`` to ``u_satd4.block_sum``, +0.195 ns, and
``u_satd7.search_row`` to ``u_satd7.row_transform``, +0.219 ns). Hold before
the clock tree was -0.244 ns at the fast corner from the window writer's
registers into the SRAM data inputs, as finding R5 of the review predicts. The
clock tree stage repairs it.

The netlists after global placement and after detailed placement were both
proved equal to the RTL with ``scan_en`` held at 0.

Check script
============

``tests/check_floorplan.py`` passed 18 of 18 checks on the placed layout. On a
copy of the placed DEF with ``u_cur`` moved into the keep-out it failed
``keepout_cells`` and ``macros`` and exited 1. That bad input is now made by
``tests/faults/macro_in_keepout.py`` and planted by the sign-off command's
``faults`` check, which CI runs (``PASS faults 1 of 1 items passed``).
