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
integration is [doc/integration.rst](doc/integration.rst). Release 2.1 is the
current release: release 2.0's block with 10% less standard-cell power, one
netlist and one routed layout, built for 160 MHz and signed off at both
grades.

![Routed layout of fme release 2.1, run 29](doc/images/fme_release_2_1_routed.png)

The picture shows the routed layout of release 2.1 from run 29
(`make picture-routed`, signal wiring without the supply straps): the window
SRAM column on the west, the current SRAM at the north edge and the PLL
keep-out at the south-east corner. The pictures of release 2.0, release 1.2,
release 1.0 and ECO 1's layout are
[doc/images/fme_release_2_0_routed.png](doc/images/fme_release_2_0_routed.png),
[doc/images/fme_release_1_2_routed.png](doc/images/fme_release_1_2_routed.png),
[doc/images/fme_routed.png](doc/images/fme_routed.png) and
[doc/images/fme_eco1_routed.png](doc/images/fme_eco1_routed.png).

## Release 2.1

Release 2.1 is commit 4d203f0. It lowers the block's full-load standard-cell
power by 10% at both grades and keeps the outline, pins, function, throughput,
both grades and every other target of release 2.0. Power is measured by the
power script on the routed netlist, at the typical corner with the sign-off's
extracted parasitics, over the full-load window of the locked testbench. The
script splits each workload into the timer's groups and by unit, with the
register clock-pin power apart, and holds full load to 52.3 mW at 137.5 MHz
and 60.9 mW at 160 MHz, 90% of release 2.0's figures. The specification,
section 15, derives the target and gives each measure with its expected and
measured gain.

Two measures carry the gain. In the RTL, registers that took every edge of
their unit's gated clock and reloaded an unchanged value now sit behind 47
clock gates of their own, each enabled from a register, added in two rounds
([run 27](runs/27_gated_registers.rst) and [run
29](runs/29_second_round.rst)). Synthesis then no longer builds their hold
multiplexers, and the netlist falls from 61,445 to 55,960 cells with buffers
and ties. In the layout, the clock tree is aimed at 120 ps at the register
clock pins, where the tree builder had aimed at 84 ps, so that most leaves
stay `buf_4` ([run 28](runs/28_tree_aim.rst)). Other tree structures,
power-priced placement, downsizing and holding the search copy's SRAM write
data were tried or measured and not taken.

The layout of release 2.1 is that of run 29, signed off as `fme` and `fme_160`
with `make signoff-record` (commit 163b844). Both configurations ended in
**SIGNOFF PASS** with 30 checks passed each. On that layout full load takes
52.177 mW at 137.5 MHz and 60.771 mW at 160 MHz, idle 8.6% and the 1080p15 run
54.2% of full load at both grades. The sign-off's own power, which averages
its whole workload run with the SRAMs, fell from 65.19 to 59.90 mW at 137.5
MHz and from 75.92 to 69.75 mW at 160 MHz. Each configuration now holds it to
release 2.0's figure by a goal. Setup at 160 MHz rose from +0.324 ns to +0.521
ns and the worst hold from +0.050 ns to +0.065 ns, and every SRAM input group
keeps +0.135 ns or more at the fast corner. Commit 4d203f0 runs the layout
stages on eight threads by default, as run 29 was built, since the layout
repeats exactly only at a fixed thread count. The figures of both releases are
compared in [run 30](runs/30_release_2_1.rst), the release run of commit
4d203f0.

One `make signoff` was run on commit 4d203f0 in a fresh clone with an empty
build folder (run 30). It rebuilt run 29's layout byte for byte (the GDS
differs only in its date records), both configurations ended in **SIGNOFF
PASS** with the release bars, 31 checks passed in each (the lock and record
checks among them, with frozen, rebuilt and levels not applicable), and all
19 steps of `make signoff` passed in 108 minutes, the power script at
52.177 and 60.771 mW among them. CI passed on commit 3c3dc47, which adds only
documents, in 12 minutes.

