======================================================
Run 31: first spare groups and the sign-off on them
======================================================

Run 31 put the first version of the spare stage on the routed database of
release 2.1 and signed the result off at 137.5 MHz, to learn what each check
of the sign-off says of tied spares before the stage was settled. The stage
ran on the work tree of commit c772081 with the stage and its Makefile rules
not yet committed. Its route stage, rerun because ``flow/route.tcl`` no longer
writes the final DEF, gave a ``6_route.def`` byte-identical to run 29's.

1 Spare stage
=============

The first stage placed 126 groups of 23 cells: 66 on the lattice, 33 over the
control logic, 12 along the window channels, one beside the ring and 14 for
reach. The summary of its run is below::

    spare: 362589 um of fill in the rows, 290770 um free of Metal1 and blockages
    7_spare: groups                126
    7_spare: spare_cells          2898
    7_spare: worst_reach_um      190.0
    7_spare: fill_removed        13105
    7_spare: nets_rerouted         273
    7_spare: antennas                0
    7_spare: cell_area         1262460
    7_spare: utilization         56.53

A square lattice at 180 µm had first needed 33 groups for reach, 147 in all,
since the corners of its cells lie 180 µm from the nearest point before a
group's own spread. Shifting every other line by half the pitch brought that
to 126. The router routed the tie nets with no violation left, but it moved
wires of 273 functional nets to make way, by 110 µm of wire and 199 vias in
all and at most 7.1 µm on one net. Marking every functional net do-not-touch
for the route did not change that, so the stage lists the nets instead.

The new spare check failed the first layout on one rule: 24 groups spread
more than 40 µm from their centre, the worst 114.9 µm, since the stage let a
cell go up to 120 µm from its point where the rows were full. The gating and
floorplan checks passed it. The tie nets were also numbered in order along
the row and not after their tie cells.

2 Sign-off
==========

``signoff run signoff/fme.toml -j 6`` on this layout passed 30 checks and
failed only the record check, on the cell area, as it must until the record is
renewed::

    FAIL  record       21 of 22 items passed, 0 s
            fail cell_area_um2: 1.2625e+06, recorded as 1.2172e+06 (within 2.43e+04)
    SIGNOFF FAIL fme (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

No check asked for the spares to be listed. What the checks named in the
specification, section 16.5, reported on this layout is given below.

=============  ===============================================================
Check          Result with 2,898 spare cells
=============  ===============================================================
structure      6 of 6, 0 unlisted constant outputs, unread inputs or
               undriven nets
equiv, rtl     10,153 registers compared, the functional ones, and every one
               proved (rtl: 9,776 proved and the rest on random runs, as in
               run 29)
constrained    19 of 19, 0 register clock pins without a clock and 0
               registers clocked in no mode
electrical     19 of 19, worst fanout 8 on a functional net
clocks         16 of 16, 10,161 clock pins on the tree, as in run 29
power          59.921 mW (run 29: 59.900 mW)
LVS            11 of 11, 443,940 instances compared
=============  ===============================================================

Setup at 137.5 MHz read +1.5399 ns (run 29: +1.5406 ns) and hold +0.0641 ns
(run 29: +0.0647 ns). The static IR drop was 0.097% on ``VDD`` and 0.104% on
``VSS``. Since no check objected to a tied spare, the group's mix did not
change. Only the 137.5 MHz configuration was signed off. The power script,
the margins report with the SRAM input and port groups, the route agreement
and the 160 MHz sign-off were not run on this layout, which run 32 replaced;
run 32's record gives those figures for the layout that was released.

3 Changes after the run
=======================

Each cell of a group now keeps within 30 µm of its point, then 45, 60 and
90 µm where the rows are full, the point moves along its channel alone, and
the spare check holds two cells of a group to 180 µm apart. Each tie net takes
its tie cell's number. These are in commit c49f282, whose layout is that of
run 32.
