==============================================================
Runs 35 and 36: release 2.3, ECO 2 signed off at both grades
==============================================================

Release 2.3 is release 2.2's final layout with ECO 2, the restart of the
result sequence number from bit 6 of descriptor beat 0, made in Metal1 to
Metal5 and their vias alone by the metal-only ECO stage (run 34). Run 35 is
the record runs of both configurations of the ECO on run 34's layout,
``make signoff-record RECORD_CONFIGS="fme_eco2 fme_160_eco2"``, whose figures
commit 1ec9390 wrote into ``runs/signoff.csv``, with the project's steps on
the same layout and the parasitics of those runs. Run 36 is ``make signoff``
of commit 8dd5f93 in a fresh clone with an empty build folder, and release
2.3 is commit 06e233a, which mends one import of a project script that run 36
found broken.
The figures below are run 35's against release 2.2 (runs 32 and 33), whose
rows of ``fme`` and ``fme_160`` in ``runs/signoff.csv`` are unchanged.

The two record runs ran side by side on seven threads each, from 13:28 UTC
until 14:32 and 14:33, about 65 minutes each. Both ended in SIGNOFF PASS,
31 checks passed each, with the record not applicable while recording::

    SIGNOFF PASS fme_eco2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS fme_160_eco2: 31 passed; not applicable: rebuilt, levels, record

The patched copy of the sources was made again once, at 14:26, while both runs
read it. Its content did not change, and neither log holds a failed check or
an error.

Run 36 ran from 15:07 UTC to 19:18, 251 minutes, in a fresh clone of commit 8dd5f93 with
an empty build folder, beside a copy of the lock. The four sign-off runs took
37 to 41 minutes each, two at a time on seven threads each, from 15:29 to
16:55, and CI ran beside it from 15:13 to 15:31. Release 2.2's spare stage
database, DEF and final netlist came out byte for byte as those of a build of
release 2.2's own commit c354323 made the same day in another clone, which
run 33 showed to rebuild run 32's files byte for byte, so they equal run 32's::

    5121427ebf724810750e72ba7d38e900eeab69aa09ac74fa1aafb8794d247040  build/fme/7_spare.odb
    70225387cdd421eea914f00b6d2d65cb9b5466eac365610f2a5e7b080493eaa6  build/fme/7_spare.def
    462232e12722b0b98e7cf0e15da7c83bfe5e5532a12acb0128b27634faed8968  build/fme/final.v

The synthesized netlist, the routed database, DEF and netlist and the scan
chains of release 2.2 came out the same way, and its GDS differs only in its
379 date records. The synthesized copy, the patch, the mapped logic, the
stage's lists, the ECO database, DEF, netlist, chains and reports came out
byte for byte as run 34's, the ECO's GDS again differs only in its 379 date
records, the abstracts of both releases and the ECO's slow timing model equal
those built in the work tree of run 34, and the ECO's slow SPEF differs from
that one only in its date line::

    4d3540c426b1df29077e074b28f8df956ab656f88fa68f7d110ebad3c9607880  build/fme_eco2/7_eco.odb
    b8ad0958f18cb839254f4472176c7ada25eb399f022cf44299275e5ce2f541d4  build/fme_eco2/7_eco.def
    b241aeb2c8adc23ef58a333d16a0beba72b8852dcbd27d71af6dc539460a5525  build/fme_eco2/final.v

All four configurations ended in SIGNOFF PASS with the release bars, and
49 of the 51 steps of ``make signoff`` passed::

    SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fme_160: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fme_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fme_160_eco2: 32 passed; not applicable: rebuilt, levels
    agreement: 63 pairs compared, 0 more optimistic than the sign-off by over 20 ps, 0 more pessimistic
    PASS: grade 137.5 full = 52.193 mW (target 52.3 mW)
    PASS: grade 160 full = 60.702 mW (target 60.9 mW)
    floors: 8 passed, 0 failed
    SCAN PASS: 11 chains, 2015 shift edges, margin 64
    lef: 6 passed, 0 failed, 4 sections differ
    gds: 35 passed, 0 failed
    signoff step failed: eco2-power-shares
    signoff step failed: eco2-power-shares-fault
    signoff: 49 passed, 2 failed

