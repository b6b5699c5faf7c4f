=====================================================
Run 19: release 1.1, both levels from an empty build
=====================================================

``make signoff`` was run once on commit 01c1196 in a fresh clone whose build
folder was a new, empty folder. It built and signed off release 1.0 (``fme``)
as in run 17, and then ECO 1 on release 1.0's routed database
(``fme_eco1``), each with the release bars of the sign-off and the project's
own steps. Both levels gave SIGNOFF PASS, and the last line counted every step
as passed:

.. code-block:: text

   SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS fme_eco1: 31 passed; not applicable: lock, rebuilt, levels
   signoff: 24 passed, 0 failed

The run took 167 minutes (9,993 s). Release 1.0 took the first 83 minutes
(8 to its views, 44 in the sign-off command, 31 in its steps) and ECO 1 the
other 84 (4 for the copy, synthesis, ECO stage, GDS and views, 47 in the
sign-off command, 33 in its steps), by the times of the files that each part
wrote. Both reports record ``release: true``.

Lock check
==========

The lock check found no lock folder beside the clone, so it compared nothing
and was not applicable at both levels. In run 17 it passed 2 of 2 items, and
in run 18 (``fme_eco1``) as well. ``fme`` therefore counts 30 checks passed
where run 17 counted 31. A byte comparison of the clone's 26 locked files with
the lock, made after the run and outside the sign-off, found every file equal.
The sign-off itself did not check them in this run.

Release 1.0 level
=================

The synthesized netlist, every DEF of the layout and the netlists of the
stages are byte-identical to those of a rebuild of commit f169cea kept on the
build machine, which differs from release 1.0's commit 47cf04f only in
documents. Run 17's own files were not kept, so they were not compared. The
files compared are ``synth/fme.v``, ``2_floorplan.def``, ``3_scan.def``,
``3_scan.v``, ``4_place.def``, ``4_place.v``, ``5_cts.def``, ``6_route.def``,
``6_route.v``, ``final.def`` and ``final.v``. The LEF, the netlists, the
timing models and the constraints of the views are byte-identical too. The
SPEF files differ only in their date line, and the GDS only in the dates of
its records.

The sign-off's figures equal those of the rebuild's own sign-off report but
for the RTL simulation time, and the project's steps gave run 17's figures
(power, scan flush, margins and port slacks). The record check held the
figures of ``fme`` within their bounds of ``runs/signoff.csv`` (22 of 22 items
passed).

ECO 1 level
===========

The ECO stage found the same patch as in run 18 (8 new and 16 changed
registers, 107 cone cells, 65 of them to add) and wrote the same layout. The
patch script took 12 s, the stage 36 s and the GDS merge 24 s. The copy's
synthesized netlist, ``6_eco.def``, ``6_eco.v`` and the scan chains are
byte-identical to run 18's, and the GDS differs only in the dates of its
records. The record check held the 23 figures that run 18 wrote for
``fme_eco1`` at their recorded values (25 of 25 items passed). The figures of run 18's and run 19's reports differ
only in the RTL simulation time.

The ECO's LEF was compared with release 1.0's by ``make eco-compare-lef``,
which reports the difference and does not fail on it:

.. code-block:: text

   compare LEF: build/fme_eco1/views/fme.lef differs from build/fme/views/fme.lef apart from the header
   section                            release       eco
   pin desc_data[59] antenna               13         7
   obstruction Metal2                      74        60
   obstruction Metal3                     189       147
   obstruction Metal4                     176       164
   obstruction Metal5                     347       354
   5 sections differ, lines only in each file counted

No pin shape changed. The antenna figures of ``desc_data[59]`` now stand on
Metal3 alone (largest area ratio 217.8 on Metal3, where release 1.0 gave 199.9
on Metal5).

Project steps
=============

Each of the 24 steps passed, as listed below with the line that each gave.

==========================  ===============================================
Step                        Result
==========================  ===============================================
``gds``                     GDS of release 1.0
``views``                   55 passed, 0 failed
``signoff-run``             SIGNOFF PASS, release bars
``signoff-margins``         no slack is negative
``signoff-scan``            SCAN PASS, 11 chains, 2009 shift edges
``signoff-power``           idle 7.6%, 1080p15 53.8% of full load
``sim-fourstate``           workload, core_reset and ring_reset pass
``sim-prereset``            33 of 33 seeds pass
``loop-figure``             worst hand-off 12 cycles
``check-floorplan``         20 passed, 0 failed (placed DEF)
``check-floorplan-tables``  the tables match ``final.def``
``views-fault``             41 passed, 14 failed, so the fault was caught
``eco-gds``                 GDS of the ECO layout
``eco-views``               55 passed, 0 failed
``eco-compare-lef``         differs in 5 sections, reported
``eco-signoff-run``         SIGNOFF PASS, release bars
``eco-signoff-margins``     no slack is negative
``eco-signoff-scan``        SCAN PASS, 11 chains, 2023 shift edges
``eco-signoff-power``       idle 7.7%, 1080p15 53.8% of full load
``eco-sim-fourstate``       workload, core_reset and ring_reset pass
``eco-sim-prereset``        33 of 33 seeds pass
``eco-loop-figure``         worst hand-off 12 cycles
``eco-sim-whitebox``        workload and core_reset pass
``eco-check-floorplan``     20 passed, 0 failed (routed DEF)
==========================  ===============================================

The ECO's floorplan check read its routed ``final.def`` and gave 54.9%
utilization for the placed cells, and 56.0% with the 1,877 cells of the
clock tree. Chain 4 holds 979 flops and the ``clk`` chains stay within 0.8%
of each other.

Not checked
===========

The lock check could not run (see above). The views check's own fault was run
on release 1.0's views only, and release 1.0's floorplan check read its placed
DEF, not its routed one. The equivalence proof of the ECO's final netlist
against the patched RTL is not part of ``make signoff`` and was not repeated.
As in run 17, the kit's extra DRC rules and its density rules were not run.
