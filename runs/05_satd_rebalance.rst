===================================
Run 05: SATD stages rebalanced
===================================

The CI run on commit 09eb0da, whose only RTL change padded the lambda table,
placed the block with a worst setup slack of -0.501 ns, against +0.135 ns in
run 03. Every failing path ran from a SATD unit's row-valid register through
the residue, the saturation and both butterfly levels of the row transform.

.. code-block:: text

   wns max -0.501
   tns max -7.388
   clk -0.501 u_satd8.row_transform[22]
   clk -0.475 u_satd8.row_transform[31]
   clk -0.426 u_satd4.row_transform[14]

The stage was already the worst in runs 01 to 03. A small netlist change moved
the placement enough to show that its margin was not robust. The second
butterfly level now sits in the column accumulation stage, which had room for
it, so the residue stage holds the subtract, the saturation and one butterfly
level. The sixteen absolute values of a block are added in a balanced tree,
with the sign corrections counted beside it, in place of a chain that
synthesis had to restructure. The latency and the partition loop are
unchanged, and all bench runs pass with 536 cycles per macroblock.

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
Commit                 09eb0da       327af96
Cells counted          59,880        58,443
WNS on clk (ns)        -0.501        +0.353
TNS on clk (ns)        -7.388        0
Hold, fast (ns)        -              -0.271
Instances placed       -              68,794
Die (µm)               2221.44 x     2216.16 x
                       1587.60       1583.82
Utilization placed     -              54.6%
=====================  ============  ============

The worst paths now end at the predictor's ``pred_mv`` registers (+0.353 ns)
and in the SATD residue stage (+0.454 ns). The floorplan check first failed
``keepout_blocked`` on the new die, since the keep-out computed from the die
edge differed from the DEF's blockage in the last floating-point bit. The check
now compares with a tolerance of 0.5 nm and passes 18 of 18.

The placed layout is shown in ``images/05_placed.png``, made by ``make picture``.
