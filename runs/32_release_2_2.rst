=========================================================
Runs 32 and 33: release 2.2, spare cells at both grades
=========================================================

Release 2.2 adds 124 groups of spare cells to the routed layout of release
2.1, makes the flow's routed timing agree with the sign-off's, and runs the
160 MHz bench at exactly 6.25 ns. Run 32 is the spare stage of commit c49f282
on the routed database of release 2.1, with the record runs of both
configurations on the tree of commit d61349a, which wrote
``runs/signoff.csv`` in commit 5eee153, and the project's steps on the same
layout. Run 33 is ``make signoff`` of the release commit c354323 in a fresh
clone with an empty build folder. The figures below are run 32's against
release 2.1 (run 29's layout and its record runs, released as commit 4d203f0
and rebuilt in run 30).

Run 33 ran from 09:20 to 11:17 UTC, 117 minutes, beside a copy of the lock
and while CI and the project's steps of run 32 shared the machine. It rebuilt
the synthesized netlist, every DEF, the routed and final netlists, the scan
chains, the spare stage's reports and the LEF and Liberty views byte for byte
as in run 32's work tree, a GDS that differs only in its 379 date records and
SPEF files that differ only in their date line. Both configurations ended in
SIGNOFF PASS with the release bars, and all 24 steps of ``make signoff``
passed::

    SIGNOFF PASS fme: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fme_160: 31 passed; not applicable: frozen, rebuilt, levels
    agreement: 63 pairs compared, 0 more optimistic than the sign-off by over 20 ps, 0 more pessimistic
    PASS: grade 137.5 full = 52.193 mW (target 52.3 mW)
    PASS: grade 160 full = 60.702 mW (target 60.9 mW)
    spares: 10 passed, 0 failed
    signoff: 24 passed, 0 failed

The lock check passed 2 of 2 items and the record check 22 of 22 in each
configuration. Every fault step failed its check as it must. CI passed on
commit c354323 in 20 minutes 50 seconds on a clean clone with an empty home
folder (``ci: 14 passed, 0 failed``), while run 33's sign-off held 14
threads, and on commit 7443c65, which adds only documents, in 10 minutes 47
seconds on an idle machine.

1 Sources
=========

Between 4d203f0 and c354323 the RTL, the constraints, the model, the cases
and the limits did not change. The flow gained the spare stage
(``flow/spare.tcl``) after detailed routing, the route stage no longer writes
the final DEF and netlist, and the GDS, views, pictures and sign-off read the
spare stage's database. The routed report compared with the sign-off is
extracted as the sign-off extracts it and timed one corner a session. The
bench's core release works with commensurate clocks, and ``design_160.json``
sets ``clk`` to 6.25 ns. The checks of the spares, the gating and scan checks
that leave them out, the route agreement and their faults are steps of
``make signoff``.

The route stage was run again, since its inputs changed, and wrote a
``6_route.def`` and ``6_route.v`` byte-identical to run 29's. The final
netlist without its spare instances is statement for statement run 29's
routed netlist, so no functional cell was added, removed, moved or resized
and every delay cell on the SRAM input paths stays.

2 Spare stage
=============

The stage placed 124 groups: 66 on the shifted 180 µm lattice, 33 over the
control logic, 10 along the window channels, one beside the ring and 14 for
reach. Two channel points found no free row within their channel, at
(608, 436) µm in bank 0 and (788, 793) µm in bank 1, and reach groups cover
their registers. Its summary::

    spare: 362589 um of fill in the rows, 290770 um free of Metal1 and blockages
    spare: 124 groups (base 66 control 33 channel 10 ring 1 reach 14), worst register u_cur_wr.capture_data\[25\]$_DFF_P_ at 186.5 um
    7_spare: spare_cells          2852
    7_spare: fill_removed        12890
    7_spare: nets_rerouted         233
    7_spare: antennas                0
    7_spare: cell_area         1261741
    7_spare: utilization         56.51

The router routed the 744 tie nets with no violation left. It moved wires of
233 functional nets to make way for them, listed in
``7_spare_rerouted.txt``. The spare check (``make check-spares``) passed 10
of 10 items::

    PASS spares 2852 spares in 124 groups, 44547 um2 (248 sdfrbp_1, 124 slgcp_1, 124 buf_4, 248 inv_2, 248 nand2_1, 248 nor2_1, 124 a21oi_1, 124 o21ai_1, 248 mux2_1, 248 xor2_1, 124 antennanp, 620 tielo, 124 tiehi)
    PASS tie_loads 744 tie cells, at most 8 loads each (limit 8)
    PASS open_outputs 2232 spare outputs, none with a load
    PASS groups 124 groups, each of 23 cells, largest spread 176.0 um (g124), limit 180 um Manhattan between two cells
    PASS reach 10332 registers within 200 um of a whole group, worst 186.5 um (u_cur_wr.capture_data[25]$_DFF_P_, g056)
    spares: 10 passed, 0 failed

