# Tarporley-FME

Tarporley-FME is the fractional motion estimation block `fme` of a 1080p30
H.264 encoder. It refines the integer motion vectors of each 16x16 luma
macroblock to quarter-pel accuracy for the 16x16, 16x8, 8x16 and 8x8
partition modes, picks the mode with the lowest cost and sends out that mode's
prediction. It is a flat IHP SG13G2 block at 137.5 MHz with six single-port
256x64 SRAMs and one two-port 256x32 SRAM. The specification is
[doc/plan.rst](doc/plan.rst), the ports and formats are in
[doc/interface.rst](doc/interface.rst), and the datasheet for chip
integration is [doc/integration.rst](doc/integration.rst). Release 1.1 is
release 1.0 with ECO 1, which is described in [eco/README.rst](eco/README.rst).

![Routed layout of fme release 1.1, run 18](doc/images/fme_eco1_routed.png)

The picture shows the routed layout of release 1.1 from run 18, which run 19
rebuilt byte for byte (`make eco-pictures`, signal wiring without the supply
straps): the window SRAM column on the west, the current SRAM at the north
edge and the PLL keep-out at the south-east corner. Release 1.0's picture is
[doc/images/fme_routed.png](doc/images/fme_routed.png).

## Release 1.1

Release 1.1 is commit 01c1196. It is release 1.0 with ECO 1, which puts a
sequence number into bits [47:40] of beat 2 of every result. Result n after a
core reset, counted from 0, carries n mod 256, and every other bit of every
stream is unchanged. The ECO was made on release 1.0's routed database without
moving any of its cells. It added 77 cells (8 scan flops in chain 4, 65
gates, 2 split buffers and 2 clock leaf buffers) and removed 40 gates. The
LEF differs from release 1.0's in the antenna figures of `desc_data[59]` and
in obstruction shapes, and the pins are unchanged
([run 18](runs/18_eco1.rst)).

One `make signoff` was run on it in a fresh clone with an empty build folder
(run 19, [record](runs/19_release_1_1.rst)). It rebuilt release 1.0, whose
synthesized netlist, DEFs and netlists came out byte-identical to a rebuild of
release 1.0 kept on the build machine, and then ECO 1. Both levels ended in
**SIGNOFF PASS** with the release bars, release 1.0 with 30 checks passed and
ECO 1 with 31, and all 24 steps passed in 167 minutes. The sign-off's lock
check was not applicable at both levels in that clone, which had no lock
folder beside it, so the locked files were compared with the lock after the
run instead. The worst setup path is now the ECO's own, at +0.721 ns.

The views of release 1.1 are built by `make eco-views` into
`build/fme_eco1/views/`. The datasheet describes release 1.1, and its known
limits (section 9) list what the ECO adds to release 1.0's.

## Release 1.0

Release 1.0 is commit 47cf04f, and `make signoff-1.0` builds and signs it off
alone. One `make signoff` was run on it in a fresh clone with an empty build
folder (run 17,
[record](runs/17_release.rst)): synthesis, layout to GDS, the hand-off views
and their check, the sign-off command with the release bars
(`signoff run signoff/fme.toml --release`), and the project's own checks. The
sign-off ended in **SIGNOFF PASS**, with 31 checks passed, frozen,
rebuilt and levels not applicable, and nothing pending. All ten project
steps passed, and the run took 68 minutes.

The hand-off views are built from the routed layout by `make views` into
`build/fme/views/`, and none is committed: `fme.gds`, `fme.lef`, the netlists
`fme.v` and `fme_pg.v`, a SPEF and a timing model for each of the slow,
typical and fast corners, and the resolved constraints of the `func` and
`shift` modes. The datasheet lists them (section 7) with the clocks, resets,
ports, scan and power figures that a chip team needs.

What stays open in both releases is listed in the datasheet's known limits.
In short: the kit's extra and density DRC rules were not run and fill is left
to the chip; mutants 4, 27 and 112 are caught only by the white-box checks;
equivalence treats unknown reference bits as free and has no glitch rule; the
sign-off's rtl check rests on random cycles for 377 interpolator registers
(378 compare points in release 1.1); the timing models cover the `func` mode
only.

## Targets and results

Each target of the specification is listed with its figure in each release.
Release 1.0's figures are from run 17 on commit 47cf04f, and release 1.1's
from run 19 on commit 01c1196, unless a row names another run. Runs are
recorded in [runs/](runs/README.rst).

