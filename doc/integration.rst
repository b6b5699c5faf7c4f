===============================
Tarporley-FME Integration Notes
===============================

1 Block
=======

``fme`` is a flat hard block with six single-port 256x64 SRAMs and one
two-port 256x32 SRAM inside. It sits between the integer search block on its
west side and the mode decision and transform blocks on its east side. Its
function and floorplan are given in the Tarporley-FME Specification (called the
Specification below), and its ports, formats and reset rules in the
Tarporley-FME Interface Specification (called the Interface Specification
below). This datasheet describes release 2.4, which comes in two speed
grades, with ``clk`` at 137.5 MHz (7.27 ns) or at 160 MHz (6.25 ns) at the
slow corner. The 137.5 MHz grade is the Specification's and keeps its limits.
Both grades are one netlist and one routed layout, built for 160 MHz and
signed off once at each grade (section 8). The ports and pins are those of
release 2.0, and only the timing, the power and the IR drop depend on the
grade. Release 2.4 is release 2.2's layout with ECO 2 and ECO 3 made in
Metal1 to Metal5 and their vias alone, every cell where it was, fill included
(section 1.6). ECO 2 gives bit 6 of descriptor beat 0 the meaning
``restart``, which restarts the result sequence number (section 1.5), and
ECO 3 gives QP 7 the reset lambda 1 (section 1.7). Release 2.2 is release
2.1's routed layout with 124 groups of spare cells added for such changes
(section 1.4).

Release 2.4 is commit c8c8f6a. Its layout is that of run 37, the metal-only
ECO stage on release 2.2's final database, which the record runs of
``fme_eco2`` and ``fme_160_eco2`` signed off at both grades (run 38), and
run 39 is its release run from a fresh checkout. Release 2.3, commit
06e233a, was release 2.2's layout with ECO 2 alone (runs 34 to 36). Release
2.2 is commit c354323, with the layout of run 32 and the release run 33. Its
routed database ahead of the spare stage is release 2.1's (run 29) byte for
byte, and release 2.4 keeps every cell of release 2.2 in its place. Figures
that this datasheet gives for runs 29 and 32 are those of the earlier
releases and hold for release 2.4 within the differences that section 8
lists, except where a section gives release 2.4's own. Releases 1.0 (run 17),
1.1 (run 19), 1.2 (run 20), 2.0 (run 26), 2.1 (runs 29 and 30), 2.2 (runs 32
and 33) and 2.3 (runs 34 to 36) are described in the records of those runs,
and ECO 1, which added a sequence number to the result stream, ECO 2 and
ECO 3 also in Tarporley-FME ECO stage. Figures of earlier releases appear
here only for comparison. Figures measured on the layout name the run that
made them.

1.1 Outline and keep-out
------------------------

The outline was fixed at RTL freeze and is listed below in die coordinates,
with the origin at the south-west corner. The placed positions of the macros
and logic are given in the Specification, section 10.

==========================  ==============================================
Item                        Coordinates (µm)
==========================  ==============================================
Die                         0, 0 to 2216.16, 1583.82 (3.510 mm²)
Core                        10.08, 11.34 to 2206.08, 1572.48
Keep-out for the video PLL  2016.16, 0 to 2216.16, 200.00
LEF outline (OVERLAP)       0, 0 to 2016.16, 1583.82 and
                            2016.16, 200.00 to 2216.16, 1583.82
==========================  ==============================================

Nothing of the block lies inside the keep-out on any layer, the power grid
included. The LEF gives the outline as an L on the OVERLAP layer and has no
obstruction in the corner, so the chip's placer can put the PLL there.

1.2 Layers
----------

The layers are shared between the block and the chip as listed below.

============  ======================================  ========================
Layer         Use in the block                        Left to the chip
============  ======================================  ========================
Metal1        cells and supply rails                  none
Metal2        signals and clocks, north and south     none
              pins
Metal3        signals and clocks, west and east pins  none
Metal4        signals and clocks, SRAM supply pins    none
Metal5        signals and clocks, straps over the     none
              SRAMs
TopMetal1     supply straps, which are the ``VDD``    none
              and ``VSS`` pins
TopMetal2     not used                                the whole block
============  ======================================  ========================

The chip can therefore cross the block on TopMetal2 only, and it reaches the
supply straps from there (section 6). The SRAM macros obstruct Metal1 to
Metal4 over their own area.

1.3 Fill and design rules
-------------------------

The rows are filled with the kit's plain filler cells, and the block holds no
metal or active fill. TopMetal2 over the block is the chip's, and the density
windows at the block's edges and around the PLL take in the chip's own shapes.
Fill is therefore drawn over the block when the chip is filled, and density is
checked on the chip.

The physical checks of the sign-off of release 2.4 on the layout of run 37
are listed below from the record run of each grade (run 38), with those of
release 2.2 on the layout of run 32, which gave the same result at both
grades and in run 29 for release 2.1.

===================================  ===================================  ==========================================
Check                                Release 2.2, run 32                  Release 2.4, run 38
===================================  ===================================  ==========================================
DRC, the kit's main rules            passed with no marker, the SRAM      passed with no marker, the SRAM macros
                                     macros read as black boxes           read as black boxes
DRC, the kit's extra rules           not run (section 9)                  not run (section 9)
DRC, the kit's density rules         not run, no fill in the block        not run, no fill in the block
                                     (section 9)                          (section 9)
LVS                                  passed, 11 of 11 items               passed, 11 of 11 items
Antennas                             passed, none found                   passed, none found
Router's rule check, opens, shorts   passed, 6 of 6 items, no marker      passed, 6 of 6 items, no marker
===================================  ===================================  ==========================================

1.4 Spare cells
---------------

The hand-off netlist, the DEF and the GDS hold 124 groups of spare cells,
2,852 cells with 44,547 µm² of area, for changes in the metal layers alone
(Specification, section 16). Each group holds two scan flops with reset, a
clock gate, a ``buf_4``, two inverters, two NAND2, two NOR2, an AOI21, an
OAI21, two multiplexers, two XOR2, an antenna diode and its own five tie-low
and one tie-high cells. Their instances are named ``spare_gNNN_CELL_K`` and
their tie nets ``spare_gNNN_loK`` and ``spare_gNNN_hi0``. In release 2.2
every spare input is tied to its group's tie cells, the flops' resets high
and all else low, and every spare output is open, so the spares draw leakage
alone and take no part in the function, the clocks or the scan chains. Every
register of release 2.2 lies within 200 µm, Manhattan, of every cell of one
group (at most 186.5 µm in run 32). The spares raise the cell area by 3.7%
and the utilization of the core from 55.20% to 56.51%.

Release 2.4 uses some of the spares for ECO 2 and ECO 3, and every other
spare stays tied as in release 2.2 (section 1.6). In release 2.2 the LEF and the Liberty
views are unchanged in function. The abstract has the same 364 pins as
release 2.1, and its obstructions differ only where the tie nets and the
wires moved for them lie (20,634 rectangles against 20,380). Each timing
model has the same pins and arcs as release 2.1's, with delays of the spare
layout.

1.5 Sequence restart
--------------------