The two steps that failed stopped before they judged anything, on a fault of
the project's own script. ``tests/eco2_power_shares.py`` had been moved from
``tests/power/`` to ``tests/`` after its trial, so that the patched copy,
which holds ``tests/power/``, would not take it in, and it still imported the
power script's ``breakdown`` module as a neighbour::

    ModuleNotFoundError: No module named 'breakdown'

Commit 06e233a adds ``tests/power`` to the script's path and changes nothing
else. Both steps were then run on run 36's build folder with that commit,
and rebuilt nothing. The shares passed (``SHARES PASS``) and the fault failed
as it must, on the dropped row of ``spare_g004_sdfrbp_1_0``. A whole
``make signoff`` of commit 06e233a has not been run.

The lock check passed 2 of 2 items in each configuration, the record check
22 of 22 in each of release 2.2's and 23 of 23 in each of release 2.3's, and
the faults check 4 of 4 and 2 of 2. CI passed on commit 8dd5f93 on a clean
clone with an empty home folder, 15 of 15 steps in 17 minutes 31 seconds
(``ci: 15 passed, 0 failed``), while run 36 built the layout and its views,
and on commit e700b5c, which adds only documents to 06e233a, in 12 minutes
41 seconds on an idle machine.

1 Sources
=========

Between c354323 and 8dd5f93 the RTL, the constraints, the model, the cases
and the limits of ``fme`` and ``fme_160`` did not change, and the limits of
``fme_eco2`` and ``fme_160_eco2`` were added beside them. ECO 2 is kept as
the patches ``eco/eco2/01_rtl.patch`` to ``04_bench.patch``, which
``make eco2-src`` applies to a copy. The flow gained the metal-only stage
(``flow/eco_metal.tcl``, ``flow/eco_metal_patch.py``,
``flow/eco_metal_plan.py``) and the ECO's make files, the sign-off gained the
two configurations, which include ``signoff/fme_common.toml`` with release
2.2's, and the project's checks gained the ECO report's reader, the LEF and
GDS comparisons, the SRAM floor check and the share of the change in the
power, each with its fault.

2 Sign-off
==========

Some lines of the record run of ``fme_eco2`` are below. Those of
``fme_160_eco2`` are the same but for the times::

    PASS  bench        16 of 16 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 731 s
    PASS  frozen       8 of 8 items passed, 1232 s
    PASS  slack        39 of 39 items passed, 1382 s
    PASS  power        4 of 4 items passed, 2518 s
    PASS  rtl          7 of 7 items passed, 2721 s
            note: not a full proof: 380 of 32576 compare points rest on 20000 random cycles (u_interp.g_column[0].line_0[10], u_interp.g_column[0].line_0[11], u_interp.g_column[0].line_0[12] and 377 more)
    PASS  lvs          11 of 11 items passed, 3438 s
    PASS  drc          3 of 3 items passed, 3825 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 86 s

The sign-off's figures are listed below against release 2.2's. Slack is the
worst of every late or early check of its mode and corner. Release 2.2's
figures come from run 32's record, which gives no shift figure at the typical
corner and no shift setup at the fast corner.

=============================  ===================  ===================  ===================  ===================
Figure                         2.2, 137.5 MHz       2.3, 137.5 MHz       2.2, 160 MHz         2.3, 160 MHz
=============================  ===================  ===================  ===================  ===================
Setup, func, slow              +1.540 ns            +1.540 ns            +0.520 ns            +0.520 ns
Setup, func, typical           +2.428 ns            +2.428 ns            +1.408 ns            +1.408 ns
Setup, func, fast              +2.880 ns            +2.880 ns            +1.860 ns            +1.860 ns
Late checks, shift, slow       +2.918 ns            +2.918 ns            +1.898 ns            +1.898 ns
                               (recovery)           (recovery)           (recovery)           (recovery)
Late checks, shift, typical    not recorded         +4.572 ns            not recorded         +3.552 ns
                                                    (recovery)                                (recovery)
Late checks, shift, fast       not recorded         +5.462 ns            not recorded         +4.442 ns
                                                    (recovery)                                (recovery)
Hold, func, slow / typ / fast  +0.270 / +0.139 /    +0.242 / +0.140 /    the same             the same
                               +0.065 ns            +0.065 ns
Hold, shift, slow / typ /      +0.270 / not         +0.242 / +0.140 /    the same             the same
fast                           recorded /           +0.065 ns
                               +0.065 ns
