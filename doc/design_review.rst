===========================
Tarporley-FME Design Review
===========================

1 Findings on the plan
======================

The plan of the block was reviewed against the requirements before design
work began. Every finding was shown with a concrete case that fails, and the
plan was fixed before the specification was written. The findings are listed
below with the run or check that covers each. Section numbers refer to the
Tarporley-FME Specification and the Tarporley-FME Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The loop bound was measured from a partition to the partition that
       depends on it. In the interleaved order H0 lies between Q0 and Q1, so
       that distance is about 63 cycles, and P16 to motion compensation about
       18. A 14-cycle assertion would fire on every macroblock.
     - Serious
     - Two assertions replace it (Specification, section 4). ``loop_pred``
       bounds the predicted vector of a dependent partition that follows the
       partition it depends on at 13 cycles, and ``loop_handoff`` bounds the
       step between consecutive search partitions at 14. Motion compensation
       is budgeted in the schedule.
     - Both assertions in every testbench run. The ``masks`` run places
       dependent partitions back to back and so measures the loop.
   * - R2
     - With only 8x8 enabled, a sequencer that waits for the refined Q0 vector
       before issuing Q1 delivers Q1's first candidate pixels about 20 cycles
       after Q0's last residue row, over the 14-cycle bound.
     - Serious
     - The first read of a dependent partition issues a fixed 6 cycles after
       the previous partition's last read, and only candidate select waits for
       the predicted fractional vector.
     - The ``masks`` run with 8x8, 16x8 and 8x16 each enabled alone, under
       both loop assertions.
   * - R3
     - A toggle flag for the ring update started a copy on a reset of either
       domain alone. A ring reset copied an all-zero table and an empty mask,
       and a core reset copied whatever the ring held, possibly mid-shift.
     - Serious
     - A request flag raised for two ``ring_clk`` cycles and cleared by the
       ring reset, a copy only on the synchronized rising edge, and an edge
       detector that resets high. An empty mask is taken as 16x16 alone.
     - The ``ring_reset`` and ``core_reset`` runs, which check the core's
       configuration after each reset, and the empty mask in the ``masks``
       run.
   * - R4
     - Clock-gate enables that covered only rows with valid residues stopped
       a SATD unit four cycles before its partition sum. The block then
       deadlocked, because mode decision waited for that sum, motion
       compensation for mode decision and the next macroblock for motion
       compensation. The filters likewise missed their lead-in rows.
     - Serious
     - A valid bit travels with the data, and every enable covers its group's
       fill and drain.
     - Every testbench run on the RTL and on the netlists with the gates in,
       the testbench watchdog, and ``FIGURE mb_cycles`` of the ``workload``
       run.
   * - R5
     - Hold into the SRAM inputs was planned at the fast corner only. At the
       slow corner ``A_DIN`` needs 1.03 to 1.06 ns and ``A_ADDR`` 0.70 to
       0.85 ns against about 0.40 ns from a write register beside the pins, a
       slack of about -0.71 ns. Repair aimed at the fast corner alone, where
       the slack is about -0.27 ns, leaves the slow corner at about zero after
       OCV on 480 pins.
     - Serious
     - The SRAM clock pins are tapped early from the tree, hold is repaired
       at both corners with the slow corner setting the target, and about 500
       delay cells are in the area estimate.
     - Sign-off hold at both corners on every full run, with the worst hold
       slack of the SRAM input pins quoted in its run record.
   * - R6
     - The gap between the last search read and the first motion
       compensation read was 12 cycles, shorter than the pipeline, which needs
       about 16.
     - Minor
     - The gap is budgeted at 16 cycles, and the worst case is 528 of 544
       cycles.
     - ``FIGURE mb_cycles`` of the ``workload`` run against the goal of 544.
   * - R7
     - The ready lines had no port budget and would have been unconstrained
       endpoints.
     - Minor
     - Each ready line takes its edge's budget, 2.9 ns on the west and 3.3 ns
       on the east, and is registered at its port.
     - The early sign-off check in CI and the constraint and slack checks of
       sign-off.
   * - R8
     - The west edge was counted at 232 pins.
     - Minor
     - It is 230 (130 window, 34 current, 66 descriptor).
     - The floorplan check script, which counts the pins on each edge.
   * - R9
     - One vertical filter column fed nothing. Candidates reach -1/4 to +1
       pixel, so ``COLUMNS`` + 1 columns of vertical half samples and
       ``COLUMNS`` + 1 of centre samples are needed, 2 ``COLUMNS`` + 2 in all.
       "A Low Cost Single-Pass Fractional Motion Estimation Architecture Using
       Bit Clipping for H.264 Video Codec", section 3, counts 2n + 3.
     - Minor
     - The interpolator has 2 ``COLUMNS`` + 2 vertical filters.
     - The testbench runs against the reference model, which cover every
       candidate position, and mutants of the interpolator.
   * - R10
     - The sizing threshold chose the wrong width near its edge. At a count of
       21,000, 4 columns lie 10,000 from the planned 31,000 and 8 columns
       8,900. At 8 columns the 336-beat window load, not the interpolator,
       sets the rate.
     - Minor
     - The threshold is 21,400, both figures are counted the same way, and the
       336-cycle floor is stated (Specification, section 12).
     - The cell count of the first synthesis in the run records.

