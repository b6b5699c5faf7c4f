===================================================
Run 03: placement with the scan inputs held in func
===================================================

The early sign-off on the placed DEF of run 02 failed one item.

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 89 s
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[1] and 8 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written)

The specification gives the scan ports a budget only in the shift mode. In the
functional mode the chip holds them low, and with ``scan_en`` at 0 they reach
no register state. The SDC now holds ``scan_in`` at 0 by case analysis in
``func`` and gives it its 25 ns budget in ``shift`` only, and the integration
notes state the requirement on the chip.

The rerun (synthesis, floorplan and placement, since the SDC feeds every
stage) passed the early sign-off.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 86 s
   PASS  exceptions   3 of 3 items passed, 86 s
   PASS  sdc          23 of 23 items passed, 87 s

=====================  =========  =========
Figure                 Run 02     Run 03
=====================  =========  =========
Cells counted          59,767     59,767
WNS on clk (ns)        +0.195     +0.135
TNS on clk (ns)        0          0
Hold, fast (ns)        -0.244     -0.243
Utilization placed     54.6%      54.6%
=====================  =========  =========

The count of 59,767 cells is 50 above run 01 because of the RTL fixes of
commit 97d0fcc. The placer is timing driven and the SDC changed, so the worst
path moved by 60 ps. It is again ``u_satd4.accumulator`` to
``u_satd4.block_sum``.
