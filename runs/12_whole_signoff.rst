====================================
Run 12: first whole sign-off to DRC
====================================

``make signoff`` was run on commit 3e1c5fd. The layout stages were current, so
the run reused the routed database of run 09 (same stage stamps) and ran the
whole ``signoff run signoff/fme.toml -j 8``, the scan flush, the power script,
the four-state runs, the partition loop figure and the floorplan check. The
sign-off took 41 minutes and ``make signoff`` 48 minutes.

Result
======

Every check but one passed, the DRC deck with the kit's main rules included.
The record check failed because ``runs/signoff.csv`` was written by a run
that had left the constrained and exceptions checks out.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2461 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 16 s
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes
           them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL fme (not signed off): 30 passed; failed: record; not
   applicable: frozen, rebuilt, levels

The slack, power, clock and layout figures equal those of run 09, since the
layout is the same.

Fix
===

``signoff run signoff/fme.toml --only constrained,exceptions --record`` wrote
the four figures into ``runs/signoff.csv`` (43,648 timed endpoints, 9
exceptions over 3,324 endpoints, largest max delay 7.27 ns). It took 10
minutes. The file was committed, and the whole run was repeated as run 13.

The project's own steps of ``make signoff`` all passed: the scan flush (11
chains, 0 wrong bits), the power script, the four-state runs, the partition
loop figure and the floorplan check (18 of 18).
