# Tarporley-FME

Tarporley-FME is the fractional motion estimation block `fme` of a 1080p30
H.264 encoder. It refines the integer motion vectors of each 16x16 luma
macroblock to quarter-pel accuracy for the 16x16, 16x8, 8x16 and 8x8
partition modes, picks the mode with the lowest cost and sends out that mode's
prediction. It is a flat IHP SG13G2 block with six single-port 256x64 SRAMs
and one two-port 256x32 SRAM, in two speed grades: 137.5 MHz, the
specification's, and 160 MHz. The specification is
[doc/plan.rst](doc/plan.rst), the ports and formats are in
[doc/interface.rst](doc/interface.rst), and the datasheet for chip
integration is [doc/integration.rst](doc/integration.rst). Release 2.4 is the
current release: release 2.2's layout with two changes of function made in
Metal1 to Metal5 and their vias alone, with the spare cells that release 2.2
put into the layout: a restart of the result sequence number from descriptor
bit 6 (ECO 2, which release 2.3 brought first), and lambda 1 for QP 7 in the
reset lambda table, where earlier releases hold 0 (ECO 3). Like release 2.2,
it is one netlist and one layout built for 160 MHz and signed off at both
grades.

![Routed layout of fme release 2.2, run 32](doc/images/fme_release_2_2_routed.png)

The picture shows the routed layout of release 2.2 from run 32
(`make picture-routed`, signal wiring without the supply straps): the window
SRAM column on the west, the current SRAM at the north edge and the PLL
keep-out at the south-east corner. Release 2.4 keeps every cell and every
wire of it but those of 118 nets. Its new and changed nets and the spares
that it uses are drawn in
[doc/images/fme_release_2_4_eco.png](doc/images/fme_release_2_4_eco.png)
(`make eco2-picture`, run 37): new nets in yellow, changed nets in green and
used spares as magenta crosses, all in the south half: ECO 2's between the
descriptor and the result buffer, and ECO 3's two inverters beside the
configuration copy in the south-west. The spare groups are drawn over the placement in
[doc/images/fme_release_2_2_spares.png](doc/images/fme_release_2_2_spares.png)
(`make picture-spares`). The pictures of releases 2.1, 2.0, 1.2 and 1.0 and of
ECO 1's layout are
[doc/images/fme_release_2_1_routed.png](doc/images/fme_release_2_1_routed.png),
[doc/images/fme_release_2_0_routed.png](doc/images/fme_release_2_0_routed.png),
[doc/images/fme_release_1_2_routed.png](doc/images/fme_release_1_2_routed.png),
[doc/images/fme_routed.png](doc/images/fme_routed.png) and
[doc/images/fme_eco1_routed.png](doc/images/fme_eco1_routed.png).

![New wires and used spares of ECO 2 and ECO 3, run 37](doc/images/fme_release_2_4_eco.png)

## Release 2.4

Release 2.4 is commit c8c8f6a. A core reset sets the lambda table to
round(sqrt(0.85 × 2^((QP − 12) / 3))) (interface specification, section 5.2),
which gives 1 for QP 7, but releases 1.0 to 2.3 hold 0 there, so that every
cost at QP 7 on the reset table loses its rate term and the winning
candidate, mode, vectors and prediction can differ from the specified ones.
Every other entry, and every table loaded through the ring, was right.
Release 2.4 mends that entry (ECO 3) and keeps release 2.3's restart from
descriptor bit 6 (ECO 2, interface specification, sections 3.3 and 3.4).

