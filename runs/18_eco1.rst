=====================================================
Run 18: ECO 1, result sequence number on release 1.0
=====================================================

ECO 1 numbers the results. Beat 2 of each result carries in bits [47:40] the
result's number since the last core reset, modulo 256, where release 1.0 sends
zero (Interface Specification, section 3.4). Release 1.0 is signed off and
frozen, so the change was made as a functional ECO on its routed database
rather than by a new layout. Release 1.0's sources were left as they are. The
patches in ``eco/`` were applied to a copy, and the copy was synthesized by
the same script (58,424 logic cells and 10,148 registers, against 58,443 and
10,140 for release 1.0). The ECO stage of commit bdecc10 was run on the routed
database, and then the sign-off with the configuration of commit c4a92b4
(``signoff run signoff/fme_eco1.toml -j 8 --record``).

Patch
=====

Synthesis of the patched copy gave 4,784 registers a different gate structure
in their fan-in, although only 24 of them changed function. Taking the new
netlist whole would therefore have redone most of the layout. Instead
``flow/eco_patch.py`` compared the new netlist with release 1.0's routed
netlist by random simulation (2,048 patterns) from the registers and ports,
which keep their names in both, and took only what differs in function. The
ECO stage then edited the routed database with the figures listed below.

=========================================================  ========
Item                                                       Count
=========================================================  ========
New registers (``u_res.sequence_number[7:0]``)             8
Registers whose data input changed                         16
(``u_res.u_port.out_data[47:40]``,
``u_res.u_port.skid_data[47:40]``)
Cells in the new fan-in cones                              107
Cone cells with no equal net in the layout, added          65
Split buffers (``u_res.beat[1]`` was at the fanout limit)  2
Clock leaf buffers for the new flops                       2
Cells added in all                                         77
Gates left without loads and removed                       40
Cells moved or resized                                     0
Nets whose pins changed, routed again (stage's count)      172
Nets changed against release 1.0 (sign-off's count)        261
=========================================================  ========

The other 42 cone cells already had an equal net in the layout, and the new
cells take those nets as inputs. Each pin that takes an existing signal joined
the nearest copy with room under the library's fanout limit of 8.
``u_res.beat[1]`` was full, so a split buffer was put behind it, and that buffer's net filled in turn and took a second. Both
new clock leaves hang from ``clknet_9_1__f_clk``, the parent of the nearest
leaf (``clknet_leaf_73_clk``). The eight new flops entered ``clk`` chain 4
ahead of their nearest chain flops, so chain 4 grew from 971 to 979 flops. The
other chains are unchanged.

The stage routed again the 172 nets whose pins changed, which are 77 new nets
and 95 existing ones. The sign-off's count of 261 adds the 40 nets that went
with the removed gates and 49 existing nets whose pins are unchanged but whose
wires the router moved aside, as a comparison of the two DEFs shows. One of
the 49 is ``desc_data[59]``, which changes the LEF (see the last section).

Detailed routing of the touched nets found 128 violations after its first
pass and none after the second. The stage's own log gives these lines:

.. code-block:: text

   eco: start with 71751 cells and 378357 fill cells
   eco: 40 cells left without loads are removed
   eco: 14486 fill cells cleared for 73 new cells
   eco: u_res.beat\[1\] is full, so eco1__059819_/A moves behind split_eco1_inst15426
   eco: u_res.sequence_number\[0\]$_DFFE_PN0P_ enters chain 4 ahead of u_res.entry1\[13\]$_DFF_P_, 6.2 um away; scan enable from net13497
   eco: 14528 fill cells put back
   eco: 172 nets routed again

The stage itself is quick. In run 19, which repeated it from an empty build
folder, the patch script took 12 s, the ECO stage 36 s and the GDS merge 24 s,
by the times of the files that each wrote.

The picture below shows the area of the ECO's 77 cells with those cells
highlighted (``make eco-pictures``). The counter and its logic sit together
south-west of the result buffer, and the new multiplexer gates lie near the
result entries that they read, which is why some of their wires are long.

.. image:: ../doc/images/fme_eco1_cells.png
   :width: 100%

Sign-off result
===============

The sign-off gave SIGNOFF PASS with 31 checks passed and rebuilt, levels and
record not applicable. With ``--record``, the record check wrote 23 figures of
``fme_eco1`` into ``runs/signoff.csv`` instead of comparing them. Some of its
lines are given below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  slack        39 of 39 items passed, 482 s
   PASS  frozen       6 of 6 items passed, 831 s
           note: placement: frozen.except allows 40 changes
   PASS  rtl          7 of 7 items passed, 1416 s
           note: not a full proof: 378 of 32546 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2684 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 56 s
   SIGNOFF PASS fme_eco1: 31 passed; not applicable: rebuilt, levels, record

The frozen check found no change to the ports, pins, pin order, outline or
placement of release 1.0 beyond the 40 excepted gates. The goals read 0 cells
moved (at most 0) and 77 added (at most 214), and the fault check saw the bench
fail on a sequence number stuck at 255:

.. code-block:: text

   MISMATCH result macroblock 256 beat 2: expected 0000000641f0641f got 0000ff0641f0641f

The bench ran twelve runs. The new ``sequence_wrap`` run sends one macroblock
257 times (89,712 cycles) and sees the number wrap from 255 to 0, and the
``core_reset`` and ``ring_reset`` runs see it restart at 0 and carry on. Lines
and branches were covered to 99.9% and 99.6%, and 28 of 30 mutants and 19 of
20 control mutants were caught, with 4, 27 and 112 surviving as in release
1.0. Separately from the sign-off, the equivalence checker proved the ECO's
final netlist equal to the patched RTL in about 40 minutes.

Timing
======

The worst setup path of the ECO layout is now the ECO's own, from
``u_res.beat[1]`` to ``u_res.u_port.out_data[46]``, at +0.721 ns in the
``func`` mode at the slow corner. Three of the new gates are minimum-size
cells that drive loads of 35 to 50 fF over long wires, with slews of
0.5 to 0.7 ns, as the path in run 19's margins report shows (fanout, load in
pF, slew, delay and arrival in ns):

.. code-block:: text

   1    0.0355    0.5002    0.5210    5.5606 ^ eco1__071162_/Y (sg13g2_a22oi_1)
   2    0.0495    0.7239    0.8165    6.3771 v eco1__071165_/Y (sg13g2_nand3_1)
   1    0.0439    0.6335    0.8080    7.1851 ^ eco1__071459_/Y (sg13g2_a22oi_1)
   1    0.0452    0.3610    0.5384    7.7235 v eco1__071460_/Y (sg13g2_inv_1)
                                      8.4564   data required time
                                      0.7212   slack (MET)

The path meets timing with margin, so nothing was resized. Release
1.0's worst path (``u_win_rd.shift_4[1]`` to ``u_align.align_pixels[13]``,
+0.764 ns) is unchanged. The stage's own estimate after legalization, on
estimated wires for the whole block, gave -0.224 ns. The stage only prints
that figure, and the routed and extracted timing of the sign-off is the one
that counts.

