=======================
Tarporley-FME ECO stage
=======================

1 ECO 1
=======

ECO 1 puts a sequence number into bits [47:40] of beat 2 of every result,
which release 1.0 sends as zero. Result n after the release of a core reset,
counted from 0, carries n mod 256, and a ring reset leaves the count alone
(Interface Specification, section 3.4). The count is the 8-bit register
``u_res.sequence_number``, cleared by the core reset and advanced as the last
beat of a result leaves the result buffer. Every other bit of every stream is
unchanged.

The ECO was made on release 1.0's routed database, which was frozen, and
release 1.0 with ECO 1 is release 1.1 of the block (commit 01c1196). In
release 1.1 the sources of release 1.0 stayed as they were, so that ``make``
still rebuilt release 1.0 exactly, and the changes were kept as the patches
listed below. ``make eco-src`` copied the sources to ``build/fme_eco1/src/``
and applied the patches there in the order of their names, and every later
step of the ECO read that copy. Since release 1.2 the patches are applied in
the sources themselves. They stay in this folder as the record of release
1.1.

===================  ==================================  ==============================================
Patch                Files                               Change
===================  ==================================  ==============================================
``01_rtl.patch``     ``rtl/fme_result.v``                the sequence number register and its place
                                                         in beat 2
``02_model.patch``   ``model/fme_model.py``,             the number in the reference model, the case
                     ``model/gen_cases.py``,             generator and the model's self-test
                     ``tests/test_model.py``