Releases 2.3 and 2.4 read bit 6 of descriptor beat 0 as ``restart`` (Interface
Specification, sections 3.3 and 3.4). The result of a macroblock whose
descriptor has it set carries sequence number 0 in bits [47:40] of beat 2,
and the results after it count on from 1 and wrap from 255 to 0. A driver can
therefore align the count with the start of a slice by setting the bit in the
slice's first descriptor. Earlier releases needed a core reset for that,
which also discards the macroblocks in flight and returns the configuration
to its reset values.

The bit acts on the numbering alone, and every other field of the result, the
prediction and the left neighbours are those of a descriptor with the bit
clear. A core reset still starts the count at 0 and discards a restart
descriptor whose result has not left, and a ring reset leaves the count
alone. Bit 7 and bits 15:12 of beat 0 stay reserved and ignored. Releases 2.2
and earlier ignore bit 6, so a driver that sets it gets release 2.2's
numbering from them, counted on from the last core reset.

1.6 Metal-only change
---------------------

Release 2.4 is release 2.2's layout with ECO 2 and ECO 3 made together in the
metal layers alone, in one run of the ECO stage (Specification, section 17).
Every cell of release 2.2, the spares and the fill included, stays where it
is with its type and orientation, and only the wires and vias of Metal1 to
Metal5 changed. The ECO gave the five new registers of ECO 2 five spare scan
flops and mapped the new logic of both changes, its repeaters and its clock
buffer onto spare gates and ``buf_4`` cells. In run 37 it used 47 spares of
13 groups: 5 ``sdfrbp_1``, 11 ``inv_2``, 8 ``nand2_1``, 15 ``nor2_1`` and
8 ``buf_4``, two of the inverters for ECO 3. The new registers are stitched
into ``clk`` chains (section 5). The stage ties the inputs of gates that a
change leaves without loads to the groups' ties, and neither change left such
a gate. The router routed the 47 new and 69 changed nets again and moved the
wires of 2 others aside (run 37). Release 2.4's metal is not release 2.3's
with ECO 3 added: the stage made ECO 2 again, and the two releases differ in
65 nets, 6 of them ECO 3's (Tarporley-FME ECO stage, section 4.3). Against
release 2.2 both change the same mask layers.

The GDS of release 2.4 was compared with release 2.2's layer by layer, and the
comparison fails on a change to any layer other than Metal1 to Metal5 and
Via1 to Via4. On run 37's layout the mask layers that changed are the drawing
layers listed below with the area of their difference. Every other layer and
datatype, the pin and text datatypes of the metals included, is unchanged.

===========  ===================
Layer        Difference (µm²)
===========  ===================
Metal1       21.9
Via1         6.7
Metal2       460.9
Via2         19.5
Metal3       976.2
Via3         7.1
Metal4       663.1
Via4         2.9
Metal5       403.8
===========  ===================

The spares left in release 2.4 are listed below by type, with those of
release 2.2. The tie cells are not counted, since a change does not take
them.

=====================  ===========  =============================================
Cell                   Release 2.2  Release 2.4
=====================  ===========  =============================================
``sg13g2_sdfrbp_1``    248          243
``sg13g2_slgcp_1``     124          124
``sg13g2_buf_4``       124          116
``sg13g2_inv_2``       248          237
``sg13g2_nand2_1``     248          240
``sg13g2_nor2_1``      248          233
``sg13g2_a21oi_1``     124          124
``sg13g2_o21ai_1``     124          124
``sg13g2_mux2_1``      248          248
``sg13g2_xor2_1``      248          248
``sg13g2_antennanp``   124          124
=====================  ===========  =============================================

The LEF of release 2.4 keeps release 2.2's size, pins, pin shapes and pin
order, and its comparison with release 2.2's LEF fails on any change to
them. Its obstructions and antenna figures follow the changed wires, and the
sections that differ are the obstructions of Metal2 (35 of 3,985 shapes
gone, 26 new), Metal3 (54 of 4,147 gone, 35 new), Metal4 (202 of 6,578 gone,
146 new) and Metal5 (80 of 5,248 gone, 94 new) on run 37's layout. The header, the
2,396 antenna figures of the pins and the obstructions of Metal1, TopMetal1
and the overlap layer are equal. A chip that
placed release 2.2 can keep its placement and must read the new LEF for its
obstruction and antenna checks.

1.7 Reset lambda of QP 7
------------------------

A core reset sets the lambda table to round(sqrt(0.85 x 2^((QP - 12) / 3)))
(Interface Specification, section 5.2). In release 2.4 every entry equals it,
1 for QP 7 included. Releases 1.0 to 2.3 hold 0 for QP 7 and are right at
every other QP, so on their reset table every cost at QP 7 lacks its rate
term, and the winning candidate, mode, vectors and prediction of a
macroblock at QP 7 can differ from the specified ones. A table loaded through
the ring is right in every release, so a driver of those releases that
shifts the specified table into the ring once and raises ``ring_update``
after each core reset (section 3) gets the specified results at QP 7.

2 Clocks
========

The block has two clock inputs, asynchronous to each other, and neither is
generated or divided inside it. ``clk`` enters at the middle of the south edge
and ``ring_clk`` at the north-west corner. Inside the block both are timed
with 5% on-chip variation, 0.22 ns setup uncertainty and 0.05 ns hold
uncertainty at both grades.

The periods of each grade are listed below. The chip selects the grade by the
period at which it runs ``clk`` in the functional mode. The grade also sets
the bound of the reset inputs and of the crossing from ``ring_clk`` to
``clk``, and nothing else.

=========  ==========  ==========  ============  ===============
Grade      ``clk``,    ``clk``,    ``ring_clk``  Reset inputs
           func (ns)   shift (ns)  (ns)          and crossing,
                                                 bound (ns)
=========  ==========  ==========  ============  ===============
137.5 MHz  7.27        50          50            7.27
160 MHz    6.25        50          50            6.25
=========  ==========  ==========  ============  ===============

The ring's request flag enters the ``clk`` domain through a two-flop
synchronizer, and the core copies the ring register only after that flag.
The paths from ``ring_clk`` to ``clk`` are therefore bounded to one core
period of the grade instead of timed, in both modes, and the reset inputs in
the same way (section 3).

The arrival of each clock at the registers is listed below, as the sign-off's
clock check measured it on the layout of run 29 with the sign-off's extracted
parasitics. It is the same at both grades. Insertion delay is the mean arrival
over the registers of the clock after the block's clock pin, and spread is the
largest distance of a register on a port path from that mean.

========  ======  ==========  ======
Clock     Corner  Insertion   Spread
                  delay (ns)  (ns)
========  ======  ==========  ======
clk       slow    1.747       0.140
clk       typ     1.126       0.116
clk       fast    0.772       0.091
ring_clk  slow    1.251       0.120
ring_clk  typ     0.809       0.081
ring_clk  fast    0.557       0.054
========  ======  ==========  ======

