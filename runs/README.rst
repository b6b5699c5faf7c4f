====
Runs
====

Every run that decided something is listed below, with its record.
``signoff.csv`` holds the main figures of the sign-off command, written by
``signoff run --record`` on the layout of run 09 (commit 0968111) and
completed with the timing figures of the constrained and exceptions checks
after run 12, against which later runs are held. Runs 12, 13 and 15 reuse the
routed layout of run 09, whose stage stamps did not change. Run 16 rebuilt it
from an empty build folder with the outline fixed in the floorplan stage, and
every DEF and netlist came out byte-identical. Run 17, release 1.0, repeated
that in a fresh clone with the whole ``make signoff`` and the release bars.
Run 18 made ECO 1 on release 1.0's routed database and signed it off as a
level of its own, ``fme_eco1``, whose figures it wrote into ``signoff.csv``.
Run 19, release 1.1, rebuilt both levels in a fresh clone with
``make signoff`` and has a row for each. Run 20, release 1.2, laid the block
out afresh from sources that hold ECO 1, wrote its figures into
``signoff.csv`` in place of both earlier levels' figures, and rebuilt it in a
fresh clone. Run 21 timed run 20's routed database at 160 MHz as a study.
Runs 22 to 25 laid the block out for the 160 MHz grade and settled the flow of
release 2.0. Run 22 kept release 1.2's flow, runs 23 and 24 set the flow's
margins for 6.25 ns, and run 25 gave every port but the clocks one buffer at
its pin. Their slack is the sign-off's at 160 MHz (``fme_160``). Run 25's
layout is that of release 2.0, and its record runs wrote the figures of both
configurations into ``signoff.csv``. Run 26, release 2.0, rebuilt that layout
in a fresh clone and signed it off as ``fme`` at 137.5 MHz and as ``fme_160``
at 160 MHz, with a row for each. Runs 27 and 28 are the first steps of power
recovery. Run 27 gave the wide result registers clock gates of their own, and
run 28 aimed the clock tree at 120 ps at the register clock pins. Run 29 added
a second round of register gates, and its layout is that of release 2.1,
whose record runs wrote the figures of both configurations into
``signoff.csv``. Run 30 is release 2.1's ``make signoff`` in a fresh clone.
The slack of runs 27 to 29 is the sign-off's at 160 MHz. Run 31 put the first
spare groups into release 2.1's routed database and signed the result off at
137.5 MHz. Run 32's layout is that of release 2.2, release 2.1's routed
database with 124 spare groups, and its record runs wrote the figures of both
configurations into ``signoff.csv``. Run 33 is release 2.2's ``make signoff``
in a fresh clone. Run 34 made ECO 2 on release 2.2's final database with the
metal-only mode of the ECO stage, and its layout is that of release 2.3. Run
35 is the record runs of its two configurations, ``fme_eco2`` and
``fme_160_eco2``, which wrote their figures into ``signoff.csv`` beside
release 2.2's, and run 36 is release 2.3's ``make signoff`` in a fresh clone,
recorded with run 35. Run 37 made ECO 2 and ECO 3 together on release 2.2's
final database with the same stage, and its layout is that of release 2.4.
Run 38 is the record runs of ``fme_eco2`` and ``fme_160_eco2`` on that
layout, which wrote release 2.4's figures into ``signoff.csv`` in place of
release 2.3's, and run 39 is release 2.4's ``make signoff`` in a fresh clone,
recorded with run 38.
Figures come from the reports of the run named, on the commit given. Slack is
at the slow corner (slow_1p08V_125C) with 5% derates and the setup uncertainty of
0.22 ns, and hold at the fast corner (fast_1p32V_m40C), unless a record says
otherwise. A dash means that the stage did not produce the figure.

