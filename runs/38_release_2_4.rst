======================================================================
Runs 38 and 39: release 2.4, ECO 2 and ECO 3 signed off at both grades
======================================================================

Release 2.4 is release 2.2's final layout with ECO 2, the restart of the
result sequence number from bit 6 of descriptor beat 0, and ECO 3, lambda 1
for QP 7 in the reset lambda table, made together in Metal1 to Metal5 and
their vias by the metal-only ECO stage (run 37). Run 38 is the record runs of
both configurations on run 37's layout,
``make signoff-record RECORD_CONFIGS="fme_eco2 fme_160_eco2"``, whose figures
commit c8c8f6a wrote into ``runs/signoff.csv``, with the project's steps on
the same layout and the parasitics of those runs. Run 39 is ``make signoff``
of commit c8c8f6a, release 2.4, in a fresh clone with an empty build folder.
The figures below are run 38's against release 2.3 (run 35) and release 2.2
(runs 32 and 33), whose rows of ``fme`` and ``fme_160`` in
``runs/signoff.csv`` are unchanged.

1 Sources
=========

Between 06e233a (release 2.3) and c8c8f6a the RTL, the constraints, the
model, the cases and every limit file did not change. ECO 3 is kept as the
patches ``eco/eco3/01_rtl.patch`` to ``04_bench.patch``, which
``make eco2-src`` applies to the copy after ECO 2's (Tarporley-FME ECO
stage, section 4). The metal-only patch script gained the inversion of a
register output and the register pin fed straight from a register (commit
e962a4b, run 37). ``make signoff`` and CI gained the copy's model self-test
and case check, and both ECO configurations the fault
``tests/faults/reset_lambda_qp7.patch``. The specification's documents
changed in commit 0d9426c (input and output stages, first ready after a core
reset, a stopped ring clock), which changes no behaviour.

2 Record runs
=============

The two record runs ran side by side on seven threads each, from 00:55 UTC
until 01:32 and 01:33, about 38 minutes each, on a build folder whose
release 2.2 database was that of release 2.2 byte for byte (run 37). Both
ended in SIGNOFF PASS, 31 checks passed each, with the record not applicable
while recording::

    SIGNOFF PASS fme_eco2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS fme_160_eco2: 31 passed; not applicable: rebuilt, levels, record

Some lines of the record run of ``fme_eco2`` are below. Those of
``fme_160_eco2`` are the same but for the times and the bench's figures::

    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  slack        39 of 39 items passed, 592 s
    PASS  frozen       8 of 8 items passed, 772 s
    PASS  power        4 of 4 items passed, 1111 s
    PASS  rtl          7 of 7 items passed, 1402 s
            note: not a full proof: 380 of 32576 compare points rest on 20000 random cycles (u_interp.g_column[0].line_0[10], u_interp.g_column[0].line_0[11], u_interp.g_column[0].line_0[12] and 377 more)
    PASS  lvs          11 of 11 items passed, 1878 s
    PASS  gatesim      24 of 24 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 2078 s
    PASS  mutants      2 of 2 items passed, 2168 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 72 s

The new fault was caught in both configurations::

    reset_lambda_qp7: caught by bench:run/test=core_reset: BENCH FAIL, after: MISMATCH result macroblock 18 beat 0: expected 003a902a280e94f3 got 003a2829f40e8af3 (bits differing 0000b803dc001e00)

The sign-off's RTL check proved 9,778 of the 10,158 registers' next states,
``u_ring.copy`` and ``u_ring.lambda`` among them. The 380 that rest on
random cycles, as many as in release 2.3, are 187 line registers of the
interpolator, the rate unit's rate and difference registers (83) and the
block sums of the SATD units (110), as ``rtl/points.txt`` of the run lists. The mutants check caught 28 of 30 drawn mutants and 19 of 20 of
the control draw. The survivors are mutants 4, 28 and 112, release 2.3's,
which the white-box checks catch. Coverage reached 1,088 of 1,089 lines and
453 of 456 branches. One branch not reached is the clamp of a QP above 51 in
``fme_config_ring``, whose input the descriptor has already clamped.

The sign-off's figures are listed below against release 2.3's (run 35) and
release 2.2's (run 32). Slack is the worst of every late or early check of
its mode and corner.

=============================  ===================  ===================  ===================  ===================
Figure                         2.3, 137.5 MHz       2.4, 137.5 MHz       2.3, 160 MHz         2.4, 160 MHz
=============================  ===================  ===================  ===================  ===================
Setup, func, slow              +1.540 ns            +1.540 ns            +0.520 ns            +0.520 ns
Setup, func, typical           +2.428 ns            +2.428 ns            +1.408 ns            +1.408 ns
Setup, func, fast              +2.880 ns            +2.880 ns            +1.860 ns            +1.860 ns
Late checks, shift, slow       +2.918 ns            +2.918 ns            +1.898 ns            +1.898 ns
                               (recovery)           (recovery)           (recovery)           (recovery)
