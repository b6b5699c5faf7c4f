=======================
Run 01: first synthesis
=======================

The whole RTL was synthesized at the slow corner for 7.27 ns with the
technology LEF, registers kept under their RTL names and polarity, and the
instantiated clock gates kept. The run decided ``COLUMNS`` and the planned size.

Cell count
==========

The cells were counted as the plan's sizing rule asks, every cell but buffers
and ties (``build/fme/synth/fme.count.txt``).

====================================  =========
Figure                                Value
====================================  =========
Cells but buffers, ties and macros    59,717
Flip-flops among them                 10,140
Clock gates                           132
Buffers and ties                      2,466 and 2
Area of all standard cells            1.002 mm²
Area of the seven macros              0.655 mm²
====================================  =========

The count is 21,400 or more, so ``COLUMNS`` stays at 4. It is 1.93 times the
first estimate of 31,000 and below the sign-off ceiling of 62,000. Separate
synthesis of single units puts each SATD unit at about 3,000 cells (30,000 for
the ten) and the interpolator and candidate unit at about 10,500. The
library has no full-adder cell, so every adder bit is built from three to five
simple gates. The specification's planned size and outline were corrected to
this count.

Timing
======

The synthesis tool's estimate of the layout met 7.27 ns with +0.16 ns. With
ideal clocks and wires by fan-out alone, before any repair, the worst slack was
-1.04 ns and the total -114.6 ns over 327 endpoints. The longest paths were
these.

===================================================================  ===============
Path                                                                 Slack (ns)
===================================================================  ===============
``u_satdN.search_row`` to ``u_satdN.row_transform``                   -0.56 to -1.04
``u_interp.g_column[2].line_0`` to ``u_interp.g_column[2].partial``   -0.98
``u_satdN.accumulator`` to ``u_satdN.block_sum``                      -0.60 to -0.77
``u_interp.sample_tag[8]`` to ``u_cand.search_register``              -0.71
``u_rate.length_sum`` to ``u_rate.rate``                              -0.31
===================================================================  ===============

The SATD row stage holds the operand-isolation AND, an 8-bit subtract, the
saturation to ±31 and two butterfly levels. The placement runs (02 and 03)
show these paths met after repair with about 0.14 ns to spare, so the RTL was
left as it is for now. Splitting the SATD row stage after the saturation is
the first change to make if the clock tree or routing takes that margin.

Checks
======

The equivalence checker proved the netlist equal to the RTL (exit 0, 23 s).
The early sign-off passed ``sdc``, ``constrained`` and ``exceptions`` in both
modes. Two reads past the end of a vector in the RTL made the equivalence
reference carry unknown bits. They were fixed in commit 97d0fcc.
