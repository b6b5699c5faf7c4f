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
cells. It is driven by ``eco/eco.mk``, whose inputs are the make variables
listed below.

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

3 A later ECO
=============

A later ECO is made on the routed database of the release that it changes.
That release's sources stay as they are, so that ``make`` still rebuilds its
database, and the ECO's changes are kept as patches in this folder and applied
to a copy, as in release 1.1. The copy's RTL files are given as ``ECO_RTL``.
The copy is made before the ECO's make call, since ``eco/eco.mk`` has no step
for it. With the release's routed build in ``build/fme`` and a hypothetical
second ECO, the commands are:

.. code-block:: sh

   mkdir -p build/fme_eco2/src
   cp -r rtl build/fme_eco2/src/
   patch -p1 -d build/fme_eco2/src < eco/eco2_rtl.patch
   make eco-views ECO_NAME=fme_eco2 ECO_PREFIX=eco2_ \
       ECO_RTL="$(ls build/fme_eco2/src/rtl/*.v | LC_ALL=C sort)"

The ECO also needs a sign-off configuration of its own, with the same limits,
a ``[frozen]`` table whose start is the release's routed DEF and the goals of
section 1.

4 Rebuilding release 1.1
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