As in release 2.0, the netlist and the layout are built once, for 160 MHz, and
signed off twice, as `fme` (`signoff/fme.toml`, 137.5 MHz, the locked limits
of the specification) and as `fme_160` (`signoff/fme_160.toml`, 160 MHz). Both
configurations include `signoff/fme_shared.toml` and differ only in their
limits and power goal, in the grade that their modes give the constraints
(`FME_GRADE`, whose table in `constraints/fme.sdc` holds both periods) and in
the design description that sets the bench's `clk` (`design.json`, 7.27 ns;
`design_160.json`, 6.24 ns). The locked testbench hangs at exactly 6.25 ns:
`ring_clk` (50 ns) is then eight `clk` periods, and its core release waits for
a `ring_clk` edge in a window that the fixed phase never reaches. The 160 MHz
grade therefore runs the bench at 6.24 ns, 0.16% faster than the grade and
inside the sign-off's 1% on the bench period. The sign-off's bench, gate
simulations and mutants pass there on release 2.1's layout (run 29).

## Earlier releases

Each earlier release is rebuilt from its own commit, in a fresh clone with an
empty `build/` folder, as listed below.

| Release | Commit | Content | Rebuild | Run |
|---|---|---|---|---|
| 1.0 | 47cf04f | first release | `make signoff` (about 70 minutes) | [17](runs/17_release.rst) |
| 1.1 | 01c1196 | release 1.0 with ECO 1 made on its routed database | `make signoff` (both levels, about three hours), or `make signoff-1.0` and then `make signoff-eco1` | [19](runs/19_release_1_1.rst) |
| 1.2 | 330d383 | ECO 1 in the sources, laid out afresh, 137.5 MHz | `make signoff` (about 85 minutes) | [20](runs/20_release_1_2.rst) |
| 2.0 | da7fc0b | release 1.2's sources on one layout built for 160 MHz, signed off at 137.5 MHz and 160 MHz | `make signoff` (98 minutes) | [26](runs/26_release_2_0.rst) |

The README of commit 01c1196 describes release 1.0 alone. The ECO level's
targets are in that commit's Makefile and `eco/eco1*.mk`, and
[eco/README.rst](eco/README.rst) (section 4) describes them.

Release 2.0 added the 160 MHz grade (`clk` at 6.25 ns at the slow corner) to
the 137.5 MHz grade of release 1.2 with release 1.2's RTL. Closing at 6.25 ns
took four layouts (runs 22 to 25). The flow now scales its wire estimates by
corner as the sign-off does, repairs setup to a guard band of 0.15 ns and slew
with a 20% margin, clocks each SATD unit's `search_row` register from its
clock gate's net, gives the SRAM clock pins 0.05 ns more hold uncertainty in
the flow alone, and puts one buffer at the pin of every port. The margins are
derived in the specification, section 14.5. Its release run (run 26) built the
layout once in a fresh clone, byte-identical to the work tree's, and both
configurations ended in SIGNOFF PASS with the release bars. All 16 steps of
`make signoff` passed in 98 minutes, and CI passed in 11 minutes.

