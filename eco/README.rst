===================
Tarporley-FME ECO 1
===================

1 Change
========

ECO 1 puts a sequence number into bits [47:40] of beat 2 of every result,
which release 1.0 sends as zero. Result n after the release of a core reset,
counted from 0, carries n mod 256, and a ring reset leaves the count alone
(Interface Specification, section 3.4). The count is the new 8-bit register
``u_res.sequence_number``, cleared by the core reset and advanced as the last
beat of a result leaves the result buffer. Every other bit of every stream is
unchanged.

The ECO is made on release 1.0's routed database, which is frozen. Release
1.0's RTL, testbench, cases and scripts stay as they are, so ``make`` still
rebuilds release 1.0 exactly, and the ECO level is built beside it in
``build/fme_eco1/``. Release 1.0 with ECO 1 is release 1.1 of the block.

2 Patches
=========

The changes to release 1.0's sources are kept as patches, listed below.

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

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``,
``tests/whitebox/``, ``tests/loop/``, ``tests/power/``, ``tests/scan/`` and
``tests/test_model.py`` to ``build/fme_eco1/src/`` and applies the patches
there in the order of their names. It stops if a patch does not apply. Every
later step of the ECO reads this copy. The copy is made again whenever a patch
or one of the copied files changes.

The ``sequence_wrap`` run sends one macroblock 257 times (89,712 cycles), so
that the number wraps from 255 to 0. The ``core_reset`` and ``ring_reset``
runs show the restart at 0 and the count carried over a ring reset. The fault
``tests/faults/eco1_sequence_stuck.patch`` holds the number at 255 and must
fail the bench.

3 Layout
========

The patched copy is synthesized by the same script and constraints as release
1.0, into ``build/fme_eco1/synth/``. The ECO stage then edits release 1.0's
routed database (``build/fme/6_route.odb``) in the following steps:

1. ``flow/eco_patch.py`` compares the new netlist with release 1.0's routed
   netlist by random simulation from the registers and ports, which keep their
   names in both. It finds the registers that are new or whose inputs changed
   function, and the cells of their new fan-in cones that have no equal net in
   the layout. It writes them as a patch, ``build/fme_eco1/eco_patch.tcl``.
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

The procedures for these steps are in ``flow/eco_edit.tcl``. In run 19 the
patch script took 12 s, the stage 36 s and the GDS merge by ``flow/gds.py``
24 s. The views
are built by ``flow/views.tcl`` as for release 1.0, from the ECO's routed
layout into ``build/fme_eco1/views/``.

4 Sign-off
==========

``signoff/fme_eco1.toml`` signs the ECO level off with the same locked limits
as ``fme``. Its design (``eco/fme_eco1.json``) and bench are those of the
patched copy, ``files.synth`` is the copy's synthesized netlist, and the DEF
and GDS are the ECO's. Its frozen start is release 1.0's routed DEF, with the
ports, pins, pin order, outline and placement kept. The 40 removed gates are
excepted by name, with their reason.

The goals of the ECO are listed below, besides the block's own goals of
cycles and outline.

===================  ================  ===============================================
Figure               Goal              Reason
===================  ================  ===============================================
``cells_moved``      0                 no cell of release 1.0 moves
``cells_added``      at most 214       twice the 107 cells of the new fan-in cones
``cells_removed``    recorded          removed gates, listed in the frozen exceptions
``cells_resized``    recorded          no cell is resized by the stage
``nets_rerouted``    recorded          nets whose wires changed against release 1.0
===================  ================  ===============================================

The fault entry requires that the stuck sequence number fails the bench.

5 Make targets
==============

The targets of the ECO level are listed below. Each keeps its files under
``build/fme_eco1/`` or ``build/signoff/fme_eco1/``, apart from release 1.0's.

=======================  =================================================================
Target                   Action
=======================  =================================================================
``eco-src``              patched copy of the sources
``eco-synth``            synthesis of the patched copy
``eco``                  patch and ECO stage on release 1.0's routed database
``eco-gds``              GDS of the ECO layout
``eco-views``            hand-off views of the ECO layout and their check
``eco-compare-lef``      the ECO's LEF against release 1.0's, section by section, header
                         left out (a difference is reported, not failed)
``eco-signoff-run``      ``signoff run signoff/fme_eco1.toml -j 8 --release``
``eco-signoff-margins``  worst setup endpoints, hold at the SRAM inputs and port slacks,
                         with the ECO sign-off's parasitics
``eco-signoff-scan``     scan flush through every chain of the ECO's final netlist
``eco-signoff-power``    full load, idle and 1080p15 power of the ECO's final netlist, with
                         the patched bench
``eco-check-floorplan``  floorplan and scan check of the ECO's routed DEF
``eco-sim-fourstate``    four-state runs of the patched copy
``eco-sim-whitebox``     white-box checks of the patched copy
``eco-sim-prereset``     runs of the patched copy from a random start
``eco-loop-figure``      worst partition-loop hand-off of the patched copy
``signoff-eco1``         ``eco-gds``, ``eco-views``, then every step from
                         ``eco-compare-lef`` to ``eco-check-floorplan`` above, counted
``ci-eco1``              CI: lock, design, bench and mutants of ``fme_eco1``
``ci-eco1-early``        CI: early sign-off on the patched copy's synthesized netlist
=======================  =================================================================

``make signoff`` runs release 1.0's steps first and then those of
``signoff-eco1``. ``make signoff-1.0`` runs release 1.0's steps alone. The
makefiles are ``eco1.mk`` (copy, synthesis, ECO stage and GDS),
``eco1_checks.mk`` (views, LEF, sign-off and checks) and ``eco1_sim.mk``
(simulations of the copy).

The ECO's final netlist is proved equal to the patched RTL by the equivalence
checker outside ``make signoff``, because the proof takes about 40 minutes
(run 18). The sign-off's own ``equiv`` and ``rtl`` checks run in every
sign-off of the level.