The port budgets of section 4 count from this mean. The chip must therefore
balance its own registers that exchange data with the block against the
block's ``clk`` pin plus the insertion delay above. Release 2.0's ``clk``
insertion delay was 2.054 ns at the slow corner (run 26), so a chip balanced
for release 2.0 must be balanced again for release 2.1. At the slow corner the
margins report puts the port registers between 0.140 ns before and 0.075 ns
after the mean (run 29), against 0.097 ns before and 0.019 ns after it in
release 2.0. They lie inside the window of 0.17 ns before to 0.43 ns after the
mean that the Specification derives in section 14.4. The timing models carry
the earliest and latest arrival at the block's clock pins in their clock arcs
(section 7). ``ring_clk`` needs no balance with ``clk``, since its ports have
budgets of 25 ns.

The whole ``clk`` tree, as the flow's clock report gives it after routing, is
listed below for release 2.1 (run 29). The report takes the late arrival at
the slow corner and the early arrival at the fast corner, and the flow's own
extraction reads about 3% more capacitance than the sign-off's. These figures
therefore show the shape of the tree and not the arrival that the chip
balances against. Skew is over the registers of each clock, 9,729 on ``clk``
and 424 on ``ring_clk``.

========  ======  ===============  =========  ===================
Clock     Corner  Register mean    Skew (ns)  SRAM clock pins
                  arrival (ns)                early by (ns)
========  ======  ===============  =========  ===================
clk       slow    1.848            0.891      0.61 to 1.10
clk       fast    0.738            0.339      0.22 to 0.43
ring_clk  slow    1.321            0.138      no SRAM
ring_clk  fast    0.532            0.052      no SRAM
========  ======  ===============  =========  ===================

The sign-off's skew over all clock pins is 0.839 ns (run 29), against
0.925 ns in release 2.0 (run 26). It includes the early clock of the ten
``search_row`` registers, one in each SATD unit. Each is clocked from the net
that clocks its unit's clock gate, ahead of the gate, so that its paths into
the row registers behind the gate share the tree down to that gate. The worst
clock slew at a register, 96 ps at the typical corner against 113 ps in
release 2.0, is at the clock pin of ``u_satd8.search_row`` (run 29).

The clock pins of the seven SRAMs are tapped from the ``clk`` tree ahead of
the registers, because their inputs need up to 1.06 ns of hold at the slow
corner and their read access takes most of the period. The clock pin of
``u_win_c1_b2`` is tapped the earliest, 1.10 ns ahead of the register mean at
the slow corner in the flow's report. The read access of the current SRAM
with the late derate is 5.64 ns, 90% of the 160 MHz period (run 29). The
``search_row`` registers and the SRAM clock pins lie inside the block, so the
chip has nothing to balance against them.

3 Resets and start-up
=====================

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released through a
two-flop synchronizer of their own domain, so they can be released at any
time and in either order while the clocks run. The constraints bound each
reset input from its pin to one core period of the grade, 7.27 ns at
137.5 MHz and 6.25 ns at 160 MHz, in both modes. At 160 MHz and the slow
corner the paths keep 5.588 ns of that bound in the functional mode, where
each input reaches its synchronizer, and 1.899 ns in shift, where the
synchronizers are bypassed and ``rst_n`` reaches every register that it
clears (run 29). Each reset acts alone as listed below (Interface
Specification, section 7).

===============  ===========================================  ==================================
Reset            Clears                                       Keeps
===============  ===========================================  ==================================
``rst_n``        every partial and queued macroblock, the     the ring register, its request
                 core's configuration copy (mask 1111 and     flag and ``ring_dout``
                 the reset lambda table), the left
                 neighbour vectors, the result sequence
                 number
``ring_rst_n``   the ring's request flag, hold counter and    the ring data, ``ring_dout``, the
                 control                                      core's copy, the result sequence
                                                              number and every ``clk`` port
===============  ===========================================  ==================================

While ``rst_n`` is low, ``win_ready``, ``cur_ready``, ``desc_ready``,
``res_valid`` and ``prd_valid`` are low, and the ready lines rise as the
Interface Specification, section 7.1, gives. After a core reset each stream
starts again with the first beat of a macroblock. A restart descriptor whose
result had not left before a core reset is discarded with its macroblock, and
the first result after the reset carries sequence number 0 (section 1.5).

The configuration ring has no ready signal, so the controller must keep the
rules below (Interface Specification, section 5.4).

* ``ring_update`` is sampled 3 or more ``clk`` cycles after ``rst_n`` rises.
  An update sampled while ``rst_n`` is low is ignored, and one sampled in the
  first 3 cycles may be ignored and must be repeated.
* ``ring_shift`` and ``ring_update`` are low at the first three ``ring_clk``
  edges after ``ring_rst_n`` rises. The fourth edge is the first that may
  shift or update.
* ``ring_shift`` and ``ring_update`` are low at the two ``ring_clk`` edges that
  follow an edge that sampled ``ring_update`` high.

The copy into the core is complete no later than 8 ``clk`` cycles after the
edge that sampled ``ring_update``. ``scan_out`` is held low while
``test_mode`` is low, in reset and out of it.

Without a configuration the block runs with all four modes enabled and the
reset lambda table. ``ring_clk`` can be stopped, or never started, while
``ring_shift`` and ``ring_update`` are low and no update was sampled in the two
``ring_clk`` cycles before, and the core keeps the copy that it holds. The
ring register has no reset and is unknown until 420 bits have been shifted
in. A configuration is loaded at start-up in the
following order:

1. Hold ``rst_n`` and ``ring_rst_n`` low with the test controls in the
   functional mode (section 5) and both clocks running.
2. Release ``ring_rst_n``, and keep ``ring_shift`` and ``ring_update`` low for
   three ``ring_clk`` edges.
3. Shift the 420 bits in, ring bit 0 first.
4. Release ``rst_n``. This can be done at any point after step 1.
5. Raise ``ring_update`` for one ``ring_clk`` edge at least 3 ``clk`` cycles
   after ``rst_n`` rose, and keep ``ring_shift`` low for the two edges after
   it.
6. Offer the first descriptor once the copy is complete. The window and
   current streams can start as soon as their ready lines rise.

A later core reset alone returns the core's copy to the reset values while the
ring keeps its data, so step 5 is repeated after it. A later ring reset alone
keeps the core's copy. Steps 3 and 5 are repeated if it interrupted a shift or
came within two ``ring_clk`` cycles of an update.

In a two-state simulation an asynchronous clear acts only on its edge, and
registers that see neither that edge nor a clock during the first reset keep
their random start values. The chip's testbench must give every clear a
falling edge at the first reset. The block's own testbench holds ``test_mode``
high for the first 2 ns, around the first assertion of both resets and before
any clock edge, which passes the pin's fall to every clear (run 14).

The block's simulation-only checks act only after a falling edge of their
reset has cleared the registers, so a chip simulation can run both clocks from
random start values before the first reset without stopping on them. The
block's own random-start run does so for 100 ``clk`` cycles with both resets
high, then resets the block and runs to the end with no check firing
(``make sim-prereset``).

4 Ports
=======

The pins are placed by edge as listed below, each group in bus order from bit
0, south to north on the west and east edges and west to east on the north and
south edges. Positions are pin centres on the die edge, and every pin is a
0.20 x 0.72 µm shape. They are placed by the floorplan on the fixed outline
and are the pins of the LEF.