Both changes are made as changes after tape-out are made, in the metal layers
alone, on release 2.2's final layout, which `make` still rebuilds byte for
byte. Release 2.2's sources stay as they are: each change is a set of patches,
in `eco/eco2/` and `eco/eco3/`, that make applies in that order to a copy of
the RTL, model, cases and bench, and every later step reads that copy. The
specification, section 17, gives the plan, and
[eco/README.rst](eco/README.rst), sections 3 and 4, the stage and the patches.
ECO 3's RTL patch changes one entry of `LAMBDA_RESET`. The core holds its
copy of the configuration as its difference from the reset values, so the
mend inverts bit 60 of the copy, lambda bit 0 of QP 7, on both sides of its
register. The `core_reset` run of the bench now ends with a core reset and one
macroblock at each QP from 0 to 51, 52 and 63 on the reset table; it fails at
QP 7 on release 2.3's RTL and on release 2.3's final netlist, and passes on
both of release 2.4. The model's self-test holds the RTL's and the bench's
reset tables to the model's, and a fault that puts the old entry back must
fail the bench of both sign-off configurations.

The metal-only ECO stage (`make eco2`, run 37) makes both changes in one run:
5 new registers on spare flops, 34 gates (11 inverters, 8 NAND2 and 15 NOR2)
on free spares of their type within 200 µm, and 8 spare `buf_4` cells, seven
repeating long nets and one clocking a new register. ECO 3 takes two of those
inverters, in the spare group beside the copy. The stage adds, removes and
moves no cell and routes 116 nets in Metal1 to Metal5, and the router moved
two more. The stage's patch takes every spare as free, so it starts from
release 2.2's database and makes ECO 2 again with ECO 3, rather than adding
ECO 3 to release 2.3's: release 2.4's metal differs from release 2.3's in
65 nets, 6 of them ECO 3's and 59 of ECO 2's logic mapped onto other gates of
the same spare groups. Against release 2.2 it changes the same mask layers
as release 2.3, Metal1 to Metal5 and Via1 to Via4, and the abstract keeps
release 2.2's size, pins, pin shapes and pin order.

Release 2.4 is signed off as `fme_eco2` (137.5 MHz) and `fme_160_eco2`
(160 MHz), the configurations and locked limits of release 2.3, whose design
and bench are the patched copy's and whose frozen start is release 2.2's
final DEF. The record runs of both ended in **SIGNOFF PASS** (run 38,
commit c8c8f6a records their figures). One `make signoff` of commit c8c8f6a
was run in a fresh clone with an empty build folder (run 39, 240 minutes). It
rebuilt release 2.2's spare stage database, DEF and final netlist byte for
byte as release 2.2's own commit builds them, and the ECO's database, DEF,
netlist, chains and reports byte for byte as run 37; the ECO's GDS differs
from run 37's only in its 379 date records. All four configurations ended in
**SIGNOFF PASS** with the release bars (`fme` and `fme_160` with 31 checks
passed, `fme_eco2` and `fme_160_eco2` with 32), and all 53 steps of
`make signoff` passed. CI passed on commit c8c8f6a in 12 minutes 16 seconds
on a clean clone with an empty home folder, beside run 39. The figures of
release 2.4 are compared with release 2.3's in
[runs 38 and 39](runs/38_release_2_4.rst), and the stage in
[run 37](runs/37_eco3_stage.rst).

## Release 2.3

Release 2.3 is commit 06e233a: release 2.2's layout with ECO 2 alone, made by
the same stage from the patches in `eco/eco2/` (run 34), and signed off as
`fme_eco2` and `fme_160_eco2` (run 35). Its release run, `make signoff` of
commit 8dd5f93 (run 36), ended in SIGNOFF PASS in all four configurations,
and 49 of its 51 steps passed; the two others failed on an import of the
power share script, which commit 06e233a mends, and passed on run 36's build
folder afterwards. A whole `make signoff` of 06e233a was not run. Its reset
lambda table holds 0 for QP 7.

## Release 2.2

Release 2.2 is commit c354323. A change to a block after tape-out is usually
made in the metal layers alone, with every cell where it was, so it can only
use gates that are already in the layout. Release 2.2 adds those gates to the
routed layout of release 2.1 and changes nothing else of it: the RTL, the
constraints, the outline, the pins, the scan chains and the function are
release 2.1's, and the routed database ahead of the new stage is run 29's
byte for byte. The specification, section 16, gives the plan and its figures.

