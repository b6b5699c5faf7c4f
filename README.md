# Tarporley-FME

Tarporley-FME is the fractional motion estimation block `fme` of a 1080p30
H.264 encoder. It refines the integer motion vectors of each 16x16 luma
macroblock to quarter-pel accuracy for the 16x16, 16x8, 8x16 and 8x8
partition modes, picks the mode with the lowest cost and sends out that mode's
prediction. It is a flat IHP SG13G2 block at 137.5 MHz with six single-port
256x64 SRAMs and one two-port 256x32 SRAM. The specification is
[doc/plan.rst](doc/plan.rst), the ports and formats are in
[doc/interface.rst](doc/interface.rst), and the datasheet for chip
integration is [doc/integration.rst](doc/integration.rst). Release 1.2 is the
current release: ECO 1 is in its sources, and it was laid out afresh.

![Routed layout of fme release 1.2, run 20](doc/images/fme_release_1_2_routed.png)

The picture shows the routed layout of release 1.2 from run 20
(`make picture-routed`, signal wiring without the supply straps): the window
SRAM column on the west, the current SRAM at the north edge and the PLL
keep-out at the south-east corner. The pictures of release 1.0 and of ECO 1's
layout are [doc/images/fme_routed.png](doc/images/fme_routed.png) and
[doc/images/fme_eco1_routed.png](doc/images/fme_eco1_routed.png).

## Release 1.2

Release 1.2 is commit 330d383. Its sources hold ECO 1, the result sequence
number in bits [47:40] of result beat 2: `rtl/fme_result.v` is byte-identical
to release 1.1's patched copy, and the model, cases and bench are release
1.1's, with the bench reading `tests/cases/`. Synthesis gives the netlist of
release 1.1's patched copy byte for byte, and it was placed, clocked and
routed afresh with release 1.0's scripts and settings. One change to the
clock tree stage keeps the nets from the ports to their port buffers out of
timing repair, since the repair had left a reset synchronizer flop on the
`rst_n` port net, which the sign-off's electrical check failed
([run 20](runs/20_release_1_2.rst)).

One `make signoff` was run on it in a fresh clone with an empty build folder
(run 20). The layout, netlists and views came out byte-identical to those of
the work tree, the sign-off ended in **SIGNOFF PASS** with the release bars
(31 checks passed, the lock check among them, with frozen, rebuilt and levels not
applicable), and all 13 steps passed in 84 minutes. CI passed on the same
commit in 11 minutes. Against release 1.1, the worst setup slack rose from
+0.721 ns to +0.862 ns and the worst hold slack from +0.052 ns to +0.082 ns.

`make views` now writes a timing model of the `shift` mode for each corner
beside the `func` models, and the views check holds both to the block's own
timing. The datasheet (section 7) says how on-chip variation and uncertainty
are carried in the models. The ECO stage is generic: `eco/eco.mk` takes the
start layout, the new RTL and the name prefix as make variables
([eco/README.rst](eco/README.rst)). A timing study of the routed layout at
160 MHz, with nothing changed, is [run 21](runs/21_speed_grade_study.rst).

## Earlier releases

Each earlier release is rebuilt from its own commit, in a fresh clone with an
empty `build/` folder, as listed below.

| Release | Commit | Content | Rebuild | Run |
|---|---|---|---|---|
| 1.0 | 47cf04f | first release | `make signoff` (about 70 minutes) | [17](runs/17_release.rst) |
| 1.1 | 01c1196 | release 1.0 with ECO 1 made on its routed database | `make signoff` (both levels, about three hours), or `make signoff-1.0` and then `make signoff-eco1` | [19](runs/19_release_1_1.rst) |

The README of commit 01c1196 describes release 1.0 alone. The ECO level's
targets are in that commit's Makefile and `eco/eco1*.mk`, and
[eco/README.rst](eco/README.rst) (section 4) describes them. What stays open
in release 1.2 is listed in the datasheet's known limits. In short: the kit's
extra and density DRC rules were not run and fill is left to the chip;
mutants 4, 27 and 112 are caught only by the white-box checks; equivalence
treats unknown reference bits as free and has no glitch rule; the sign-off's
rtl check rests on random cycles for 383 of 32,546 compare points; the views
check leaves out the `ring_rst_n` setup arc of the `shift` models.

## Targets and results

Each target of the specification is listed with its figure in releases 1.1
and 1.2. Release 1.1's figures are from run 19 on commit 01c1196, and release
1.2's from run 20, unless a row names another run. Runs are recorded in
[runs/](runs/README.rst).