2 Cases of the second review
============================

A second review of the plan found the four cases below. Each held for the plan,
and the Interface Specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A ring reset just after an update clears the ring data while the
       captured flag still passes the synchronizer, so the core copies zeros
       or a mixture of old and cleared bits.
     - Serious
     - The ring data and ``ring_dout`` have no reset. A ring reset clears only
       the flag, the hold counter and the ring's control, and shifts and
       updates are ignored while it lasts (Interface Specification, sections
       5.4 and 7.2).
     - The ``ring_reset`` run, which resets the ring 1.4 ``clk`` periods
       after an update's sampling edge, while the core copies, and checks
       the copy and ``ring_dout``.
   * - 2
     - With a single above neighbour vector, Q1 and V1 take the left-hand
       vector of the above macroblock where H.264 takes its right-hand one,
       and Q0 and V0 lack their above-right neighbour. A reference model built
       from the same descriptor repeats the error, so bit-exact tests do not
       show it.
     - Serious
     - The descriptor carries two above vectors, B0 and B1, for the left and
       right halves of the above macroblock, and the neighbour table names
       which one every partition uses (Interface Specification, sections 3.3
       and 4.3).
     - The ``edges`` and ``masks`` runs, whose descriptors have different
       vectors for B0 and B1.
   * - 3
     - An update issued while the core is held in reset is lost without any
       sign, because the core's edge detector is held high and the flag has
       fallen before the core leaves reset.
     - Serious
     - An update is taken when it is sampled 3 or more ``clk`` cycles after
       ``rst_n`` rises. One sampled during the core reset is ignored, and any
       earlier one must be repeated (Interface Specification, section 5.4).
     - The ``core_reset`` run, with one update during the core reset that
       must be ignored and one at the third cycle after release that must be
       taken.
   * - 4
     - A controller that starts shifting on the first ``ring_clk`` edge after
       ``ring_rst_n`` rises loses the shifts made while the synchronizer still
       holds the reset, and the whole register ends up misaligned.
     - Serious
     - The end of the ring reset is defined at the port. ``ring_shift`` and
       ``ring_update`` stay low for the first three ``ring_clk`` edges after
       ``ring_rst_n`` rises, and the fourth edge is the first that may shift
       or update (Interface Specification, section 5.4).
     - The ``ring_reset`` run, which shifts from the fourth edge after the
       release.

3 Findings on the signed-off design
===================================