A spare stage after detailed routing places 124 groups of 23 cells (two scan
flops with reset, a clock gate, a `buf_4`, two each of inverters, NAND2,
NOR2, multiplexers and XOR2, an AOI21, an OAI21, an antenna diode, and five
tie-low and one tie-high cells of the group's own) on the fill sites of the
rows. The groups stand on a 180 µm lattice with every other line shifted,
at 120 µm over the control logic, along each window channel and beside the
configuration ring, and more are added until every register lies within
200 µm of every cell of one group (at most 186.5 µm). Every spare input is
tied to its group's ties and every output is open, so the spares draw leakage
alone and are on no clock and in no chain. The stage routes only the tie nets,
although the router moves wires of 233 other nets, by a few micrometres each,
to make way for them. The project's spare check finds every spare by name and
fails on a wrong tie, a loaded output, a spare on a clock or in a chain, a
functional net on a spare or a register out of reach, and the gating and scan
checks leave out only correctly tied spares ([run 31](runs/31_spare_groups.rst),
[run 32](runs/32_release_2_2.rst)). The sign-off needed no listing for them.

The flow's routed timing now agrees with the sign-off's: it is extracted as
the sign-off extracts it and timed one corner a session, so that the port
budgets take the sign-off's reference, and every compared endpoint at both
grades agrees within 1 ps (`make route-agreement`, a step of `make signoff`,
which fails where the flow is more than 20 ps more optimistic). The bench
runs the 160 MHz grade at exactly 6.25 ns, each run at a `ring_clk` phase of
its own, where release 2.1 ran it at 6.24 ns.

The layout of release 2.2 is that of run 32, signed off as `fme` and
`fme_160` with `make signoff-record` (commit 5eee153, which renews
`runs/signoff.csv`, since the cell area rose by 3.7%). One `make signoff` was
run on commit c354323 in a fresh clone with an empty build folder (run 33,
117 minutes). It rebuilt run 32's layout byte for byte (the GDS differs only
in its date records), both configurations ended in **SIGNOFF PASS** with the
release bars, 31 checks passed in each, and all 24 steps of `make signoff`
passed, the spare check, the route agreement and the power script at
52.193 mW and 60.702 mW among them. Setup, hold, port slacks, clock insertion
and IR drop are release 2.1's within 3 ps, every SRAM input group keeps its
hold, and full load rose by 0.016 mW at 137.5 MHz (0.107 mW under the
target). CI passed on commit c354323 in 21 minutes, beside the release run, and on
commit 7443c65, which adds only documents, in 11 minutes.
The figures of both releases are compared in [run 32](runs/32_release_2_2.rst).

As in releases 2.0 and 2.1, the netlist and the layout are built once, for
160 MHz, and signed off twice, as `fme` (`signoff/fme.toml`, 137.5 MHz, the
locked limits of the specification) and as `fme_160`
(`signoff/fme_160.toml`, 160 MHz). Both configurations include
`signoff/fme_shared.toml` and differ only in their limits and power goal, in
the grade that their modes give the constraints (`FME_GRADE`, whose table in
`constraints/fme.sdc` holds both periods) and in the design description that
sets the bench's `clk` (`design.json`, 7.27 ns; `design_160.json`, 6.25 ns).

## Earlier releases

Each earlier release is rebuilt from its own commit, in a fresh clone with an
empty `build/` folder, as listed below.