| Target | Specification | Release 1.1, run 19 | Release 1.2, run 20 | State |
|---|---|---|---|---|
| Core clock, slow corner | 7.27 ns, setup met | worst setup slack +0.721 ns (func, the ECO's own path), +2.372 ns (shift), routed, extracted, 5% OCV, TNS 0 | +0.862 ns (func), +2.678 ns (shift), TNS 0 | met in the sign-off slack check |
| Hold, all corners | met in both modes | worst +0.188 ns slow, +0.103 ns typical, +0.052 ns fast, both modes, TNS 0 | +0.273 ns slow, +0.162 ns typical, +0.082 ns fast, both modes, TNS 0 | met in the sign-off slack check |
| Throughput | at most 544 cycles per macroblock | 536 | 536 | met in the sign-off bench and goals checks |
| Partition loop | at most 14 cycles | worst hand-off 12 cycles | 12 cycles, RTL assertions hold in every bench run | met in the bench |
| Cells | about 31,000 planned, 62,000 ceiling | 58,424 in the patched copy's synthesis (60,741 with buffers and ties), 40 removed and 77 added in the layout | 58,424 (60,741 with buffers and ties), the same netlist; 59,717 at the first synthesis (run 01, planned size corrected) | within the ceiling |
| Outline | fixed at RTL freeze | 2216.16 x 1583.82 µm (3.510 mm²), 55.4% routed | the same outline, 53.0% at the floorplan, 55.4% routed | met in the goals and floorplan checks |
| Keep-out | 200 x 200 µm at the south-east corner, all layers | empty on every layer, open in the LEF | the same | met in the floorplan and views checks |
| Scan | full scan, 11 chains | 10 on clk with chain 4 at 979, 424 on ring_clk, flush passes | 10 x 972 or 973 on clk, 424 on ring_clk, flush passes on the routed netlist | met |
| Idle power | at most 15% of full load | 7.7% (4.41 of 56.92 mW), routed netlist, typical corner, extracted parasitics | 7.4% (4.27 of 57.69 mW) | met |
| Power at 1080p15 | at most 58% of full load | 53.8% (30.65 of 56.92 mW) | 53.5% (30.89 of 57.69 mW) | met |
| Static IR drop | 2% per rail | 0.08% VDD, 0.10% VSS | 0.06% VDD, 0.08% VSS | met in the sign-off ir check |
| Routing, antennas, LVS | clean | 0 router violations, 0 antennas, LVS passed | the same | met |
| DRC | clean, IHP deck | passed with the main rules (extra and density rules not run) | the same | met in the sign-off drc check |
| Hand-off views | three corners | 55 of 55 items, func models only | 100 of 100 items, func and shift models, LEF corner and TopMetal2 free | met in the views check |

## RTL freeze

The RTL was frozen at commit 0968111 for release 1.0. Until release 1.1 only
simulation-only code changed: every check of the block acts only after a
falling reset (review finding F2), and the synthesized netlist stayed
byte-identical. Release 1.2 changes `rtl/fme_result.v` alone, by ECO 1, and
every other RTL file, the constraints and the locked limits are those of
release 1.0. The outline is fixed in the floorplan stage at
2216.16 x 1583.82 µm, with a core of 413 rows by 4575 sites, and the sign-off
holds it by three goals.

## Building and testing

The test command, which CI runs through `.ci/run`, is

```sh
make ci
```

It runs the model's self-test and the check of the generated cases, the
sign-off command's lock, design, bench, coverage and mutants checks, the
four-state bench runs, the white-box checks of the RTL, the random-start runs
ahead of the first reset, the partition loop's worst hand-off, synthesis and
the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply), the
equivalence proof of the placed netlist against the RTL, the floorplan and
scan check of the placed layout with the faults that it must catch, and the
early sign-off on the placed DEF. Its last line counts the steps that passed
and failed.

`make signoff` signs off release 1.2. It builds the block to GDS, builds and
checks the hand-off views and runs the whole sign-off with the release bars
(`signoff run signoff/fme.toml -j 8 --release`). Then it runs
`make signoff-margins` (the ten worst setup endpoints by unit, the hold slack
at every SRAM input and the worst slack of each port group, with the
sign-off's parasitics), the scan flush and the power script on the final
netlist, the four-state, white-box and random-start runs, the partition-loop
figure, the floorplan check, the check of the specification's floorplan
tables and the views check's faults. It takes a little over an hour and is
not part of CI. Other targets are `make synth`, `make place`, `make gds`,
`make views` (each stage keeps its database under `build/fme/` and reruns only
when its inputs' content changes), `make check-floorplan`,
`make picture-routed`, `make equiv`, `make speed-study` and the ECO stage's
`make eco`, `make eco-gds` and `make eco-views` (with `ECO_START`, `ECO_RTL`
and `ECO_PREFIX`, described in [eco/README.rst](eco/README.rst)).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS signs the block off. It also needs the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD with its `sta`,
Verilator, Python 3, ImageMagick for the README's picture, and the IHP SG13G2
kit in `$PDK_ROOT`. Everything that names those tools is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level bench and behavioural models of two kit cells |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, the model's self-test, white-box and random-start benches, the floorplan and views checks, faults |
| `constraints/` | the SDC of both modes |
| `flow/` | layout scripts, stage by stage, the ECO stage, the reports on the routed layout and the speed grade study |
| `eco/` | the ECO stage's make include, and ECO 1's patches as the record of release 1.1 |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, datasheet |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and make includes |
