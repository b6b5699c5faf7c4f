======================================
Run 21: speed grade study at 160 MHz
======================================

Release 1.2's routed database from run 20 (commit 330d383) was timed at a
``clk`` period of 6.25 ns (160 MHz) in place of 7.27 ns, to see what a faster
speed grade of the block would need. Nothing in the design, its constraints or
its layout was changed. ``make speed-study`` ran one session of OpenROAD's
``sta`` at four threads for each of the ``func`` and ``shift`` modes at the
slow and fast corners (``flow/speed_study.tcl``), on the routed netlist with
the sign-off's SPEF of the corner, and gathered their tables in
``build/fme/reports/speed_study/speed_study.txt``
(``flow/speed_study_report.tcl``). The four sessions and the report took
7 minutes on the shared build machine. The figures below come from that
report and from the full path reports that each session writes beside it.

1 Constraints
=============

Each session reads the libraries of its corner as ``make signoff-margins``
does, sources ``constraints/fme.sdc`` with ``clock_tree_built`` and the mode
set, and times with the sign-off's settings (5% OCV derates, 0.22 ns setup and
0.05 ns hold uncertainty, recovery and clock gating checks). It then replaces
the values below and leaves every other line of the constraints as it is. The
maximum port budgets keep their share of the period, 39.9% on the west edge
(2.9 ns of 7.27 ns) and 45.4% on the east edge (3.3 ns). The minimum budgets,
the ring and scan budgets, the uncertainty and the derates are unchanged.

The replaced values are listed below.

==============================================  ========  ========  ========
Constraint                                      Mode      Sign-off  Study
==============================================  ========  ========  ========
``clk`` period                                  func      7.27 ns   6.25 ns
West inputs and outputs, maximum delay          func      2.9 ns    2.493 ns
East inputs and outputs, maximum delay          func      3.3 ns    2.837 ns
Bound of the reset inputs and ring crossing     both      7.27 ns   6.25 ns
==============================================  ========  ========  ========

The constraints bound the reset inputs (``rst_n``, ``ring_rst_n``) and the
crossing from ``ring_clk`` to ``clk`` by one functional core period in both
modes, so the study scales that bound in both. The ``shift`` mode keeps its
50 ns clocks and its 25 ns port budgets, which are not tied to the core
period. In ``shift`` the study therefore changes only that bound, and its
``shift`` figures are those of scan shift at 20 MHz with the reset inputs and
the crossing bounded by 6.25 ns.

Each session writes the constraints that it timed (``func_slow.sdc`` and so
on) and stops if a replaced value is still found in them. A copy of the
script that left the port budgets as they were stopped there:

.. code-block:: text

   Error: speed_study_no_override.tcl, 198 speed study: scratch/out/func_slow.sdc still holds the west_input_max of 2.9000 ns

2 Check against the sign-off
============================

Before it replaces anything, each session compares the worst setup and hold
slack of the constraints as they stand with the figures of the sign-off's
``report.json`` for the same mode and corner, and stops on a difference of
more than 3 ps. All eight figures agreed, as listed below. The setup slack of
``func`` at the fast corner differs by 0.3 ps and the others by less than
0.1 ps.

==========  ===========  ===========  ===========  ===========
Session     Setup (ns)   Sign-off     Hold (ns)    Sign-off
==========  ===========  ===========  ===========  ===========
func slow   +0.862       +0.862       +0.273       +0.273
func fast   +2.758       +2.758       +0.082       +0.082
shift slow  +2.678       +2.678       +0.273       +0.273
shift fast  +5.530       +5.530       +0.082       +0.082
==========  ===========  ===========  ===========  ===========

The checks were seen to fail. Given release 1.0's sign-off report in place of
release 1.2's, the first session stopped at this comparison. A missing SPEF,
an empty SPEF and a missing netlist stopped it before any timing, and the
report step stopped on a session table cut short after 30 lines and on an
empty one. Each of these runs ended ``make speed-study`` with a non-zero code:

.. code-block:: text

   Error: speed_study.tcl, 146 speed study: func_slow setup slack +0.8621 ns with the constraints as they stand, the sign-off's +0.7642 ns
   Error: speed_study.tcl, 62 speed study: no parasitics at scratch/no_such_dir/slow_1p08V_125C.spef
   Error: speed_study.tcl, 62 speed study: no parasitics at scratch/empty_spef/slow_1p08V_125C.spef
   Error: speed_study.tcl, 49 speed study: no routed netlist at build/fme/final.v
   Error: speed_study_report.tcl, 173 speed study: the func_slow table has no pulse width
   Error: speed_study_report.tcl, 173 speed study: the func_slow table lacks its check against the sign-off