| Target | Specification | Release 1.0, run 17 | Release 1.1, run 19 | State |
|---|---|---|---|---|
| Core clock, slow corner | 7.27 ns, setup met | worst setup slack +0.764 ns (func), +2.372 ns (shift), routed, extracted, 5% OCV, TNS 0 | +0.721 ns (func, the ECO's own path), +2.372 ns (shift), TNS 0 | met in the sign-off slack check |
| Hold, all corners | met in both modes | worst +0.188 ns slow, +0.103 ns typical, +0.052 ns fast, both modes, TNS 0 | the same | met in the sign-off slack check |
| Throughput | at most 544 cycles per macroblock | 536 | 536 | met in the sign-off bench and goals checks |
| Partition loop | at most 14 cycles | worst hand-off 12 cycles, RTL assertions hold in every bench run | 12 cycles | met in the bench |
| Cells | about 31,000 planned, 62,000 ceiling | 59,717 at the first synthesis (run 01, planned size corrected), 58,443 now (60,741 with buffers and ties) | 58,424 in the patched copy's synthesis (60,741 with buffers and ties), 40 removed and 77 added in the layout | within the ceiling |
| Outline | fixed at RTL freeze | 2216.16 x 1583.82 µm (3.510 mm²), 53.0% at the floorplan, 55.4% routed | the same outline, 55.4% routed | met in the goals and floorplan checks |
| Keep-out | 200 x 200 µm at the south-east corner, all layers | empty on every layer, open in the LEF | the same | met in the floorplan and views checks |
| Scan | full scan, 11 chains | 10 x 971 or 972 on clk, 424 on ring_clk, flush passes on the routed netlist | chain 4 at 979, flush passes | met |
| Idle power | at most 15% of full load | 7.6% (4.31 of 56.83 mW), routed netlist, typical corner, extracted parasitics | 7.7% (4.41 of 56.92 mW) | met |
| Power at 1080p15 | at most 58% of full load | 53.8% (30.55 of 56.83 mW), same run | 53.8% (30.65 of 56.92 mW) | met |
| Static IR drop | 2% per rail | 0.08% VDD, 0.10% VSS | 0.08% VDD, 0.10% VSS | met in the sign-off ir check |
| Routing, antennas, LVS | clean | 0 router violations, 0 antennas, LVS passed | the same | met |
| DRC | clean, IHP deck | passed with the main rules (extra and density rules not run) | the same | met in the sign-off drc check |
| Hand-off views | three corners | 55 of 55 arcs within 2% or 10 ps of the block's timing, LEF corner and TopMetal2 free | 55 of 55, the LEF differs from release 1.0's in one pin's antenna figures and in obstructions | met in the views check |

## RTL freeze

The RTL was frozen at commit 0968111. Since then only simulation-only code
changed: every check of the block now acts only after a falling reset (review
finding F2), and the synthesized netlist stayed byte-identical.
The outline is fixed in the floorplan stage at 2216.16 x 1583.82 µm, with a
core of 413 rows by 4575 sites, and the sign-off holds it by three goals.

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
early sign-off on the placed DEF. For ECO 1 it also runs the sign-off's lock,
design, bench and mutants checks on the patched copy, and the early sign-off
on the copy's synthesized netlist. Its last line counts the steps that passed
and failed.

`make signoff` signs off both levels. It rebuilds release 1.0 to GDS, builds
and checks the hand-off views and runs the whole sign-off with the release
bars. Then it runs `make signoff-margins` (the ten worst setup endpoints by
unit, the hold slack at every SRAM input and the worst slack of each port
group, with the sign-off's parasitics), the scan flush and the power script on
the final netlist, the four-state and random-start runs, the partition-loop
figure, the floorplan check, the check of the specification's floorplan
tables and the views check's fault. It then makes ECO 1 on release 1.0's
routed database with its GDS and views, compares its LEF with release 1.0's,
and runs the sign-off of `fme_eco1` with the release bars. The margins, scan
flush, power, four-state, random-start, loop, white-box and floorplan steps
follow on the ECO layout and the patched copy. It takes close to three
hours and is not part of CI. `make signoff-1.0` and `make signoff-eco1` run
one level each. Other targets are `make synth`, `make place`, `make gds`,
`make views` (each stage keeps its database under `build/fme/` and reruns only
when its inputs' content changes), `make eco`, `make eco-views`,
`make check-floorplan`, `make picture-routed` and `make equiv`.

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
| `flow/` | layout scripts, stage by stage, the ECO stage, and the reports on the routed layout |
| `eco/` | ECO 1's patches, make includes and design description for the sign-off |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, datasheet |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and make includes |