The gating check found the spares and left them out::

    PASS spares 2852 spare cells in 124 groups, each tied to its own group: 248 flops and 124 clock gates left out of the clock traces
    PASS ungated_share 172 of 10153 registers ungated (1.69%, limit 3.0%), ... 248 tied spare flops left out

and the floorplan and scan check of the final layout passed 22 of 22 items,
``final_chain_cover`` among them (10,401 scan flops, 10,153 in chains and 248
tied spares). Each fault was seen to fail as it must: ``make spare-fault``
(a spare input on a functional net, a spare output loaded by a spare and by a
register, a group's ties removed, its loads moved to the next group's ties,
and a cut netlist), ``make spare-tie-fault`` (one spare input on a functional
net, which fails both the gating and the floorplan check) and
``make gating-fault``.

3 Sign-off
==========

The record runs ended in SIGNOFF PASS for both configurations, 30 checks
passed each, with the record not applicable while recording::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fme_160: 30 passed; not applicable: frozen, rebuilt, levels, record

No check of the sign-off listed or objected to a spare, as in run 31. The
sign-off's figures against release 2.1's are listed below.

=============================  ====================  ====================  ====================  ====================
Figure                         2.1, 137.5 MHz        2.2, 137.5 MHz        2.1, 160 MHz          2.2, 160 MHz
=============================  ====================  ====================  ====================  ====================
Setup, func, slow              +1.541 ns             +1.540 ns             +0.521 ns             +0.520 ns
Setup, func, typical           +2.428 ns             +2.428 ns             +1.408 ns             +1.408 ns
Setup, func, fast              +2.880 ns             +2.880 ns             +1.860 ns             +1.860 ns
Late checks, shift, slow       +2.919 ns (recovery)  +2.918 ns (recovery)  +1.899 ns (recovery)  +1.898 ns (recovery)
Hold, func, slow / typ / fast  +0.270 / +0.139 /     +0.270 / +0.139 /     the same              the same
                               +0.065 ns             +0.065 ns
Hold, shift, slow / fast       +0.270 / +0.065 ns    +0.270 / +0.065 ns    the same              the same
Sign-off power                 59.900 mW             59.915 mW             69.754 mW             69.659 mW
IR drop, VDD / VSS             0.098% / 0.066%       0.098% / 0.066%       0.114% / 0.076%       0.114% / 0.076%
Cell area                      1.2172 mm²            1.2617 mm²            the same              the same
Wire length                    3.581 m               3.612 m               the same              the same
Signal nets                    68,285                69,029                the same              the same
=============================  ====================  ====================  ====================  ====================

The sign-off's power at 160 MHz fell because its bench now runs at 6.25 ns
instead of 6.24 ns.

4 Power
=======

The power script's figures are listed below by workload and group, with the
register clock-pin power in brackets. Release 2.1's 160 MHz figures are from
a bench at 6.24 ns, and run 29's layout gave 60.683 mW of full load with the
bench at 6.25 ns.

==============  ================  ================  ================  ================
Figure (mW)     2.1, 137.5 MHz    2.2, 137.5 MHz    2.1, 160 MHz      2.2, 160 MHz
==============  ================  ================  ================  ================
Full load       52.177            52.193            60.771            60.702
 clock network  11.974            11.979            13.937            13.928
 sequential     26.400 [9.127]    26.404 [9.126]    30.753 [10.632]   30.711 [10.616]
 combinational  13.804            13.811            16.080            16.063
Idle            4.499 (8.6%)      4.500 (8.6%)      5.224 (8.6%)      5.226 (8.6%)
1,120 cycles    28.272 (54.2%)    28.281 (54.2%)    32.922 (54.2%)    32.887 (54.2%)
SRAMs, full     13.033            13.033            15.161            15.160
Target          52.3              52.3              60.9              60.9
==============  ================  ================  ================  ================