The scripts were developed on release 1.0's routed database and sign-off
parasitics from run 19 (commit 01c1196). There the constraints as they stand
gave the sign-off's +0.764 ns (``func``) and +2.372 ns (``shift``) at the slow
corner to the picosecond.

3 Slack at 6.25 ns
==================

Only the ``func`` mode at the slow corner fails, on 27 endpoints, as listed
below. Its setup slack at 7.27 ns was +0.862 ns, and the period is 1.02 ns
shorter. Hold does not depend on the period and equals the sign-off's.

==========  =========  ========  ========  =========  ========
Session     Setup WNS  TNS       Failing   Hold WNS   Failing
==========  =========  ========  ========  =========  ========
func slow   -0.158     -1.867    27        +0.273     0
func fast   +2.201     0         0         +0.082     0
shift slow  +1.658     0         0         +0.273     0
shift fast  +4.510     0         0         +0.082     0
==========  =========  ========  ========  =========  ========

Every port group meets its scaled budget. At the slow corner the worst west
input is ``cur_valid`` into the current writer's clock gate at +0.724 ns, the
worst east input is ``prd_ready`` into ``u_prd.prd_room`` at +0.667 ns through
10 cells, and the outputs keep +2.287 ns (west) and +1.319 ns (east). In
``func`` the reset inputs keep +5.675 ns and the ring crossing +4.789 ns. In
``shift`` the worst path is the recovery check of ``u_pred.pred_mv[0]`` from
``rst_n`` through 17 buffers, at +1.658 ns against the 6.25 ns bound. The
smallest clock pulse width slack is +2.677 ns, at the clock of ``u_cur``.

Release 1.0's database, timed in the same way while the scripts were
developed, gave the figures below.

=============================  ==================  ==================
Figure at 6.25 ns              Release 1.0,        Release 1.2,
                               run 19 layout       run 20 layout
=============================  ==================  ==================
Setup WNS, func, slow          -0.256 ns           -0.158 ns
TNS, func, slow                -4.457 ns           -1.867 ns
Failing endpoints, func, slow  47                  27
Setup WNS, func, fast          +2.220 ns           +2.201 ns
Setup WNS, shift, slow         +1.351 ns           +1.658 ns
Hold WNS, fast                 +0.052 ns           +0.082 ns
=============================  ==================  ==================

Release 1.0's worst paths ran from the window reader into the aligner
(8 endpoints, -0.256 ns), where one ``a221oi_1`` drives 99 fF at a slew of
1.98 ns, and one ran from the window writer's read pointer (-0.049 ns).
Neither fails in release 1.2. The SATD row class of section 6 failed in
``u_satd6`` there and fails in ``u_satd1`` and ``u_satd3`` here, so the
failing set follows the placement more than the logic.

4 Worst endpoints
=================

The 20 worst setup endpoints of ``func`` at the slow corner are listed below.
Registers are named without the cell suffix of synthesis, and a start point
without a unit lies in the endpoint's unit. Depth counts the cells after the
start point, buffers and inverters included. Skew is the late launch clock
less the early capture clock and the pessimism removed, so a positive skew
costs that much slack.

====  ========  ========  ==========================  ================================  =====  ========
Rank  Slack     Unit      Endpoint                    Start point                       Depth  Skew
====  ========  ========  ==========================  ================================  =====  ========
1     -0.158    u_satd1   ``row_pairs[30]``           ``search_row``                    26     +0.242
2     -0.133    u_satd0   ``row_pairs[22]``           ``u_cand.predicted_register[1]``  27     +0.202
3     -0.125    u_satd0   ``block_sum[10]``           ``accumulator[59]``               29     +0.058
4     -0.114    u_satd1   ``row_pairs[22]``           ``search_row``                    23     +0.244
5     -0.112    u_satd0   ``row_pairs[23]``           ``u_cand.predicted_register[1]``  27     +0.184
6     -0.105    u_satd1   ``row_pairs[31]``           ``search_row``                    26     +0.243
7     -0.103    u_cand    ``search_register[86]``     ``search_enable``                 21     +0.150
8     -0.101    u_cand    ``predicted_register[22]``  ``u_interp.sample_tag[8]``        24     +0.030
9     -0.083    u_cand    ``search_register[46]``     ``u_interp.sample_tag[8]``        20     +0.042
10    -0.080    u_satd5   ``block_sum[10]``           ``accumulator[159]``              24     +0.039
11    -0.074    u_cand    ``predicted_register[23]``  ``u_interp.sample_tag[8]``        24     +0.030
12    -0.072    u_satd1   ``row_pairs[29]``           ``search_row``                    27     +0.243
13    -0.070    u_satd6   ``block_sum[10]``           ``accumulator[19]``               27     +0.033
14    -0.069    u_satd9   ``block_sum[10]``           ``accumulator[19]``               28     -0.014
15    -0.064    u_satd1   ``block_sum[10]``           ``accumulator[119]``              25     +0.067
16    -0.061    u_satd8   ``block_sum[10]``           ``accumulator[129]``              26     +0.032
17    -0.055    u_satd1   ``row_pairs[23]``           ``search_row``                    23     +0.242
18    -0.047    u_satd0   ``row_pairs[4]``            ``u_cand.predicted_register[9]``  27     +0.190
19    -0.046    u_satd5   ``block_sum[9]``            ``accumulator[159]``              24     +0.039
20    -0.042    u_satd3   ``block_sum[10]``           ``accumulator[149]``              28     +0.030
====  ========  ========  ==========================  ================================  =====  ========