=====  ======  =====================================  =====  ===================
Edge   Layer   Pins                                   Count  Centres (µm)
=====  ======  =====================================  =====  ===================
West   Metal3  ``desc_data``, ``desc_ready``,         66     y = 16.80 to 224.70
               ``desc_valid``
West   Metal3  ``win_data``, ``win_ready``,           130    y = 230.58 to
               ``win_valid``                                 1353.24
West   Metal3  ``cur_data``, ``cur_ready``,           34     y = 1360.80 to
               ``cur_valid``                                 1565.76
East   Metal3  ``prd_data``, ``prd_ready``,           34     y = 300.30 to 718.62
               ``prd_valid``
East   Metal3  ``res_data``, ``res_ready``,           66     y = 731.22 to
               ``res_valid``                                 1554.84
North  Metal2  ``ring_clk``, ``ring_din``,            6      x = 39.36 to 209.28
               ``ring_dout``, ``ring_rst_n``,
               ``ring_shift``, ``ring_update``
South  Metal2  ``scan_en``, ``scan_in``,              24     x = 242.40 to
               ``scan_out``, ``test_mode``                   1001.28
South  Metal2  ``clk``, ``rst_n``                     2      x = 1103.04 and
                                                             1113.12
=====  ======  =====================================  =====  ===================

The budgets of each mode are listed below. An input delay is the time after
the clock edge at which the chip's logic delivers the input, and an output
delay is the time that the chip's logic needs after the pin before the next
edge. Both count from the mean register arrival of the block (section 2).

==============================================  =====  ========  ============  ============
Ports                                           Mode   Clock     Input delay,  Output
                                                                 min / max     delay, min /
                                                                 (ns)          max (ns)
==============================================  =====  ========  ============  ============
``win_*``, ``cur_*``, ``desc_*``                func   clk       0.1 / 2.9     0 / 2.9
``res_*``, ``prd_*``                            func   clk       0.1 / 3.3     0 / 3.3
``ring_din``, ``ring_shift``, ``ring_update``   func   ring_clk  0 / 25        none
``ring_dout``                                   func   ring_clk  none          0 / 25
``scan_in``                                     func   none      held at 0     none
``scan_out``                                    func   clk,      none          0 / 0
                                                       ring_clk
Streams, ring and scan ports                    shift  as above  0 / 25        0 / 25
``rst_n``, ``ring_rst_n``                       both   none      7.27 or 6.25  none
                                                                 maximum
                                                                 delay
``scan_en``, ``test_mode``                      both   none      constant      none
==============================================  =====  ========  ============  ============

Ready lines take the budget of their edge, since every ready output is driven
from a register and every ready input is registered at its port. In shift,
``scan_in`` and ``scan_out`` of chains 0 to 9 are timed to ``clk`` and those of
chain 10 to ``ring_clk``. The budgets are the same at both grades, so the
block's share of a ``clk`` port path is 1.02 ns shorter at 160 MHz. The resets
are bounded to one core period of the grade and have no hold check. The
constraints drive every input with ``sg13g2_buf_4`` and load every output with
10 fF. Every port but ``clk`` and ``ring_clk`` meets one buffer, placed at its
pin. The timing models leave out the driving cell, so the chip's own driver
sets the input transition.

The worst setup slack of each port group in the ``func`` mode, against these
budgets, is listed below for both grades (ns). The figures are the sign-off's
own timing of release 2.1 in the record runs on the layout of run 29, grouped
by ``flow/port_slacks.py``, which also lists the ``shift`` mode. Every port
group keeps positive slack at every corner and grade.

====================  ==================  ==================  ==================
Ports                 Slow,               Typical,            Fast,
                      137.5 / 160 MHz     137.5 / 160 MHz     137.5 / 160 MHz
====================  ==================  ==================  ==================
West inputs           +1.807 / +0.787     +2.722 / +1.702     +3.227 / +2.207
West ready outputs    +2.999 / +1.979     +3.468 / +2.448     +3.736 / +2.716
East ready inputs     +1.633 / +0.613     +2.428 / +1.408     +2.880 / +1.860
East outputs          +2.274 / +1.254     +2.883 / +1.863     +3.218 / +2.198
Ring inputs           +6.920 / +5.900     +7.059 / +6.039     +7.131 / +6.111
Ring output           +23.333 / +23.333   +23.918 / +23.918   +24.245 / +24.245
====================  ==================  ==================  ==================

Each ``clk`` group loses the 1.02 ns between the periods, to the
picosecond. The ring inputs lose it too, because their worst paths cross into
``clk`` and are bounded by the core period of the grade. Hold does not depend
on the grade. The worst hold slack of each group is listed below (ns, run 29)
from ``make signoff-margins``, which times every port path on the sign-off's
parasitics. The grouping above takes only the worst path into each endpoint,
so it misses a port path that ends where an internal path is worse, as at the
east ready inputs.

====================  ========  ========  ========
Ports                 Slow      Typical   Fast
====================  ========  ========  ========
West inputs           +0.414    +0.277    +0.190
West ready outputs    +0.724    +0.407    +0.234
East ready inputs     +0.810    +0.532    +0.366
East outputs          +0.421    +0.240    +0.138
Ring inputs           +0.439    +0.223    +0.110
Ring output           +1.161    +0.663    +0.403
====================  ========  ========  ========

Against release 2.0 (run 26), the setup slacks of the ``clk`` groups at
137.5 MHz moved by -0.097 to +0.070 ns. The west inputs and the east ready
inputs lost slack at every corner, and the east outputs gained it. The setup
slack of the ring inputs moved by less than 0.01 ns, and the ring output
gained up to 0.631 ns of setup slack and lost up to 0.483 ns of hold slack.
The hold slacks of the other groups moved by -0.188 to +0.121 ns. The east
outputs lost the most, on ``u_prd.u_port.out_data[1]``, and at +0.138 ns at
the fast corner they are now the tightest ``clk`` group. The ring inputs keep
+0.110 ns there.

The gates on port paths are not port registers, yet they end port paths. The
clock gate of the current writer, whose enable takes ``cur_valid``, has its
clock pin reached at 0.868 ns at the slow corner by the early clock (run 29),
against the limit of 0.46 ns at the earliest that the Specification gives in
section 14.4.

5 Scan
======

Every flip-flop is a scan flop on one of the 11 chains listed below. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes the two clocks.
Release 2.4 has 10,158 flip-flops, release 2.2's 10,153 and the five new
registers of ECO 2, which are spare flops stitched in metal into the nearest
``clk`` chain. ECO 3 adds no register. The lengths are those of the ECO
netlist (run 37), and the
netlist gives the order of each chain. Every other flop keeps release 2.1's
order (run 29), and the 243 spare flops left are in no chain. The eight flops
of the result sequence number are stitched with the others, where release 1.1
had them in chain 4 (979 flops).

==================  ============  ===============  =========================================
Chains              Clock         Release 2.2      Release 2.4
==================  ============  ===============  =========================================
0                   ``clk``       972              974
1 to 9              ``clk``       973 each         974 in chain 2, 975 in chain 4,
                                                   973 in each of the others
