# Tarporley-FME

Tarporley-FME is the fractional motion estimation block `fme` of a 1080p30
H.264 encoder. It refines the integer motion vectors of each 16x16 luma
macroblock to quarter-pel accuracy for the 16x16, 16x8, 8x16 and 8x8
partition modes, picks the mode with the lowest cost and sends out that mode's
prediction. It is a flat IHP SG13G2 block at 137.5 MHz with six single-port
256x64 SRAMs and one two-port 256x32 SRAM. The specification is
[doc/plan.rst](doc/plan.rst), the ports and formats are in
[doc/interface.rst](doc/interface.rst), and chip integration is in
[doc/integration.rst](doc/integration.rst).

![Routed layout of fme, run 09](doc/images/fme_routed.png)

The picture shows the routed layout of run 09 (`make picture-routed`, signal
wiring without the supply straps): the window SRAM column on the
west, the current SRAM at the north edge above the SATD array and the PLL
keep-out at the south-east corner.

## Targets and results

The block is signed off. The whole sign-off run of `make signoff` gave SIGNOFF
PASS on commit afafde2 (run 15), as it had on 66dc2fe (run 13), on the routed
layout first built in run 09. Every sign-off check passed, and none is pending.
The table gives each target of the specification with the latest measured
figure, the run that made it and the commit it ran on. Runs are recorded in
[runs/](runs/README.rst); the full-size routed picture is
[runs/images/09_routed.png](runs/images/09_routed.png).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner | 7.27 ns, setup met | worst setup slack +0.764 ns (func), +2.372 ns (shift), routed, extracted, 5% OCV, TNS 0 | 15, afafde2 | met in the sign-off slack check |
| Hold, fast and slow corners | met in both modes | worst +0.052 ns fast, +0.188 ns slow, both modes, TNS 0 | 15, afafde2 | met in the sign-off slack check |
| Throughput | at most 544 cycles per macroblock | 536 | 15, afafde2 | met in the sign-off bench and goals checks |
| Partition loop | at most 14 cycles | worst hand-off 12 cycles, RTL assertions hold in every bench run | 15, afafde2 | met in the bench |
| Cells | about 31,000 planned, 62,000 ceiling | 59,717 at the first synthesis (planned size corrected), 58,443 now | 01, 0646724; 05, 327af96 | within the ceiling |
| Outline | about 1.4:1 at 53% | 2216.16 x 1583.82 µm (3.510 mm²), 53.0% at the floorplan, 55.4% routed (sign-off) | 15, afafde2 | fixed at RTL freeze |
| Keep-out | 200 x 200 µm at the south-east corner, all layers | empty on every layer, open in the LEF | 15, afafde2 | met in the floorplan and views checks |
| Scan | full scan, 11 chains | 10 x 971 or 972 on clk, 424 on ring_clk, flush passes on the routed netlist | 15, afafde2 | met |
| Idle power | at most 15% of full load | 7.6% (4.31 of 56.83 mW), routed netlist, typical corner, extracted parasitics | 15, afafde2 | met |
| Power at 1080p15 | at most 58% of full load | 53.8% (30.55 of 56.83 mW), same run | 15, afafde2 | met |
| Static IR drop | 2% per rail | 0.08% VDD, 0.10% VSS | 15, afafde2 | met in the sign-off ir check |
| Routing, antennas, LVS | clean | 0 router violations, 0 antennas, LVS passed | 15, afafde2 | met |
| DRC | clean, IHP deck | passed with the main rules (extra and density rules not run) | 15, afafde2 | met in the sign-off drc check |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its generated
cases, the full RTL with `COLUMNS` = 4, the self-checking bench (eleven runs,
all passing, with coverage of 99.9% of lines and 99.6% of branches, and the
mutant bars met), white-box checks of the RTL, the constraints of both modes,
synthesis with a proof of equivalence, the floorplan, scan insertion,
placement, clock tree, routing, GDS and the hand-off views, and a whole
sign-off run that gives SIGNOFF PASS.

Open, and listed in the run records:

- The kit's extra DRC rules and its density rules were not run; metal and
  active fill are left to the chip.
- Mutants 4, 27 and 112 survive the sign-off bench, which may not read
  internal signals. The white-box checks of `make sim-whitebox` catch all
  three (run 04).
- Equivalence treats unknown reference bits as free values and runs without
  the glitch rule, and the sign-off's rtl check rests on random cycles for
  377 interpolator line registers.
- The timing models are written from one nominal extraction, without the
  sign-off's RC scaling at the slow and fast corners.

## RTL freeze

The RTL is frozen at commit 0968111. The routed layout of that commit meets
the clock at both corners in both modes, the power ratios and the scan flush,
so no report calls for an RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed at
2216.16 x 1583.82 µm (3.510 mm²), with a core of 2196.00 x 1561.14 µm, from
53% utilization at the floorplan.

## Building and testing

The test command, which CI runs through `.ci/run`, is

```sh
make ci
```

It runs the model's self-test and the check of the generated cases, the
sign-off command's lock, design, bench, coverage and mutants checks, the
four-state bench runs, the white-box checks of the RTL, the partition loop's worst hand-off, synthesis and the flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an open supply), the equivalence proof of the placed netlist against the RTL,
the floorplan and scan check of the placed layout with the fault that it must
catch, and the early sign-off on the placed DEF. Its last line counts the steps that passed and failed.

`make signoff` rebuilds the block to GDS, builds the hand-off views and runs
the whole sign-off, then `make signoff-margins` (the ten worst setup endpoints
by unit and the hold slack at every SRAM input, timed with the sign-off's
parasitics into `build/fme/reports/margins.txt`), the scan flush and the power
script on the final netlist, the four-state runs, the partition-loop figure
and the floorplan check. It
takes about an hour and is not part of CI. `make views` alone writes the LEF,
a timing model for each corner, the netlists, SPEF and both modes' SDC into
`build/fme/views/` and checks them (Integration notes, section 7). Other targets are `make synth`, `make place`, `make gds`
(each stage keeps its database
under `build/fme/` and reruns only when its inputs' content changes),
`make check-floorplan`, `make picture` and `make equiv`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS signs the block off. It also needs the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Everything that names those
tools is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level bench and behavioural models of two kit cells |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, the model's self-test, the floorplan check |
| `constraints/` | the SDC of both modes |
| `flow/` | layout scripts, stage by stage |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and make includes |
