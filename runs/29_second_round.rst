==============================================================
Run 29: second round of register gates, release 2.1's layout
==============================================================

Run 29 laid out the RTL of commit 7aa8703, which gives three more register
groups clock gates of their own, with the flow of run 28 (clock tree aimed at
120 ps, commit b62a974). Its layout is that of release 2.1. The power script
was run on the routed netlist at both grades with the sign-off's typical
extraction. ``make signoff-record`` signed the layout off as ``fme`` and as
``fme_160`` on the work tree of commit 163b844, and the margins report, the
comparison of the flow's routed timing with the sign-off's and the project's
checks were run on the same layout.

1 Cause and fix
===============

Run 28 missed the full-load target by 0.146 mW at 137.5 MHz and by 0.184 mW at
160 MHz. Over run 27's full-load window the bound on the flops' clock energy
was 2.97 mW, spread over many groups (Tarporley-FME Specification,
section 15.2). The groups gated in this round are listed below with their
figures from that window (3,746 cycles, run 27's netlist). The power is the
flops' clock energy that a gate would save, which was the expected gain.

=============================  ====  ===============  ==========  ==========================
Group                          Bits  Clocked /        Expected    Enable
                                     changed cycles   (mW)
=============================  ====  ===============  ==========  ==========================
``u_cur_wr.skid_data``         32    2,867 / 4        0.128       ``skid_enable``, superset
``u_rate.rate``                140   819 / 567        0.049       ``rate_enable[1:0]``, one
                                                                  for each half
``u_res.sequence_number``      8     3,747 / 8        0.042       ``sequence_enable``,
                                                                  superset
=============================  ====  ===============  ==========  ==========================

The expected gain was 0.219 mW at 137.5 MHz. The skid data and the sequence
number load in a cycle that depends on a port. Their gates therefore take a
registered superset of the load condition, and the hold multiplexer stays,
so that the gate enable comes from a register as the gating check requires.
The rate register is split into two halves of 70 bits, each enabled exactly
when it loads.

A gate on the current writer's stage data (0.117 mW by the same bound) was
tried and left out. Its only registered superset is on in about half of the
cycles and also while the block idles. On the synthesized netlist it raised
idle power by about 0.23 mW for a gain of about 0.04 mW at full load. The
window reader's bank data, the candidate search register and the window
writer's slot data were left as they were, since their gate enables already
equal their load conditions and the unused edges reload the same value. The
capture data of the current writer sits on an SRAM read path, and the tag
pipelines are under 0.03 mW each.

2 Synthesis and checks
======================

Synthesis at 6.25 ns gave the counts below, against runs 26 and 27.

==================================  ===========  ===========  ===========
Figure                              Run 26       Run 27       Run 29
==================================  ===========  ===========  ===========
Cells                               59,282       54,570       54,481
Cells with buffers and ties         61,445       56,060       55,960
Flip-flops                          10,148       10,149       10,153
Clock gates                         132          175          179
Ungated registers                   179 (1.76%)  179 (1.76%)  172 (1.69%)
==================================  ===========  ===========  ===========

The equivalence checker proved the netlist equal to the RTL. The gating check
passed 8 of 8 items over 37 gated groups, and its two faults were caught. The
locked testbench passed on the RTL at both grades (design 14 of 14, bench 16
of 16, coverage 3 of 3), as did the mutants. Their survivors are those of
release 2.0, mutants 4, 28 and the control mutant 112, where 28 is release
2.0's mutant 27. The white-box bench has a check for each new gate, and its
fault, the skid enable cut by ``cur_ready``, gave the gating message at
1,865.760 ns. The pre-reset runs passed on the work tree. On the synthesized
netlists with the stage gate, without parasitics or a clock tree, full load
fell from 43.051 to 42.581 mW at 137.5 MHz.

3 Layout and timing
===================

The flow's figures are listed below from its stage summaries. The routed
figures come from the routed report, which extracts and scales as the sign-off
does.

===============================  ============  ============
Flow figure                      Run 28        Run 29
===============================  ============  ============
Setup, slow, tree stage (ns)     +0.205        +0.216
Clock skew, slow, tree stage     1.023         1.038
Setup, slow, global route (ns)   -0.160        -0.186
Setup, slow, repaired (ns)       +0.291        +0.257
Setup, slow, routed (ns)         +0.443        +0.470
Setup, fast, routed (ns)         +1.859        +1.853
Hold, slow, routed (ns)          +0.290        +0.274
Hold, fast, routed (ns)          +0.081        +0.065
Hold, shift, fast, routed (ns)   +0.080        +0.065
Clock latency, slow (ns)         1.737         1.848
Clock skew, slow (ns)            0.801         0.891
Clock latency, fast (ns)         0.700         0.738
Clock skew, fast (ns)            0.322         0.339
Cell area (µm²)                  1,209,203     1,217,194
Utilization, routed              54.96%        55.20%
===============================  ============  ============

Global routing left 11 antenna violations, and the routed layout has none.
Utilization at the floorplan is 51.8% (1,101,999 µm² of cells) against 53.0%
in release 2.0, because the gated RTL has no hold multiplexers. The outline
stays fixed and nothing was added to fill it, so the floorplan check now
holds utilization at or under 54% (commit 81afb6e).

The clock tree of the final netlist is listed below against release 2.0's.

================================  ==============  ==============
Clock tree                        Run 26          Run 29
================================  ==============  ==============
``buf_4``                         1,132           1,372
``buf_8``                         550             376
``buf_16``                        199             228
Buffers in all                    1,881           1,976
Buffers above the gates           159             145
Clock gates                       132             179
``sdfrbpq_1`` / ``sdfrbpq_2``     9,725 / 423     9,859 / 294
================================  ==============  ==============

The flow's clock report after routing puts the registers at 1.209 to
2.100 ns (mean 1.848 ns) at the slow corner and the clock gates at 0.706 to
1.525 ns. The SRAM clock pins lead the mean of the registers by 0.611 to
1.101 ns, the most at ``u_win_c1_b2``, whose read path keeps +1.130 ns.

4 Power
=======

The power script's figures at both grades are listed below against run 26,
by group, with the register clock-pin power in brackets (mW).

==========================  ================  ================  ================  ================
Figure                      137.5 MHz,        137.5 MHz,        160 MHz,          160 MHz,
                            run 26            run 29            run 26            run 29
==========================  ================  ================  ================  ================
Clock network, full         13.511            11.974            15.731            13.937
Sequential, full            29.263 [10.874]   26.400 [9.127]    34.088 [12.667]   30.753 [10.632]
Combinational, full         15.314            13.804            17.840            16.080
Full load                   58.088            52.177            67.660            60.771
Idle                        4.596 (7.9%)      4.499 (8.6%)      5.339 (7.9%)      5.224 (8.6%)
1,120-cycle run             31.358 (54.0%)    28.272 (54.2%)    36.519 (54.0%)    32.922 (54.2%)
SRAMs, full                 13.033            13.033            15.161            15.161
==========================  ================  ================  ================  ================

Full load meets its target at both grades, by 0.123 mW at 137.5 MHz and by
0.129 mW at 160 MHz:

.. code-block:: text

   PASS: grade 137.5 full = 52.177 mW (target 52.3 mW)
   PASS: grade 137.5 idle / full = 8.6% (limit 15%)
   PASS: grade 137.5 1080p15 / full = 54.2% (limit 58%)
   POWER PASS: grade 137.5
   PASS: grade 160 full = 60.771 mW (target 60.9 mW)
   PASS: grade 160 idle / full = 8.6% (limit 15%)
   PASS: grade 160 1080p15 / full = 54.2% (limit 58%)
   POWER PASS: grade 160

Against run 28 the full load fell by 0.269 mW at 137.5 MHz (0.313 mW at
160 MHz). The sequential group fell by 0.355 mW, 0.141 mW of it at the
register clock pins, the combinational group rose by 0.110 mW and the clock
network fell by 0.023 mW. The three units of this round took 0.267 mW less, as
listed below at 137.5 MHz and full load, against 0.219 mW expected.

==============  ================  ================
Unit (mW)       Run 28            Run 29
==============  ================  ================
``u_cur_wr``    1.141 [0.460]     0.998 [0.390]
``u_rate``      0.368 [0.153]     0.273 [0.100]
``u_res``       0.127 [0.054]     0.098 [0.034]
==============  ================  ================

Idle power rose from 4.398 mW in run 28 to 4.499 mW, as the clock network at
idle rose from 3.326 to 3.470 mW on the rebuilt tree, and stays under run 26's
4.596 mW. Against run 26 the full load is 5.911 mW (10.2%) lower at
137.5 MHz and 6.889 mW (10.2%) lower at 160 MHz. The largest units at full
load are listed below against run 26. The ten SATD units are given together.

========================  ================  ================  ================  ================
Unit (mW)                 137.5 MHz,        137.5 MHz,        160 MHz,          160 MHz,
                          run 26            run 29            run 26            run 29
========================  ================  ================  ================  ================
Clock network             13.511            11.974            15.731            13.937
SATD units, ten           20.247 [4.416]    16.920 [2.967]    23.588 [5.144]    19.712 [3.458]
``u_interp``              9.869 [2.638]     9.690 [2.638]     11.498 [3.073]    11.289 [3.073]
``u_win_rd``              3.031 [1.176]     3.158 [1.175]     3.531 [1.370]     3.680 [1.369]
``u_cand``                3.012 [0.508]     2.973 [0.509]     3.510 [0.591]     3.463 [0.593]
``u_win_wr``              2.550 [0.488]     2.620 [0.488]     2.970 [0.568]     3.051 [0.569]
``u_align``               1.572 [0.249]     1.208 [0.248]     1.831 [0.290]     1.407 [0.289]
``u_cur_wr``              1.391 [0.590]     0.998 [0.390]     1.620 [0.688]     1.163 [0.454]
``u_prd``                 0.917 [0.123]     0.891 [0.123]     1.068 [0.143]     1.038 [0.143]
========================  ================  ================  ================  ================

5 Sign-off
==========

``make signoff-record`` ran both configurations on the layout of this run and
wrote their figures into ``runs/signoff.csv`` (commit 163b844). Both passed:

.. code-block:: text

   SIGNOFF PASS fme: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS fme_160: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals passed 5 of 5 items in each, the power goal among them. The
sign-off's figures are listed below against run 26.

==============================  ==============  ==============  ==============  ==============
Figure                          ``fme``,        ``fme``,        ``fme_160``,    ``fme_160``,
                                run 26          run 29          run 26          run 29
==============================  ==============  ==============  ==============  ==============
Setup, func, slow (ns)          +1.344          +1.541          +0.324          +0.521
Hold, fast (ns)                 +0.050          +0.065          +0.050          +0.065
Power, workload (mW)            65.194          59.900          75.921          69.753
Power goal (mW)                 -               65.194          -               75.922
SRAMs (mW)                      12.377          12.376          14.411          14.410
Workload energy (nJ)            2,808.9         2,580.8         2,808.6         2,580.4
Static IR drop, VDD             0.070%          0.098%          0.082%          0.114%
Static IR drop, VSS             0.110%          0.066%          0.128%          0.076%
Cells, synthesis                61,445          55,960          61,445          55,960
Cell area (µm²)                 1,261,826       1,217,194       1,261,826       1,217,194
Wire length (m)                 3.943           3.581           3.943           3.581
Timed endpoints                 43,696          43,820          43,696          43,820
==============================  ==============  ==============  ==============  ==============

The worst setup path at 6.25 ns now runs from ``u_interp.sample_tag[3]`` to
``u_cand.predicted_register[15]``. The worst hold is a scan hop into
``u_seq.s1_row[4]``. The worst ``VDD`` drop lies at the clock buffer
``clkbuf_0__000548_`` (919.92, 461.67 µm), and the ``VSS`` drop fell with the
power.

6 Margins
=========

``make signoff-margins`` ran at both grades on the record run's parasitics.
No slack is negative, and the port registers' clock arrival passed at both
grades. The worst slack of each port group at the slow corner is listed
below.

===================================  ==========  ==========  ==========  ==========
Figure (ns)                          137.5 MHz,  137.5 MHz,  160 MHz,    160 MHz,
                                     run 26      run 29      run 26      run 29
===================================  ==========  ==========  ==========  ==========
West inputs, setup                   +1.896      +1.808      +0.876      +0.788
West ready outputs, setup            +3.095      +2.998      +2.075      +1.978
East ready inputs, setup             +1.682      +1.634      +0.662      +0.614
East outputs, setup                  +2.203      +2.273      +1.183      +1.253
West inputs, hold, slow              +0.375      +0.414      +0.375      +0.414
East outputs, hold, slow             +0.609      +0.421      +0.609      +0.421
West inputs, hold, fast              +0.151      +0.190      +0.151      +0.190
East outputs, hold, fast             +0.213      +0.138      +0.213      +0.138
===================================  ==========  ==========  ==========  ==========

The worst west input now ends at the enable of a window writer slot gate
(``win_valid``). The east outputs lost 0.188 ns of hold at the slow corner and
0.075 ns at the fast corner, on ``u_prd.u_port.out_data[1]``. The port
registers lie 0.140 ns before to 0.075 ns after the mean of 1.747 ns at the
slow corner, and 0.090 ns before to 0.051 ns after the mean of 0.771 ns at the
fast corner. The earliest clock gate on a port path is the current writer's,
whose early clock arrives at 0.868 ns. The new skid gate takes no port. The
window derived from these slacks is in the Specification, section 14.4.

Every SRAM input group keeps at least release 2.0's worst. The least hold
slack is +0.441 ns at the slow corner (``A_DIN`` of ``u_win_c0_b2``) and
+0.135 ns at the fast corner (``A_ADDR`` of ``u_win_c0_b1``), against floors
of +0.255 and +0.105 ns. Run 30's record lists every group.

The flow's routed timing was compared with the sign-off's
(``make route-agreement``). At 6.25 ns the flow reads +0.470 ns of setup and
the sign-off +0.521 ns, and both read +0.065 ns of hold. Of the compared
pairs, 37 differ by more than 20 ps (28 on release 2.0's layout), and in each
of them the flow reads lower, so the step fails as it is written to. The
widest are the output port classes, by up to 0.149 ns in setup (west ready
outputs) and 0.063 ns in hold (east outputs).

7 Other checks
==============

Each project step was run on the work tree's layout, with the results below.

==========================  ===============================================
Step                        Result
==========================  ===============================================
``signoff-scan``            SCAN PASS, 11 chains, 2011 shift edges,
                            margin 64
``loop-figure``             worst hand-off 12 cycles at both grades
``views``                   209 passed, 0 failed
``views-fault``             162 passed, 47 failed, so the faults were caught
``check-floorplan``         20 passed, 0 failed, after commit 81afb6e
``check-floorplan-tables``  the tables match
``check-gating``            8 passed, 0 failed, 172 of 10,153 registers
                            ungated (1.69%)
``gating-fault``            both faults caught
``check-grades``            11 passed, 0 failed
``power-fault``,            pass
``power-input-fault``
==========================  ===============================================

8 Not checked
=============

The four-state, white-box and random-start runs passed on this RTL in the work
tree (``make sim-fourstate sim-whitebox sim-whitebox-fault sim-prereset``, all
three four-state tests, both white-box tests, the white-box fault caught and
33 of 33 seeds). The delay cells on the SRAM input paths, counted from each
SRAM input pin back through buffers and delay cells to the first other cell,
fell from 392 in run 26 to 235 in run 29 (for example 86 to 2 at
``u_win_c1_b2`` ``A_DIN``). No step removed them: the layout was built anew,
its tree taps the SRAM clocks differently, and hold repair on it inserted
fewer. The power recovery step stayed off. Every group keeps its hold above
release 2.0's worst at both corners, but the count itself is not held. The flagged pairs of the flow's comparison were not
traced further than their class. The picture of the routed layout was not
recorded here.