10                  ``ring_clk``  424              424
==================  ============  ===============  =========================================

The test controls of each mode are listed below.

=====  ===========  =============  =============  ===============  ============
Mode   ``scan_en``  ``test_mode``  ``scan_in``    ``clk``          ``ring_clk``
=====  ===========  =============  =============  ===============  ============
func   0            0              0              7.27 or 6.25 ns  50 ns
shift  1            1              chain data     50 ns            50 ns
=====  ===========  =============  =============  ===============  ============

Both clocks shift at 20 MHz, so a load takes as many shifts as the longest
chain holds, 975 shifts of chain 4 (48.75 µs). In shift the clock gates are
held open by ``scan_en`` and both reset synchronizers are bypassed by
``test_mode``, so the resets follow their pins and must be held
high. The chip must hold ``scan_en``, ``test_mode`` and ``scan_in`` low in the
functional mode, and the functional constraints assume this. No chain ends on
the first stage of a synchronizer. A pattern flushed through every chain of
the routed netlist came out with no wrong bit in release 2.1 (run 29, 2011
shift edges), and through every chain of the ECO netlist of release 2.4
with no wrong bit either (run 39, 2015 shift edges).

6 Power
=======

The block has one supply, ``VDD``, with ``VSS``. The SRAM supplies ``VDD!``
and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the
block. The supply pins are the TopMetal1 straps listed below, as the floorplan
draws them on the fixed outline.

=====  =========  ======  ================
Pin    Layer      Straps  Centres, x (µm)
=====  =========  ======  ================
VDD    TopMetal1  29      60.38 to 2178.28
VSS    TopMetal1  29      22.58 to 2140.48
=====  =========  ======  ================

The straps run north-south over the core, from about y = 11 to 1573 µm, and
alternate between ``VDD`` and ``VSS`` every 37.80 µm. Those over the keep-out
(three of ``VDD`` and two of ``VSS``) start at y = 201.64 µm, above it. The chip
can connect its TopMetal2 grid to the straps with vias at any point along them.

The grid inside the block is listed below.

============  =========  ==========  ==============  =======================
Level         Layer      Width (µm)  Pitch (µm)      Connected to
============  =========  ==========  ==============  =======================
Rails         Metal1     0.44        one a row       TopMetal1 by via stacks
Core straps   TopMetal1  2.20        75.60 per net   the chip
SRAM straps   Metal5     2.40        20.00           SRAM Metal4 pins below,
                                                     TopMetal1 above
============  =========  ==========  ==============  =======================

The rails run east-west along the rows, and the SRAM straps run east-west over
each SRAM across its Metal4 supply pins.

The static IR drop at each grade is listed below for release 2.4 (run 38),
with release 2.1's (run 29), which release 2.2 kept (run 32). It was computed at the power of the sign-off's
workload run at that grade, SRAMs included, at the typical corner, with each
rail fed over its 29 TopMetal1 pin shapes. That power was 59.90 mW at
137.5 MHz and 69.75 mW at 160 MHz in run 29.

=====  =====  ===================  ==============================================
Rail   Limit  Run 29, 137.5 and    Release 2.4, run 38, 137.5 and 160 MHz
              160 MHz
=====  =====  ===================  ==============================================
VDD    2%     0.098%, 0.114%       0.098%, 0.114%
VSS    2%     0.066%, 0.076%       0.066%, 0.076%
=====  =====  ===================  ==============================================

The drops of the chip's grid and the block's grid add. The figures above are
the block's share, from its TopMetal1 straps down. The chip must count its own
share from its supply to the straps, and the resistance of the straps between
the chip's vias belongs to that share, because the block's figure feeds each
strap over its whole length.

The three power figures of each grade below are standard-cell power of the
ECO netlist of release 2.4, from the project's power script with the
parasitics that the sign-off extracted from the ECO layout in run 38. They
are at the typical corner (typ_1p20V_25C), with the activity of the patched
testbench's ``workload``, ``idle`` and ``rate_1080p15`` runs on that
netlist, each over its measurement window.
The testbench runs ``clk`` at 7.27 ns for the 137.5 MHz grade and at 6.25 ns
for the 160 MHz grade. The SRAM macros are not included. Release 2.2's
figures (run 32), with their share of full load, are given for comparison.

=============  ==========  =========================  =====================================================
Workload       Limit       Release 2.2, 137.5 and     Release 2.4, 137.5 and 160 MHz (mW)
                           160 MHz (mW)
=============  ==========  =========================  =====================================================
Full load      52.3 and    52.193, 60.702             52.195, 60.703
               60.9 mW
Idle           15%         4.500, 5.226 (8.6%)        4.501, 5.226 (8.6%)
1080p15        58%         28.281, 32.887 (54.2%)     28.282, 32.888 (54.2%)
=============  ==========  =========================  =====================================================

Full load is macroblocks back to back with no stall, idle is the block
configured and drained with both clocks running, and 1080p15 offers one
macroblock every 1,120 cycles. The cycle counts do not depend on the grade,
so the energy of each run is the same at both grades and the power grows with
the clock frequency. Both ratios therefore agree between the grades. The
five new registers of release 2.4 take 0.20 µW of full load at 137.5 MHz and
0.23 µW at 160 MHz, its seven repeaters and its clock buffer 0.031 and
0.035 µW, and the two nets that the router moved 0.004 and 0.005 µW, under
0.001% of full load in all. The mapped gates, ECO 3's two inverters among
them, and the nets that the ECO changed were not priced apart. The figures of release 2.2 by group are listed below, with the
power at the register clock pins, which the sequential group contains, in
brackets.

==============  ===============  ==============  ===============  ===============  ==============  ===============
Group (mW)      Full,            Idle,           1080p15,         Full,            Idle,           1080p15,
                137.5 MHz        137.5 MHz       137.5 MHz        160 MHz          160 MHz         160 MHz
==============  ===============  ==============  ===============  ===============  ==============  ===============
Clock network   11.979           3.470           7.543            13.928           4.031           8.768
Sequential      26.404 [9.126]   1.022 [0.489]   13.748 [4.617]   30.711 [10.616]  1.188 [0.568]   15.990 [5.370]
Combinational   13.811           0.007           6.989            16.063           0.007           8.129
Standard cells  52.193           4.500           28.281           60.702           5.226           32.887
SRAMs           13.033           0.001           4.015            15.160           0.001           4.670
==============  ===============  ==============  ===============  ===============  ==============  ===============

Most of the idle power (3.470 of 4.500 mW at 137.5 MHz) is the clock network,
which keeps running above the gates while the block waits. In release 2.2 the
spare cells draw only leakage, 0.52 µW in all, and full load rose by
0.016 mW at 137.5 MHz against release 2.1, from the tie nets' wires beside functional
wires and the wires that the router moved for them. Release 2.1's full load
was 10.2% under release 2.0's at both grades. The sign-off's own power check
averages its whole workload run, start-up included, with the SRAM macros. It
gave 59.92 mW at 137.5 MHz and 69.66 mW at 160 MHz on run 37's layout
(run 38), as on run 32's, against 59.90 and 69.75 mW in release 2.1 (run 29, with the bench at 6.24 ns at
160 MHz) and 65.19 and 75.92 mW in release 2.0 (run 26), whose figures are
the goals of both grades.