Sign-off power                 59.915 mW            59.916 mW            69.659 mW            69.661 mW
IR drop, VDD / VSS             0.098% / 0.066%      0.098% / 0.066%      0.114% / 0.076%      0.114% / 0.076%
Cell area                      1.2617 mm²           1.2617 mm²           the same             the same
Wire length                    3.612 m              3.621 m              the same             the same
Signal nets                    69,029               69,073               the same             the same
Registers                      10,153               10,158               the same             the same
Cells synthesized, with        55,960               55,971               the same             the same
buffers and ties
Frozen check                   not applicable       8 of 8 items         not applicable       8 of 8 items
=============================  ===================  ===================  ===================  ===================

The worst setup of each mode and corner did not move by a picosecond. The
worst hold at the slow corner fell from +0.270 to +0.242 ns in both modes, on
the hop between two new registers of one group, from
``spare_g004_sdfrbp_1_0`` (``u_desc.next_restart``) to the data input of
``spare_g004_sdfrbp_1_1`` (``u_desc.restart``). The worst hold at the fast
corner stays release 2.2's, +0.065 ns on the scan hop into
``u_seq.s1_row[4]``. The wire grew by about 8,520 µm, close to the 8,524.7 µm
that the stage reports, and the 44 more signal nets are the ECO's new nets.

The frozen check held the ECO's DEF to release 2.2's final DEF at both
grades, and the goals check held its counts, as listed below.

===================================================  ================  ==================
Item                                                 ``fme_eco2``      ``fme_160_eco2``
===================================================  ================  ==================
Base layers, pins, pin order, outline                0 changes         0 changes
TopVia1, TopMetal1, TopVia2, TopMetal2               0 changes         0 changes
Cells added, removed, resized, moved                 0, 0, 0, 0        0, 0, 0, 0
Nets rerouted against release 2.2                    111               111
Power against the goal                               59.916 mW         69.661 mW
                                                     (65.194)          (75.922)
Cycles per macroblock                                536 (544)         536 (544)
===================================================  ================  ==================

The 111 nets are as many as the stage's 44 new, 65 changed and 2 moved nets
(run 34).
DRC passed with the kit's main rules, 590 rules with no marker and the SRAM
macros read as black boxes. LVS compared 444,076 instances, 71,274 nets and
364 ports with no fault, and the routing check found 0 of 69,073 signal nets
open, no short and no rule violation.

3 Power
=======

The power script's figures on the ECO netlist, with the typical SPEF of the
record runs and the patched bench's activity, are listed below by workload
and group, with the register clock-pin power in brackets.

==============  ================  ================  ================  ================
Figure (mW)     2.2, 137.5 MHz    2.3, 137.5 MHz    2.2, 160 MHz      2.3, 160 MHz
==============  ================  ================  ================  ================
Full load       52.193            52.195            60.702            60.703
 clock network  11.979            11.979            13.928            13.928
 sequential     26.404 [9.126]    26.404 [9.127]    30.711 [10.616]   30.711 [10.616]
 combinational  13.811            13.811            16.063            16.064
Idle            4.500 (8.6%)      4.501 (8.6%)      5.226 (8.6%)      5.226 (8.6%)
1,120 cycles    28.281 (54.2%)    28.282 (54.2%)    32.887 (54.2%)    32.888 (54.2%)
SRAMs, full     13.033            13.033            15.160            15.160
Target          52.3              52.3              60.9              60.9
==============  ================  ================  ================  ================

Full load rose by 0.002 mW at 137.5 MHz and by 0.001 mW at 160 MHz, and stays
0.105 and 0.197 mW under the targets. The share of the change, from the
script's instance and net power, is listed below.

=========================================  ================  ================
Share of full load (µW)                    137.5 MHz         160 MHz
=========================================  ================  ================
Five new registers                         0.200             0.230
Six repeaters and the clock buffer         0.022             0.025
Two moved nets                             0.004             0.005
=========================================  ================  ================

``u_mode.md_restart`` draws 0.122 of the registers' 0.200 µW at 137.5 MHz.
Four of the six repeaters, on the nets to the number's holding loads, draw
less than 0.001 µW. The script does not price the wires of the changed nets
apart.

4 Margins
=========