===  ==========================  =======  =============  ========  ===  ===========  ==========  ==========  ===========
Run  Record                      Commit   Stage reached  WNS (ns)  TNS  Hold (ns)    Overflow    DRC         Area (mm²)
===  ==========================  =======  =============  ========  ===  ===========  ==========  ==========  ===========
01   `01_first_synthesis`_       0646724  synthesis      +0.16 \*  0    -            -           -           1.002 cells
02   `02_first_placement`_       97d0fcc  placement      +0.195    0    -0.244       -           -           1.205 cells
03   `03_placement_scan_case`_   ce0f300  placement      +0.135    0    -0.243       -           -           1.205 cells
04   `04_bench_and_mutants`_     a0ea097  RTL bench      -         -    -            -           -           -
05   `05_satd_rebalance`_        327af96  placement      +0.353    0    -0.271       -           -           1.198 cells
06   `06_partition_loop`_        327af96  RTL bench      -         -    -            -           -           -
07   `07_first_route`_           ea2f205  GDS            +0.826    0    +0.085 \*\*  386 \*\*\*  0 / ~490    1.250 cells
08   `08_scan_and_power`_        bb2f584  placement      -         -    -            -           -           -
09   `09_second_route_signoff`_  0968111  GDS, sign-off  +0.764    0    +0.052       280 \*\*\*  0 / 0       1.245 cells
10   `10_routed_power_scan`_     0968111  GDS            -         -    -            -           -           -
11   `11_drc_main_rules`_        0968111  DRC            -         -    -            -           0 \*\*\*\*  -
12   `12_whole_signoff`_         3e1c5fd  sign-off       +0.764    0    +0.052       -           0 \*\*\*\*  1.245 cells
13   `13_signoff_pass`_          66dc2fe  sign-off       +0.764    0    +0.052       -           0 \*\*\*\*  1.245 cells
14   `14_random_start`_          afafde2  RTL, netlist   -         -    -            -           -           -
15   `15_final_signoff`_         afafde2  sign-off       +0.764    0    +0.052       -           0 \*\*\*\*  1.245 cells
16   `16_fixed_outline`_         07708f2  GDS, sign-off  +0.764    0    +0.052       280 \*\*\*  0 / 0       1.245 cells
17   `17_release`_               47cf04f  GDS, release   +0.764    0    +0.052       280 \*\*\*  0 / 0       1.245 cells
18   `18_eco1`_                  c4a92b4  ECO, sign-off  +0.721    0    +0.052       2 \*\*\*    0 / 0       1.245 cells
19   `19_release_1_1`_           01c1196  GDS, release   +0.764    0    +0.052       280 \*\*\*  0 / 0       1.245 cells
19   `19_release_1_1`_           01c1196  ECO, release   +0.721    0    +0.052       2 \*\*\*    0 / 0       1.245 cells
20   `20_release_1_2`_           330d383  GDS, release   +0.862    0    +0.082       573 \*\*\*  0 / 0       1.245 cells
21   `21_speed_grade_study`_     330d383  study †        -0.158    †    +0.082       -           -           -
22   `22_first_layout_160`_      40ba546  GDS, timing ‡  +0.079    0    +0.082       495 \*\*\*  0 / -       1.266 cells
23   `23_scaled_estimates`_      a33aa97  GDS, timing ‡  +0.311    0    +0.052       246 \*\*\*  0 / -       1.263 cells
24   `24_sram_clock_hold`_       a33aa97  GDS, timing ‡  +0.247    0    +0.064       199 \*\*\*  0 / -       1.282 cells
25   `25_port_buffers`_          5d5d744  GDS, sign-off  +0.324    0    +0.050       154 \*\*\*  0 / 0       1.262 cells
26   `26_release_2_0`_           da7fc0b  GDS, release   +1.344    0    +0.050       154 \*\*\*  0 / 0       1.262 cells
26   `26_release_2_0`_           da7fc0b  160 MHz grade  +0.324 §  0    +0.050       154 \*\*\*  0 / 0       1.262 cells
27   `27_gated_registers`_       d38d004  GDS, timing ‡  +0.478    0    +0.057       -           -           1.215 cells
28   `28_tree_aim`_              b62a974  GDS, timing ‡  +0.508    0    +0.077       -           0 / -       1.209 cells
29   `29_second_round`_          7aa8703  GDS, sign-off  +0.521    0    +0.065       262 \*\*\*  0 / 0       1.217 cells
30   `30_release_2_1`_           4d203f0  GDS, release   +1.541    0    +0.065       262 \*\*\*  0 / 0       1.217 cells
30   `30_release_2_1`_           4d203f0  160 MHz grade  +0.521 §  0    +0.065       262 \*\*\*  0 / 0       1.217 cells
31   `31_spare_groups`_          c772081  spares, sign-  +1.540 ¶  0    +0.064       262 \*\*\*  0 / 0       1.262 cells
                                          off
32   `32_release_2_2`_           d61349a  spares, sign-  +0.520    0    +0.065       262 \*\*\*  0 / 0       1.262 cells
                                          off
33   `32_release_2_2`_           c354323  GDS, release   +1.540    0    +0.065       262 \*\*\*  0 / 0       1.262 cells
33   `32_release_2_2`_           c354323  160 MHz grade  +0.520 §  0    +0.065       262 \*\*\*  0 / 0       1.262 cells
34   `34_eco2_stage`_            b3594a1  metal-only     -         -    -            -           0 / -       1.262 cells
                                          ECO
35   `35_release_2_3`_           1ec9390  ECO, sign-off  +1.540    0    +0.065       -           0 / 0       1.262 cells
35   `35_release_2_3`_           1ec9390  160 MHz grade  +0.520 §  0    +0.065       -           0 / 0       1.262 cells
36   `35_release_2_3`_           8dd5f93  GDS, release   +1.540    0    +0.065       -           0 / 0       1.262 cells
36   `35_release_2_3`_           8dd5f93  160 MHz grade  +0.520 §  0    +0.065       -           0 / 0       1.262 cells
37   `37_eco3_stage`_            fd77f50  metal-only     -         -    -            -           0 / -       1.262 cells
                                          ECO