| Release | Commit | Content | Rebuild | Run |
|---|---|---|---|---|
| 1.0 | 47cf04f | first release | `make signoff` (about 70 minutes) | [17](runs/17_release.rst) |
| 1.1 | 01c1196 | release 1.0 with ECO 1 made on its routed database | `make signoff` (both levels, about three hours), or `make signoff-1.0` and then `make signoff-eco1` | [19](runs/19_release_1_1.rst) |
| 1.2 | 330d383 | ECO 1 in the sources, laid out afresh, 137.5 MHz | `make signoff` (about 85 minutes) | [20](runs/20_release_1_2.rst) |
| 2.0 | da7fc0b | release 1.2's sources on one layout built for 160 MHz, signed off at 137.5 MHz and 160 MHz | `make signoff` (98 minutes) | [26](runs/26_release_2_0.rst) |
| 2.1 | 4d203f0 | release 2.0 with 47 more register clock gates and a clock tree aimed at power, 10% less standard-cell power at both grades | `make signoff` (108 minutes) | [30](runs/30_release_2_1.rst) |
| 2.2 | c354323 | release 2.1's routed layout with 124 groups of spare cells for metal-only changes | `make signoff` (117 minutes) | [33](runs/32_release_2_2.rst) |
| 2.3 | 06e233a | release 2.2's layout with ECO 2 (restart from descriptor bit 6) in the metal layers | `make signoff` (251 minutes on 8dd5f93, whose two failed steps 06e233a mends) | [35, 36](runs/35_release_2_3.rst) |

The README of commit 01c1196 describes release 1.0 alone. The ECO level's
targets are in that commit's Makefile and `eco/eco1*.mk`, and
[eco/README.rst](eco/README.rst) (section 5) describes them.

Release 2.1 lowered the full-load standard-cell power by 10% at both grades,
to 52.177 mW at 137.5 MHz and 60.771 mW at 160 MHz (run 29), by 47 more
register clock gates in the RTL and a clock tree aimed at 120 ps at the
register clock pins (specification, section 15). Release 2.0 added the
160 MHz grade to the 137.5 MHz grade of release 1.2 with release 1.2's RTL,
and its flow scales its wire estimates by corner as the sign-off does
(specification, section 14.5).

What stays open is listed in the datasheet's known limits. In short: the kit's
extra and density DRC rules were not run and fill is left to the chip; mutants
4, 28 and 112 are caught only by the white-box checks; equivalence treats
unknown reference bits as free and has no glitch rule; the views check leaves
out the `ring_rst_n` setup arc of the `shift` models; the spare stage's router
moves some functional wires for the tie nets, and the ECO stage's router two
more; a mutant of the patch that loads `u_mode.md_restart` on every clock edge
survives the bench, which sees no result change from it; the ECO stage's antenna repair was not
exercised, because no changed net broke a rule; the mapping of an ECO's
logic does not know which spares are free or where they lie, so ECO 2 takes
32 gates where its function needs fewer, some up to 196 µm from their pins;
and the stage takes every spare of its start as free, so it can't start from
a release whose spares are partly used, and release 2.4 makes ECO 2 again
with ECO 3 on release 2.2's layout instead of adding ECO 3 to release 2.3's
metal.

## Targets and results

Each target of the specification is listed with its figure in release 2.2
and release 2.4 at both grades. Release 2.2's figures are from run 32's
layout and its record runs (commit 5eee153), and release 2.4's from run 37's
layout, its record runs (run 38, commit c8c8f6a) and the project's steps of
the release run (run 39), unless a row names another run. Earlier releases'
figures are in their run records, listed in [runs/](runs/README.rst).