The margins report was made on the ECO netlist with the parasitics of the
record runs. Every SRAM input group keeps its hold at both corners, as in
release 2.2. The worst are +0.441 ns at the slow corner (``A_DIN`` of
``u_win_c0_b2``) and +0.135 ns at the fast corner (``A_ADDR`` of
``u_win_c0_b1``), against floors of +0.255 and +0.105 ns, and the five groups
that run 32 lists read as there to the picosecond. The port groups are
listed below, setup in ``func`` at the slow corner.

======================  ==============  ==============  ==============  ==============
Port group              2.2, 137.5 MHz  2.3, 137.5 MHz  2.2, 160 MHz    2.3, 160 MHz
======================  ==============  ==============  ==============  ==============
West inputs             +1.808 ns       +1.808 ns       +0.788 ns       +0.787 ns
West outputs (ready)    +2.995 ns       +2.996 ns       +1.975 ns       +1.976 ns
East inputs (ready)     +1.634 ns       +1.633 ns       +0.614 ns       +0.614 ns
East outputs            +2.273 ns       +2.273 ns       +1.253 ns       +1.253 ns
======================  ==============  ==============  ==============  ==============

Hold of the port groups at the fast corner is +0.190 ns for the west inputs,
+0.234 ns for the west outputs, +0.366 ns for the east inputs and +0.138 ns
for the east outputs at both grades. Run 32 does not record it by group. The
clock figures, which do not depend on the grade, are listed below.

================================================  ====================  ====================
Clock figure                                      Release 2.2           Release 2.3
================================================  ====================  ====================
Mean ``clk`` arrival at the registers, slow       1.747 ns              1.747 ns
Mean ``clk`` arrival at the registers, fast       0.772 ns              0.772 ns
Port registers from the mean, slow                -0.140 to +0.075 ns   -0.140 to +0.075 ns
Port registers from the mean, fast                -0.091 to +0.051 ns   -0.091 to +0.051 ns
Earliest gate on a port path, slow, early clock   0.869 ns              0.869 ns
Skew, sign-off                                    not recorded          0.839 ns
Worst clock slew, typical                         not recorded          96 ps
================================================  ====================  ====================

Release 2.1 had 0.839 ns of skew and 96 ps of slew (run 30). The new
registers at their data and scan inputs read as below at 137.5 MHz. At
160 MHz the hold and ``shift`` figures are the same and every ``func`` setup
figure is 1.020 ns less.

::

    register               pin  func setup slow  shift setup slow  func hold fast  shift hold fast  hold startpoint, shift
    spare_g004_sdfrbp_1_0  D    +2.766           +23.396           +0.303          +0.203           desc_data[6]
    spare_g004_sdfrbp_1_0  SCD  +6.194           +48.923           +0.168          +0.168           u_desc.next_beat1[43]$_DFF_P_/Q
    spare_g004_sdfrbp_1_1  D    +6.304           +49.035           +0.083          +0.083           spare_g004_sdfrbp_1_0/Q
    spare_g004_sdfrbp_1_1  SCD  +6.211           +48.941           +0.141          +0.141           u_desc.next_beat2[27]$_DFF_P_/Q
    spare_g086_sdfrbp_1_1  D    +4.545           +47.275           +0.391          +0.391           spare_g086_sdfrbp_1_1/Q
    spare_g086_sdfrbp_1_1  SCD  +6.332           +49.062           +0.118          +0.118           u_res.entry1[116]$_DFF_P_/Q
    spare_g093_sdfrbp_1_0  D    +6.045           +48.775           +0.199          +0.199           spare_g086_sdfrbp_1_1/Q
    spare_g093_sdfrbp_1_0  SCD  +6.245           +48.975           +0.148          +0.148           u_res.entry1[10]$_DFF_P_/Q
    spare_g093_sdfrbp_1_1  D    +6.044           +48.774           +0.200          +0.200           spare_g086_sdfrbp_1_1/Q
    spare_g093_sdfrbp_1_1  SCD  +6.259           +48.989           +0.145          +0.146           u_res.entry0[20]$_DFF_P_/Q

The worst is +0.083 ns at the data input of ``u_desc.restart`` and +0.118 ns
at the scan input of ``u_mode.md_restart``. A trial of the route agreement on
run 34's database against the record runs' timing compared 63 pairs at each
grade, none more optimistic than the sign-off by over 20 ps and every one
within 1 ps.

5 Layout and scan
=================

The spare cells of each type are listed below.

