======================================
Run 08: scan flush and power estimate
======================================

The project's scan flush and power scripts were first run on the placed
netlist, before the clock tree, so the power figures are an estimate without
the clock tree and without parasitics.

Scan flush
==========

The first attempt could not compile the netlist. The scan-enable and
test-mode buffer trees named each net exactly as its driving buffer, which is
not legal Verilog, and the 1,452 clashes also left the sign-off's extraction
without parasitics on those nets (run 09). The tree nets now carry a suffix.
On the placed netlist of commit bb2f584 the flush passed.

.. code-block:: text

   chain 0: 971 flops, 1038 bits checked, 0 wrong
   chain 10: 424 flops, 1585 bits checked, 0 wrong
   SCAN PASS: 11 chains, 2009 shift edges, margin 64

Every scan output held its last bit when ``test_mode`` fell, went low at once
and stayed low for 64 clocked cycles. The script failed, as it should, on a
chains file with one flop dropped from chain 3 ("first failing chain 3 bit
1") and on one whose stated length disagreed with its flop list. Building the
simulation model takes about four minutes and the flush under a second.

Power
=====

The bench's three workloads ran on the placed netlist (on a copy with the tree
nets renamed by hand, before the fix above) at the typical corner, each traced
over its window only. Pin annotation was 99.4%.

=============  ==========  ==================  ===========  =========
Workload       Power (mW)  Window (ns)         Clock        Ratio
                                               cycles
=============  ==========  ==================  ===========  =========
Full load      41.215      14,369 to 41,603    3,746        1
Idle           1.299       12,057 to 84,757    10,000       3.2%
1080p15        21.228      8,379 to 49,091     5,600        51.5%
=============  ==========  ==================  ===========  =========

Both ratios are within their limits (idle at most 15%, 1080p15 at most 58%).
These figures leave out the clock tree and the wires, so they are an estimate;
the tree adds most to idle power. Idle power is almost all register clock pins
behind the gates (1.02 mW) and the gates themselves (0.28 mW). The output
unit ``u_prd`` leads with 0.33 mW, which points at output registers that are
not gated, to be checked against the limit of 3% ungated registers. The script
failed, as it should, on a malformed SPEF.

In one build setting (``--x-initial unique`` with random register start),
the scan netlists of that copy failed the functional bench where the
synthesized netlist passed. The sign-off's gate simulation will show whether
the routed netlist has the same fault. It was not diagnosed in this run.