Late checks, shift, typical    +4.572 ns            +4.572 ns            +3.552 ns            +3.552 ns
                               (recovery)           (recovery)           (recovery)           (recovery)
Late checks, shift, fast       +5.462 ns            +5.462 ns            +4.442 ns            +4.442 ns
                               (recovery)           (recovery)           (recovery)           (recovery)
Hold, func, slow / typ / fast  +0.242 / +0.140 /    +0.242 / +0.140 /    the same             the same
                               +0.065 ns            +0.065 ns
Hold, shift, slow / typ /      +0.242 / +0.140 /    +0.242 / +0.140 /    the same             the same
fast                           +0.065 ns            +0.065 ns
Sign-off power                 59.916 mW            59.916 mW            69.661 mW            69.661 mW
IR drop, VDD / VSS             0.098% / 0.066%      0.098% / 0.066%      0.114% / 0.076%      0.114% / 0.076%
Cell area                      1.2617 mm²           1.2617 mm²           the same             the same
Wire length                    3.621 m              3.621 m              the same             the same
Signal nets                    69,073               69,076               the same             the same
Registers                      10,158               10,158               the same             the same
Cells synthesized, with        55,971               55,988               the same             the same
buffers and ties
Nets rerouted against          111                  118                  111                  118
release 2.2
=============================  ===================  ===================  ===================  ===================

Release 2.2's figures, against which release 2.3's are compared in run 35,
are those of the first column but for the slow-corner hold, +0.270 ns, the
signal nets, 69,029, the registers, 10,153, the synthesized cells, 55,960,
and the sign-off power, 59.915 and 69.659 mW. The worst hold at the slow
corner is the hop between ECO 2's registers ``u_desc.next_restart`` and
``u_desc.restart`` (``spare_g004_sdfrbp_1_0`` to ``spare_g004_sdfrbp_1_1``),
as in release 2.3. The 118 rerouted nets are the stage's 47 new, 69 changed
and 2 moved nets, and the three signal nets more than in release 2.3 are
ECO 3's two inverter outputs and one more repeater net. The synthesized copy
has 17 cells more than release 2.3's, from synthesis of the changed
``LAMBDA_RESET``, and none of them enters the layout, which takes its logic
from the patch and the spares.

The frozen check held the ECO's DEF to release 2.2's final DEF at both
grades with 8 of 8 items, and the goals check counted 0 cells added, removed
and moved and held the power at 59.916 mW (goal 65.194) and 69.661 mW
(75.922) and the cycles at 536 (544). DRC passed with the kit's main rules,
590 rules with no marker and the SRAM macros read as black boxes. LVS
compared 444,076 instances, 71,274 nets and 364 ports with no fault, and the
routing check found 0 of 69,076 signal nets open, no short and no rule
violation.

3 Project steps on the record runs' parasitics
==============================================

The project's checks, margins, route agreement and power of release 2.4 were
run in the build folder of runs 37 and 38, with the record runs' out folders
standing for the sign-off's (``build/signoff/fme_eco2`` and
``fme_160_eco2`` linked to the ``.record`` folders), while run 39 ran. Run
39 repeats each of them in its own folder (section 4).

========================================  ==================================================
Step                                      Result
========================================  ==================================================
``eco2-check-spares``                     15 passed: 47 used spares as the report lists
                                          them, 2,805 tied as in release 2.2
``eco2-check-gating``                     10 passed: 172 of 10,158 registers ungated
                                          (1.69%), the 5 new ones gated
``eco2-check-floorplan``                  24 passed: chains of 974, 973, 974, 973, 975 and
                                          five of 973 on ``clk``, 424 on ``ring_clk``
``eco2-scan-flush``                       SCAN PASS, 11 chains, 2015 shift edges
``eco2-check-faults``                     every fault failed its check as listed
``eco2-model``, ``eco2-cases``            model tests pass; cases match the generator and
                                          the model
``eco2-compare-lef``                      6 passed, obstructions of Metal2 to Metal5 differ
``eco2-compare-gds``                      35 passed; mask layers changed: Metal1 to Metal5
                                          and Via1 to Via4
``eco2-margins``                          no negative slack, port register insertion delay
                                          passes at both grades
``eco2-route-agreement``                  63 pairs at each grade, none more optimistic than
                                          the sign-off by over 20 ps, every one within 1 ps
``eco2-power``, ``eco2-power-shares``     POWER PASS at both grades, SHARES PASS
========================================  ==================================================

The power script's figures on the ECO netlist, with the typical SPEF of the
record runs and the patched bench's activity, are listed below with release
2.3's (run 35), with the register clock-pin power in brackets.