The worst slack of each mode and corner in the sign-off is listed below (ns),
before the ECO (run 17) and after it (run 18). Run 19 gave the same figures
on the ECO layout. The total negative slack is 0 everywhere.

=====  ==========  ==============  ==============  ==============  ==============
Mode   Corner      Setup, run 17   Setup, run 18   Hold, run 17    Hold, run 18
=====  ==========  ==============  ==============  ==============  ==============
func   slow        +0.764          +0.721          +0.188          +0.188
func   typical     +2.243          +2.246          +0.103          +0.103
func   fast        +2.777          +2.778          +0.052          +0.052
shift  slow        +2.372          +2.372          +0.188          +0.188
shift  typical     +4.272          +4.272          +0.103          +0.103
shift  fast        +5.300          +5.300          +0.052          +0.052
=====  ==========  ==============  ==============  ==============  ==============

The ten worst setup endpoints of the ``func`` mode at the slow corner are listed
below, from ``make signoff-margins`` in run 17 and ``make eco-signoff-margins``
in run 19. The ECO's own endpoint comes first, and release 1.0's ten follow
unchanged, so the tenth of run 17 (+0.869 ns in ``u_satd7``) drops out.

====  ======  ==============================  ======  ==============================
Rank  Run 17  Endpoint, start point           Run 19  Endpoint, start point
====  ======  ==============================  ======  ==============================
1     +0.764  ``u_align``,                    +0.721  ``u_res.u_port.out_data[46]``,
              ``u_win_rd.shift_4[1]``                 ``u_res.beat[1]``