7 Views
=======

The hand-off views of release 2.4 are listed below. The corners are
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the SRAMs' fast library
being at -55 °C. Every view but the constraints serves both grades. The
views of release 2.4 have the names of release 2.2's, listed below, and are
written to ``build/fme_eco2/views/``.

==========================  ===========================================  =======  =====  =========
File                        Content                                      Corner   Mode   Grade
==========================  ===========================================  =======  =====  =========
``fme.gds``                 layout with the cells and SRAM macros        all      all    both
                            merged
``fme.lef``                 abstract with the L-shaped OVERLAP outline,  all      all    both
                            signal pins, supply straps and
                            obstructions, TopMetal2 free over the whole
                            block and every layer free over the PLL
                            corner
``fme.v``                   netlist with the scan chains, without        all      all    both
                            supply, filler cells left out
``fme_pg.v``                the same netlist with supply connections     all      all    both
``fme_slow.spef``           parasitics, capacitance scaled by 1.12       slow     all    both
``fme_typ.spef``            parasitics, capacitance as extracted         typical  all    both
``fme_fast.spef``           parasitics, capacitance scaled by 0.88       fast     all    both
``fme_slow.lib``            timing model of the ports                    slow     func   both
``fme_typ.lib``             timing model of the ports                    typical  func   both
``fme_fast.lib``            timing model of the ports                    fast     func   both
``fme_shift_slow.lib``      timing model of the ports                    slow     shift  both
``fme_shift_typ.lib``       timing model of the ports                    typical  shift  both
``fme_shift_fast.lib``      timing model of the ports                    fast     shift  both
``fme_func.sdc``            constraints as resolved on the routed block  all      func   137.5 MHz
``fme_shift.sdc``           constraints as resolved on the routed block  all      shift  137.5 MHz
``fme_160_func.sdc``        constraints as resolved on the routed block  all      func   160 MHz
``fme_160_shift.sdc``       constraints as resolved on the routed block  all      shift  160 MHz
==========================  ===========================================  =======  =====  =========

The three SPEF files come from the kit's one nominal set of extraction rules,
with the via resistance of the technology LEF. As in the sign-off, the slow
and fast files scale the capacitance by 1.12 and 0.88 through their
capacitance unit and keep the nominal resistance. Each timing model is built
from its own corner's SPEF in a session that loads that corner and mode alone,
and without the constraints' driving cell. The ``shift`` models are written
with both clocks at 50 ns and ``scan_en`` and ``test_mode`` held at 1, and the
``func`` models with ``scan_en``, ``test_mode`` and ``scan_in`` held at 0, so
these pins carry no arc in the model of the mode that holds them. The two SDC
files of a grade hold the constraints with which that grade was signed off,
and they differ from those of the other grade only in the ``clk`` period of
``func`` and in the bound of the reset inputs and the crossing.

One set of six timing models serves both grades, because no arc of a model
depends on the ``clk`` period. The setup and hold arcs of the single-cycle
port paths count from the clock edge at the port, and the clock-to-output and
insertion arcs are plain delays. The minimum period of ``clk`` is the block's
own worst register-to-register cycle, 5.730 ns at the slow corner (run 29),
which lies under the periods of both grades. A chip that runs ``clk`` at
6.25 ns or slower can therefore time the block with these models.

The setup and hold checks of every model carry the block's on-chip variation,
0.95 on early and 1.05 on late cell and net delays, on the data paths and on
the clock paths inside the block. The clock-to-output and clock insertion arcs
carry no derate, so the chip derates them with its own on-chip variation as it
does the delays of any cell. No arc carries clock uncertainty, except the
minimum period of each clock, which holds the derates and the block's 0.22 ns
setup uncertainty. The chip must therefore add its own setup and hold
uncertainty at the block's ports, and must not derate the setup and hold checks
again.

The models must be timed with propagated clocks, since their clock arcs hold
the block's insertion delay. The earliest and latest ``clk`` arrival that the
models give are listed below (ns, rising edge, run 29), with release 2.0's
(run 26) for comparison. The ``shift`` models give the same arrivals as the
``func`` models.

======  ===========  ===========  ===========  ===========
Corner  Earliest,    Latest,      Earliest,    Latest,
        release 2.1  release 2.1  release 2.0  release 2.0
======  ===========  ===========  ===========  ===========
Slow    0.640        1.921        1.203        2.128
Typ     0.420        1.216        0.778        1.346
Fast    0.298        0.836        0.537        0.937
======  ===========  ===========  ===========  ===========

The earliest arrival of release 2.1 is at the clock pin of the SRAM
``u_win_c1_b2``, which the tree taps well ahead of the registers (section 2),
and the latest at a row register of ``u_satd8``. A chip that times the block
with release 2.0's models must read release 2.1's instead.

``make views`` builds every view from the routed layout into
``build/fme/views/`` and checks them with ``tests/check_views.py``. The check
covers the ports of every view, the outline, an empty PLL corner on every
layer and no shape on TopMetal2 in the LEF, and the scale of each SPEF. It
times every model at both grades against the views netlist at the same
corner, mode and grade, within 2% or 10 ps. Each ``func`` model is checked on
16 arcs (west and ring input setup and hold, east and ring clock-to-output,
``clk`` insertion, the minimum period of both clocks) and each ``shift`` model
on 15 (``scan_in`` setup and hold and ``scan_out`` clock-to-output of chains 0
and 10, ``rst_n`` setup, ``clk`` and ``ring_clk`` insertion, the minimum
period of both clocks). A minimum period above the period of a grade fails
the model at that grade. The check also holds each resolved SDC file to the
clock and exception statements of its grade and mode. In run 29 all 209
items passed. ``make views-fault`` must see the check fail on a LEF with
shapes in the corner and on TopMetal2, on a slow model built from the fast
SPEF, on a typical ``shift`` model that is the ``func`` model and on a
137.5 MHz ``func`` SDC file that is the 160 MHz one, and in run 29 the check
failed 47 of its 209 items there. ``make signoff`` runs all three. No view is
committed, so a checkout rebuilds them with the installed tools and the IHP
SG13G2 kit.