38   `38_release_2_4`_           c8c8f6a  ECO, sign-off  +1.540    0    +0.065       -           0 / 0       1.262 cells
38   `38_release_2_4`_           c8c8f6a  160 MHz grade  +0.520 §  0    +0.065       -           0 / 0       1.262 cells
39   `38_release_2_4`_           c8c8f6a  GDS, release   +1.540    0    +0.065       -           0 / 0       1.262 cells
39   `38_release_2_4`_           c8c8f6a  160 MHz grade  +0.520 §  0    +0.065       -           0 / 0       1.262 cells
===  ==========================  =======  =============  ========  ===  ===========  ==========  ==========  ===========

\*\* Functional mode. Shift-mode hold at the fast corner was -0.017 ns.
\*\*\* Tracks over the adjusted capacity, on edges with free tracks beside them.
The ECO rows give the incremental global route of the ECO's touched nets.
The DRC column gives the router's own count and the sign-off's router check.
\*\*\*\* The DRC deck's main rules; the extra and density rules were not run.
† A study, which changed nothing. Run 20's routed database was timed at a
``clk`` period of 6.25 ns (160 MHz), with the port budgets and the crossing
bound scaled with it. TNS was -1.867 ns over 27 endpoints.
‡ The sign-off's timing checks alone. Run 23's flow is that of a33aa97
without its SRAM hold uncertainty lines, which was never committed on its own.
Hold in runs 22 to 25 and 27 to 29 is the worst of both modes at the fast
corner.
§ The second row of runs 26, 30 and 33 is the same layout and release run,
signed off as ``fme_160`` with ``clk`` at 6.25 ns. Its first row is signed
off as ``fme`` at 7.27 ns. Run 32's slack is the sign-off's at 160 MHz. The
rows of runs 35 and 36 are ``fme_eco2`` at 7.27 ns and ``fme_160_eco2`` at
6.25 ns on run 34's layout, in the record runs and in the release run, and
those of runs 38 and 39 the same on run 37's layout. The stage of runs 34
and 37 times nothing and gives no overflow, since it routes only the ECO's
nets incrementally, and its DRC count is the router's own.
¶ At 137.5 MHz (``fme``) alone. Run 31's spare stage ran on the work tree of
c772081 before it was committed, and the layout of runs 32 and 33 differs from
it (Run 31, section 3). The overflow of runs 31 to 33 is that of run 29's
global route, which the spare stage does not repeat.

\* Synthesis estimate with its own layout model. With ideal clocks and wires
by fan-out alone the same netlist shows -1.04 ns before any repair.

.. _01_first_synthesis: 01_first_synthesis.rst
.. _02_first_placement: 02_first_placement.rst
.. _03_placement_scan_case: 03_placement_scan_case.rst
.. _04_bench_and_mutants: 04_bench_and_mutants.rst
.. _05_satd_rebalance: 05_satd_rebalance.rst
.. _06_partition_loop: 06_partition_loop.rst
.. _07_first_route: 07_first_route.rst
.. _08_scan_and_power: 08_scan_and_power.rst
.. _09_second_route_signoff: 09_second_route_signoff.rst
.. _10_routed_power_scan: 10_routed_power_scan.rst
.. _11_drc_main_rules: 11_drc_main_rules.rst
.. _12_whole_signoff: 12_whole_signoff.rst
.. _13_signoff_pass: 13_signoff_pass.rst
.. _14_random_start: 14_random_start.rst
.. _15_final_signoff: 15_final_signoff.rst
.. _16_fixed_outline: 16_fixed_outline.rst
.. _17_release: 17_release.rst
.. _18_eco1: 18_eco1.rst
.. _19_release_1_1: 19_release_1_1.rst
.. _20_release_1_2: 20_release_1_2.rst
.. _21_speed_grade_study: 21_speed_grade_study.rst
.. _22_first_layout_160: 22_first_layout_160.rst
.. _23_scaled_estimates: 23_scaled_estimates.rst
.. _24_sram_clock_hold: 24_sram_clock_hold.rst
.. _25_port_buffers: 25_port_buffers.rst
.. _26_release_2_0: 26_release_2_0.rst
.. _27_gated_registers: 27_gated_registers.rst
.. _28_tree_aim: 28_tree_aim.rst
.. _29_second_round: 29_second_round.rst
.. _30_release_2_1: 30_release_2_1.rst
.. _31_spare_groups: 31_spare_groups.rst
.. _32_release_2_2: 32_release_2_2.rst
.. _34_eco2_stage: 34_eco2_stage.rst
.. _35_release_2_3: 35_release_2_3.rst
.. _37_eco3_stage: 37_eco3_stage.rst
.. _38_release_2_4: 38_release_2_4.rst