2     +0.797  ``u_align``,                    +0.764  ``u_align``,
              ``u_win_rd.shift_4[1]``                 ``u_win_rd.shift_4[1]``
3     +0.829  ``u_satd6``,                    +0.797  ``u_align``,
              ``u_satd6.search_row``                  ``u_win_rd.shift_4[1]``
4     +0.834  ``u_align``,                    +0.829  ``u_satd6``,
              ``u_win_rd.bank_data[30]``              ``u_satd6.search_row``
5     +0.836  ``u_align``,                    +0.834  ``u_align``,
              ``u_win_rd.shift_4[1]``                 ``u_win_rd.bank_data[30]``
6     +0.839  ``u_satd6``,                    +0.836  ``u_align``,
              ``u_satd6.search_row``                  ``u_win_rd.shift_4[1]``
7     +0.852  ``u_satd5``,                    +0.839  ``u_satd6``,
              ``u_satd5.accumulator[79]``             ``u_satd6.search_row``
8     +0.854  ``u_align``,                    +0.852  ``u_satd5``,
              ``u_win_rd.bank_data[23]``              ``u_satd5.accumulator[79]``
9     +0.856  ``u_satd6``,                    +0.854  ``u_align``,
              ``u_satd6.accumulator[49]``             ``u_win_rd.bank_data[23]``
10    +0.869  ``u_satd7``,                    +0.856  ``u_satd6``,
              ``u_satd7.accumulator[39]``             ``u_satd6.accumulator[49]``
====  ======  ==============================  ======  ==============================

The ECO's new paths keep their hold margin. The stage's own report gives
+0.224 ns at the fast corner for the worst of them, from ``u_res.beat[0]`` to
``u_res.sequence_number[0]``.

The worst hold slack at each SRAM input group in the ``func`` mode is listed
below (ns, slow / typical / fast), from the same reports. Only two groups of
the current SRAM moved, by 1 ps.

===============  =============  ========================  ========================
SRAM             Pin group      Run 17                    Run 19
===============  =============  ========================  ========================
``u_cur``        A_ADDR         +0.460 / +0.277 / +0.170  +0.460 / +0.277 / +0.170
``u_cur``        A_DIN          +0.432 / +0.365 / +0.149  +0.431 / +0.365 / +0.148
``u_cur``        A_MEN/WEN/REN  +1.371 / +0.771 / +0.457  +1.371 / +0.771 / +0.457
``u_cur``        B_ADDR         +0.611 / +0.345 / +0.201  +0.610 / +0.345 / +0.201
``u_cur``        B_MEN/WEN/REN  +1.241 / +0.698 / +0.418  +1.241 / +0.698 / +0.418
``u_win_c0_b0``  A_ADDR         +0.277 / +0.151 / +0.082  +0.277 / +0.151 / +0.082
``u_win_c0_b0``  A_DIN          +0.303 / +0.166 / +0.080  +0.303 / +0.166 / +0.080
``u_win_c0_b0``  A_MEN/WEN/REN  +0.633 / +0.366 / +0.217  +0.633 / +0.366 / +0.217
``u_win_c0_b1``  A_ADDR         +0.214 / +0.117 / +0.060  +0.214 / +0.117 / +0.060
``u_win_c0_b1``  A_DIN          +0.412 / +0.237 / +0.141  +0.412 / +0.237 / +0.141
``u_win_c0_b1``  A_MEN/WEN/REN  +0.987 / +0.588 / +0.373  +0.987 / +0.588 / +0.373
``u_win_c0_b2``  A_ADDR         +0.711 / +0.406 / +0.224  +0.711 / +0.406 / +0.224
``u_win_c0_b2``  A_DIN          +0.487 / +0.305 / +0.173  +0.487 / +0.305 / +0.173
``u_win_c0_b2``  A_MEN/WEN/REN  +1.248 / +0.727 / +0.450  +1.248 / +0.727 / +0.450
``u_win_c1_b0``  A_ADDR         +0.254 / +0.135 / +0.070  +0.254 / +0.135 / +0.070
``u_win_c1_b0``  A_DIN          +0.372 / +0.213 / +0.115  +0.372 / +0.213 / +0.115
``u_win_c1_b0``  A_MEN/WEN/REN  +0.653 / +0.372 / +0.221  +0.653 / +0.372 / +0.221
``u_win_c1_b1``  A_ADDR         +0.188 / +0.103 / +0.052  +0.188 / +0.103 / +0.052
``u_win_c1_b1``  A_DIN          +0.426 / +0.248 / +0.141  +0.426 / +0.248 / +0.141
``u_win_c1_b1``  A_MEN/WEN/REN  +0.750 / +0.443 / +0.274  +0.750 / +0.443 / +0.274
``u_win_c1_b2``  A_ADDR         +0.704 / +0.359 / +0.170  +0.704 / +0.359 / +0.170
``u_win_c1_b2``  A_DIN          +0.276 / +0.163 / +0.085  +0.276 / +0.163 / +0.085
``u_win_c1_b2``  A_MEN/WEN/REN  +1.173 / +0.646 / +0.372  +1.173 / +0.646 / +0.372
===============  =============  ========================  ========================