What stays open is listed in the datasheet's known limits. In short: the kit's
extra and density DRC rules were not run and fill is left to the chip; mutants
4, 28 and 112 (4, 27 and 112 in release 2.0's numbering) are caught only by
the white-box checks; equivalence treats unknown reference bits as free and
has no glitch rule; the views check leaves out the `ring_rst_n` setup arc of
the `shift` models; the 160 MHz bench runs at 6.24 ns.

## Targets and results

Each target of the specification is listed with its figure in release 1.2 and
in releases 2.0 and 2.1 at both grades. Release 1.2's figures are from run 20
on commit 330d383, release 2.0's from run 26 on commit da7fc0b, and release
2.1's from run 29's layout and its record runs (commit 163b844), unless a row
names another run. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Release 1.2, run 20 (137.5 MHz) | Release 2.0, 137.5 MHz (`fme`) | Release 2.0, 160 MHz (`fme_160`) | Release 2.1, 137.5 MHz (`fme`) | Release 2.1, 160 MHz (`fme_160`) | State |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner | 7.27 ns (137.5 MHz), 6.25 ns (160 MHz), setup met | +0.862 ns (func), +2.678 ns (shift), TNS 0 | +1.344 ns (func), +2.178 ns (shift), TNS 0 | +0.324 ns (func), +1.158 ns (shift), TNS 0 | +1.541 ns (func), +2.919 ns (shift), TNS 0 | +0.521 ns (func), +1.899 ns (shift), TNS 0 | met in both sign-off slack checks |
| Hold, all corners | met in both modes | +0.273 slow, +0.162 typical, +0.082 fast | +0.241 slow, +0.135 typical, +0.050 fast | the same | +0.270 slow, +0.139 typical, +0.065 fast | the same | met in both sign-off slack checks |
| Port groups at the locked budgets | positive slack, port registers in the window of section 14.4 | west in +1.336, east ready in +1.224, east out +1.877 ns | west in +1.896, east ready in +1.682, east out +2.203 ns; port registers mean -0.097 to +0.019 ns | west in +0.876, east ready in +0.662, east out +1.183 ns; port registers mean -0.097 to +0.019 ns | west in +1.808, east ready in +1.634, east out +2.273 ns; port registers mean -0.140 to +0.075 ns | west in +0.788, east ready in +0.614, east out +1.253 ns; port registers mean -0.140 to +0.075 ns | met in the margins report |
| Throughput | at most 544 cycles per macroblock | 536 | 536 | 536 (bench at 6.24 ns) | 536 | 536 (bench at 6.24 ns) | met in the sign-off bench and goals checks |
| Partition loop | at most 14 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | met in the bench |
| Cells | about 31,000 planned, 62,000 ceiling | 58,424 (60,741 with buffers and ties) | 59,282 (61,445 with buffers and ties), the same netlist at both grades | the same | 54,481 (55,960 with buffers and ties) | the same | within the ceiling |
| Ungated registers | at most 3% | not counted | 179 of 10,148 (1.76%), every SATD row pair behind its gate | the same | 172 of 10,153 (1.69%) | the same | met in the gating check |
| Outline | fixed at RTL freeze | 2216.16 x 1583.82 µm, 55.4% routed | the same outline, 55.9% routed | the same | the same outline, 54.6% routed | the same | met in the goals and floorplan checks |
| Keep-out | 200 x 200 µm at the south-east corner, all layers | empty, open in the LEF | the same | the same | the same | the same | met in the floorplan and views checks |
| Scan | full scan, 11 chains | 10 x 972 or 973 on clk, 424 on ring_clk | 10 x 972 or 973 on clk, 424 on ring_clk, flush passes (2011 shift edges) | the same | 10 x 972 or 973 on clk, 424 on ring_clk, flush passes (2011 shift edges) | the same | met |
| Idle power | at most 15% of full load | 7.4% (4.27 of 57.69 mW) | 7.9% (4.596 of 58.088 mW), routed netlist, typical corner, extracted parasitics | 7.9% (5.339 of 67.660 mW) | 8.6% (4.499 of 52.177 mW) | 8.6% (5.224 of 60.771 mW) | met |
| Power at 1080p15 | at most 58% of full load | 53.5% (30.89 of 57.69 mW) | 54.0% (31.358 of 58.088 mW) | 54.0% (36.519 of 67.660 mW) | 54.2% (28.272 of 52.177 mW) | 54.2% (32.922 of 60.771 mW) | met |
| Full-load power | at most 52.3 mW at 137.5 MHz and 60.9 mW at 160 MHz (release 2.1) | 57.69 mW | 58.088 mW | 67.660 mW | 52.177 mW | 60.771 mW | met in the power script at both grades |
| Sign-off power | at most release 2.0's 65.194 and 75.922 mW (release 2.1) | 64.78 mW | 65.19 mW | 75.92 mW | 59.90 mW | 69.75 mW | met in both sign-off goals checks |
| Static IR drop | 2% per rail | 0.06% VDD, 0.08% VSS | 0.07% VDD, 0.11% VSS (at 65.19 mW) | 0.08% VDD, 0.13% VSS (at 75.92 mW, 160 MHz full load) | 0.10% VDD, 0.07% VSS (at 59.90 mW) | 0.11% VDD, 0.08% VSS (at 69.75 mW) | met in both sign-off ir checks |
| Routing, antennas, LVS | clean | 0 router violations, 0 antennas, LVS passed | the same | the same | the same | the same | met |
| DRC | clean, IHP deck | passed with the main rules (extra and density rules not run) | the same | the same | the same | the same | met in the sign-off drc check |
| Hand-off views | three corners, both modes, each grade | 100 of 100 items | 209 of 209 items: one set of six models for both grades, an SDC for each grade and mode | the same | 209 of 209 items | the same | met in the views check |

## RTL freeze

The RTL was frozen at commit 0968111 for release 1.0. Until release 1.1 only
simulation-only code changed: every check of the block acts only after a
falling reset (review finding F2), and the synthesized netlist stayed
byte-identical. Release 1.2 changes `rtl/fme_result.v` alone, by ECO 1.
Release 2.0 changes no RTL: `git diff 330d383 da7fc0b -- rtl` is empty. Its
constraints take the clock period from the speed grade, and the netlist is
synthesized at 6.25 ns. Release 2.1 changes five RTL files to add clock gates
(commits d38d004 and 7aa8703), and the equivalence checker proves each
synthesized netlist equal to the RTL. The outline is fixed in the floorplan
stage at 2216.16 x 1583.82 µm, with a core of 413 rows by 4575 sites, and the
sign-off holds it by three goals.

## Building and testing

The test command, which CI runs through `.ci/run`, is

```sh
make ci
```

It runs the model's self-test and the check of the generated cases, the
sign-off command's lock check of both configurations, its design, bench,
coverage and mutants checks (once, on `fme`, since the bench runs on the
RTL), the four-state bench runs, the white-box checks of the RTL, the
random-start runs ahead of the first reset, the partition loop's worst
hand-off at both grades, the check that limits, constraints, modes and design
descriptions agree on each grade, synthesis and the flow through placement at
160 MHz (which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an open supply), the equivalence proof of the
placed netlist against the RTL, the floorplan and scan check of the placed
layout, the faults of the project's own checks, and the early sign-off of both
configurations on the placed DEF. Its last line counts the steps that passed
and failed.

`make signoff` signs off the release. It builds the block to GDS once and
builds and checks the hand-off views, then runs
`signoff run signoff/fme.toml --release` and
`signoff run signoff/fme_160.toml --release` side by side, each into its own
folder under `build/signoff/`, and both must end in SIGNOFF PASS. Then it runs
`make signoff-margins` at both grades (the ten worst setup endpoints by unit,
the hold slack at every SRAM input, the worst slack of each port group and the
clock arrival of the port registers against the specification's window, with
each configuration's parasitics), the scan flush, the power script at both
grades, the four-state, white-box and random-start runs, the partition loop at
both grades, the floorplan check, the check of the specification's floorplan
tables, the count of gated registers with its fault, the views check's faults
and the grade check. It takes about two hours and is not part of CI.
`make signoff-record` renews `runs/signoff.csv` for both configurations from
whole runs into folders of their own. Other targets are `make synth`,
`make place`, `make gds`, `make views` (each stage keeps its database under
`build/fme/` and reruns only when its inputs' content or the grade changes),
`make check-floorplan`, `make check-gating`, `make picture-routed`,
`make equiv` and the ECO stage's `make eco`, `make eco-gds` and
`make eco-views` (with `ECO_START`, `ECO_RTL` and `ECO_PREFIX`, described in
[eco/README.rst](eco/README.rst)).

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
| `tests/` | generated cases, the model's self-test, white-box and random-start benches, the floorplan, views, gating and grade checks, power and scan scripts, faults |
| `constraints/` | the SDC of both modes and both speed grades |
| `flow/` | layout scripts, stage by stage, the ECO stage and the reports on the routed layout |
| `eco/` | the ECO stage's make include, and ECO 1's patches as the record of release 1.1 |
| `signoff/` | sign-off configurations of both grades, their shared settings and the locked limits |
| `doc/` | specification, interface, review table, datasheet |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and make includes |