| Target | Specification | Release 2.2, 137.5 MHz (`fme`) | Release 2.2, 160 MHz (`fme_160`) | Release 2.4, 137.5 MHz (`fme_eco2`) | Release 2.4, 160 MHz (`fme_160_eco2`) | State |
|---|---|---|---|---|---|---|
| Core clock, slow corner | 7.27 ns (137.5 MHz), 6.25 ns (160 MHz), setup met | +1.540 ns (func), +2.918 ns (shift), TNS 0 | +0.520 ns (func), +1.898 ns (shift), TNS 0 | +1.540 ns (func), +2.918 ns (shift), TNS 0 | +0.520 ns (func), +1.898 ns (shift), TNS 0 | met in all four sign-off slack checks |
| Hold, all corners | met in both modes | +0.270 slow, +0.139 typical, +0.065 fast | the same | +0.242 slow, +0.140 typical, +0.065 fast | the same | met in all four sign-off slack checks |
| Hold at the new registers | met at their data and scan inputs at the fast corner in both modes (release 2.3) | none | none | +0.083 ns at a data input, +0.119 ns at a scan input | the same | met in the ECO's margins report |
| Hold at the SRAM inputs | each group at least +0.255 ns slow and +0.105 ns fast (release 2.1) | worst group +0.441 slow, +0.135 fast | the same | worst group +0.441 slow, +0.135 fast | the same | met in the SRAM floor check |
| Port groups at the locked budgets | positive slack, port registers in the window of section 14.4 | west in +1.808, east ready in +1.634, east out +2.273 ns; port registers mean -0.140 to +0.075 ns | west in +0.788, east ready in +0.614, east out +1.253 ns; port registers mean -0.140 to +0.075 ns | west in +1.808, east ready in +1.633, east out +2.273 ns; port registers mean -0.140 to +0.075 ns | west in +0.787, east ready in +0.614, east out +1.253 ns; port registers mean -0.140 to +0.075 ns | met in the margins reports |
| Throughput | at most 544 cycles per macroblock | 536 | 536 (bench at 6.25 ns) | 536 | 536 (bench at 6.25 ns) | met in the sign-off bench and goals checks |
| Partition loop | at most 14 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | met in the bench |
| Reset lambda table | round(sqrt(0.85 × 2^((QP − 12) / 3))) for QP 0 to 51 (interface specification, section 5.2) | QP 7 gives 0, every other QP the formula | the same | every QP the formula; the bench's sweep of QP 0 to 51, 52 and 63 after a core reset passes on the RTL and the ECO netlist | the same | met in the bench, the model's self-test and the fault that puts the old entry back |
| Cells | about 31,000 planned, 62,000 ceiling | 54,481 (55,960 with buffers and ties) and 2,852 spare cells in the layout | the same | 55,988 in the synthesized copy with buffers and ties; the layout's 444,076 instances unchanged, 47 spares used | the same | within the ceiling |
| Ungated registers | at most 3% | 172 of 10,153 functional registers (1.69%), 248 tied spare flops left out | the same | 172 of 10,158 functional registers (1.69%), the 5 new ones gated | the same | met in the gating check |
| Spare groups | every register within 200 µm of a whole group (release 2.2) | 124 groups, 2,852 cells, 44,547 µm²; worst register 186.5 µm | the same | 47 spares used and 2,805 left, among them 243 flops, 237 inverters, 240 NAND2, 233 NOR2 and 116 `buf_4` | the same | met in the spare check of the ECO netlist |
| Metal-only change | no cell added, removed or moved, only Metal1 to Metal5 and their vias changed (release 2.3) | none | none | 0 cells added, removed, resized or moved; 118 nets rerouted; mask layers changed: Metal1 to Metal5 and Via1 to Via4 | the same | met in the frozen check, the goals and the GDS comparison |
| Outline | fixed at RTL freeze | 2216.16 x 1583.82 µm, 55.9% routed | the same | the same | the same | met in the goals and floorplan checks |
| Keep-out | 200 x 200 µm at the south-east corner, all layers | empty, open in the LEF | the same | the same | the same | met in the floorplan and views checks |
| Pins | fixed at RTL freeze | 364 pins | the same | release 2.2's size, pins, pin shapes and pin order | the same | met in the frozen check and the LEF comparison |
| Scan | full scan, 11 chains | 10 x 972 or 973 on clk, 424 on ring_clk, flush passes (2011 shift edges) | the same | chains 0, 2 and 4 of clk 974, 974 and 975, the rest release 2.2's, flush passes (2015 shift edges) | the same | met in the floorplan check and the scan flush |
| Idle power | at most 15% of full load | 8.6% (4.500 of 52.193 mW) | 8.6% (5.226 of 60.702 mW) | 8.6% (4.501 of 52.195 mW) | 8.6% (5.226 of 60.703 mW) | met |
| Power at 1080p15 | at most 58% of full load | 54.2% (28.281 of 52.193 mW) | 54.2% (32.887 of 60.702 mW) | 54.2% (28.282 of 52.195 mW) | 54.2% (32.888 of 60.703 mW) | met |
| Full-load power | at most 52.3 mW at 137.5 MHz and 60.9 mW at 160 MHz (release 2.1) | 52.193 mW | 60.702 mW | 52.195 mW, the new registers, repeaters and moved wires 0.0002 mW of it | 60.703 mW, the new registers, repeaters and moved wires 0.0003 mW of it | met in the power script at both grades |
| Sign-off power | at most release 2.0's 65.194 and 75.922 mW (release 2.1) | 59.92 mW | 69.66 mW | 59.92 mW | 69.66 mW | met in all four sign-off goals checks |
| Static IR drop | 2% per rail | 0.10% VDD, 0.07% VSS (at 59.92 mW) | 0.11% VDD, 0.08% VSS (at 69.66 mW) | 0.10% VDD, 0.07% VSS (at 59.92 mW) | 0.11% VDD, 0.08% VSS (at 69.66 mW) | met in all four sign-off ir checks |
| Flow timing against the sign-off | flow at most 20 ps more optimistic at any compared endpoint (release 2.2) | 63 pairs, every one within 1 ps | 63 pairs, every one within 1 ps | 63 pairs on the ECO database, every one within 1 ps | 63 pairs on the ECO database, every one within 1 ps | met in `make route-agreement` and `make eco2-route-agreement` |
| Routing, antennas, LVS | clean | 0 router violations, 0 antennas, LVS passed, 69,029 signal nets | the same | the same, 69,076 signal nets | the same | met |
| DRC | clean, IHP deck | passed with the main rules (extra and density rules not run) | the same | the same | the same | met in the sign-off drc check |
| Hand-off views | three corners, both modes, each grade | 209 of 209 items | the same | 209 of 209 items | the same | met in the views check |

