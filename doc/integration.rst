===============================
Tarporley-FME Integration Notes
===============================

1 Block
=======

``fme`` is a flat hard block with six single-port 256x64 SRAMs and one
two-port 256x32 SRAM inside. It sits between the integer search block on its
west side and the mode decision and transform blocks on its east side. Its
function, floorplan and limits are given in the Tarporley-FME Specification
(called the Specification below), and its ports and rules in the Tarporley-FME
Interface Specification (called the Interface Specification below). Figures
marked "from a run" are not yet available and will be taken from the first
routed run of the block.

2 Clocks
========

The block has two clock inputs, listed below. Neither is generated or divided
inside the block.

The views are listed in the table below.

==================  =======================================================
File                Content
==================  =======================================================
``fme.gds``         layout of the block with the cells and SRAM macros
                    merged
``fme.lef``         abstract with outline, signal and supply pins and
                    obstructions, none in the PLL corner
``fme_slow.lib``    timing model of the ports in the ``func`` mode at the
                    slow corner
``fme_typ.lib``     the same at the typical corner
``fme_fast.lib``    the same at the fast corner
``fme.v``           final gate-level netlist with scan chains, fill cells
                    left out
``fme_pg.v``        the same netlist with supply connections
``fme.spef``        parasitics of the routed block, nominal
``fme_func.sdc``    constraints of the ``func`` mode as the timer resolved
                    them on the routed block, port budgets included
``fme_shift.sdc``   the same for the ``shift`` mode
==================  =======================================================

Each timing model is written in a session that loads its corner alone.
The timing models leave out the constraints' driving cell, so the chip's own
drivers set the input transitions. They keep the block's clock insertion delay
in their clock arcs. The extraction rules of the kit hold one nominal corner,
so one SPEF serves all three models. The sign-off scales its capacitance by
1.12 at the slow corner and by 0.88 at the fast one, and the models do not.

The power figures at full load, idle and 1080p15, the block's clock insertion
delay and its worst port slacks come from the run records.
