=========================================
Run 10: power and scan flush when routed
=========================================

The project's power and scan scripts were run on the final netlist of run 09
(commit 0968111), the power script with the typical-corner parasitics that the
sign-off command extracted from the same layout.

Power
=====

Standard-cell power at the typical corner, from the bench's activity in each
workload's window, with extracted parasitics and the clock tree, is listed
below (``make power NETLIST=build/fme/final.v SPEF=...``). 99.29% of the
252,828 pins were annotated from the trace.

=============  ==========  ==========  ===========  ===========  =========
Workload       Power (mW)  Registers   Logic        Clock        Ratio
=============  ==========  ==========  ===========  ===========  =========
Full load      56.825      29.152      14.446       13.226       1
Idle           4.308       1.016       0.007        3.285        7.6%
1080p15        30.552      -           -            -            53.8%
=============  ==========  ==========  ===========  ===========  =========

Both ratios are within their limits (idle at most 15%, 1080p15 at most 58%).
Against the placed estimate of run 08 (3.2% and 51.5%), the clock tree
raised idle power most, as expected: 3.3 mW of the 4.3 mW idle power is the
tree above the gates. The 1080p15 ratio is 4.2 points under its limit. The
sign-off command's own power check gave 64.05 mW over the whole full-load run
(43,057 ns), of which 12.39 mW are the SRAMs and 51.66 mW the standard cells.
Its window includes the start of the run, so its standard-cell figure differs
from the full-load window above.

Scan flush
==========

``make scan-flush NETLIST=build/fme/final.v`` passed on the routed netlist.

.. code-block:: text

   chain 0: 971 flops, 1038 bits checked, 0 wrong
   chain 10: 424 flops, 1585 bits checked, 0 wrong
   SCAN PASS: 11 chains, 2009 shift edges, margin 64