Figures
=======

The other figures are compared below. Run 18 produced no timing margins,
power script figures or scan flush, so those figures after the ECO come from
run 19, the release run, whose ECO layout is byte-identical to run 18's.

=====================================  ==================  ===================  =======
Figure                                 Run 17              After the ECO        Run
=====================================  ==================  ===================  =======
Power, full load (standard cells)      56.825 mW           56.919 mW            19
Power, idle                            4.308 mW, 7.6%      4.406 mW, 7.7%       19
Power, 1080p15                         30.552 mW, 53.8%    30.646 mW, 53.8%     19
Power, sign-off workload               64.01 mW            64.10 mW             18
Power of the seven SRAMs in it         12.38 mW            12.38 mW             18
Static IR drop, VDD / VSS              0.08% / 0.10%       0.08% / 0.10%        18
Utilization, routed                    55.4%               55.4%                18
Cells, logic / synthesized / placed    58,443 / 60,741 /   58,424 / 60,741 /    18
                                       71,744              71,781
Registers                              10,140              10,148               18
Wire length                            3,774,452 µm        3,784,451 µm         18
Scan chain 4                           971 flops           979 flops            19
Scan flush                             2009 shift edges,   2023 shift edges,    19
                                       0 wrong bits        0 wrong bits
Clock, clk port registers, slow        1.911 ns mean,      1.911 ns mean,       18
                                       spread 0.284 ns     spread 0.283 ns
Clock slew                             62 ps               62 ps                18
Coverage, lines / branches             99.9% / 99.6%       99.9% / 99.6%        18
Mutants, all                           28 of 30            28 of 30             18
Mutants, control                       19 of 20            19 of 20             18
Cycles a macroblock                    536                 536                  18
=====================================  ==================  ===================  =======

The power figures are standard-cell power of ``final.v`` at the typical
corner, with the sign-off's extracted typical parasitics and the activity of
the patched bench. Full-load power rose by 0.094 mW (0.17%), of which
0.051 mW is in the clock network and 0.044 mW in the registers. Idle power
rose by 0.098 mW, half in the registers of ``u_res`` and half in the clock
network. The eight new registers hang from two new leaves of the ungated
``clk`` tree and are clocked in idle as well. Both ratios stay well inside
their limits.

The port budgets moved by 3 ps or less, except the hold slack of the east
ready inputs, which fell by 26 to 96 ps, to +0.640 ns at the slow corner. That
path ends at ``u_res.u_port.out_valid``, whose clock leaf hangs from
``clknet_9_1__f_clk``, the tree net that also feeds the ECO's two new clock
leaf buffers. Their load clocks the register later, which costs an input path
into it hold slack.

Not checked
===========

The ECO stage writes no clock tree report, so the two new leaves are covered
only by the sign-off's clock check. The equivalence proof of the final netlist
against the patched RTL is not part of ``make signoff`` and was run once. The
sign-off's rtl check leaves 378 compare points to random cycles, one more than
release 1.0.

The LEF of the ECO layout differs from release 1.0's beyond its header. The
antenna figures of pin ``desc_data[59]`` changed, because its net was
rerouted, and obstruction lines on Metal2 to Metal5 changed where the rerouted
wires lie. The pin shapes are unchanged, so a chip that placed release 1.0
must still read the new LEF for its antenna and obstruction checks.

As in release 1.0, the kit's
extra DRC rules and its density rules were not run, and the DRC and LVS decks
read the SRAM macros as black boxes.