``03_cases.patch``   ``tests/cases/*/res.hex``,          the results of every case regenerated, and the
                     ``tests/cases/sequence_wrap/``      new ``sequence_wrap`` case
``04_bench.patch``   ``tb/fme_tb.sv``, ``tb/runs.txt``,  the bench reads the copy's cases, replays a
                     ``tb/README.rst``                   case with ``+replays=N``, and gains the run
                                                         ``+test=sequence_wrap +replays=257``
===================  ==================================  ==============================================

The ``sequence_wrap`` run sends one macroblock 257 times (89,712 cycles), so
that the number wraps from 255 to 0. The ``core_reset`` and ``ring_reset``
runs show the restart at 0 and the count carried over a ring reset. A fault
that holds the number at 255 must fail the bench
(``tests/faults/sequence_stuck.patch``, named ``eco1_sequence_stuck.patch``
in release 1.1).

The ECO stage of section 2 made ECO 1 in run 18. The patch held 8 new
registers, 16 registers whose data input changed and 107 cells in the new
fan-in cones, of which 65 had no equal net in the layout. With 2 split
buffers and 2 clock leaf buffers, 77 cells were added, 40 gates were left
without loads and removed, and no cell of release 1.0 moved. The eight new
flops entered ``clk`` chain 4, which grew from 971 to 979 flops. In run 19 the
patch script took 12 s, the stage 36 s and the GDS merge 24 s. The
equivalence checker proved the ECO's final netlist equal to the patched RTL
outside ``make signoff``, because the proof took about 40 minutes (run 18).

In release 1.1, ``signoff/fme_eco1.toml`` signed the ECO level off with the
same locked limits as ``fme``. Its design and bench were those of the patched
copy, and its frozen start was release 1.0's routed DEF, with the ports,
pins, pin order, outline and placement kept and the 40 removed gates excepted
by name. Its goals, besides the block's own goals of cycles and outline, are
listed below.

===================  ================  ===============================================
Figure               Goal              Reason
===================  ================  ===============================================
``cells_moved``      0                 no cell of release 1.0 moves
``cells_added``      at most 214       twice the 107 cells of the new fan-in cones
``cells_removed``    recorded          removed gates, listed in the frozen exceptions
``cells_resized``    recorded          no cell is resized by the stage
``nets_rerouted``    recorded          nets whose wires changed against release 1.0
===================  ================  ===============================================

2 ECO stage
===========

The ECO stage takes new RTL into a routed database without moving any of its
cells. This section describes its routed mode, which made ECO 1 and adds and
removes cells as a change needs. Its metal-only mode, which made ECO 2 with
the spare cells alone, is described in section 3. The routed mode is driven by
``eco/eco.mk``, whose inputs are the make variables listed below.

==============  ==============  ===========================================================
Variable        Default         Meaning
==============  ==============  ===========================================================
``ECO_NAME``    ``fme_eco``     name of the ECO, whose files go to ``build/ECO_NAME/``
``ECO_START``   ``build/fme``   routed build folder of the start, holding ``6_route.odb``,
                                ``final.v``, ``scan_chains.json`` and ``floorplan.json``
``ECO_RTL``     ``rtl/*.v``     new RTL files
``ECO_PREFIX``  none            prefix of the names of new cells and nets, required
==============  ==============  ===========================================================

The prefix has no default because every ECO needs its own. A name that an
earlier ECO gave in the same database would clash. The start is read and never
rebuilt, even where it is the block's own build folder, because an ECO edits a
frozen database. Its files must therefore exist before the ECO is run.

The new RTL is synthesized by the block's own script and constraints into
``build/ECO_NAME/synth/``. The stage then edits the start's routed database
(``6_route.odb``) in the following steps:

1. ``flow/eco_patch.py`` compares the new netlist with the start's routed
   netlist by random simulation from the registers and ports, which keep their
   names in both. It finds the registers that are new or whose inputs changed
   function, and the cells of their new fan-in cones that have no equal net in
   the layout. It writes them as a patch, ``build/ECO_NAME/eco_patch.tcl``.
2. ``flow/eco.tcl`` reads the routed database and records every cell and fill
   cell of the start.
3. New registers are added as the scan flops of their synthesized cells, and
   the new gates are added and joined to each other.
4. Pins whose function changed leave their old nets, and the gates left
   without loads are removed (``reports/6_eco_removed.txt``).
5. New cells are placed between the cells that they connect to, fill is
   cleared within 40 µm of them, and they are legalized with every start cell
   locked.
6. Each pin that takes an existing signal joins the nearest copy of that signal
   with room under the library's fanout limit of 8. A full net gets a split
   buffer. Clock pins get a new leaf buffer fed from the parent of the nearest
   leaf of the tree.
7. Each new flop enters the ``clk`` chain of its nearest scan flop, just ahead
   of it, and takes ``scan_en`` from the nearest net of the enable tree. The new
   chains are written to ``scan_chains.json``, and the added buffers are
   legalized.
8. The fill is put back under its old names, and new fill closes the gaps.
9. The nets whose pins changed lose their wires and are routed again
   incrementally, global and then detailed. The router keeps every other wire,
   though it may move some aside. Antennas are checked.
10. ``6_eco.odb``, ``6_eco.def`` and ``6_eco.v`` are written, with copies as
    ``final.def`` and ``final.v``, and the stage reports its DRC check, its
    timing on extracted parasitics and the figures in
    ``reports/6_eco_summary.txt``.

The procedures for these steps are in ``flow/eco_edit.tcl``. The targets of
the stage are listed below. Each keeps its files under ``build/ECO_NAME/`` and
reruns only when the content of its inputs or the prefix changes.

===============  ==============================================================
Target           Action
===============  ==============================================================
``eco-synth``    synthesis of ``ECO_RTL``
``eco``          patch and ECO stage on the start's routed database
``eco-gds``      GDS of the ECO layout, merged by ``flow/gds.py``
``eco-views``    hand-off views of the ECO layout by ``flow/views.tcl``, as for
                 the block, and their check
===============  ==============================================================

3 ECO 2
=======

3.1 Change
----------

ECO 2 gives bit 6 of descriptor beat 0, reserved until then, the meaning
``restart``. The result of a macroblock whose descriptor has it set carries
sequence number 0 in bits [47:40] of beat 2, and the results after it count
on from 1, wrapping from 255 to 0. A core reset still starts the count at 0, a
ring reset leaves it alone, and bit 7 and bits 15:12 stay reserved
(Interface Specification, sections 3.3 and 3.4). The bit follows its
macroblock along the path of ``clamped`` in five new registers, and every other
bit of every stream is unchanged.

The ECO is made on release 2.2's final layout in the metal layers alone. Every
cell stays where it is, fill included, and only Metal1 to Metal5 and their
vias change. Release 2.2 with ECO 2 was release 2.3 of the block (commit
06e233a). Release 2.4 is release 2.2 with ECO 2 and ECO 3 (section 4), made
together in one run of the stage. The Tarporley-FME Specification, section
17, gives the plan, the steps of the stage and the checks.

3.2 Patches
-----------

Release 2.2's sources stay as they are, so that ``make`` still rebuilds its
spare stage's database, DEF and final netlist exactly. The change is kept as
the patches in ``eco/eco2/`` listed below. ``make eco2-src`` copies the RTL,
the bench, the model, the cases and the white-box, loop, power and scan
tests to ``build/fme_eco2/src/`` and applies the patches there in the order
of their names, then those of ECO 3 in ``eco/eco3/`` (section 4), and every
later step of the ECO reads that copy.

===================  ==================================  ==============================================
Patch                Files                               Change
===================  ==================================  ==============================================
``01_rtl.patch``     ``rtl/fme.v``,                      ``next_restart``, ``restart``, ``md_restart``
                     ``rtl/fme_descriptor.v``,           and bit 155 of both result entries, and the
                     ``rtl/fme_mode_decision.v``,        number sent and loaded by the result
                     ``rtl/fme_result.v``
``02_model.patch``   ``model/fme_model.py``,             the restart in the reference model, the case
                     ``model/gen_cases.py``,             generator's restart traffic and its checks,
                     ``tests/test_model.py``             and the model's self-test
``03_cases.patch``   ``tests/cases/``                    every case regenerated, with restarts in the
                                                         ``workload``, ``stalls``, ``core_reset``,
                                                         ``ring_reset`` and ``edges`` runs
``04_bench.patch``   ``tb/fme_tb.sv``, ``tb/runs.txt``,  the bench numbers every result by the rules,
                     ``tb/README.rst``                   sets restarts with ``+restarts``, holds the
                                                         result stream, offers a descriptor at a ring
                                                         reset's release, and runs ``sequence_wrap``
                                                         over 514 macroblocks with restarts at 255
                                                         and 512
===================  ==================================  ==============================================

Two faults of the copy's RTL must fail the bench, a restart that the result
ignores (``tests/faults/restart_ignored.patch``) and a restart that acts on
the result after its own (``tests/faults/restart_next_result.patch``). The
design descriptions of the copy are ``eco/fme_eco2.json`` (``clk`` at
7.27 ns) and ``eco/fme_160_eco2.json`` (6.25 ns).

3.3 Metal-only mode
-------------------

The metal-only mode is driven by ``eco/eco2.mk``. It reads release 2.2's
build folder ``build/fme/``, which must hold the spare stage's database
``7_spare.odb`` with its ``final.v`` and ``scan_chains.json``, and writes into
``build/fme_eco2/``. The patched copy is synthesized by the block's own script
and constraints into ``synth/fme.v``. ``flow/eco_metal_patch.py`` then
compares that netlist with release 2.2's final netlist register by register,
with the spare cells taken as free cells and not as registers, and writes the
new registers, the moved loads and the new logic (``eco_patch.json`` and
``eco_logic.v``). Synthesis maps the new logic onto the spare groups' cell
types alone (``eco_logic_mapped.v``), and ``flow/eco_metal_plan.py`` writes
the stage's lists and repeater table (``eco_plan.tcl``).

The patch first looks for substitutions: loads of a register output or port
that move onto not(output), or onto op(output, C) with C a new signal and op
one of and, and-not, or, or-not and xor, where that gives changed inputs their
new function and breaks no other. A changed register input fed straight from
another register counts as such a load. Of two substitutions that serve
equally, the inversion is taken, since it needs no new signal.

``flow/eco_metal.tcl`` then rewires spare cells of the spare stage's database.
It gives each new register and gate a free spare of its type within 200 µm,
repeats long nets with spare ``buf_4`` cells, clocks the new registers from
the leaves of their own gated clocks, stitches them into the nearest ``clk``
chain, ties the inputs of gates left without loads to the groups' ties, and
routes the changed nets alone in Metal1 to Metal5, with no cell added, removed
or moved and no fill touched. The steps are those of the Specification,
section 17.3. The stage writes ``7_eco.odb``, ``7_eco.def`` and ``7_eco.v``
with copies as ``final.def`` and ``final.v``, the new ``scan_chains.json``,
a copy of ``floorplan.json`` and the reports listed below in ``reports/``.

=========================  ==============================================================
Report                     Content
=========================  ==============================================================
``7_eco_spares.tsv``       every spare used, with its type, group, function, distance
                           from its target point and connections
``7_eco_tied.tsv``         every input of a gate left without loads, with the tie net
                           that it moved to
``7_eco_nets.tsv``         every new, changed and moved net, with the wire added
``7_eco_summary.txt``      the counts of the stage and the spares left by type
``7_eco_drc.rpt``,         the router's and the rule check's markers
``7_eco_check_drc.rpt``
``7_eco_antenna.rpt``      the antenna check
=========================  ==============================================================

3.4 Figures
-----------

The stage made ECO 2 and ECO 3 together in run 37, on release 2.2's final
database as ``make`` rebuilds it. Its patch found 5 new registers and 26
changed inputs of layout registers. It gave those inputs their new function
with 10 substitutions: 8 of the sequence number by its value with the restart
applied, with 7 holding loads that take the number only while a result
leaves (ECO 2), and the inversions of ``u_ring.ring[60]`` into the data input
of ``u_ring.copy[60]`` and of ``u_ring.copy[60]`` into the lambda selection
(ECO 3). 25 loads moved and no cone was rebuilt. Synthesis mapped the new
logic, with 19 inputs and 18 outputs, onto 34 cells (11 ``inv_2``,
8 ``nand2_1`` and 15 ``nor2_1``). The figures of the stage are listed below.

=======================================  ==============================================
Figure                                   Run 37
=======================================  ==============================================
Spares used                              47: 5 ``sdfrbp_1``, 11 ``inv_2``, 8 ``nand2_1``,
                                         15 ``nor2_1`` and 8 ``buf_4``
Groups drawn on                          13 (g004, g005, g070, g071, g086, g090 to
                                         g095, g099 and g116)
Largest distance to a target point       195.7 µm, a NOR2 that feeds a holding load
                                         of the number (``spare_g086_nor2_1_0``)
Repeaters and clock buffers              one ``buf_4`` on ``u_desc.restart``, one on
                                         each of five nets to the number's holding
                                         loads, one on the restart's decode, which
                                         drives five gates, and one ``buf_4`` that
                                         clocks ``u_desc.next_restart``
Chains of the new registers              ``clk`` chain 0, 2 and 4
Inputs tied                              none, no gate was left without loads
Nets new, changed and moved              47 new and 69 changed, all routed again,
                                         and 2 moved
Wire added                               8,504.0 µm
Antennas                                 no antenna violation, no diode used
=======================================  ==============================================

The spares left by type after the ECO are listed in Tarporley-FME Integration
Notes, section 1.6. The sign-off figures of release 2.4 at both grades come
from the record runs of its two configurations and the release run (runs 38
and 39), whose record gives them against release 2.3's.

3.5 Sign-off
------------

Release 2.4 is signed off as ``fme_eco2`` (``signoff/fme_eco2.toml``,
137.5 MHz) and ``fme_160_eco2`` (``signoff/fme_160_eco2.toml``, 160 MHz),
with locked limits equal to those of ``fme`` and ``fme_160``. Their design
and bench are those of the patched copy, ``files.synth`` is the synthesized
copy, and the frozen start is release 2.2's final DEF, with the base layers,
the pins, the pin order and the outline kept and Metal1 to Metal5 and their
vias free to change. No exception is listed. Their goals, besides the block's
own goals of cycles and outline, are listed below.

=======================  ===================  ===========================================
Figure                   Goal                 Reason
=======================  ===================  ===========================================
``cells_added``          0                    a metal-only change adds no cell
``cells_removed``        0                    unused gates are tied, not removed
``cells_moved``          0                    every cell stays, fill included
``eco_nets_rerouted``    recorded             nets whose wires changed against release
                                              2.2
``power_mw``             at most 65.194 and   the sign-off power goals of ``fme`` and
                         75.922 mW            ``fme_160``
=======================  ===================  ===========================================

Release 2.2 stays signed off as ``fme`` and ``fme_160`` from the same
``make signoff``. The two faults of section 3.2 and that of section 4.2 are
faults of both ECO configurations.

3.6 Targets
-----------

The targets of ECO 2 are listed below. Each keeps its files under
``build/fme_eco2/`` and reruns only when the content of its inputs changes.

==========================  ==============================================================
Target                      Action
==========================  ==============================================================
``eco2-src``                patched copy of the sources
``eco2-model``,             the copy's model self-test, with the RTL's and bench's reset
``eco2-cases``              lambda tables, and its cases against its generator
``eco2-synth``              synthesis of the copy's RTL
``eco2-patch``              patch against release 2.2's final netlist, mapping onto the
                            spare types and the stage's lists
``eco2``                    metal-only stage on release 2.2's spare database
``eco2-check-spares``       spare check with the stage's report
``eco2-check-gating``       gating check with the new registers counted as functional
``eco2-check-floorplan``    floorplan and scan check, one clock to every chain
``eco2-scan-flush``         scan flush through every chain of the ECO netlist
``eco2-check-faults``       the faults of the three checks above
``eco2-gds``                GDS of the ECO layout
``eco2-views``              hand-off views of release 2.4 and their check
``eco2-compare-lef``        LEF against release 2.2's, size, pins, pin shapes and order
``eco2-compare-gds``        GDS against release 2.2's, layer by layer
``eco2-picture``            picture of the new wires and the used spares
``eco2-sim-netlist``        four-state simulation of the ECO netlist
``eco2-power``              power script at both grades on the ECO netlist
``eco2-power-shares``       share of the new registers, repeaters and moved nets in it
``eco2-margins``            margins report of both ECO configurations, new registers
                            included
``sram-floors``             hold of every SRAM input group of all four configurations
                            against +0.255 ns slow and +0.105 ns fast
``eco2-route-agreement``    flow timing against the sign-off's on the ECO database
``eco2-sim-fourstate``,     release 2.2's four-state, white-box, random-start and
``eco2-sim-whitebox``,      partition-loop runs on the patched copy
``eco2-sim-prereset``,
``eco2-loop-figure``
==========================  ==============================================================

3.7 A later change
------------------

A later change after tape-out that the spare cells allow is kept as patches
of its own, applied to the copy after those of the earlier changes, and the
metal-only stage is run again on release 2.2's final database with all of
them, as ECO 3 was. The base layers of every such release are therefore
release 2.2's, but its metal is not the previous release's metal with the new
change added: the stage takes every spare of release 2.2 as free and maps the
earlier changes again (section 4.3). A change that needs more cells of a type
than the groups within reach still hold, or any new cell, is not metal-only
and goes through a new layout.

4 ECO 3
=======

4.1 Change
----------

ECO 3 mends the reset lambda table. A core reset sets lambda for QP 7 to 1,
as round(sqrt(0.85 x 2^((QP - 12) / 3))) gives (Interface Specification,
section 5.2), where releases 1.0 to 2.3 set it to 0, so that every cost at
QP 7 on the reset table lost its rate term. Every other entry of the table
already equalled the formula, and a table loaded through the ring was always
right. The core's copy is held as its difference from the reset pattern, so
the mend inverts bit 60 of ``u_ring.copy``, lambda bit 0 of QP 7, on both
sides: the register's data input takes the inverse of ``u_ring.ring[60]``, and
the lambda selection the inverse of its output. Its reset value stays 0.

4.2 Patches
-----------

The patches in ``eco/eco3/`` are listed below. The copy takes them after
those of ECO 2.

===================  ==================================  ==============================================
Patch                Files                               Change
===================  ==================================  ==============================================
``01_rtl.patch``     ``rtl/fme_config_ring.v``           entry of QP 7 in ``LAMBDA_RESET``
``02_model.patch``   ``model/gen_cases.py``,             ``core_reset`` ends with a core reset and one
                     ``tests/test_model.py``             macroblock at each QP from 0 to 51, 52 and
                                                         63 on the reset values; generation requires
                                                         every reset entry and a QP above 51; the
                                                         self-test holds the RTL's and the bench's
                                                         reset tables to the model's
``03_cases.patch``   ``tests/cases/``                    ``core_reset`` regenerated with the 54
                                                         macroblocks appended, no other run changed
``04_bench.patch``   ``tb/README.rst``                   the description of ``core_reset``
===================  ==================================  ==============================================

The sweep sits in ``core_reset`` because the sign-off's bench has twelve runs
at most. It follows a configuration loaded through the ring, so it also shows
that the core reset restores every entry. Without ECO 3's RTL patch the
self-test fails on QP 7, and the bench fails ``core_reset`` at macroblock 18
(QP 7) on the copy's RTL and on release 2.3's final netlist. The fault
``tests/faults/reset_lambda_qp7.patch`` puts the old entry back in the copy
and must fail the bench in both ECO configurations. ``make signoff`` runs the
copy's self-test and case check (``eco2-model``, ``eco2-cases``) and the
copy's ``core_reset`` on the ECO netlist.

4.3 Layout
----------

ECO 3 needs two inverters. The stage gave them the spare ``inv_2`` cells of
group g116, next to ``u_ring``, in the run that made ECO 2 as well (run 37).
The stage's patch takes every spare of its start as free, so it can't start
from release 2.3's database, where 44 spares are in use. Release 2.4 is
therefore release 2.2's layout with both ECOs, and not release 2.3's layout
with ECO 3. Its metal differs from release 2.3's in 65 nets: 6 of ECO 3
(the two inverters' outputs, ``u_ring.ring[60]``, ``u_ring.copy[60]`` and two
tie nets of group g116) and 59 of ECO 2's logic, which synthesis of the new
copy named differently and the mapping put on other gates of the same groups
(run 37). Against release 2.2 it changes the same mask layers as release 2.3,
Metal1 to Metal5 and Via1 to Via4.

5 Rebuilding release 1.1
========================

Release 1.1 is rebuilt from a checkout of commit 01c1196, which still holds
release 1.0's sources, the patches, ``eco/eco1.mk``, ``eco/eco1_sim.mk``,
``eco/eco1_checks.mk`` and ``signoff/fme_eco1.toml``. There ``make signoff``
builds and signs off both levels. It first builds release 1.0 to GDS with its
views, runs ``signoff run signoff/fme.toml -j 8 --release`` and release 1.0's
own steps, and then makes ECO 1 on release 1.0's routed database with its GDS
and views. It compares the ECO's LEF with release 1.0's, runs ``signoff run
signoff/fme_eco1.toml -j 8 --release``, and runs the margins, scan flush,
power, four-state, white-box, random-start, loop and floorplan steps on the
ECO layout and the patched copy. In run 19, from an empty build folder, it
took 167 minutes and every one of its 24 steps passed. The same work can be
split into ``make signoff-1.0``, which builds and signs off release 1.0 alone,
followed by ``make signoff-eco1``, which builds and signs off the ECO level in
``build/fme_eco1/`` from release 1.0's routed database and views in
``build/fme/``.

The README of that commit describes release 1.0 alone. The ECO level's targets
are in its Makefile and in the three ``eco/eco1*.mk`` files. The sign-off's
lock check is not applicable where no lock folder stands beside the checkout,
as in run 19.