``make eco2-views`` builds the views of release 2.4 in the same way from the
ECO database into ``build/fme_eco2/views/`` and runs the same check on them
(209 of 209 items on run 37's layout). The LEF is
compared with release 2.2's by ``make eco2-compare-lef`` and the GDS layer by
layer by ``make eco2-compare-gds`` (section 1.6). The Liberty
models of release 2.4 are characterized again from its own parasitics, and
their arrival and minimum period figures are those of the tables above within
the differences of section 8.

8 Releases
==========

The releases of the block are listed below. All eight have the same outline,
keep-out, pins and pin order, SRAM placement and supply grid. At the ports
they differ only in bits [47:40] of result beat 2, in bit 6 of descriptor
beat 0, which releases 2.3 and 2.4 read, and in the results at QP 7 on the
reset lambda table, which release 2.4 mends, and release 2.0 adds the
160 MHz grade. For releases 2.1 to 2.4 the table gives the run of the layout
and the release run.

=======  ===============  ========================================================  ======
Release  Commit           Content                                                   Run
=======  ===============  ========================================================  ======
1.0      47cf04f          first release, bits [47:40] of result beat 2 are zero     17
1.1      01c1196          release 1.0 with ECO 1, made on release 1.0's routed      19
                          layout without moving any cell
1.2      330d383          ECO 1 in the sources, laid out afresh                     20
2.0      da7fc0b          release 1.2's sources on one layout built for 160 MHz,    26
                          signed off at 137.5 MHz and at 160 MHz
2.1      4d203f0          release 2.0 with more register clock gates and a clock    29, 30
                          tree built for power, laid out afresh, 10% less
                          standard-cell power at both grades
2.2      c354323          release 2.1's routed layout with 124 groups of spare      32, 33
                          cells for metal-only changes
2.3      06e233a          release 2.2's layout with ECO 2, the sequence restart     34, 36
                          from descriptor bit 6, made in Metal1 to Metal5 and
                          their vias alone
2.4      c8c8f6a          release 2.2's layout with ECO 2 and ECO 3, the reset      37, 39
                          lambda of QP 7, made together in Metal1 to Metal5 and
                          their vias alone
=======  ===============  ========================================================  ======

Release 2.4 keeps every cell of release 2.2 in its place with its type, the
spares and the fill included, and the RTL of release 2.2 but for the five
registers and the logic of ECO 2 and the two inverters of ECO 3, which it
takes from the spare cells (section 1.6). For the chip, release 2.4 differs
from release 2.2 as follows:

* Bit 6 of descriptor beat 0 restarts the result sequence number
  (section 1.5). With the bit clear the block numbers its results as
  release 2.2 does.
* A core reset sets lambda 1 for QP 7 (section 1.7), so results at QP 7 on
  the reset table differ from release 2.2's wherever the rate term decides.
* The hand-off netlist, DEF and GDS hold the same cells in the same places.
  Spare cells that were tied now carry the changes, and only Metal1 to Metal5
  and their vias differ in the GDS (section 1.6).
* The LEF keeps the size, pins, pin shapes and pin order, and its
  obstructions change where the ECO's wires lie, as do the antenna figures
  of any pin whose wire changes (section 1.6). Every view must be read
  again.
* The five new flops lengthen ``clk`` chains 0 and 4 by two flops each and
  chain 2 by one (section 5).
* Setup, port slacks, the port registers' clock arrival, the clock
  insertion delay and the IR drop are those of release 2.2 within 1 ps and
  0.001 points (run 38 and the margins report on its parasitics). The slow
  timing model built from run 37's layout gives a minimum ``clk`` period of
  5.730 ns, as in release 2.1. Hold is release 2.2's at the typical and
  fast corners. At the slow corner the worst hold is +0.242 ns, against
  +0.270 ns, on the path between two new registers of ECO 2, from
  ``u_desc.next_restart`` to ``u_desc.restart``.
* Every SRAM input group keeps at least +0.255 ns at the slow corner and
  +0.105 ns at the fast corner. The worst are +0.441 and +0.135 ns, as in
  release 2.2 (margins report on run 38's parasitics).

From release 2.3 it differs in the results at QP 7 on the reset table and
in the wires of 65 nets, 59 of them carrying ECO 2's logic on other gates of
the same spare groups (Tarporley-FME ECO stage, section 4.3), so its views
must be read again too.

Release 2.2 keeps the RTL, constraints, netlist, placement and clock tree of
release 2.1, and its routing but for the tie nets and the wires moved for
them, and adds 124 groups of spare cells in place of fill (section 1.4). For
the chip, release 2.2 differs from release 2.1 as follows:

* The hand-off netlist, DEF and GDS hold 2,852 more cells, all named
  ``spare_*``, and 744 more nets, all tie nets of the spares. The cell area
  rises by 3.7%, and the routed netlist without the spares is release 2.1's.
* The LEF has the same pins, and its obstructions change where the tie nets
  and the wires moved for them lie. The timing models have the same pins and
  arcs, and their figures moved by a few picoseconds at most, since the
  router moved wires of 233 nets by a few micrometres to make way for the tie
  nets. Every view must be read again.
* Setup, hold, port slacks, the clock insertion delay and the IR drop are
  those of release 2.1 within 3 ps and 0.001 points (run 32).
* The 160 MHz grade is simulated with ``clk`` at exactly 6.25 ns.

Release 2.1 keeps the function, ports, pins, LEF outline, throughput and
both grades of release 2.0, and its constraints are unchanged. In its RTL,
register groups that took every edge of their unit's clock and reloaded an
unchanged value sit behind 47 clock gates of their own, each enabled from a
register (Specification, section 15). Its netlist counts 54,481 cells (55,960
with buffers and ties, 10,153 flops, 179 clock gates), against 59,282 (61,445,
10,148 flops, 132 clock gates) in release 2.0. The layout flow aims the clock
tree at 120 ps at the register clock pins, so that most of its buffers stay
``sg13g2_buf_4`` (1,372 of 1,976). At full load the standard cells take
52.177 mW at 137.5 MHz and 60.771 mW at 160 MHz, against 58.088 and
67.660 mW in release 2.0 (section 6).

For the chip, release 2.1 differs from release 2.0 as follows:

* The ``clk`` insertion delay is 1.747 ns at the slow corner, 0.307 ns
  shorter, and the port registers lie between 0.140 ns before and 0.075 ns
  after the mean (section 2). Registers that exchange data with the block
  must be balanced again.
* The hold slack of the east outputs fell from +0.213 ns to +0.138 ns at
  the fast corner, and every port group keeps positive slack (section 4).
* The scan chains have a new order and chains 1 to 9 hold 973 flops each
  (section 5).
* Every view comes from the new layout and must be read again, the LEF
  among them, whose obstructions and antenna figures changed while its
  outline and pin shapes did not. The timing models give an earliest ``clk``
  arrival of 0.640 ns at the slow corner, against 1.203 ns (section 7).

Release 2.0 keeps the RTL of release 1.2 without change, and no pipeline
stage was added for the faster grade. Its netlist was synthesized at 6.25 ns
and counts 59,282 cells (61,445 with buffers and ties, 10,148 flops), against
58,424 (60,741) in release 1.2. The layout flow was changed for 6.25 ns, as
the Specification derives in section 14.5 and runs 22 to 25 record. It scales
its wire estimates by 1.12 at the slow corner and 0.88 at the fast corner as
the sign-off does, repairs setup to a guard band of 0.15 ns and slew with a
margin of 20%, and times the SRAM clock pins with 0.05 ns more hold
uncertainty than the constraints give. Each SATD unit's ``search_row``
register is clocked from the net of its unit's clock gate (section 2), and
every port but the clocks meets one buffer placed at its pin (section 4).

The pin shapes of release 2.0's LEF are those of release 1.2, but its
obstructions and antenna figures come from the new layout, so the chip must
read release 2.0's LEF. Its clock insertion delay is longer than release
1.2's by 0.335 ns at the slow corner (section 2).

ECO 1 adds the result sequence number in bits [47:40] of result beat 2
(Interface Specification, section 3.4). It is held in the register
``u_res.sequence_number`` (8 bits, cleared by the core reset). In release 1.1
the ECO stage added 77 cells to release 1.0's routed layout and removed 40, and
put the eight new flops into chain 4. Release 1.2 took the same change into
its sources and was laid out afresh. The ECO stage, whose routed mode made
ECO 1 and whose metal-only mode made ECO 2, is described in Tarporley-FME ECO
stage.

9 Known limits
==============

The following were not checked, or hold only with the limit given.

* The kit's extra DRC rules were not run, because they run on one core for
  over an hour on this die and a release of a block over 10,000 cells leaves
  them out (``[decks] extra_rules = false``).
* The kit's density rules were not run, because fill is left to the chip.
* The DRC deck reads the two SRAM macros as black boxes, so their insides rest
  on the kit.
* Equivalence treats unknown reference bits as free values, runs without the
  glitch rule on clocks and resets, and compares with ``scan_en`` at 0.
* The sign-off's RTL check rests on 20,000 random cycles for 377 of its
  32,561 compare points, the line registers of the interpolator among them
  (run 29, 382 in release 2.0), and for 380 of 32,576 in releases 2.3 and
  2.4 (runs 35 and 38), the rate unit's rate registers among them, which
  take lambda.
* Mutants 4, 28 and 112 survive the sign-off bench, which may not read
  internal signals (run 29). Mutant 28 is release 2.0's mutant 27. They are
  caught only by the white-box checks of ``make sim-whitebox`` (run 04),
  which ``make signoff`` runs. The patched bench of release 2.4 leaves the
  same three alive (run 38).
* The slow and fast SPEF files are the nominal extraction with scaled
  capacitance, because the kit's extraction rules hold one corner.
* The timing models leave out path exceptions that name ``-through`` or
  ``-to`` points, so the reset bound and the ring-to-core crossing of either
  grade are not in them.
* The delay arcs of the timing models carry no derate, so the chip applies
  its own on-chip variation to them.
* The views check compares 16 arcs of each ``func`` model and 15 of each
  ``shift`` model with the block's own timing, not every arc. It leaves out
  the ``ring_rst_n`` setup arc of the ``shift`` models, whose worst endpoint
  is the enable of the ring's clock gate two gates after the reset bypass
  multiplexer. There the sign-off's timer takes the worst slew of all the
  multiplexer's inputs, and the model only the selected input's, so at the
  slow corner the model's setup time is below the timer's by a little more
  than the check's tolerance.
* At 160 MHz ``ring_clk`` is 8 ``clk`` periods, so each testbench run meets
  one phase of the two clocks, drawn from its test and seed, where the
  137.5 MHz runs sweep every phase. The four-state, white-box and
  random-start runs are made at 6.25 ns alone, and not at 7.27 ns.
* The worst hold slack of release 2.4 is +0.065 ns at the fast corner at
  both grades (run 38), as in release 2.2 (run 29), against +0.050 ns in
  release 2.0. It lies on a scan hop from ``u_seq.s1_valid`` into
  ``u_seq.s1_row[4]`` in both modes. The data input of the new register
  ``u_desc.restart`` follows at +0.083 ns in both modes, and the new
  registers' scan inputs keep +0.119 ns or more (margins report on run 38's
  parasitics). The SRAM inputs keep +0.135 ns or more.
* Full load meets the power targets of release 2.1 (52.3 and 60.9 mW) by
  only 0.105 mW at 137.5 MHz and 0.197 mW at 160 MHz in release 2.4 (power
  script on run 38's parasitics), against 0.107 and 0.198 mW in release 2.2
  (run 32). The figure is that of the testbench's full-load window, and a
  workload with more activity draws more.
* Some register groups still take clock edges in which they do not change.
  A gate on the current writer's stage data was tried and left out, because
  its only enable from a register is on in about half of the cycles and
  while the block idles, which raised idle power by about 0.23 mW for about
  0.04 mW at full load. The window reader's bank data, the candidate search
  register and the window writer's slot data take edges that reload the same
  value, since their gate enables already equal their load conditions. The
  current writer's capture data sits on an SRAM read path and was left as
  it was (Specification, section 15.3).
* The write data inputs (``A_DIN``) of the window SRAMs toggle while their
  copy is searched and not written. At full load this costs 0.584 mW at
  137.5 MHz in the SRAMs, outside the standard-cell figure (release 2.0's
  netlist, run 26). Holding them would take a data register of 192 flops
  beside the SRAM write inputs, with new paths to the hold of every window
  SRAM input group, and was not done.
* The layout flow's routed timing agrees with the sign-off's within 1 ps at
  every compared endpoint (run 32), and on the ECO database of release 2.4
  within 1 ps at all 63 compared endpoints at each grade (on run 38's
  parasitics),
  but its reference register for ``clk``
  differs by name from the sign-off's among registers that lie on the mean
  arrival within a picosecond. The route stage's own end-of-stage report still
  uses the layout tool's extractor and both corners in one session, and is
  not compared with the sign-off. Every timing figure in this datasheet
  is the sign-off's or comes from its parasitics, apart from the flow's clock
  report in section 2.
* The spare stage routes only the spares' tie nets, but the router moved
  wires of 233 functional nets by a few micrometres to make way for them
  (run 32). No cell of release 2.1 moved. The metal-only ECO stage likewise
  moved wires of two nets that the ECOs did not change, one of them a
  spare's tie net, and their lengths changed by under a micrometre (run 37).
* The metal-only ECO stage cannot add a cell, so a change whose type has no
  free spare within 200 µm, or a signal whose every copy is at the fanout
  limit of 8, stops it. A changed net that breaks an antenna rule takes the
  nearest free antenna diode of a group, for up to three rounds, before the
  stage stops (Specification, section 17.3). Neither ECO 2 nor ECO 3 had
  such a net, so the repair was not exercised (run 37). Two points of the window channels, in
  banks 0 and 1, had no free row for a group, and groups placed for reach
  cover their registers.
* The metal-only ECO stage takes every spare of its start as free, so it
  cannot start from a release whose spares are partly used. Release 2.4 was
  therefore made on release 2.2's layout with ECO 2 and ECO 3 together, and
  its metal differs from release 2.3's in 59 nets of ECO 2 besides ECO 3's
  own 6 (Tarporley-FME ECO stage, section 4.3). The mapping of a change does
  not know which spares are free or where they lie, so ECO 2 takes 32 gates
  where its function needs fewer, some up to 196 µm from their pins.
* The capture cycle of a scan test (``scan_en`` low, ``test_mode`` high) is
  not a sign-off mode, and no test patterns were generated.
* The GDS holds records longer than 0x8000 bytes, which KLayout reads as
  unsigned with a warning (run 11).
* An intra coded neighbour C is taken as unavailable and replaced by D
  (Interface Specification, section 4.3), which moves only the search centre
  and the rate estimate.