5 SRAM paths
============

No logic lies between a read port and its capture register. The worst read
path of each window macro passes one buffer and that of ``u_cur`` none. The
worst read path of each macro at the slow corner is listed below. The clock time is the late arrival
of the clock at the macro, and the clock-to-output time is the macro's read
access with the late derate.

====================  ======  ========  ========  =========  ====================================
SRAM                  Slack   Clock     Clock to  Share of   Capture register
                      (ns)    (ns)      output    6.25 ns
====================  ======  ========  ========  =========  ====================================
``u_cur`` (port B)    +0.588  1.129     5.637     90.2%      ``u_cur_wr.capture_data[25]``
``u_win_c0_b0``       +0.706  1.264     5.481     87.7%      ``u_win_rd.g_capture[0].data[32]``
``u_win_c0_b1``       +0.443  1.080     5.451     87.2%      ``u_win_rd.g_capture[1].data[48]``
``u_win_c0_b2``       +0.731  1.058     5.457     87.3%      ``u_win_rd.g_capture[2].data[57]``
``u_win_c1_b0``       +0.878  1.052     5.479     87.7%      ``u_win_rd.g_capture[3].data[1]``
``u_win_c1_b1``       +0.461  1.080     5.453     87.3%      ``u_win_rd.g_capture[4].data[49]``
``u_win_c1_b2``       +0.736  1.057     5.458     87.3%      ``u_win_rd.g_capture[5].data[31]``
====================  ======  ========  ========  =========  ====================================

No read path fails. The read access takes 87 to 90% of the period at the slow
corner, and the early SRAM clocks give the margin back. On the worst path,
from ``u_win_c0_b1``, the macro's clock arrives at 1.080 ns and the capture
register's early clock at 1.642 ns, and a ``buf_1`` between them drives
58 fF in 0.36 ns. At the fast corner the access is 1.99 to
2.04 ns (32%), with +4.04 ns or more on every read path.

The worst setup and hold at the inputs of each macro are listed below, with
the pin group that sets them.

====================  ======================  ================  ================
SRAM                  Setup, slow (ns)        Hold, slow (ns)   Hold, fast (ns)
====================  ======================  ================  ================
``u_cur``             +3.726 B_MEN/WEN/REN    +0.277 A_DIN      +0.107 A_DIN
``u_win_c0_b0``       +2.489 A_ADDR           +0.576 A_DIN      +0.157 A_DIN
``u_win_c0_b1``       +2.451 A_MEN/WEN/REN    +0.273 A_DIN      +0.093 A_DIN
``u_win_c0_b2``       +3.092 A_ADDR           +0.289 A_DIN      +0.082 A_DIN
``u_win_c1_b0``       +3.060 A_ADDR           +0.647 A_DIN      +0.213 A_DIN
``u_win_c1_b1``       +3.188 A_MEN/WEN/REN    +0.274 A_DIN      +0.093 A_DIN
``u_win_c1_b2``       +3.183 A_ADDR           +0.290 A_DIN      +0.083 A_DIN
====================  ======================  ================  ================

Setup into the macros keeps +2.451 ns or more. Hold is the sign-off's, with
the data inputs the tightest group at every macro.

6 Failing classes and their changes
===================================

The 27 failing endpoints fall into six classes by register, listed below with
the change that would close each. The skew is that of the worst path of the
class, and a change that needs no pipeline stage costs no cycle.