A reading of the design as signed off in run 15 found the cases below. Each
is fixed at its cause, and the run or check that shows the fix is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Section 10 of the Specification gave the keep-out at x = 2021.44 to
       2221.44 µm on a die 2216.16 µm wide, and the window column at
       y = 194 to 1227 µm of the first-estimate die of 1421 µm. A chip team
       reading it would place the PLL 5 µm off. The floorplan stage also
       still derived the outline from the netlist's area, although the
       outline was called fixed.
     - Serious
     - The floorplan stage places the die and core at the fixed figures and
       stops on any other. The outline, keep-out, macros and pin ranges in
       section 10 are written from the routed DEF by
       ``flow/floorplan_tables.py``, and section 10.1 keeps the derivation.
     - ``make check-floorplan-tables`` in ``make signoff`` (failed once on a
       macro moved by 4.8 µm), the floorplan check's ``outline``, ``core``
       and ``utilization`` items and its ``die_changed`` fault, and the
       sign-off goals on die area, width and height.
   * - F2
     - The check in the candidate unit (predicted vector not valid at a
       partition's first output row) ran on every clock edge with no reset
       qualifier. A chip simulation that runs ``clk`` before the first reset,
       from random register values, stopped on it. Other checks of the block
       fired there too, since their reset qualifier alone lets them run on
       random state once the synchronizer releases.
     - Minor
     - Every simulation-only check of the block acts only while its reset is
       released and after a falling edge of that reset has cleared the
       registers. Arming at the first clock edge in reset was not enough,
       because registers on gated clocks keep random values until the reset
       falls. The synthesized netlist is unchanged (byte-identical, 58,443
       cells, proven equivalent to the new RTL).
     - ``make sim-prereset`` in CI and ``make signoff``: 100 clk cycles from a
       random two-state start with both resets high, then reset and
       ``core_reset``, for seeds 1 to 32 and 87. It failed 19 of 32 seeds on
       the RTL of 96f8cfc and seed 87 on checks armed at the first clock edge.
   * - F3
     - The hand-off named only the worst paths: setup +0.764 ns from the
       window reader's shift register to the aligner at the slow corner, and
       hold +0.052 ns at a window SRAM's address at the fast corner. A chip
       team could not see how much margin the other units and SRAM inputs
       keep.
     - Minor
     - ``make signoff-margins`` in ``make signoff`` times the routed layout
       again with the sign-off's parasitics and lists the ten worst setup
       endpoints by unit and the hold slack of every SRAM input group at the
       slow, typical and fast corners. No change of the layout was called
       for, since no figure is below zero.
     - The margins table in the run record of each whole sign-off run, which
       agrees with the sign-off's slack check within 0.4 ps.

4 Findings on the speed grade
=============================

The plan of the 160 MHz speed grade (the plan, section 15) was reviewed
against the requirements, the whole plan and the kit's files before work on
the grade began. Every finding was shown with a concrete case, checked against
the plan, the Specification and the timing study of release 1.2's layout at
6.25 ns (run 21), and the plan was fixed. The findings are listed below with
the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The study at 6.25 ns scaled the port budgets with the period, to
       2.49 ns on the west edge and 2.84 ns on the east, while ``fme_160``
       keeps 2.9 and 3.3 ns. At the locked budgets every port path has 0.41
       or 0.46 ns less, and the same layout keeps only +0.204 ns at the east
       ready inputs, +0.317 ns at the west inputs and +0.856 ns at the east
       outputs. A clock tree change that moves the port registers could fail
       a port group that the list of failing classes did not name.
     - Serious
     - The port groups are a class of their own in the plan, and every run
       at 6.25 ns is timed with the locked budgets. The port registers stay
       at their pins, and their clock arrival is held within the window
       that the Specification derives (section 14.4).
     - The port budget and slack checks of the ``fme_160`` sign-off, and the
       slack of every port group and the insertion delay of the port
       registers in each run record at 6.25 ns, from the
       ``signoff-margins`` report at both grades.
   * - S2
     - The fallback register stage in the SATD units would have summed the
       last 4x4 block of a partition one cycle after the unit's clock gate
       had closed, so every partition cost would differ from the model, and
       rate cost, compare and mode decision would take the hand-off a cycle
       early. A stage on the sixteen absolute values of all ten units would
       also need about 1,440 flops, with 1,259 cells left under the ceiling.
     - Serious
     - A stage, if one is needed, registers the two 8-term partial sums
       (about 240 flops). The SATD gate enable then covers five cycles after
       the last residue row, and the hand-off enable opens one cycle later
       (Specification, section 14.6). No stage was added: from run 23 on
       the layout met 6.25 ns with the RTL of release 1.2, and in run 25 the
       16-term sums kept +0.730 ns.
     - The locked testbench on the RTL and on the netlists with the gates
       in, the white-box gating checks, both loop assertions,
       ``bench_mb_cycles``, and mutants of the SATD unit.
   * - S3
     - The plan said that a ring reset clears the ring register. If
       ``ring_rst_n`` falls while an update's flag is already in the
       synchronizer, the core would copy zeros (lambda 0 and an empty mask)
       or a register caught while it changes. The RTL and the Interface
       Specification already keep the ring data out of the reset.
     - Serious
     - The plan now says that a ring reset keeps the ring data, as the
       Interface Specification, section 7.2, does.
     - The testbench's ``ring_reset`` run, in which ``ring_rst_n`` falls 1.4
       ``clk`` periods after an update, on the RTL and, in the gate
       simulation of the ``fme_160`` sign-off, on the netlist at 160 MHz.
   * - S4
     - The change for the ``search_row`` class could be read as clocking the
       SATD row registers from ahead of the unit's clock gate. The
       ``row_pairs`` of ``u_satd0``, ``u_satd1`` and ``u_satd3`` would then
       take every clock edge in the idle run, against the rule that each
       SATD unit stops toggling when idle and the limit of 3% ungated
       registers.
     - Serious
     - Only each unit's own ``search_row`` is clocked from the buffer that
       drives the unit's clock gate, and ``row_pairs`` stay behind the gate.
     - The idle power ratio at both grades, the count of ungated registers
       (3% at most), and the white-box gating checks.
   * - S5
     - The throughput margin at 160 MHz was given as 22%. A macroblock of
       544 cycles takes 3.40 µs at 6.25 ns, against the 4.085 µs that
       1080p30 allows, which is 16.8% under.
     - Minor
     - Corrected to 16.8% (Specification, section 14.2).
     - ``bench_mb_cycles`` against the goal of 544.
   * - S6
     - Six failing classes at 6.25 ns were named and five were listed,
       because the candidate-row and search-register classes shared a row.
     - Minor
     - Each class has its own row.
     - The class table of the run record at 6.25 ns.
   * - S7
     - The read access was given for the window SRAMs alone. The two-port
       current SRAM is about 0.1 ns slower, 5.64 ns with the late derate,
       or 90% of the period.
     - Minor
     - The access and the clock tap of both macros are given (Specification,
       section 14.3).
     - The read path slack, access and tap of each macro in the run record
       at 6.25 ns.

5 Findings on power recovery
============================

The plan of power recovery (Specification, section 15) was reviewed against
the requirements and the whole plan before work on power recovery began, with
the released Specification, RTL, flow and run records for figures. Every
finding was shown with a concrete case and checked against the RTL and the
run records, and the plan was fixed. The findings are listed below with the
test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A measure on the SRAM accesses aimed at accesses that do not happen.
       Each window read enable is already the bank's needed bit with the
       issue valid, writes happen only on a popped beat, and the current SRAM
       reads only on search rows. The only reads without an output row are
       the six lead-in rows of a strip, which fill the vertical delay lines.
       Cut on those rows, the capture registers would keep the previous
       strip's last row, rows 0 to 5 of every strip would come out wrong, and
       the locked testbench would fail on the first macroblock.
     - Serious
     - The SRAM enables are not a measure. The one waste at the SRAMs is the
       search copy's ``A_DIN``, which follows every write to the load copy
       through the shared write data register while its ``A_MEN`` is low.
       It is held only if its share pays for its cells. Its measured share is
       0.584 mW at 137.5 MHz in the macro group, outside the standard-cell
       target, and holding it needs a data register of 192 flops beside the
       SRAM write inputs, so it was not taken (Specification, section 15.3).
     - The locked testbench on the RTL and the netlists after every RTL
       change (runs 27 to 29), and the macro group of the power breakdown,
       which stays at 13.033 mW in runs 26 to 29.
   * - P2
     - The target was set on the sign-off's power figure, which is not full
       load. Its 65.19 mW is 2,808.9 nJ over the whole 43.09 µs workload run,
       start-up included, with the SRAMs. With no gain at the SRAMs or from
       isolation, a cut of 10% in it falls on the standard cells and needs
       about 12.3% of their full-load figure, which no measured share
       supported.
     - Serious
     - The target is the project's full-load standard-cell figure, at most
       52.3 mW at 137.5 MHz and 60.9 mW at 160 MHz. The sign-off's figure is
       reported beside it and must not rise (Specification, section 15.1).
     - The power script's full-load figure held to its target at both grades
       in every full run (commit eb75b6f), which fails on release 2.0's
       routed netlist as it must, and a goal on ``power_mw`` in both
       sign-off configurations at run 26's 65.194 and 75.922 mW
       (commit 039fcc0).
   * - P3
     - Isolation was planned where it already exists. The interpolator,
       candidate select and SATD inputs are isolated in the RTL, and every
       aligned row is used. A gate at the aligner's inputs would add a level
       to the block's worst path at 160 MHz (+0.324 ns) for no gain.
     - Minor
     - Isolation is added only where the breakdown shows inputs toggling for
       results that are not used. None was added.
     - The breakdown by unit in the record of each run that changes the RTL
       (run 27).
   * - P4
     - Recovery by downsizing would spend the slack of the 160 MHz grade.
       Repaired to the flow's guard band of 0.15 ns, less the 0.049 ns that
       the sign-off lost after repair in run 24, a path keeps about
       +0.10 ns. The east ready inputs would fall from +0.661 ns to that
       floor, below the +0.204 ns from which the Specification derived the
       early limit on the clock of the port registers.
     - Minor
     - Every cell on a port path or an SRAM path is left out of recovery,
       and the slack floor of 0.20 ns is stated before the run. The window
       of the port registers is derived again from the new port slacks. A
       trial of recovery on release 2.0's tree, with the 5,464 cells of
       those paths kept, resized no cell, and no recovery runs in the flow.
     - The slack of every port group, the clock arrival of the port
       registers and that of the clock gates on port paths in the margins
       report at both grades, and the sign-off's setup at 6.25 ns. On
       run 29's layout at 6.25 ns the east ready inputs keep +0.614 ns and
       the west inputs +0.788 ns, the port registers lie 0.140 ns before to
       0.075 ns after the mean at the slow corner, and the earliest gate on
       a port path is clocked at 0.868 ns. The window derived again from
       these slacks is in the Specification, section 14.4.
   * - P5
     - Hold at the SRAM inputs was protected at the fast corner alone. The
       slow corner sets the hold target there (finding R5), its leads of 0.59
       to 0.72 ns move more than the fast corner's when the tree is built
       again, and the least slack of release 2.0 at the slow corner is
       +0.255 ns.
     - Minor
     - Every SRAM input group keeps at least release 2.0's worst at both
       corners, +0.255 ns slow and +0.105 ns fast.
     - The hold table of every SRAM input group at both corners in each run
       record. Runs 27 and 28 keep +0.342 and +0.346 ns at the slow corner
       and +0.135 and +0.116 ns at the fast corner. In the margins report of
       run 29, the layout of release 2.1, the least is +0.441 ns at the slow
       corner (``A_DIN`` of ``u_win_c0_b2``) and +0.135 ns at the fast corner
       (``A_ADDR`` of ``u_win_c0_b1``).
   * - P6
     - The planned breakdown could not be built from instance power. Instance
       power gives one internal figure for each cell, so the energy of a
       flop's clock edge stays inside the flop, and the registers cannot be
       separated from their clock pins, although that energy is what the
       measure on hold multiplexers aims at.
     - Minor
     - The breakdown uses the timer's clock network, sequential,
       combinational and macro groups. The register clock-pin energy is
       estimated from each flop's Liberty clock-pin internal power at its
       slew times its clock toggles (Specification, section 15.2).
     - The breakdown of run 26's layout (commit eb75b6f), whose groups and
       units add up to the script's totals of 58.088 and 67.660 mW, and the
       same breakdown in every later run record.

6 Findings on the spare cells
=============================

The plan of the spare cells, the flow timing against the sign-off and the
bench at 6.25 ns (Specification, section 16) was reviewed against the
requirements and the released design before the work began, with the floorplan
record, the flow and the Liberty for figures. The findings are listed below
with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The registers in the window channels lay out of reach of every spare
       group. The plan kept spares out of the channel between the two macros
       of each window bank. The bank 1 channel runs from x 158 to 943 µm at
       y 754 to 832 µm, and a capture register at (550, 792) lay 402 µm from
       the nearest permitted row outside the macro column, so about half of
       the channel's registers broke the 200 µm reach.
     - Serious
     - Groups also stand along each channel at 180 µm, in its own free
       sites, and further groups are added where a register still lies out
       of reach (Specification, section 16.2).
     - The spare check (``make check-spares``), which gives the distance from
       every register to the nearest whole group and fails above 200 µm.
   * - E2
     - Nothing in the plan let the ECO stage make a metal-only change.
       Replaying a change like ECO 1 with the ECO stage creates every new
       cell as a new instance, removes dead gates, clears and refills fill,
       adds tie cells and split buffers and builds new clock leaf buffers, so
       a frozen check of the base layers would fail on every added and
       removed cell, and no step uses a spare.
     - Serious
     - The specification states what the metal-only mode must do (section
       16.4), and the mode is built with the first metal-only change, which
       gives it a change to make. Release 2.2 supplies the spares and the
       flow timing that agrees with the sign-off.
     - Release 2.3, whose ECO 2 the metal-only mode made on release 2.2's
       final database in run 34 (Specification, section 17). Its frozen check
       with no cell added, removed or moved and only Metal1 to Metal5 and
       their vias free passed in the record runs of ``fme_eco2`` and
       ``fme_160_eco2`` (run 35) and runs again in the release run, run 36.
   * - E3
     - The bench to be changed was locked, so any edit to its core release
       would fail the lock check in both configurations and in CI.
     - Serious
     - The bench is released from the lock for release 2.2, which changes
       neither speed, power nor area. The model and the cases stay locked.
     - The lock check of both configurations, and the bench, gate
       simulations and mutants at exactly 6.25 ns in the ``fme_160``
       sign-off.
   * - E4
     - The project's gating and scan checks would fail on the spares. The
       gating check traces every register and gate clock pin, and a clock
       pin that ends at a tie cell fails it. Counted as ungated instead, the
       spare flops would raise the share of ungated registers above 3%. The
       scan check takes every scan flop as one that must be in a chain.
     - Serious
     - Both checks find the spares by name, show their ties and leave out
       only those, so the ungated share is taken over the functional
       registers, and a spare with a wrong tie fails both. The spares go in
       after routing, so CI's placed netlist has none.
     - The gating check and the floorplan and scan check on the final layout
       in ``make signoff``, and ``make spare-tie-fault``, which moves one
       spare input onto a functional net and requires both checks to fail.
   * - E5
     - Inserting the spares ahead of the clock tree would build the tree
       again over a layout whose margins are smaller than such rebuilds have
       moved. A rebuilt tree raised the combinational power by 0.228 mW
       (runs 27 to 28), which on release 2.1 would give 52.405 mW against
       the 52.3 mW target, and the worst SRAM-input hold group at the fast
       corner has read +0.105 to +0.135 ns in three layouts against a floor
       of +0.105 ns.
     - Serious
     - The groups are inserted into release 2.1's routed database in place
       of fill, and only their tie nets are routed (Specification, section
       16.3).
     - The before-and-after table against release 2.1 in the release run
       record, with power, hold at each SRAM input group and setup at both
       grades.
   * - E6
     - One tie cell a group drove 33 inputs, against the Liberty's fanout
       limit of 8.
     - Minor
     - Five tie-low cells and one tie-high cell a group, at most 8 loads
       each.
     - The spare check's tie loads and the sign-off's electrical check.
   * - E7
     - The area figures were wrong. A group of the first mix was 17 cells
       and 298 µm², the utilization at the floorplan leaves out the spares,
       and the cell area rises by more than the record check's 2%.
     - Minor
     - The mix and its figures are corrected to 23 cells and 359.25 µm² a
       group, the count follows from the reach (Specification, section
       16.2), and the sign-off's record is renewed.
     - The release run record.
   * - E8
     - The group mix did not fit a change like ECO 1, which needed 8 flops,
       an 8-bit incrementer of about 7 XOR gates and 16 data selects. With
       one multiplexer and one XOR gate a group it would have spread over
       about 16 groups and 340 µm.
     - Minor
     - Two multiplexers and two XOR gates a group.
     - The spare check's count by type within 200 µm of each unit.

7 Findings on the metal-only ECO 2
==================================

The plan of ECO 2 and of the metal-only mode of the ECO stage (Specification,
section 17) was reviewed against the requirements and the released layout of
release 2.2 before the work began. The function itself was found sound, with
the numbering after back-to-back restarts, at the wrap, in a full result
buffer and at both resets. The findings are listed below with the test or run
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The ECO stage's start folder gave it release 2.2's routed database
       from before the spare stage, which has no spares. Its netlist
       comparison also took every flop and clock gate of the layout as a
       register of the design, so the 248 spare flops and 124 spare clock
       gates, which the patched synthesis does not have, stopped it as
       registers that the new RTL removes. A frozen check against release
       2.2's final database would then have found all 2,852 spares gone and
       the fill under them back.
     - Serious
     - The metal-only mode starts from release 2.2's final database after
       the spare stage, with its final netlist and chains, and the comparison
       takes instances named ``spare_`` as free cells, not as registers
       (Specification, section 17.3).
     - The frozen check of ``fme_eco2`` and ``fme_160_eco2`` against that
       database, with no cell added, removed or moved (runs 35 and 36),
       and the spare check on the ECO netlist (``make eco2-check-spares``),
       which fails unless the ECO netlist has the same instances and cell
       types as release 2.2's final netlist (run 34).
   * - M2
     - The LEF of release 2.3 was taken to be release 2.2's. The abstract's
       obstructions follow the routed wires, and ECO 1 changed the Metal2 to
       Metal5 obstructions and the antenna figures of one pin in the same
       way, so a chip team comparing the files would find them different.
     - Minor
     - The size, the pins, the pin shapes and the pin order stay equal to
       release 2.2's, and the new LEF is handed over with the sections that
       differ listed.
     - ``make eco2-compare-lef``, which compares release 2.3's LEF with
       release 2.2's and fails on a moved pin shape, and the views check of
       release 2.3 (run 36).
   * - M3
     - A new register was to enter "the nearest chain". The 424 registers of
       the ``ring_clk`` chain 10 lie beside the descriptor's, so the nearest
       chain flop of ``u_desc.next_restart`` can be a ring register, and the
       chain would then mix two asynchronous clocks.
     - Minor
     - New registers enter only the ``clk`` chains 0 to 9 (Specification,
       section 17.3).
     - The floorplan and scan check of the ECO netlist
       (``make eco2-check-floorplan``), which holds every chain to one clock
       and fails on a new register stitched into chain 10
       (``make eco2-check-faults``), and the scan flush through every chain
       of the ECO netlist (``make eco2-scan-flush``, run 36).
   * - M4
     - The plan repeated one hop of the new path. In release 2.2's layout
       mode decision lies near the middle of the south half, so both hops,
       descriptor to mode decision and mode decision to the result entries,
       can be longer than a spare's reach, and a buffer budget of one hop
       falls short.
     - Minor
     - Every new net is repeated with spare ``buf_4`` cells placed from the
       routed positions of its driver and loads, at a spacing derived from
       slew and delay at the slow corner, and both hops count in the budget
       (Specification, section 17.4).
     - The stage's report of every spare used with its function and
       distance (run 34), and setup and hold at both grades in
       ``fme_eco2`` and ``fme_160_eco2`` (runs 35 and 36).