## RTL freeze

The RTL was frozen at commit 0968111 for release 1.0. Until release 1.1 only
simulation-only code changed: every check of the block acts only after a
falling reset (review finding F2), and the synthesized netlist stayed
byte-identical. Release 1.2 changes `rtl/fme_result.v` alone, by ECO 1.
Release 2.0 changes no RTL: `git diff 330d383 da7fc0b -- rtl` is empty. Its
constraints take the clock period from the speed grade, and the netlist is
synthesized at 6.25 ns. Release 2.1 changes five RTL files to add clock gates
(commits d38d004 and 7aa8703), and the equivalence checker proves each
synthesized netlist equal to the RTL. Release 2.2 changes no RTL and no
constraint: `git diff 4d203f0 c354323 -- rtl constraints` is empty. Releases
2.3 and 2.4 leave `rtl/` and `constraints/` as release 2.2 has them
(`git diff c354323 c8c8f6a -- rtl constraints` is empty), and their RTL changes
are the patches `eco/eco2/01_rtl.patch` and, in release 2.4,
`eco/eco3/01_rtl.patch` on a copy. The outline is fixed in the floorplan
stage at 2216.16 x 1583.82 µm, with a core of 413 rows by 4575 sites, and the
sign-off holds it by three goals.

## Building and testing

The test command, which CI runs through `.ci/run`, is

```sh
make ci
```

It runs the model's self-test and the check of the generated cases, the
sign-off command's lock check of all four configurations, its design, bench,
coverage and mutants checks (once, on `fme`, since the bench runs on the
RTL), the self-test and case check of the patched copy's model and its design
and bench checks (as `fme_eco2`; the copy's coverage and mutants run in the
release's sign-off, which CI's 20 minutes leave no room for), the four-state bench runs, the white-box checks of the RTL, the
random-start runs ahead of the first reset, the partition loop's worst
hand-off at both grades, the check that limits, constraints, modes and design
descriptions agree on each grade, synthesis and the flow through placement at
160 MHz (which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an open supply), the equivalence proof of the
placed netlist against the RTL, the floorplan and scan check of the placed
layout, the faults of the project's own checks, and the early sign-off of
release 2.2's configurations on the placed DEF. Its last line counts the steps that passed
and failed.