==============  ================  ================  ================  ================
Figure (mW)     2.3, 137.5 MHz    2.4, 137.5 MHz    2.3, 160 MHz      2.4, 160 MHz
==============  ================  ================  ================  ================
Full load       52.195            52.195            60.703            60.703
 clock network  11.979            11.979            13.928            13.928
 sequential     26.404 [9.127]    26.404 [9.127]    30.711 [10.616]   30.711 [10.616]
 combinational  13.811            13.811            16.064            16.064
Idle            4.501 (8.6%)      4.501 (8.6%)      5.226 (8.6%)      5.226 (8.6%)
1,120 cycles    28.282 (54.2%)    28.282 (54.2%)    32.888 (54.2%)    32.888 (54.2%)
SRAMs, full     13.033            13.033            15.160            15.160
Target          52.3              52.3              60.9              60.9
==============  ================  ================  ================  ================

The share of the new registers in full load is 0.199 µW at 137.5 MHz and
0.230 µW at 160 MHz, that of the seven repeaters and the clock buffer 0.031
and 0.035 µW, and that of the two moved nets 0.004 and 0.005 µW. ECO 3's two
inverters sit on the path of a configuration copy, which toggles only when
the ring is copied, and the script does not price mapped gates apart.

The margins report gives the port groups of release 2.3 to the picosecond:
west inputs +1.808 and +0.787 ns, east ready inputs +1.633 and +0.614 ns,
east outputs +2.273 and +1.253 ns at 137.5 and 160 MHz, the port registers
from -0.140 to +0.075 ns around the mean arrival of 1.747 ns at the slow
corner. Every SRAM input group keeps its hold, the worst +0.441 ns at the
slow corner (``A_DIN`` of ``u_win_c0_b2``) and +0.135 ns at the fast corner
(``A_ADDR`` of ``u_win_c0_b1``). The new registers keep +0.083 ns at the data
input of ``u_desc.restart`` and +0.119 ns at the scan input of
``u_mode.md_restart`` at the fast corner in both modes.


4 Release run
=============

Run 39 ran from 01:34 UTC to 05:34, 240 minutes, in a fresh clone of commit
c8c8f6a with an empty build folder, beside a copy of the lock. CI ran beside
it on a clean clone with an empty home folder from 01:34 to 01:46 and passed
15 of 15 steps. The four sign-off runs took 41 and 42 minutes, two at a time
on seven threads each, from about 01:54 to 03:17, while the project steps of
section 3 ran in the other folder at low priority. Release 2.2's spare stage
database, DEF and final netlist came out byte for byte as in run 37's folder,
which holds release 2.2's files (run 37), and so did the synthesized copy, the
patch, the mapped logic, the stage's lists, the ECO database, DEF, netlist,
chains, spare report and abstract::

    5121427ebf724810750e72ba7d38e900eeab69aa09ac74fa1aafb8794d247040  build/fme/7_spare.odb
    70225387cdd421eea914f00b6d2d65cb9b5466eac365610f2a5e7b080493eaa6  build/fme/7_spare.def
    462232e12722b0b98e7cf0e15da7c83bfe5e5532a12acb0128b27634faed8968  build/fme/final.v
    4358371718488fc3201719ce152ed55afa11b7a941ed169d868ef1164dec5011  build/fme_eco2/7_eco.odb
    57a262182dc1b735ba3b9a4a85bdf3f03669ee987e8e420bfa7c4f2cc0567791  build/fme_eco2/7_eco.def
    ecb48e7a7483b17e8b61c5db5d960860b6c98725b696eb14ae5340076837a221  build/fme_eco2/final.v

The ECO's GDS differs from run 37's only in its 379 date records (378
structure and one library record), as read record by record, and the slow
timing model of the ECO is equal. All four configurations ended in SIGNOFF
PASS with the release bars, the record check comparing each with
``runs/signoff.csv``, and all 53 steps of ``make signoff`` passed::

    SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fme_160: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fme_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fme_160_eco2: 32 passed; not applicable: rebuilt, levels
    signoff: 53 passed, 0 failed

The steps gave the figures of section 3 again: power 52.195 and 60.703 mW at
full load with 8.6% idle and 54.2% at 1080p15, the SRAM input floors of all
four configurations with the worst groups at +0.441 ns slow and +0.135 ns
fast, the route agreement of 63 pairs at each grade within 1 ps on both
databases, the scan flush through the ECO netlist's chains (2015 shift
edges), the copy's bench on the ECO netlist in four states (``workload``,
``stalls``, ``core_reset`` with the sweep, ``ring_reset``, ``edges`` and
``sequence_wrap``), the copy's four-state, white-box, random-start and loop
runs (worst hand-off 12 cycles at both grades), the copy's model self-test
and case check, the LEF and GDS comparisons with release 2.2's, and every
fault of the project's checks. Release 2.2's steps gave release 2.2's figures
of run 33.

