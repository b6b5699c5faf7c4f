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

==============  =======  ==================  ================================================
Clock           Edge     Frequency           Source
==============  =======  ==================  ================================================
``clk``         south    137.5 MHz,          the chip's core clock, the same clock as the
                         20 MHz in shift     integer search, mode decision and transform
                                             blocks
``ring_clk``    north    20 MHz              the configuration controller's clock, of any
                                             phase against ``clk``
==============  =======  ==================  ================================================

The stream ports are synchronous to ``clk``, and their budgets (Specification,
section 11) assume that ``clk`` reaches this block and its neighbours with the
same insertion delay. The insertion delay of ``clk`` inside the block comes
from a run. ``ring_clk`` is asynchronous to ``clk``, and the ring pins have no
timing relation to ``clk``. In scan shift both clocks come from the tester at
20 MHz.

3 Resets and start-up
=====================

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released through
synchronizers inside the block, so they can be released at any time and in
either order while the clocks run. What each reset alone does is given in the
Interface Specification, section 7.

Without a configuration the block runs with all four modes enabled and the
reset lambda table. To load a configuration at start-up, the sequence below
keeps the port rules of the Interface Specification, section 5.4:

1. Hold ``rst_n`` and ``ring_rst_n`` low with ``scan_en`` and ``test_mode``
   low and both clocks running.
2. Release ``ring_rst_n`` and keep ``ring_shift`` and ``ring_update`` low
   until the ring accepts a shift.
3. Shift the 420 configuration bits in, ring bit 0 first.
4. Release ``rst_n`` if it is still low. It can also be released earlier, at
   any point after step 1.
5. Pulse ``ring_update`` for one ``ring_clk`` cycle, late enough after
   ``rst_n`` rises for the core to take it, and keep ``ring_shift`` low
   for the two following ``ring_clk`` edges.
6. Offer the first descriptor after the copy is complete (Interface
   Specification, section 5.3). The window and current streams can start as
   soon as their ready lines rise.

A later core reset alone returns the core to the reset configuration while the
ring keeps its data, so step 5 is repeated after it. A later ring reset alone
keeps the core's configuration. If it interrupted a shift or closely followed
an update, steps 3 and 5 are repeated (Interface Specification, section 7.2).

4 Pins
======

The pins are grouped by edge as listed below. Their coordinates are given in
the Specification, section 10.5, and are fixed with the outline at RTL freeze.

=====  =====  ======  ============================================================
Edge   Count  Layer   Pins
=====  =====  ======  ============================================================
West   230    Metal3  ``desc_*`` at the south end, ``win_*`` in the middle,
                      ``cur_*`` at the north end
East   100    Metal3  ``res_*`` and ``prd_*``, north of the keep-out
North  6      Metal2  ``ring_*``, at the north-west corner
South  26     Metal2  ``clk`` and ``rst_n`` in the middle, ``scan_en``,
                      ``test_mode``, ``scan_in`` and ``scan_out`` west of them
=====  =====  ======  ============================================================

5 Outline, keep-out and supplies
================================

The first estimate of the die is 1989 x 1421 µm (Specification, section
10.1). The final outline comes from the first synthesis and is fixed at RTL
freeze.

The south-east corner of the die, 200 x 200 µm, is reserved for the chip's
video PLL. The block has nothing inside it on any layer, its power grid
included. The LEF view must leave the corner free of obstructions so that the
PLL can be placed there, which is to be confirmed on the first LEF written.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply.
TopMetal2 is left free for the chip over the whole block, so chip wiring can
cross the block on TopMetal2 only. The supply pins ``VDD`` and ``VSS`` are
TopMetal1 straps running north-south over the block, which the chip connects
from TopMetal2. The number, width and pitch of the straps are fixed after the
static IR drop of the first routed run. The
SRAM array supply is joined to ``VDD`` inside the block. The static IR drop
inside the block is held to 2% of the supply on each rail, measured from the
TopMetal1 pins, and the drop of the chip's grid adds to it.

6 Test
======

Every flip-flop is on one of 11 scan chains. Chains 0 to 9 are on ``clk`` and
chain 10 on ``ring_clk``, and both clocks shift at 20 MHz with ``scan_en`` and
``test_mode`` high. The scan outputs are low while ``test_mode`` is low. The
chip must hold ``scan_in``, ``scan_en`` and ``test_mode`` low in functional
operation, and the functional constraints assume this. In ``test_mode`` both
reset synchronizers are bypassed, so the tester controls the resets directly.
Chains 0 to 9 hold 971 or 972 flip-flops each and chain 10 holds 424, from
the placed layout of the first full run.

7 Hand-off views
================

The views below are handed over to chip integration. The block's Makefile
builds them from its own checkout.

========  ====================================================  ===============
View      Content                                               Status
========  ====================================================  ===============
GDS       layout of the block with the SRAM macros merged       from a run
LEF       abstract with outline, signal and supply pins, and    from a run
          obstructions outside the keep-out
Liberty   timing model of the ports at the slow and fast        from a run
          corners
Netlist   final gate-level Verilog netlist with scan chains     from a run
SPEF      parasitics of the routed block at the slow and fast   from a run
          corners
SDC       constraints of the ``func`` and ``shift`` modes       from the block's
                                                                constraints
========  ====================================================  ===============

The power figures at full load, idle and 1080p15, the block's clock insertion
delay and its worst port slacks are reported with the views and also come from
a run.