`make signoff` signs off release 2.2 and release 2.4. It builds release 2.2's
block to GDS once, the spare stage included, and builds and checks the
hand-off views, then runs the ECO stage on release 2.2's final database and
builds release 2.4's GDS and views. It signs off all four configurations with
`signoff run signoff/NAME.toml --release`, two side by side, each into its
own folder under `build/signoff/`, and each must end in SIGNOFF PASS. Then it
runs release 2.2's steps: `make signoff-margins` at both grades (the ten
worst setup endpoints by unit, the hold slack at every SRAM input, the worst
slack of each port group and the clock arrival of the port registers against
the specification's window, with each configuration's parasitics), the flow's
routed timing against the sign-off's at both grades with its fault, the scan
flush, the power script at both grades, the four-state, white-box and
random-start runs, the partition loop at both grades, the floorplan and scan
check of the final layout, the check of the specification's floorplan tables,
the count of gated registers with its faults, the fault of a spare tied to a
functional net, the spare check with its faults, the views check's faults and
the grade check. Release 2.4's steps follow: the spare, gating and floorplan
checks of the ECO netlist against the stage's reports with their faults, the
scan flush through the lengthened chains, the patched copy's model self-test
and case check, the margins of both ECO
configurations with hold at the new registers at the fast corner in both
modes, the SRAM input floors of all four configurations with their fault, the
route agreement on the ECO database, the power script at both grades with the
share of the change and their faults, the copy's bench on the ECO netlist in
four states with its fault, the copy's four-state, white-box, random-start and
loop runs, and the abstract and GDS against release 2.2's with their faults.
It took 240 minutes in run 39 and is not part of CI.
`make signoff-record` renews `runs/signoff.csv` from whole runs into folders
of their own (all four configurations, or those in `RECORD_CONFIGS`). Other
targets are `make synth`, `make place`, `make spare`, `make gds`, `make views`
(each stage keeps its database under `build/fme/` and reruns only when its
inputs' content or the grade changes), `make check-floorplan`,
`make check-gating`, `make check-spares`, `make route-agreement`,
`make picture-routed`, `make picture-spares`, `make equiv`, the metal-only
ECO's `make eco2-src`, `make eco2-synth`, `make eco2`, `make eco2-model`, `make eco2-gds`,
`make eco2-views`, `make eco2-check-spares`, `make eco2-margins`,
`make eco2-power`, `make eco2-compare-lef`, `make eco2-compare-gds` and
`make eco2-picture` (under `build/fme_eco2/`), and the routed ECO stage's
`make eco`, `make eco-gds` and `make eco-views` (with `ECO_START`, `ECO_RTL`
and `ECO_PREFIX`), all described in [eco/README.rst](eco/README.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS signs the block off. It also needs the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD with its `sta`,
Verilator, Python 3.11 or later, ImageMagick for the README's picture, and the IHP SG13G2
kit in `$PDK_ROOT`. Everything that names those tools is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level bench and behavioural models of two kit cells |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, the model's self-test, white-box and random-start benches, the floorplan, views, gating, spare and grade checks, power and scan scripts, faults |
| `constraints/` | the SDC of both modes and both speed grades |
| `flow/` | layout scripts, stage by stage, the spare stage, the ECO stage and the reports on the routed layout |
| `eco/` | the ECO stage's make includes, ECO 2's and ECO 3's patches, the design descriptions of the patched copy, and ECO 1's patches as the record of release 1.1 |
| `signoff/` | sign-off configurations of both releases at both grades, their shared settings and the locked limits |
| `doc/` | specification, interface, review table, datasheet |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and make includes |