====================  =============  ===========  ===========
Type                  2.2, left      2.3, used    2.3, left
====================  =============  ===========  ===========
``sg13g2_sdfrbp_1``   248            5            243
``sg13g2_buf_4``      124            7            117
``sg13g2_inv_2``      248            9            239
``sg13g2_nand2_1``    248            8            240
``sg13g2_nor2_1``     248            15           233
``sg13g2_mux2_1``     248            0            248
``sg13g2_xor2_1``     248            0            248
``sg13g2_slgcp_1``    124            0            124
``sg13g2_a21oi_1``    124            0            124
``sg13g2_o21ai_1``    124            0            124
``sg13g2_antennanp``  124            0            124
====================  =============  ===========  ===========

Against release 2.1, release 2.2's spare stage routed 744 tie nets and moved
the wires of 233 functional nets (run 32). Against release 2.2, the ECO
routed 44 new and 65 changed nets and moved the wires of 2 more, with
8,524.7 µm of wire added (run 34). The chains are listed below.

===========  ============  =============  =============
Chain        Clock         Release 2.2    Release 2.3
===========  ============  =============  =============
0            ``clk``       972            974
2            ``clk``       973            974
4            ``clk``       973            975
1, 3, 5-9    ``clk``       973 each       973 each
10           ``ring_clk``  424            424
===========  ============  =============  =============

The macroblock takes 536 cycles at both grades in the sign-off bench, as in
release 2.2, and the partition loop's worst hand-off on the patched copy is
12 cycles at both grades (``make eco2-loop-figure``), as in release 2.2.

The LEF and the GDS of the hand-off trial on run 34's layout were compared
with release 2.2's. The LEF comparison passed 6 of 6 items, the size, pins,
pin shapes and pin order among them, and found four sections that differ::

    DIFFERS OBS Metal2: 35 of 3985 shapes gone, 25 new
    DIFFERS OBS Metal3: 54 of 4147 shapes gone, 34 new
    DIFFERS OBS Metal4: 197 of 6578 shapes gone, 155 new
    DIFFERS OBS Metal5: 71 of 5248 shapes gone, 89 new
    lef: 6 passed, 0 failed, 4 sections differ

The pin antenna figures, 2,396 of them, are equal. The GDS comparison passed
35 of 35 items::

    gds: mask layers changed: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    gds: other datatypes changed: none
    gds: frozen layers changed: none

The views built from the same layout passed the views check, 209 of 209
items.

6 Bench and proofs
==================

The patched bench passed its 12 runs on the RTL and, from four start states
each, on the synthesized and the final netlist, with ``sequence_wrap`` over
514 macroblocks and restarts at 255 and 512 among them. It covered 1,088 of
1,089 lines and 453 of 456 branches, and caught 28 of 30 mutants and 19 of
20 control mutants, with mutants 4, 28 and 112 surviving as in release 2.1
(run 29).
Both faults of the ECO failed the bench in the ``workload`` run, at
macroblock 6, whose descriptor restarts the count::

    MISMATCH result macroblock 6 beat 2: expected 000000037d7037d7 got 000006037d7037d7 (bits differing 0000060000000000)

Equivalence proved all 10,158 registers of the ECO's netlist equal to the
synthesized copy. The RTL check proved 9,778 registers' next states and every
clock, reset and output equal to the patched RTL, and left 380 of 32,576
compare points to 20,000 random cycles, against 377 of 32,561 in release 2.1
(run 29).

7 Not checked
=============

The kit's extra and density DRC rules were not run, as in earlier releases.
The share of the changed nets' wires in the power was not priced apart. Run
32 did not record release 2.2's ``shift`` figures at the typical corner, its
``shift`` setup at the fast corner, its port hold by group, its skew or its
clock slew, so these are given for release 2.3 alone, the skew and the slew
beside release 2.1's. The route agreement, LEF, GDS and views figures of
sections 4 and 5 come from trials on run 34's layout. Run 36 repeated them in
``make signoff`` with the same results: 63 pairs within 1 ps at each grade,
the same four obstruction sections of the LEF and the same nine mask layers
of the GDS, and 209 of 209 views items. In run 36 the share of the change in
the power and its fault failed on the share script's import, and passed on
commit 06e233a in run 36's build folder, so no whole ``make signoff`` of the
release commit has run. The ECO stage's antenna repair and the tying of gates
left without loads were not exercised, since ECO 2 needed neither.