Full load rose by 0.016 mW at 137.5 MHz and by 0.019 mW at 160 MHz against
run 29's layout at the same bench period, and stays 0.107 and 0.198 mW under
the targets. The spares themselves draw 0.52 µW of leakage at full load at
137.5 MHz (2,852 cells, from the script's instance power). The rest comes
from the extracted wires: the tie nets lie beside functional wires and the
233 moved nets changed their lengths by a few micrometres.

5 Margins
=========

Every SRAM input group keeps its hold at both corners, and none fell. The
worst is unchanged, +0.441 ns at the slow corner (``A_DIN`` of
``u_win_c0_b2``) and +0.135 ns at the fast corner (``A_ADDR`` of
``u_win_c0_b1``), against floors of +0.255 and +0.105 ns. The groups that
moved are listed below (137.5 MHz, the same at 160 MHz).

===================  =============  ======================  ======================
SRAM                 Pin group      Slow, 2.1 / 2.2 (ns)    Fast, 2.1 / 2.2 (ns)
===================  =============  ======================  ======================
u_win_c0_b0          A_DIN          +0.582 / +0.587         +0.186 / +0.187
u_win_c0_b1          A_DIN          +0.508 / +0.515         +0.171 / +0.173
u_win_c1_b0          A_DIN          +0.582 / +0.587         +0.186 / +0.188
u_win_c1_b1          A_DIN          +0.550 / +0.557         +0.184 / +0.186
u_win_c1_b2          A_DIN          +0.453 / +0.454         +0.209 / +0.209
===================  =============  ======================  ======================

The other groups moved by 1 ps or less. The port groups read as in release
2.1 at both grades, within 3 ps: west inputs +1.808 and +0.788 ns, east ready
inputs +1.634 and +0.614 ns, east outputs +2.273 and +1.253 ns, west ready
outputs +2.995 and +1.975 ns (release 2.1: +2.998 and +1.978 ns). The port
registers lie between 0.140 ns before and 0.075 ns after the mean ``clk``
arrival of 1.747 ns at the slow corner, and 0.091 ns before and 0.051 ns
after 0.772 ns at the fast corner, inside the window of the specification,
section 14.4. The earliest clock gate on a port path is clocked at 0.869 ns.
The tree was not touched: 179 clock gates and 1,976 tree buffers.

The chains are release 2.1's: 10 of 972 or 973 flops on ``clk`` and 424 on
``ring_clk``, and the scan flush passed (``SCAN PASS: 11 chains, 2011 shift
edges, margin 64``). The macroblock takes 536 cycles at both grades and the
partition loop's worst hand-off is 12 cycles.

6 Flow timing against the sign-off
==================================

``make route-agreement`` on run 32's layout, against the record runs'
timing, passed at both grades::

    agreement: 63 pairs compared, 0 more optimistic than the sign-off by over 20 ps, 0 more pessimistic
    agreement: PASS

The worst of each class at 160 MHz is listed below. Every pair agrees within
1 ps at both grades, 21,900 setup and 21,473 hold endpoints timed by both.

============================================  ==========  ========  ==========
Class, setup at the slow corner               Flow (ns)   Sign-off  Endpoint
============================================  ==========  ========  ==========
u_cand rows from u_interp.sample_tag          +0.520      +0.520    ``u_cand.predicted_register[15]``
SRAM read captures                            +0.586      +0.586    ``u_win_rd.g_capture[3].data[0]``
u_mode, u_seq from u_ring.mask                +0.590      +0.590    ``u_mode.md_mode[1]``
East inputs (ready)                           +0.614      +0.613    ``u_prd.prd_room``
West inputs                                   +0.788      +0.787    ``u_win_wr.u_gate_slot_1``
East outputs                                  +1.253      +1.254    ``res_data[56]``
West outputs (ready)                          +1.975      +1.976    ``cur_ready``
============================================  ==========  ========  ==========

The reference register of ``ring_clk`` is the sign-off's. That of ``clk``
differs by name (flow ``u_seq.s1_mc`` and ``u_prd.g_entry[16].data[28]``,
sign-off ``u_cur_wr.delay_addr[12]`` at the slow corner), among registers that
lie on the mean within a picosecond. The fault target, with the sign-off's
worst setup endpoint made 50 ps more optimistic in the flow's table, failed as
it must::

    FAIL setup rank 1: u_cand.predicted_register[15]$_DFF_P_/D, flow +0.570 ns, sign-off +0.520 ns, the flow 0.050 ns more optimistic

7 Not checked
=============

The spares have not been used by a change. The ECO stage's metal-only mode,
which would map a change onto them, is not built, and no configuration with
the base layers frozen has been run. The kit's extra and density DRC rules
were not run, as in earlier releases.