==============================  ==============================  ========  =========  ======  ======  =====  ======  =================
End register                    Start register                  Units     Endpoints  Worst   TNS     Depth  Skew    Change
==============================  ==============================  ========  =========  ======  ======  =====  ======  =================
SATD ``row_pairs``              ``search_row``                  u_satd1,  9          -0.158  -0.602  23-28  +0.242  clock skew
                                                                u_satd3
SATD ``row_pairs``              ``u_cand.predicted_register``   u_satd0   3          -0.133  -0.292  27     +0.202  clock skew,
                                                                                                                    placement
SATD ``block_sum``              ``accumulator``                 seven     8          -0.125  -0.556  24-29  +0.058  sizing, else a
                                                                SATD                                                pipeline stage
                                                                units
``u_cand.search_register``      ``search_enable``               u_cand    1          -0.103  -0.103  21     +0.150  sizing
``u_cand`` candidate rows       ``u_interp.sample_tag[8]``      u_cand    4          -0.101  -0.273  20-25  +0.030  sizing
``u_pred.left_top``             ``u_mode.md_mode``              u_pred    2          -0.021  -0.040  18     +0.081  sizing
==============================  ==============================  ========  =========  ======  ======  =====  ======  =================

``search_row`` is clocked from the ungated ``clk`` tree 11 buffers deep, and
the row registers from the unit's gated clock. Its late clock arrives 0.31 ns
after their early clock, and 0.24 ns after the pessimism removed, which is
more than the 0.158 ns missing. A clock for ``search_row`` taken from the
branch that drives the unit's clock gate would shorten the part of the two
clock paths that is not shared, and with it this skew. The same holds for
candidate 0's rows into ``u_satd0``, whose launch clock in ``u_cand`` arrives
0.20 ns after the capture clock once the pessimism is removed. Placing
``u_satd0`` nearer the candidate unit would add margin there.

The 16-term sum fails in seven of the ten SATD units by up to 0.125 ns, with
skews of -0.014 to +0.067 ns, so its 24 to 29 small gates set the limit. It
failed in seven units on release 1.0's layout too, by up to 0.168 ns. The
flow repairs setup at 7.27 ns, where these paths keep about 0.9 ns, so its
repair never worked on them, and sizing at a 6.25 ns target is the change to
try first.
If sizing cannot recover the 0.125 ns, a pipeline stage between the absolute
values and the 16-term sum closes the class at the cycle cost given below.

The three smaller classes each hold one weak cell with a slow output. In the
candidate rows from ``search_enable`` a ``nand2_1`` drives 75 fF at a slew of
0.71 ns (0.67 ns), on the motion compensation bit a ``nor3_1`` takes 0.60 ns
at a slew of 0.65 ns, and in the predictor an ``a22oi_1`` drives 85 fF at a
slew of 1.12 ns (0.94 ns). A larger cell in each of these places would
recover more than the class misses.

A pipeline stage costs cycles according to where it lies (Tarporley-FME
Specification, sections 3.1, 3.3 and 4). A stage in a SATD unit, cycles 9 to
12, lengthens the partition loop by one cycle, and the fixed gap before a
dependent partition (``DEP_GAP``) must then grow from 6 to 7 cycles so that
the predicted vector still reaches candidate select. That gap occurs only
where a masked mode has removed at least 88 cycles. A stage anywhere between
the issue register and mode decision also lengthens the drain before motion
compensation by one cycle, so the worst-case schedule grows from 528 to 529
cycles. The costs are listed below against the loop of 12 cycles and the
sustained 536 cycles a macroblock of today.

==========================================  ====================  ======================
Place of one more stage                     Partition loop        Cycles a macroblock
                                            (limit 14)            (limit 544)
==========================================  ====================  ======================
SATD unit, cycles 9 to 12                   13                    about 537
Candidate unit, after candidate select      13                    about 537
Reader, aligner or interpolator             12                    about 537
==========================================  ====================  ======================

A stage ahead of candidate select moves both ends of the loop by one cycle, so
it costs only the cycle of the drain. None of the classes of release 1.2 needs
a stage if the change named first recovers its slack, and the 16-term sum is
the only one for which a stage is the fallback.

7 Not checked
=============

The typical corner was not timed. No change of section 6 was made or timed,
so the recoveries that it names rest on the path reports alone, and the flow's
repair was not run at 6.25 ns. The kit's SRAM models give no minimum cycle
time, only a minimum clock pulse of 0.4 ns, so the study rests on their
clock-to-output and setup tables. Power, IR drop and the bench's cycle figures
at 160 MHz were not measured.
