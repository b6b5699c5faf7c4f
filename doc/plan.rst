===========================
Tarporley-FME Specification
===========================

------------------------------------------------------------------
Fractional motion estimation block with its floorplan and clocking
------------------------------------------------------------------

1 Design
========

The ``fme`` block refines the integer motion vectors of one 16 x 16 luma
macroblock to quarter-pel accuracy for the 16x16, 16x8, 8x16 and 8x8 partition
modes, selects the mode with the lowest cost and sends out the prediction of
that mode. Smaller partitions are not searched. The block is the only
fractional motion estimation engine of a 1080p30 H.264 encoder. It is one flat
level in IHP SG13G2 at 137.5 MHz (7.27 ns) and contains six single-port 256x64
SRAMs and one two-port 256x32 SRAM. A second speed grade at 160 MHz (6.25 ns)
uses the same netlist and layout (section 14).

A 1080p30 picture sequence carries 244,800 macroblocks a second, which leaves
561.7 cycles per macroblock at 137.5 MHz. The block sustains one macroblock in
544 cycles or fewer, a margin of 3%, and its worst-case schedule takes 528
cycles (section 3).

Each partition tests ten candidate vectors in two groups of five. The
prediction group is the predicted fractional vector and its four edge
neighbours, and the zero group is the zero fractional offset and its four
diagonal neighbours. The candidate pattern, the saturation of residues to ±31
and the culling of partitions below 8x8 follow "A Low Cost Single-Pass
Fractional Motion Estimation Architecture Using Bit Clipping for H.264 Video
Codec", sections 2.1, 2.2 and 3. Half samples come from the H.264 six-tap
filters with standard rounding, and quarter samples are rounded averages. The
cost of a candidate is its 4x4 Hadamard SATD plus lambda times the
Exp-Golomb lengths of its vector difference, with lambda taken from a per-QP
table. All outputs are bit-exact to the reference model. Ports, stream formats,
registers and the exact arithmetic are specified in the Tarporley-FME Interface
Specification, called the Interface Specification below.

Interpolation works on vertical strips of ``COLUMNS`` pixels. ``COLUMNS`` is
the sizing parameter of the top and is 4 in this design (section 12). The RTL
is Verilog with one module per file, and SRAMs, clock gates and synchronizers
sit behind wrappers.

2 Units and data flow
=====================

Data flows from west to east. The window, current-macroblock and descriptor
streams enter on the west edge. A window is written into one of two copies held
in the six single-port SRAMs while the other copy is searched. The sequencer
issues one strip row per cycle to the window reader, whose six read ports
converge on the aligner. The interpolator forms the half samples, the candidate
unit forms ten candidate rows, and ten SATD units compare them with the current
pixels. Rate cost, compare tree, predictor and mode decision follow, and the
result and the prediction of the winning mode leave on the east edge. The units
are listed below.

==========================  =======================  ==============================================
Instance                    Module                   Function
==========================  =======================  ==============================================
``u_win_wr``                ``fme_window_writer``    window stream into the load copy
``u_cur_wr``                ``fme_current_writer``   current stream into the two-port SRAM, slots,
                                                     current row copies for the SATD array
``u_desc``                  ``fme_descriptor``       descriptor intake, next and current buffer
``u_seq``                   ``fme_sequencer``        macroblock and partition schedule, strip and
                                                     row counters, copy swap, gating enables
``u_win_rd``                ``fme_window_reader``    bank addresses, capture registers, copy select
``u_align``                 ``fme_aligner``          bank rotation and shift to ``COLUMNS`` + 6
                                                     pixels
``u_interp``                ``fme_interpolator``     ``COLUMNS`` + 1 horizontal and
                                                     2 ``COLUMNS`` + 2 vertical six-tap filters
                                                     with five-row delay lines
``u_cand``                  ``fme_candidates``       ten candidate rows of ``COLUMNS`` pixels by
                                                     selection and rounded averaging
``u_satd0`` to ``u_satd9``  ``fme_satd``             residue, saturation, 4x4 Hadamard, absolute
                                                     sum, partition sum
``u_rate``                  ``fme_rate_cost``        lambda times the Exp-Golomb lengths of both
                                                     vector differences, per candidate
``u_cmp``                   ``fme_compare``          ten-way minimum, lowest index on ties
``u_pred``                  ``fme_predictor``        median and directional prediction, predicted
                                                     fractional vector, left neighbour vectors
``u_mode``                  ``fme_mode_decision``    mode cost sums and winner, motion
                                                     compensation offsets
``u_res``                   ``fme_result``           result packing, result sequence number
                                                     (``sequence_number``), two-result buffer
``u_prd``                   ``fme_prediction_out``   prediction buffer of 64 beats
``u_ring``                  ``fme_config_ring``      ring register on ``ring_clk`` and the core's
                                                     copy
==========================  =======================  ==============================================

The common wrappers below are instantiated inside the units and the top.

=======================  ======================================================
Module                   Function
=======================  ======================================================
``fme_sram_sp256x64``    single-port window SRAM, ties of the unused pins
``fme_sram_tp256x32``    two-port current SRAM, ties of the unused pins
``fme_clock_gate``       clock gate around ``sg13g2_slgcp_1``, test enable on
                         ``scan_en``
``fme_sync``             two-flop synchronizer with a reset value parameter
``fme_reset_sync``       reset synchronizer, bypassed in ``test_mode``
``fme_skid_out``         output stage with the ready registered at the port
=======================  ======================================================

The two-beat input stages of the window and current streams sit inside
``fme_window_writer`` and ``fme_current_writer``.

The current row is registered at the SATD array in two copies, one for each
group of five units, so that no register drives all 40 subtractors.

3 Pipeline and cycle budget
===========================

3.1 Macroblock schedule
-----------------------

The nine partitions are P16 (16x16), H0 and H1 (16x8, top and bottom), V0 and
V1 (8x16, left and right) and Q0 to Q3 (8x8, in raster order). One strip row of
``COLUMNS`` + 6 window pixels is read per cycle. A strip of a 16-row partition
takes 22 rows and a strip of an 8-row partition 14 rows, because the six-tap
filter and the quarter-pel reach add three rows above and three below. The
cycles of one macroblock at ``COLUMNS`` = 4 are listed below.

=========================================================  ==============  ======
Work                                                       Strips × rows   Cycles
=========================================================  ==============  ======
P16                                                        4 × 22              88
H0, H1                                                     2 × 4 × 14         112
V0, V1                                                     2 × 2 × 22          88
Q0 to Q3                                                   4 × 2 × 14         112
Motion compensation of the winner, at most                 4 × 2 × 14         112
Drain and mode decision before motion compensation                             16
Total, worst case                                                             528
=========================================================  ==============  ======

The worst case is a 16x8 or 8x8 winner. Against the goal of 544 cycles a
macroblock, 16 cycles remain for the start of the next macroblock. The
dependency gaps of section 3.2 occur only when a masked mode has removed more
cycles than they cost. The conditions for a macroblock to start are
given in the Interface Specification, section 6.1. The full-load testbench run
reports the sustained figure as ``FIGURE mb_cycles``.

3.2 Partition order
-------------------

The partitions are searched in the order Q0, H0, Q1, V0, Q2, H1, Q3, V1, P16,
and partitions of a disabled mode are skipped. Mode decision follows, and then
the motion compensation of the winner's partitions in raster order. The
predicted vector of a partition can depend on the refined vectors of earlier
partitions of its mode. H1 depends on H0, V1 on V0, Q1 on Q0, Q2 on Q0 and Q1,
and Q3 on Q0, Q1 and Q2.

At full mode mask each dependent partition is separated from the partitions
it depends on by at least one other partition of 44 cycles or more, so the
partition loop never stalls the interpolator. With a mode masked, dependent
partitions can run back to back. The interpolator does not depend on the
predicted vector. The first read of a partition that depends on the partition
processed just before it is therefore issued a fixed 6 cycles (``DEP_GAP``)
after that partition's last read, and only candidate select waits for the
predicted fractional vector. All other partitions follow back to back. A gap
costs 6 cycles, and it only occurs when the mask has removed at least 88.

3.3 Pipeline
------------

Cycle numbers count from the sequencer's issue register (cycle 0). The
sequencer issues one strip row per cycle, with the rows of a strip on
consecutive cycles and no gap inside a partition. The issue bundle holds
``iss_valid``, ``iss_copy``, ``iss_row`` (window row), ``iss_col`` (window
column of the first of the ``COLUMNS`` + 6 pixels), ``iss_cur_addr`` and a tag.
Strip s of a partition of height h whose window origin is (x0, y0) reads window
rows y0 - 3 to y0 + h + 2 at columns x0 + 4s - 3 to x0 + 4s + ``COLUMNS`` + 2.
Read index r of a strip is an output row when r is 6 or more, and its output
row is y = r - 6. For search rows ``iss_cur_addr`` is 64 × slot + 4 (py + y) +
px / 4 + s, for a partition at (px, py) in the macroblock. The tag travels with the row through the stages and is laid out
as follows.

======  =============  ===================================================
Bit     Name           Meaning
======  =============  ===================================================
9       ``out``        the row is an output row
8       ``mc``         the row belongs to motion compensation
7:4     ``part``       partition id (Interface Specification, section 4.1)
3       ``first``      first output row of the partition
2       ``last``       last output row of the partition
1       ``blk_first``  output row y with y mod 4 = 0
0       ``blk_last``   output row y with y mod 4 = 3
======  =============  ===================================================

The stages of the pipeline are listed below with the cycle in which their
result is registered.

=====  ==========================================  ==========================
Cycle  Stage                                       Unit
=====  ==========================================  ==========================
0      issue bundle                                ``u_seq``
1-6    window read, capture, transport, bank       ``u_win_rd``, ``u_align``,
       rotation and shift, horizontal and          ``u_interp``
       vertical filters
7      candidate select (``sel_tag``)              ``u_cand``
8      candidate rows, current row copies at the   ``u_cand``, ``u_cur_wr``
       SATD array
9      residue, saturation, row transform          ``u_satd0`` to ``u_satd9``
10     column accumulation
11     absolute values and 16-term sum
12     partition sum, valid on the last row
13     rate cost added                             ``u_cmp``
14-15  ten-way compare, two stages
16     refined vector written                      ``u_pred``
17-18  neighbour selection and median
19     predicted fractional vector registered
=====  ==========================================  ==========================

The front end (reader, aligner, interpolator and candidate unit) has a fixed
latency of exactly 8 cycles, and the split of cycles 1 to 7 among its units is
internal to it. The candidate unit latches the predicted fractional vector, or
the motion compensation offset, at the first output row of each partition. In
motion compensation rows candidate 0 carries the prediction, which enters the
prediction buffer in cycle 8.

4 Partition loop
================

The partition loop runs from the last residue row of a partition entering the
SATD units to the first candidate pixels of the next partition. It is limited
to 14 cycles. A dependent partition that follows the partition it depends on
directly issues its first read 6 cycles after that partition's last read and
its first output row 6 cycles later, so the loop closes in 12 cycles as listed
below.

==================================================  ======  ======
Step                                                Cycles  Ends in
==================================================  ======  ======
Hadamard stages, absolute sum and partition sum          4      12
Rate cost added                                          1      13
Ten-way compare                                          2      15
Refined vector written                                   1      16
Neighbour selection and median                           2      18
Predicted fractional vector registered                   1      19
Candidate select to the first candidate pixels           1      20
Total from the last residue row in cycle 8              12
Margin against 14                                        2
==================================================  ======  ======

The rate costs need only the predicted vector of the running partition, so
they are computed while the partition streams and stay out of the loop. Two
assertions in the RTL are active in all testbench runs:

* ``loop_pred``. The predicted fractional vector of every dependent partition
  is valid at candidate select when the partition's first output row arrives
  there. When the partition follows the partition it depends on directly, the
  vector is valid no later than 13 cycles after that partition's last residue
  row reached the SATD units.
* ``loop_handoff``. Within a macroblock, the first candidate row of every
  search partition but the first reaches the candidate registers no later
  than 14 cycles after the last candidate row of the search partition before
  it.

At full mode mask the dependent partitions are scheduled later than the loop
needs. The runs with a single mode enabled process dependent partitions back to
back, so they measure the loop itself. Motion compensation is not a search
partition, and its start after mode decision is budgeted in section 3.1.

5 Memories
==========

The memories and their instances are listed below. Macro m of the window is
copy c and bank b with m = 3c + b.

====================================  =========================================  ==============================
Instance                              Macro                                      Use
====================================  =========================================  ==============================
``u_win_c0_b0`` to ``u_win_c1_b2``    ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (six)  reference window, copies 0
                                                                                 and 1, banks 0 to 2
``u_cur``                             ``RM_IHPSG13_2P_256x32_c2_bm_bist``        current macroblocks, four
                                                                                 slots of 64 words
====================================  =========================================  ==============================

The 96 x 56 window is cut into twelve column groups of 8 pixels. Group g is
stored in bank g mod 3 at address 4 × row + g div 3, which uses 224 of the 256
words. A strip row needs ``COLUMNS`` + 6 consecutive pixels, at most 14, and
these lie in at most three consecutive groups, which are in three different
banks. One read of each bank of the search copy therefore gives a strip row in
every cycle. A window beat holds groups 2k and 2k + 1 and writes two banks of
the load copy, so a window loads in 336 cycles. The copies alternate between
load and search from one macroblock to the next, and a read and a write never
meet on one macro.

A current macroblock occupies slot s at address 64 s + 4 × row + column group.
The write port takes the stream and the read port gives four pixels a cycle to
the SATD array.

At the slow corner the read access of the macros is 5.2 to 5.5 ns of the
7.27 ns period, depending on input slew and load. After the setup uncertainty,
5% OCV and the capture setup about 1.1 ns remain, so each read output goes
straight into a capture register beside the macro with no logic between them.
At 6.25 ns only 0.1 to 0.2 ns remain (section 14.3). At the slow corner the hold requirement
of the 256x64 macro is 1.03 to 1.06 ns on ``A_DIN`` and 0.70 to 0.85 ns on
``A_ADDR``, against a clock-to-output of about 0.40 ns from a write register
beside the pins. At the fast corner it is about 0.41 ns. The SRAM clock pins are
therefore tapped early from the clock tree, and hold is repaired at both
corners with the slow corner setting the target. About 500 delay cells are
allowed for this in the area estimate. These figures come from the macros'
slow and fast libraries at the expected slews.

The data pins of a 256x64 macro spread along one long edge of its 784 µm
width. The wrappers tie the BIST inputs inactive, the bit masks to ones and
``A_DLY`` and ``B_DLY`` to 1.

6 Clocks, resets and modes
==========================

The block has two clocks, asynchronous to each other. ``clk`` runs at 7.27 ns
in the functional mode (6.25 ns in the 160 MHz grade of section 14) and
``ring_clk`` at 50 ns. No clock is generated or
divided inside the block. Gated clocks come from ``fme_clock_gate`` and belong
to their master clock. The sign-off modes are listed below.

===========  ===========  =============  =======  ============
Mode         ``scan_en``  ``test_mode``  ``clk``  ``ring_clk``
===========  ===========  =============  =======  ============
``func``     0            0              7.27 ns  50 ns
``shift``    1            1              50 ns    50 ns
===========  ===========  =============  =======  ============

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through a two-flop
``fme_reset_sync`` of its own domain. In ``test_mode`` both synchronizers are
bypassed, so that the resets are controlled from the pins. While a domain is in
reset, no port of that domain accepts a transfer.

A core reset alone discards all partial and queued macroblocks, returns the
core's configuration copy to its reset values and clears the left neighbour
vectors. The ring register keeps its contents. A ring reset alone clears only
the ring's request flag and control, and keeps both the ring's data and the
core's copy. The exact behaviour at the ports, with the number of cycles each
port must wait after a reset ends, is given in the Interface Specification,
section 7. The testbench applies each reset alone in mid-traffic and makes an
access in the first cycle that the rules allow after it ends.

7 Configuration ring
====================

The ring register holds the mode mask (one bit for each mode) and the 52-entry
lambda table at 8 bits an entry, 420 bits in all. It shifts on ``ring_clk``
while ``ring_shift`` is high. ``ring_update`` raises a request flag in the ring
domain, and the ring must hold still while the flag is high. ``fme_sync``
brings the flag into ``clk``, and on its synchronized rising edge the core
copies the whole register into its own copy. The synchronizer and
the core's edge detector reset to the high state, so a flag that is high when
the core leaves reset never starts a copy. The copy's flops hold each bit
exclusive-ORed with its reset value and reset to zero, which avoids set flops.

The flag is the only signal that crosses between the domains. The ring data is
stable while the flag is high, which makes this a qualified crossing, bounded by
a maximum delay of one core period. The core takes the mask and lambda for the
macroblock's QP once, when a macroblock starts, so an update never changes a
macroblock in flight. An empty mask is taken as 16x16 alone. The bit map, the
reset values, the hold rule and the port rules are given in the Interface
Specification, section 5.

8 Clock gating and power
========================

8.1 Gated groups
----------------

Each gated group has a clock gate of its own. Its enable is registered in the
sequencer or the group's control one cycle ahead of use, so gating costs no
cycles. A valid bit travels with the data through each group, and the enable
covers the group's fill and drain as well as its data rows. The filters run
through the five lead-in rows that fill their delay lines, and the SATD units
through the four cycles that complete a partition sum. The gate's test enable
is ``scan_en``. Operand isolation holds the inputs of a group's combinational
logic while its gate is off, because that logic is fed only from the group's
own gated registers or through AND gates on the enable. The groups are listed
below.

===============================================  ===========================================
Group                                            Enabled
===============================================  ===========================================
Each filter column with its delay line           on rows whose samples are used, lead-in
                                                 rows included, and in motion compensation
                                                 only for the sample kinds of the winner
Each SATD unit                                   from the first residue row of a search
                                                 partition to its partition sum
Rate cost, compare tree and mode decision        for the cycles of a partition hand-off
Window writer                                    while it writes
Window reader and aligner                        while they carry rows
Current writer                                   while it writes or reads
Result and prediction outputs                    while they hold data
Ring register                                    while ``ring_shift`` is high
Wide result registers inside a group (SATD       exactly when the register loads, from a
sums and row pairs, current SRAM write data and  register
row copies, compare costs, rate cost halves)
Current writer's skid data, result sequence      on a registered superset of the load, which
number                                           keeps the hold multiplexer
===============================================  ===========================================

The filter columns are the horizontal ones and the vertical ones of the h and
j kinds. At most 3% of the registers are ungated. The gates sit at the roots of
their groups and are cloned for each group, so the clock tree above the gates
stays small.
Release 2.1 adds 47 gates inside these groups, on registers that had
reloaded an unchanged value, each enabled from a register (section 15.3).

8.2 Power targets
-----------------

Idle standard-cell power must stay within 15% of full load, and power at
1080p15 within 58%. At 1080p15 the block is offered one macroblock every 1,120
cycles and is busy for at most 528 of them, a fraction of 0.471. Its power is
then about 0.471 of full load plus 0.529 of idle power. The 58% target holds
for any idle power below (0.58 - 0.471) / 0.529 = 21% of full load, so the 15%
idle target is the one that binds. At 15% idle the 1080p15 figure is about
0.471 + 0.529 × 0.15 = 55%. The design aims at an idle power below 10%, which
gives about 52% at 1080p15. Idle power is the clock tree above the gates, the
gates, the ungated registers and leakage.

Power is measured on the final netlist with extracted parasitics at the
typical corner, from the activity of the testbench, as standard-cell power
without the macros. Full load is macroblocks back to back with no stall on any
stream. Idle is the block configured and drained, with both clocks running and
no traffic. The 1080p15 run offers one macroblock every 1,120 cycles. All three
figures and both ratios are reported on each full run. Release 1.2 takes
57.686 mW at full load, 4.266 mW idle (7.4% of full load) and 30.885 mW at
1080p15 (53.5%) in run 20.
Release 2.1 lowers full-load power against a target of its own
(section 15).

9 Scan
======

Every flip-flop is a scan flop. The block has 11 chains. Chains 0 to 9 are on
``clk`` and chain 10 on ``ring_clk``, and no chain mixes the two clocks. The
chains shift at 20 MHz with ``scan_en`` and ``test_mode`` high. At the first
estimate of 8,300 flops, of which about 430 are in the ring domain, chains 0 to
9 hold about 790 flops each. Their lengths may differ by at most 5% of the
longest chain. A load then takes about 830 shifts, or 42 µs.

No chain ends on the first stage of a synchronizer. The scan outputs are held
low outside ``test_mode``, so they carry no functional timing. Clock gates are
forced open by ``scan_en`` during shift. A project script flushes a pattern
through each chain of the final netlist. In release 1.2 chains 0 to 9 hold 972
or 973 flops and chain 10 holds 424, so a load takes 973 shifts, or 48.65 µs
(run 20).

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle of about 1.4:1, wide from east to west, sized for
53% utilization. Utilization is the area of the standard cells (scan flops
included, fill and decap excluded) and of the macros over the core area less
the keep-out. The outline was derived from the first estimate, corrected at
the first synthesis and fixed at RTL freeze. The first estimate of the cell
area is as follows.

==================================================  ============  ==========
Item                                                Count         Area
==================================================  ============  ==========
Scan flops (``sg13g2_sdfbbp_1``, 63.5 µm²)          8,300         0.527 mm²
Gates (11 µm² on average)                           22,700        0.250 mm²
Hold delay cells at the SRAM inputs (16.3 µm²)      about 500     0.008 mm²
Standard cells                                                    0.785 mm²
256x64 macros (784.48 x 118.78 µm)                  6             0.559 mm²
256x32 two-port macro (702.83 x 136.97 µm)          1             0.096 mm²
Cells and macros                                                  1.440 mm²
==================================================  ============  ==========

At 53% the cells and macros need 1.440 / 0.53 = 2.717 mm² of core outside
the keep-out. The die is a rectangle of 1.4 h by h. The core is inset by 21
sites (10.08 µm) on the west and east sides and by 3 rows (11.34 µm) on the
north and south sides, which leaves room for the pins and keeps the core on the
cell grid. The keep-out then covers 189.92 x 188.66 µm = 0.036 mm² of the core,
so the core must be 2.753 mm². This gives h = 1421 µm, a core of 370 rows of
3.78 µm and 4102 sites of 0.48 µm (1968.96 x 1398.6 µm, 2.754 mm²) and a die
of 1989.1 x 1421.3 µm (2.83 mm²). Utilization is then
1.440 / (2.754 - 0.036) = 53.0%.

The first synthesis corrected the cell area as follows.

==================================================  ============  ==========
Item                                                Count         Area
==================================================  ============  ==========
Cells but buffers and ties, first synthesis         59,717        0.980 mm²
Buffers and ties                                    2,470         0.023 mm²
Growth of 10,140 flops into scan flops (14.5 µm²)                 0.147 mm²
Standard cells with scan                                          1.150 mm²
Macros                                              7             0.655 mm²
Cells and macros                                                  1.805 mm²
==================================================  ============  ==========

At 53% this needs 1.805 / 0.53 = 3.406 mm² of core outside the keep-out.
With the same insets and the keep-out's 0.038 mm² inside the core, the core is
414 rows of 3.78 µm by 4586 sites of 0.48 µm (2201.28 x 1564.92 µm,
3.445 mm²) and the die 2221.44 x 1587.60 µm (3.527 mm², 1.40:1). The
placed layout of the first full run reaches 54.6%, since timing repair added
buffers and resized cells. Until RTL freeze the floorplan stage derived the
outline in this way from the synthesized netlist at every run.

The RTL was frozen at the synthesis that counted 58,443 cells.
The floorplan stage derived the outline from that netlist for the last time
and logged the areas that it used, with every flop counted at the size of its
scan flop::

    floorplan: cells 1141414 um2 with scan, macros 655350 um2, 413 rows of 4575 sites

The areas of the frozen RTL, from its synthesis count and this log, are as
follows.

==================================================  ============  ==========
Item                                                Count         Area
==================================================  ============  ==========
Cells but buffers and ties, frozen RTL              58,443        0.973 mm²
Buffers and ties                                    2,298         0.021 mm²
Growth of 10,140 flops into scan flops (14.5 µm²)                 0.147 mm²
Standard cells with scan                                          1.141 mm²
Macros                                              7             0.655 mm²
Cells and macros                                                  1.797 mm²
==================================================  ============  ==========

At 53% this needs 1.797 / 0.53 = 3.390 mm² of core outside the keep-out, and
3.426 mm² with the keep-out's 0.036 mm² inside the core. With the insets above,
the core of a die of 1.4 h by h is (1.4 h - 20.16 µm) x (h - 22.68 µm), which
gives h = 1582.87 µm. That is (1582.87 - 22.68) / 3.78 = 412.75 rows, rounded
to 413, and (1.4 x 1582.87 - 20.16) / 0.48 = 4574.70 sites, rounded to 4575.
The fixed outline is therefore a core of 413 rows of 3.78 µm by 4575 sites of
0.48 µm (2196.00 x 1561.14 µm, 3.428 mm²) inside a die of
2216.16 x 1583.82 µm (3.510 mm², 1.40:1). Utilization at the floorplan is
1.797 / (3.428 - 0.036) = 53.0%.

From RTL freeze on, the floorplan stage no longer derives the outline. It
places the die and the core at these fixed figures and stops if either differs
from them. It still logs the synthesized areas and the utilization, so that a
change of the netlist's size shows in every run. An RTL change needs a reason
from a report, a review or a failing test.

Release 1.2, which adds the result sequence number, synthesizes to 58,424
cells but buffers and ties, 2,317 buffers and ties and 10,148 flops. Its
floorplan stage logged 1,141,033 µm² of cells with scan and a utilization of
53.0%, and its routed layout reaches 56.0% (run 20).

Coordinates in this section are die coordinates in µm, with the origin at the
south-west corner. The tables of the outline, the keep-out, the macros and the
pins are written from the routed layout's DEF by ``flow/floorplan_tables.py``
(``make floorplan-tables``), and ``make check-floorplan-tables`` fails when
they differ from the layout. The outline of the routed layout is listed below.

.. include:: floorplan_placed.rst
   :start-after: .. part: outline
   :end-before: .. part: keep-out

10.2 Keep-out
-------------

The south-east corner of the die, 200 x 200 µm, is kept free for the chip's
video PLL. Nothing of the block goes inside it on any layer, the power grid
included. Placement, routing and the grid are blocked there, and the
standard-cell rows stop 10 µm short of it. The keep-out of the routed layout is
listed below.

.. include:: floorplan_placed.rst
   :start-after: .. part: keep-out
   :end-before: .. part: macros

10.3 Macros
-----------

The window SRAMs form one column near the west edge, away from the PLL corner,
and the current SRAM sits at the north edge of the core. The macros are placed
by the rules below.

=====================  ==============================================================
Macro                  Rule
=====================  ==============================================================
Window pair of bank b  copy 1 mirrored (FS, pins up) under copy 0 (N, pins down),
                       both pin edges facing a channel of about 80 µm
Window column          pairs of banks 0, 1 and 2 from south to north, about 40 µm
                       between pairs, centred on the core's height
Current SRAM           N against the north edge of the core, pins facing the logic
                       below
=====================  ==============================================================

Each macro is snapped to the rows and sites, so the channels and gaps differ
slightly from 80 and 40 µm. The macros of the routed layout are
listed below. The origin is the placement point of the DEF, which is the
south-west corner of the macro's box.

.. include:: floorplan_placed.rst
   :start-after: .. part: macros
   :end-before: .. part: pins

A channel holds the capture registers of both copies (2 × 64), the copy
select, the write data and address registers of the bank and its share of the
hold delay cells, about 0.016 mm² by the estimate. That fills a channel of
784 x 80 µm to about 26%, which leaves room for the pin access of the two
macros. The gaps between pairs face only edges without pins and leave a
routing channel from the west strip to the logic east of the column. Their soft
blockages limit the standard cells there to buffers. The rows stop 10 µm short
of every macro. The strip between the west edge of the core and the column
holds the input registers and the window writer, whose 230 input nets and
write buses fan out to the six macros.

Routing over the macros is possible on Metal5 only, since their obstructions
cover Metal1 to Metal4.

10.4 Logic
----------

The standard cells have no fences or regions. Placement draws each unit toward
the pins and macros that it connects to, so the logic follows the data flow
from west to east. In the routed layout the window writer lies mostly in the
west strip, the window reader's capture registers in the channels and the
descriptor registers south of the column. The aligner and the interpolator lie
just east of the column, and the candidate unit and the ten SATD units spread
over the middle and east of the core up to the current SRAM. The sequencer,
rate cost, compare tree, predictor and mode decision lie in the south half of
the core, on both sides of its middle. The prediction output registers lie at
the east edge above the keep-out, with the result registers west of them. The
configuration ring's registers lie in the south-west corner, away from its pins
at the north-west corner, and its ports have budgets of 25 ns (section 11).

10.5 Pins
---------

The pins are placed by edge, each group spread evenly over its stretch of the
edge in bus order. Pins on the west and east edges are on Metal3 and pins on
the north and south edges on Metal2. The west edge takes the descriptor at its
south end, the window stream in the middle and the current macroblock at its
north end. Results and predictions leave on the east edge above the keep-out.
The ring pins sit at the north-west corner. On the south edge, ``clk`` and
``rst_n`` lie within 10 µm of the middle, with the scan pins and ``test_mode``
west of them. The pins of the routed layout are listed below, each edge and
group with the centres of its first and last pin along the edge.

.. include:: floorplan_placed.rst
   :start-after: .. part: pins

10.6 Layers and power grid
--------------------------

Signals are routed on Metal1 to Metal5. TopMetal2 belongs to the chip and is
not used. The grid has three levels:

* Standard-cell rails on Metal1, along the rows.
* TopMetal1 straps running north-south over the whole block, which connect to
  the rails through via stacks and are the block's supply pins.
* Over each SRAM, Metal5 straps running east-west across its Metal4 supply
  pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), connected to those pins below
  and to the TopMetal1 straps above.

``VDD!`` and ``VDDARRAY!`` are both joined to ``VDD``. The grid stops at the
keep-out on all layers. The static IR drop must stay within 2% of the supply on
each rail, measured from the TopMetal1 supply pins. This is the block's own
share, because the drops of the chip's grid and the block's grid add. The
strap widths and pitches of the grid script are confirmed or corrected by the
static IR drop of the first routed run.

11 Constraints
==============

The sign-off limits of the block are listed below. Setup and hold are checked
in both modes at the slow (1.08 V, 125 °C) and the fast corner, with extracted
parasitics.

=================================================  ==========================================
Limit                                              Value
=================================================  ==========================================
``clk`` period in ``func``                         7.27 ns
``ring_clk`` period in ``func``                    50 ns
Both clocks in ``shift``                           50 ns
Uncertainty                                        0.22 ns setup, 0.05 ns hold
On-chip variation                                  5%
West ports in ``func``, ready lines included       2.9 ns maximum external delay, minimum
                                                   0.1 ns on inputs and 0 ns on outputs
East ports in ``func``, ready lines included       3.3 ns maximum external delay, minimum
                                                   0.1 ns on inputs and 0 ns on outputs
``ring_*`` ports in both modes                     25 ns
All ports in ``shift``                             25 ns
Port drivers and loads                             ``sg13g2_buf_4``, 10 fF
Crossings and asynchronous inputs                  maximum delay of 7.27 ns
Signal routing                                     Metal1 to Metal5
Supply pins                                        TopMetal1
Static IR drop                                     2% on each rail
Cell count                                         62,000 at most
Sustained cycles a macroblock                      544 at most (``bench_mb_cycles``)
Idle power                                         15% of full load at most
1080p15 power                                      58% of full load at most
=================================================  ==========================================

Every ready output is driven from a register, and every ready input is
registered at its port, so each ready line takes its edge's budget. Hold is
repaired at both corners in the flow. Each timing exception has a written
reason beside it. Project scripts check the power ratios, utilization, clock
skew and insertion delay, the keep-out, pin sides, macro orientation, routing
layers and scan chains. In the sign-off of release 1.2 (run 20) the worst
setup slack is +0.862 ns (``func``, slow corner) and the worst hold slack
+0.082 ns (fast corner). The 160 MHz grade changes only the ``clk`` period and
the bound of crossings and asynchronous inputs, both to 6.25 ns (section 14).

12 Sizing
=========

``COLUMNS`` takes 4 or 8, the widths that tile 8- and 16-pixel partitions. The
aligner, filters, candidate unit, residue stage and SATD arithmetic scale with
it, so 8 columns cost about 1.9 times the cells of 4. At 8 columns the two-port
SRAM cannot supply 8 current pixels a cycle, and a register cache of the
current block is needed. The search of a macroblock then takes about 272
cycles, but the 336-beat window load sets the rate.

The first synthesis runs at 4 columns and counts all cells except buffers and
ties, the same way as the planned 31,000. With a count of N below 31,000,
4 columns lie 31,000 - N from the planned size and 8 columns about
1.9 N - 31,000. The two distances are equal at N = 62,000 / 2.9 = 21,400. If N
is 21,400 or more, 4 columns stay, and below that 8 columns are nearer. The
planned size in this specification is then corrected to the count.

The first synthesis counted 59,717 cells, so ``COLUMNS`` is 4 and the planned
size of the block is 59,717 cells. The count is 1.93 times the first estimate.
The ten SATD units take about 30,000 cells (about 3,000 each, mostly adders
built from simple gates, since the library has no full-adder cell), and the
interpolator and candidate unit about 10,500. The count stays below the
sign-off ceiling of 62,000 cells. Release 1.2 counts 58,424 cells (run 20).

13 Risks
========

The known risks and their answers are listed below.

===================================================  ================================================
Risk                                                 Answer
===================================================  ================================================
The partition loop sets the clock                    partition order of section 3.2, fixed read issue
                                                     for dependent partitions, 12-cycle loop with
                                                     2 cycles of margin (section 4)
Current pixels fan out to ten SATD units             two registered copies at the SATD array, one for
                                                     each group of five
Six read ports converge on one aligner               capture beside each macro, copy select in the
                                                     channel, one transport stage to an aligner east
                                                     of the middle pair, macros away from the PLL
                                                     corner
Gating enables among the critical paths              enables registered one cycle ahead, gates
                                                     cloned for each group
SRAM access leaves about 1.1 ns                      no logic between a read port and its capture
                                                     register, SRAM clock pins tapped early
SRAM input hold up to 1.06 ns at the slow corner     early SRAM clock, hold repaired at both corners
                                                     with the slow corner setting the target
Idle power                                           gates at the roots of their groups, at most 3%
                                                     of registers ungated
Configuration crossing                               one synchronized flag, data held still by the
                                                     hold rule and checked by an assertion
Cell area differs from the estimate                  outline recomputed from the first synthesis
                                                     before RTL freeze, sizing rule of section 12
Port groups keep 0.2 ns at 160 MHz                   port registers held within 0.17 ns before and
                                                     0.43 ns after the mean arrival (section 14.4)
SRAM access takes 87 to 89% of 6.25 ns               capture beside each macro, macro clocks tapped
                                                     0.6 ns ahead of the mean (section 14.5)
===================================================  ================================================

14 Speed grade at 160 MHz
=========================

14.1 Grades
-----------

The block has a second speed grade, with ``clk`` at 160 MHz (6.25 ns) at the
slow corner. Both grades share one synthesized netlist and one routed layout,
which is built for 160 MHz in the fixed outline of section 10.1. That layout is
signed off twice, as ``fme`` against the limits of section 11 and as
``fme_160`` against the limits of the faster grade. The constraints take the
grade from ``FME_GRADE`` (137.5 or 160) and stop when it is not set. The
grades are listed below.

==========  =============  =========================  ==================
Grade       ``clk``        Sign-off configuration     Testbench ``clk``
            period, slow
            corner
==========  =============  =========================  ==================
137.5 MHz   7.27 ns        ``fme``                    7.27 ns
160 MHz     6.25 ns        ``fme_160``                6.25 ns
==========  =============  =========================  ==================

At 6.25 ns, ``ring_clk`` (50 ns) is eight ``clk`` periods, so the two clocks
keep one phase for a whole run. The testbench then gives each run a phase of
its own, drawn from its test and seed and printed, and the core release moves
within its ``clk`` cycle where no ``ring_clk`` edge falls in its window
(section 16.6). Until release 2.2 the testbench ran this grade at 6.24 ns.
The block itself does not depend on the phase, since the ring crosses to
``clk`` through a synchronized flag (section 7).

Only the core period and the bound tied to it differ between the grades, as
listed below.

============================================  ==========  ==========
Limit                                         137.5 MHz   160 MHz
============================================  ==========  ==========
``clk`` period in ``func``                    7.27 ns     6.25 ns
Crossings and asynchronous inputs             7.27 ns     6.25 ns
============================================  ==========  ==========

Every other limit of section 11 is the same at both grades. This includes the
uncertainty of 0.22 ns for setup and 0.05 ns for hold, the 5% on-chip
variation, the port budgets in nanoseconds, ``ring_clk`` at 50 ns, scan shift
at 20 MHz with 25 ns budgets, the outline, the keep-out, the layers, the 2%
static IR drop, the ceiling of 62,000 cells, the 544 cycles a macroblock and
both power ratios. The synthesized netlist of release 1.2 counts 60,741 cells
with buffers and ties (run 20), which leaves 1,259 under the ceiling, so
timing at 6.25 ns is recovered in the layout first, and a register stage is
added only where a run at 6.25 ns shows that the layout cannot close a path
(section 14.6). Synthesized at 6.25 ns, the same RTL counts 59,282 cells, or
61,445 with buffers and ties (run 26), 555 under the ceiling.

14.2 Throughput and power
-------------------------

Cycle counts do not depend on the grade. At 160 MHz a 1080p30 sequence leaves
4.085 µs, or 653.6 cycles, for each macroblock. The goal of 544 cycles takes
3.40 µs, 16.8% under that, and the 536 cycles sustained in release 1.2
(run 20) take 3.35 µs. ``bench_mb_cycles`` is held to 544 at both grades.

At 160 MHz real 1080p15 brings one macroblock every 1,307 cycles, against
1,123 at 137.5 MHz. The run that offers one macroblock every 1,120 cycles
keeps the block busier than either, so it stays the measure of the 1080p15
target at both grades, and the estimate of section 8.2 holds unchanged.

The three power figures and both ratios are measured at each grade on the same
routed netlist, from the same testbench runs with ``clk`` at the grade's
period. Energy per cycle does not change with the period, so both ratios
should agree between the grades, and full-load power at 160 MHz should be
about 7.27 / 6.25 times that at 137.5 MHz. From run 20 that is an estimate of
67.1 mW at full load and, for the static IR drop, 0.07% on ``VDD`` and 0.09%
on ``VSS``. The figures of the layout of release 2.0 are listed below, from
its power script (run 26, typical corner, extracted parasitics) and, for the
IR drop, the sign-off at each grade's full-load power (65.19 and 75.92 mW with
the SRAMs). Both ratios agree between the grades to 0.02 points.

======================================  ===========  ===========  =====
Figure                                  137.5 MHz    160 MHz      Limit
======================================  ===========  ===========  =====
Full load (mW)                          58.088       67.660       none
Idle, of full load                      7.9%         7.9%         15%
1,120-cycle interval, of full load      54.0%        54.0%        58%
Static IR drop, ``VDD`` / ``VSS``       0.07/0.11%   0.08/0.13%   2%
======================================  ===========  ===========  =====

14.3 SRAM read paths
--------------------

The read access of the SRAMs is the longest delay in the block. Each read
output goes into a capture register beside its macro with no logic between
them (section 5), and the macro's clock pin is tapped from the tree ahead of
that register's clock. The budget of a read at the slow corner and 6.25 ns is
listed below. The access is taken from the kit's slow Liberty
(slow_1p08V_125C) for the slower output edge, at a clock slew of 0.1 ns and a
load of 5 fF, with the late derate of 5%. The setup time is that of the
capture flop ``sg13g2_sdfrbpq_1`` at a data slew of 0.1 ns and a clock slew
of 0.05 ns.

==================================================  ===========  ===========
Item (ns)                                           Window       Current
                                                    SRAM,        SRAM,
                                                    ``A_DOUT``   ``B_DOUT``
==================================================  ===========  ===========
Read access, kit's Liberty                          5.201        5.305
Read access with the late derate                    5.461        5.570
Share of the period                                 87.4%        89.1%
Capture setup                                       0.36         0.36
Setup uncertainty                                   0.22         0.22
Left with the macro clocked level with its capture  +0.21        +0.10
==================================================  ===========  ===========

The window SRAM is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and the current SRAM
``RM_IHPSG13_2P_256x32_c2_bm_bist``. Timed on the layout of release 1.2, the
access with the late derate was 5.45 to 5.48 ns at the window SRAMs and
5.64 ns at the current SRAM, at the slews and loads found there (run 21).

A read that meets its capture register directly fits in the period without a
lead, but three items are added to it. The derates on the parts of the two
clock paths that are not shared cost 0.04 ns at the window SRAMs and 0.07 ns
at the current SRAM (run 21). The worst read path of each window SRAM in
run 21 passes one buffer, and at ``u_win_c0_b1`` a ``buf_1`` that drives
58 fF adds 0.37 ns and raises the capture setup to 0.43 ns. The setup guard
band of section 14.5 adds 0.15 ns. The least lead by which the macro clock
must arrive ahead of the capture register's clock is therefore as listed
below.

====================================================  ==========
Read path                                             Lead (ns)
====================================================  ==========
Window SRAM, capture register at the pins             none
Window SRAM, one buffer on the read output            0.42
Current SRAM, capture register at the pins            0.12
====================================================  ==========

In run 20 the read ports were clocked 0.60 to 0.85 ns ahead of their capture
registers at the slow corner, by the sign-off's timing with each arrival taken
midway between early and late, and at 6.25 ns the
worst read path kept +0.443 ns (``u_win_c0_b1``) and the current SRAM
+0.588 ns (run 21). A larger lead costs setup at the SRAM inputs, which keep
+2.45 ns or more at 6.25 ns (run 21), and hold at the capture registers,
whose read access is about 2.0 ns at the fast corner. Neither bounds the lead.
Hold at the SRAM inputs does not depend on the period, and section 5 holds at
both grades. The worst read path of each SRAM in the layout of release 2.0 at
the slow corner and 160 MHz is listed below, from ``make signoff-margins`` on
run 25's layout, which run 26 rebuilt byte for byte. The lead is the capture
register's clock less the macro's, each midway between early and late. Every
lead lies above the 0.42 ns that a window read with a buffer needs.

====================  ===========  ===========  ===========
SRAM                  Access,      Lead (ns)    Slack (ns)
                      late (ns)
====================  ===========  ===========  ===========
``u_cur``, port B     5.565        0.672        +0.464
``u_win_c0_b0``       5.474        0.751        +0.737
``u_win_c0_b1``       5.454        0.675        +0.696
``u_win_c0_b2``       5.466        0.701        +0.624
``u_win_c1_b0``       5.472        0.650        +0.714
``u_win_c1_b1``       5.457        0.614        +0.512
``u_win_c1_b2``       5.468        0.722        +0.530
====================  ===========  ===========  ===========

14.4 Port budgets
-----------------

The port budgets stay at their figures in nanoseconds, so the block's own share
of the period shrinks by 1.02 ns on every port path. The share of each group
at the slow corner is listed below with its worst path. The path is that of
the layout of run 20, timed at 6.25 ns with the locked budgets and the
sign-off's parasitics. The input and output cells are the port's net, with its
driving cell or its 10 fF load, and the port buffer.

======================  =======  =======  ============  ============  ==========
Group                   Budget   Share    Less          Input or      Slack,
                        (ns)     (ns)     uncertainty   output        6.25 ns
                                          (ns)          cells (ns)    (ns)
======================  =======  =======  ============  ============  ==========
West inputs             2.9      3.35     3.13          0.19          +0.317
West ready outputs      2.9      3.35     3.13          0.21          +1.880
East ready inputs       3.3      2.95     2.73          0.21          +0.204
East outputs            3.3      2.95     2.73          0.29          +0.856
======================  =======  =======  ============  ============  ==========

The worst west input runs from ``cur_valid`` to the enable of the current
writer's clock gate, the worst east ready input from ``prd_ready`` through 10
cells to ``u_prd.prd_room``, the worst west output from
``u_cur_wr.cur_ready`` and the worst east output from
``u_res.u_port.out_data[25]``, whose register drives 130 fF. Against run 20's
sign-off at 7.27 ns each slack is 1.02 ns lower, to within 1 ps.

The budgets count from the mean clock arrival at the registers. In setup
checks the timer applies the late derate to that reference on both input and
output paths, with no pessimism removed against it. A port register that is clocked 1 ns earlier
than the mean therefore costs its input paths 0.95 ns of setup slack, one that
is clocked 1 ns later costs its output paths 1.05 ns, and each nanosecond of
the mean itself costs every input path 0.1 ns. Hold at the ports moves the
other way and does not depend on the period. The limits on the clock arrival
of the port registers that follow from run 20 are listed below, as offsets
from the mean arrival at the registers (1.719 ns at the slow corner and
0.744 ns at the fast corner, run 20). Each arrival is taken midway between
early and late, as the sign-off's clock check takes it.

===========================  ===============================  =======  ========  ===========
Check and group              Worst register                   Slack    Its       Limit on
                                                              (ns)     offset    offset (ns)
                                                                       (ns)
===========================  ===============================  =======  ========  ===========
Slow setup, east ready in    ``u_prd.prd_room``               +0.204   +0.041    -0.17
Slow setup, east out         ``u_res.u_port.out_data[25]``    +0.856   +0.013    +0.82
Slow hold, west in           ``u_cur_wr.skid_data[23]``       +0.440   +0.019    +0.43
Slow hold, east out          ``u_res.u_port.out_data[37]``    +0.483   -0.053    -0.56
Fast hold, west in           ``u_cur_wr.skid_data[16]``       +0.201   +0.004    +0.19
Fast hold, east out          ``u_res.u_port.out_data[37]``    +0.155   -0.023    -0.18
===========================  ===============================  =======  ========  ===========

At the slow corner a port register may therefore be clocked at most 0.43 ns
later than the mean, set by hold at the west inputs, and at most 0.17 ns
earlier, set by setup at the east ready inputs. On the tree of run 20 that is
1.55 to 2.15 ns. Setup alone would allow 0.82 ns later (2.54 ns), which the
east outputs set. At the fast corner the window is 0.18 ns earlier to 0.19 ns
later than the mean. With the port registers at the mean, the east ready
inputs allow a mean arrival of up to 3.37 ns at the slow corner. The
sign-off's clock check holds the port registers within 0.5 ns of the mean at
both grades, since 3% of either period is less, so the window above is the
tighter limit.

Clock gates are not counted among the port registers, yet they end port paths.
The gate of the current writer takes ``cur_valid`` and is clocked at 0.79 ns
at the slow corner, 0.93 ns ahead of the mean, as every gate sits at the root
of its group. Its clock must not arrive earlier than 0.46 ns.

These limits rest on the port paths of run 20. A new layout changes the paths,
and its own window follows from its slacks and offsets in the same way. The
figures of the release 2.0 layout (run 26) and the release 2.1 layout
(run 29) at the slow corner and 160 MHz, from ``make signoff-margins``, are
listed below. For the clock gate, run 26's figure comes from the sign-off's
timing of ``fme_160``. Every figure lies inside its limit.

====================================  ===========  ===========  ======================
Figure                                Release 2.0  Release 2.1  Limit
====================================  ===========  ===========  ======================
West inputs, setup slack              +0.876 ns    +0.788 ns    above 0
West ready outputs, setup slack       +2.075 ns    +1.978 ns    above 0
East ready inputs, setup slack        +0.662 ns    +0.614 ns    above 0
East outputs, setup slack             +1.183 ns    +1.253 ns    above 0
Mean arrival at the registers         2.053 ns     1.747 ns     3.37 ns at most
Earliest port register                mean less    mean less    mean less 0.17 ns
                                      0.097 ns     0.140 ns
Latest port register                  mean plus    mean plus    mean plus 0.43 ns
                                      0.019 ns     0.075 ns
Earliest clock gate on a port path    1.008 ns     0.868 ns     0.46 ns
====================================  ===========  ===========  ======================

The window that follows from the port paths of release 2.1 is listed below.
The slacks are those of the sign-off's timing of ``fme_160`` in the record
run on run 29's layout, and the offsets are from the mean arrival at the
registers (1.747 ns at the slow corner and 0.772 ns at the fast corner). For
each check the register listed is the one that sets the limit.

===========================  ===============================  =======  ========  ===========
Check and group              Register                         Slack    Its       Limit on
                                                              (ns)     offset    offset (ns)
                                                                       (ns)
===========================  ===============================  =======  ========  ===========
Slow setup, east ready in    ``u_prd.prd_room``               +0.613   -0.078    -0.72
Slow setup, east out         ``u_res.u_port.out_data[6]``     +1.264   -0.066    +1.13
Slow hold, west in           ``u_cur_wr.skid_data[20]``       +0.415   +0.069    +0.46
Slow hold, east out          ``u_prd.u_port.out_data[1]``     +0.420   -0.070    -0.51
Fast hold, west in           ``u_cur_wr.skid_data[20]``       +0.190   +0.020    +0.20
Fast hold, east out          ``u_prd.u_port.out_data[1]``     +0.138   -0.023    -0.16
===========================  ===============================  =======  ========  ===========

At the slow corner a port register of release 2.1 may be clocked at most 0.46
ns later than the mean, set by hold at the west inputs, and at most 0.51 ns
earlier, now set by hold at the east outputs. At the fast corner the window is
0.16 ns earlier to 0.20 ns later than the mean. With the port registers at the
mean, the east ready inputs allow a mean arrival of up to 8.61 ns at the slow
corner, more than a period, so the mean sets no limit of its own. Of the clock
gates on port paths, the gate of the prediction port's main register sets the
tightest limit. Its early clock, 1.060 ns, may move to 0.25 ns before its
enable from ``prd_ready`` (+0.773 ns) fails setup. The current writer's gate,
the earliest at 0.868 ns, may move to 0.03 ns.

The margins report holds, for each limit, the tighter of the two
derivations. Every limit from run 20 is tighter than release 2.1's but one:
at the fast corner the east outputs now allow a port register only 0.16 ns
earlier than the mean, against 0.18 ns from run 20, so the report holds
0.16 ns there. The port registers of run 29 lie at most 0.090 ns before the
mean at the fast corner. The release run of commit 4d203f0 still judged
them against 0.18 ns.

14.5 Margins of the layout flow
-------------------------------

The layout flow repairs setup, hold and the electrical limits against the
margins listed below. Each was derived again for 6.25 ns from the runs named.

=======================================  ==========  ==========
Margin                                   7.27 ns     6.25 ns
=======================================  ==========  ==========
Wire capacitance, slow / fast estimates  nominal     1.12 / 0.88
Setup guard band of repair               none        0.15 ns
Hold margin, both corners                0.1 ns      0.1 ns
Added hold uncertainty, SRAM clock pins  none        0.05 ns
Slew margin of limit repair              none        20%
SRAM clock lead before the mean          0.6 ns      0.6 ns
Skew bound of the tree builder           0.15 ns     0.15 ns
=======================================  ==========  ==========

The sign-off extracts nominal wires and times the slow corner with 1.12 times
their capacitance and the fast corner with 0.88. The flow's estimates had used
nominal values at both corners. At 7.27 ns no path came near its limit and the
difference did not show, but in run 22, the first layout at 6.25 ns, the flow
read +0.354 ns where the sign-off read +0.079 ns, on paths from the window
reader into the aligner that drive long wires from weak cells. The flow's
estimates are therefore scaled in the same way at each corner.

At 7.27 ns repair worked to zero slack in the flow's own estimate. At 6.25 ns
its target must lie above zero by as much as extraction can take away. The
flow's worst setup slack after routing was above the sign-off's by 0.074 ns
in run 20 and 0.132 ns in run 09, and after repair on global routes by
0.136 ns in run 20. The guard band is therefore 0.15 ns at the slow corner, for
the clock tree and routing stages alike.

Hold does not depend on the period. The worst hold at the fast corner fell
from the flow's figure to the sign-off's by 0.018 ns in run 20 and 0.031 ns in
run 09, at SRAM inputs, so a margin of 0.1 ns serves elsewhere. With the
scaled estimates of run 23, hold at the window SRAM data inputs fell from
+0.096 ns on global routes to +0.052 ns at sign-off. The flow alone therefore
times the SRAM clock pins with 0.05 ns more hold uncertainty than the
constraints give, so that repair keeps 0.15 ns in hand there. Setup repair
must not take delay cells out of the SRAM input paths, whose setup keeps
+2.45 ns or more.

The scan and test controls are constant in both modes, so the timer gives
their nets no slew, while the sign-off judges slew on the extracted wires
without case analysis. In run 22 a repair buffer drove six clock gate test
enables across the die at 3.06 ns against the limit of 2.51 ns. Limit repair
therefore keeps a margin of 20% on slew, which covers the 12% of capacitance
at the slow corner and the difference between estimate and extraction.

The SRAM clock lead is measured in the flow from the registers' mean. The
window read paths need 0.42 ns ahead of their capture registers with a buffer
on the read output (section 14.3), and the capture registers lay 0.05 ns
before to 0.16 ns after the mean in run 20. There a lead of 0.6 ns came out as
0.52 to 0.72 ns at the read ports by the sign-off's timing, so a tap can land
0.08 ns short of the target and still leaves 0.47 ns ahead of the earliest
capture register. The lead of 0.6 ns therefore stays. Hold at the SRAM inputs
asks for more lead, not less.

The skew bound applies within each tree that the tree builder makes. With
this bound every port register of run 20 lay within 0.142 ns of the mean at
the slow corner, inside the 0.17 ns by which the east ready inputs allow one
to be early, so the bound stays at 0.15 ns. Skew between the ungated tree and
the gated trees, which sets the ``search_row`` class of run 21, is outside this
bound. There each SATD unit's ``search_row`` register is clocked from the net
that clocks the unit's gate instead, and its row pairs stay behind the gate.

14.6 A pipeline stage in the SATD units
---------------------------------------

No stage was added. Once the flow repaired at 6.25 ns with the sign-off's wire
loads (run 23), the 16-term sums kept +0.73 ns in the layout of release 2.0
(run 25), and the RTL, the schedule of section 3 and the partition loop of
section 4 are those of release 1.2 at both grades.

Had a register stage on the two 8-term partial sums of each SATD unit been
needed, the following would have moved by one cycle. The partition sum would
be valid in cycle 13 instead of 12 (section 3.3), and every later stage with
it. The partition loop would take 13 of its 14 cycles (section 4), and
``DEP_GAP`` would grow from 6 to 7 cycles. The drain before motion
compensation would take 17 cycles, the worst-case schedule 529 and the
sustained figure about 537 cycles of the 544 (section 3.1). Each SATD unit's
clock gate enable would cover five cycles after the last residue row instead
of four, and the enable of rate cost, compare tree and mode decision would
open one cycle later (section 8.1). The stage would add about 240 flops.

15 Power recovery
=================

Release 2.1 lowers the standard-cell power of the block at both grades. The
function, the cycle counts, the outline, the pins, both grades and every
figure of release 2.0 that is a target stay as they are.

15.1 Target
-----------

The target is set on full-load standard-cell power, measured as in
section 8.2 on the full-load window of the locked testbench, at 10% under the
layout of release 2.0 (run 26). Both ratios of section 8.2 still hold at both
grades. The sign-off's own power figure averages the whole workload run,
start-up included, with the SRAMs. It is reported beside the target and must
not rise above release 2.0's figure. The figures are listed below.

==========================================  ===========  ===========
Figure (mW)                                 137.5 MHz    160 MHz
==========================================  ===========  ===========
Full load, run 26                           58.088       67.660
Full load, 90% of run 26                    52.279       60.894
Full-load target                            52.3         60.9
Sign-off power, run 26                      65.194       75.921
Sign-off power, most allowed                65.194       75.922
==========================================  ===========  ===========

The ratios move when full-load power falls. The 1,120-cycle run takes about
0.471 of full-load power plus 0.529 of idle power (section 8.2). If full load
falls by x mW and idle power stays, the 1,120-cycle figure falls by about
0.471 x, and its ratio at 137.5 MHz becomes
(31.358 - 0.471 x) / (58.088 - x). At the target, x = 5.8 mW, this is 54.8%
against 54.0% in run 26, and idle rises from 7.9% to 8.8% of full load. The
58% limit is reached only near x = 21 mW. A measure that raises idle power,
such as more gates at the root or more ungated registers, is therefore judged
on all three figures and not on full load alone. The static IR drop is
measured again at the new power.

15.2 Breakdown
--------------

Each of the three workloads at each grade is split into the timer's groups
(clock network, sequential, combinational) and by unit, with the SRAMs in a
macro group of their own that is not part of the standard-cell figure. A cell
belongs to the unit in its instance name. A cell without one, such as a
buffer that the layout adds, belongs to the unit whose register, clock gate
and SRAM inputs it reaches most often through logic, with clock pins left
out. Instance power keeps the energy of a flop's clock edge inside the flop,
so the register clock-pin power is estimated apart. It is each flop's Liberty
clock-pin internal energy at the slew of its clock pin, times that flop's
clock toggles in the trace, and it is given beside the sequential group,
which contains it. The groups and the units must each add up to the
script's total within 0.1%, and the script fails on a netlist or a trace that
it cannot read.

The breakdown of release 2.0 by group is listed below, from the power script
on run 26's layout. The register clock-pin power is given in brackets.

==============  ===============  ==============  ===============  ===============  ==============  ===============
Group (mW)      Full,            Idle,           1,120 cycles,    Full,            Idle,           1,120 cycles,
                137.5 MHz        137.5 MHz       137.5 MHz        160 MHz          160 MHz         160 MHz
==============  ===============  ==============  ===============  ===============  ==============  ===============
Clock network   13.511           3.524           8.326            15.731           4.095           9.690
Sequential      29.263 [10.874]  1.064 [0.509]   15.258 [5.480]   34.088 [12.667]  1.236 [0.591]   17.774 [6.383]
Combinational   15.314           0.008           7.774            17.840           0.008           9.056
Standard cells  58.088           4.596           31.358           67.660           5.339           36.519
SRAMs           13.033           0.001           4.015            15.161           0.001           4.671
==============  ===============  ==============  ===============  ===============  ==============  ===============

The largest units at full load are listed below, from the same run. The ten
SATD units are given together. The clock network is the largest single share,
and about 37% of the sequential group is spent at the register clock pins.

========================  ================  ================
Unit (mW)                 137.5 MHz         160 MHz
========================  ================  ================
Clock network             13.511            15.731
SATD units, ten           20.247 [4.416]    23.588 [5.144]
``u_interp``              9.869 [2.638]     11.498 [3.073]
``u_win_rd``              3.031 [1.176]     3.531 [1.370]
``u_cand``                3.012 [0.508]     3.510 [0.591]
``u_win_wr``              2.550 [0.488]     2.970 [0.568]
``u_align``               1.572 [0.249]     1.831 [0.290]
``u_cur_wr``              1.391 [0.590]     1.620 [0.688]
``u_prd``                 0.917 [0.123]     1.068 [0.143]
========================  ================  ================

A flop takes about 38 fJ for every clocked cycle even when its data does not
change. This figure comes from a regression of the flops' instance power on
their clock, Q and D toggles over run 26's full-load window, against about
21 fJ for the Liberty clock pin alone. Counted for each register group as
clocked cycles less the cycles in which any bit changed, it bounds what a
perfect clock gate on every group could save in the flops alone at 5.88 mW
at 137.5 MHz.

15.3 Measures
-------------

The measures are taken in the order of their share of release 2.0's power.
Each has its expected gain stated before its run and its measured gain after,
by the power script at 137.5 MHz and full load unless a row says otherwise.
Layout measures are judged at the clock tree stage or on global routes with
the same full-load trace. The measures are listed below.

==========================  =========================  =========================  =========================  ==========
Measure                     Power addressed, run 26    Expected gain              Measured gain              Status
==========================  =========================  =========================  =========================  ==========
Clock tree aimed at 120 ps  clock network 13.511 mW,   0.65 mW on run 26's        53.893 to 52.446 mW        adopted,
at the register clock pins  1,645 buffers under the    placement, 1.55 mW on      (run 28), clock network    run 28
                            gates, 579 of them         run 27's, both at the      13.618 to 11.997 mW
                            ``buf_8`` or ``buf_16``    tree stage
Registers that reload an    5.88 mW bound on the       2.90 mW in the flops of    58.088 to 53.893 mW        adopted,
unchanged value, behind     flops' clock energy of     the gated groups, by the   (run 27), sequential       run 27
clock gates of their own    all register groups        same bound                 29.263 to 26.808 mW
Second round of register    2.97 mW bound on the       0.219 mW in the flops of   52.446 to 52.177 mW        adopted,
gates: skid data, rate      flops' clock energy after  the three groups, by the   (run 29), the three units  run 29
halves, sequence number     run 27                     same bound                 0.267 mW lower
Gate on the current         0.117 mW by the same       0.117 mW at most           about 0.04 mW at full      dropped
writer's stage data         bound                                                 load, idle +0.23 mW, on
                                                                                  the synthesized netlist
Other tree structures       clock network              judged one by one at the   none kept setup at         dropped
                                                       tree stage                 6.25 ns and saved more
                                                                                  than the 120 ps aim
Power-priced placement      clock network and          not stated                 +0.31 and -0.04 mW at      dropped
                            combinational                                         the tree stage
Search copy ``A_DIN``       0.584 mW in the SRAM       none in the standard-cell  not run                    not taken
held                        group                      figure, 192 flops added
Downsizing, port and SRAM   1.41 mW in data cells of   0.4 mW at most             no cell resized on         dropped
paths kept, floor 0.20 ns   drive 2 to 8 (run 27)                                 run 26's tree
Weak cells on long wires    not separated              not stated                 +0.43 mW with a data       dropped
                                                                                  slew limit of 0.8 ns
Operand isolation           inputs of interpolator,    none                       none added                 not taken
                            candidate select and
                            SATD units isolated
                            already
==========================  =========================  =========================  =========================  ==========

The registers measure gives 43 groups of 8 bits or more a clock gate of their
own. These registers took every edge of their unit's gated clock and
reloaded the same value through a hold multiplexer. They are the
accumulators, partition sums, block sums and row pairs of the SATD units, the
current SRAM's write data and row copies in the current writer, and the costs
of the compare tree. Each gate sits behind the gate wrapper with ``scan_en``
on its test enable and is enabled from the flop that had been the
multiplexer's select. The sequential group fell by 2.455 mW and the
combinational group by 1.848 mW, since synthesis no longer builds the hold
multiplexers (54,570 cells against 59,282). Idle power rose from 4.596 to
4.858 mW because the tree under the gates grew, and the tree aim more than
recovered it (4.398 mW in run 28).

Left to itself the tree builder aims at 84 ps at the register clock pins and
drives many leaves with ``buf_8`` and ``buf_16``. At 120 ps most leaves stay
``buf_4``. Aims of 130 and 150 ps and a tree without ``buf_16`` gave a lower
clock network at the tree stage but lost setup at 6.25 ns, as did ``buf_2``
leaves and smaller sink clusters. Gates placed at their group's centroid cost
0.65 mW more, and clock trunks on the upper layers saved 0.08 mW at most
(run 28).

The search copy's ``A_DIN`` toggles while that copy is not written cost
0.584 mW at 137.5 MHz in the SRAM group, which the target does not count.
Holding them needs a data register of 192 flops beside the SRAM write inputs,
which adds standard-cell power and new paths to the hold of every window SRAM
input group (section 5). Downsizing every upsized data cell would save at
most about 0.4 mW (run 27), and a trial on release 2.0's tree, with the 5,464
cells of port and SRAM paths kept and a floor of 0.20 ns, resized no cell.

Run 28 misses the target by 0.146 mW at 137.5 MHz (52.446 mW) and by 0.184 mW
at 160 MHz (61.084 mW), with idle at 8.4% and the 1,120-cycle run at 54.1% of
full load at both grades. After run 27 the bound of section 15.2 over all
register groups is 2.97 mW, spread thinly over many groups.

The second round gates three of the largest groups left in that bound. The
current writer's skid data and the result sequence number load in a cycle that
depends on a port, so their gates take a registered superset of the load
condition and keep the hold multiplexer. The rate register is split into two
halves, each enabled exactly when it loads. The stage data's only registered
superset is on in about half of the cycles and while the block idles, so its
gate cost more at idle than it saved at full load. Bank data, search register
and slot data are left as they are, since their gate enables already equal
their load conditions. Run 29 laid out the second round with the tree aim and
meets the target at both grades (section 15.5).

15.4 Flow timing against the sign-off
-------------------------------------

The flow's report of the routed layout extracts the wires with the via
resistances of the technology LEF, since the router's database holds a tenth
of them from Via1 up. It reads the extracted parasitics at each corner with
the sign-off's scaling, 1.12 times the capacitance at the slow corner and 0.88
times at the fast corner, and reads the constraints again on the routed
wires. The flow's and the sign-off's slack are then compared for the worst
endpoint of each path class and the ten worst endpoints overall, setup at the
slow corner and hold at the fast corner, and a pair more than 20 ps apart is
flagged. The comparison on release 2.0's layout at 6.25 ns is listed below.

==========================  ===========  ===========  ===========
Figure (ns)                 Flow,        Flow,        Sign-off
                            before       now
==========================  ===========  ===========  ===========
Worst setup, slow           +0.481       +0.298       +0.324
Worst hold, fast            +0.050       +0.050       +0.050
==========================  ===========  ===========  ===========

Of the compared pairs, 28 differ by more than 20 ps, and in every one the
flow reads lower than the sign-off. The router's extractor gives 3.2% more
capacitance than the sign-off's, and the same timing session run on the
sign-off's parasitics agrees within -7 and +5 ps. The output port classes
(east outputs by 0.105 ns, west ready outputs by 0.162 ns) differ more,
because a session with two corners picks another reference register for the
output budgets. Since the flow errs low, a floor met in the flow is met at the
sign-off. In run 28 the flow read +0.443 ns and the sign-off +0.508 ns. On
release 2.1's layout (run 29) the flow reads +0.470 ns of setup and the
sign-off +0.521 ns, and both read +0.065 ns of hold. There, 37 pairs differ by
more than 20 ps, again each with the flow lower, the output port classes by up
to 0.149 ns. Timed one corner a session, the same extraction reads one east
output 25 ps higher than the sign-off at 160 MHz, so the flow does not err low
everywhere. Release 2.2 therefore compares the sign-off's extraction
(section 16.7).

The margins report also gives the clock arrival at each clock gate that ends
a port path, early and late, at every corner and both grades, and holds the
earliest to 0.46 ns at the slow corner (section 14.4). On release 2.0's
layout that is the current writer's gate, at 1.008 ns, and on release 2.1's
the same gate at 0.868 ns.

15.5 Result
-----------

The breakdown of release 2.1 by group is listed below, from the power script
on run 29's layout. The register clock-pin power is given in brackets.

==============  ===============  ==============  ===============  ===============  ==============  ===============
Group (mW)      Full,            Idle,           1,120 cycles,    Full,            Idle,           1,120 cycles,
                137.5 MHz        137.5 MHz       137.5 MHz        160 MHz          160 MHz         160 MHz
==============  ===============  ==============  ===============  ===============  ==============  ===============
Clock network   11.974           3.470           7.541            13.937           4.030           8.773
Sequential      26.400 [9.127]   1.022 [0.489]   13.746 [4.617]   30.753 [10.632]  1.187 [0.568]   16.012 [5.378]
Combinational   13.804           0.007           6.986            16.080           0.007           8.138
Standard cells  52.177           4.499           28.272           60.771           5.224           32.922
Of full load    100%             8.6%            54.2%            100%             8.6%            54.2%
SRAMs           13.033           0.001           4.015            15.161           0.001           4.671
==============  ===============  ==============  ===============  ===============  ==============  ===============

Full load is 5.911 mW (10.2%) under release 2.0 at 137.5 MHz and 6.889 mW
(10.2%) under it at 160 MHz, 0.123 and 0.129 mW inside the targets. At
137.5 MHz the clock network fell by 1.537 mW, the sequential group by
2.863 mW (1.747 mW of it at the register clock pins) and the combinational
group by 1.510 mW. Idle power fell as well, from 4.596 to 4.499 mW, so both
ratios stay under the estimate of section 15.1 (8.8% and 54.8%). The
breakdown by unit is given in the records of runs 29 and 30.

The sign-off's power of the whole workload run is listed below against its
goals, from the record run on run 29's layout.

===========================  ===========  ===========
Figure (mW)                  137.5 MHz    160 MHz
===========================  ===========  ===========
Sign-off power, run 26       65.194       75.921
Sign-off power, run 29       59.900       69.753
Most allowed                 65.194       75.922
SRAMs, run 29                12.376       14.410
===========================  ===========  ===========

The SRAMs do not change, so their share of the sign-off's figure rises from
19.0% to 20.7%, and the sign-off's figure falls by 8.1%. At these powers the
static IR drop is 0.098% on ``VDD`` and 0.066% on ``VSS`` at 137.5 MHz, and
0.114% and 0.076% at 160 MHz, against 2% per rail. The drop on ``VDD`` rose
from 0.070% at 137.5 MHz although the power fell, and its worst node lies at
the clock buffer ``clkbuf_0__000548_``.

16 Spare cells and ECO readiness
================================

Release 2.2 adds groups of spare cells to the routed layout of release 2.1,
so that a later change can be made in the metal layers alone. Such a change
keeps every base layer, from the wells up to the contacts, so every cell stays
where it is, fill included, and only the wires and vias of Metal1 to Metal5
change. It can use only the gates that are already in the layout. The flow's
routed timing is brought into agreement with the sign-off's, so that such a
change can be judged in the flow, and the testbench runs the 160 MHz grade at
exactly 6.25 ns. The RTL, the constraints, the outline, the pins, the chains
and the function of release 2.1 stay as they are.

16.1 Group
----------

Each group holds the cells listed below, 23 cells with 95.04 µm of row and
359.25 µm² of area. The mix follows the cells that a change like ECO 1 needed:
eight new registers, an 8-bit incrementer of about seven XOR gates and 16 data
selects.

====================  =====  =================================================
Cell                  Count  Use in a later change
====================  =====  =================================================
``sg13g2_sdfrbp_1``   2      a new register, the design's scan flop with reset
``sg13g2_slgcp_1``    1      a clock gate for new registers
``sg13g2_buf_4``      1      a new clock leaf, or drive for a longer reach
``sg13g2_inv_2``      2      polarity
``sg13g2_nand2_1``    2      any small function
``sg13g2_nor2_1``     2      any small function
``sg13g2_a21oi_1``    1      and-or terms
``sg13g2_o21ai_1``    1      or-and terms
``sg13g2_mux2_1``     2      data selects
``sg13g2_xor2_1``     2      count and compare bits
``sg13g2_antennanp``  1      an antenna diode for a new long wire
``sg13g2_tielo``      5      the group's own low ties
``sg13g2_tiehi``      1      the group's own high tie
====================  =====  =================================================

Every spare input is tied to a tie cell of its own group. Data, select, scan
and gate inputs, the clock pins and the antenna diode's pin are tied low, and
the flops' active-low resets are tied high. A group has 39 low inputs and 2
high ones, so five tie-low cells carry at most 8 loads each, the Liberty's
fanout limit. Outputs are left open. No clock or data pin of a spare toggles,
so the spares draw leakage alone, and none is on a clock tree or in a scan
chain. A spare clock gate clocked from the tree would cost about 2 µW at
137.5 MHz, more than the power margin of section 15.5 allows for all of them.
Instances are named ``spare_gNNN_CELL_K`` after the group, the cell without
its library prefix, and the cell's count within the group, and tie nets
``spare_gNNN_loK`` and ``spare_gNNN_hi0``, so that the checks and a later
change find them by name.

16.2 Placement
--------------

The groups stand on points over the standard-cell rows, less the macros with
their halos and the keep-out. The points and their pitch are listed below.

====================================  ==========  ==================================================
Points                                Pitch (µm)  Where
====================================  ==========  ==================================================
Lattice over the core                 180         every other line shifted by 90 µm
Control logic                         120         lattice cells with 8 or more registers of
                                                  ``u_seq``, ``u_rate``, ``u_cmp``, ``u_pred``,
                                                  ``u_mode`` and ``u_res``, in place of the 180 µm
                                                  points there
Window channels                       180         along the middle of the channel of each window
                                                  bank, between its two macros
Configuration ring                    one group   at the median of the ``ring_clk`` registers
Reach                                 as needed   at the register farthest from a whole group,
                                                  until each lies within the reach
====================================  ==========  ==================================================

A point with no row under it is left out. Every register, clock gate and
flop of the design must lie within 200 µm, Manhattan, of every cell of one
group, measured between cell centres. The stage aims at 190 µm to leave room
for the two ends of a new wire. Late functional fixes fall mostly in the
control logic, so its points lie closer. The rows in the channel between the
two macros of a window bank lie up to 400 µm from the rows outside the
macro column and hold the SRAM read and write registers, so groups stand
along each channel too.

The group count follows from the reach and the mix, not from the
utilization of the outline. The shifted lattice leaves no point of the core
farther than about 135 µm from a lattice point, against 180 µm at the
corners of a square one, and the groups spread over several rows where the
rows are full. The counts of run 32, the layout of release 2.2, are listed
below.

=====================  ======  =======  ===========
Points                 Groups  Cells    Area (µm²)
=====================  ======  =======  ===========
Lattice over the core  66      1,518    23,711
Control logic          33      759      11,855
Window channels        10      230      3,593
Configuration ring     1       23       359
Reach                  14      322      5,030
Total                  124     2,852    44,547
=====================  ======  =======  ===========

Two points of the window channels, at (608, 436) µm in bank 0 and (788, 793)
µm in bank 1, find no free sites in their channel, whose rows the capture
registers fill there, and groups added for reach cover their registers. The
spares raise the cell area from 1,217,194 to 1,261,741 µm², by 3.7%, and the
utilization of the core from 55.20% to 56.51%. The farthest register of run
32 lies 186.5 µm from a whole group, and no two cells of a group lie more than
176.0 µm apart.

16.3 Spare stage
----------------

The groups are inserted into the routed layout of release 2.1, after
detailed routing and fill. A tree built again over the same placement has
moved full-load power by 0.23 mW and SRAM-input hold at the fast corner by
30 ps in earlier runs, more than release 2.1's margins of 0.12 mW and 30 ps,
so the spares are not placed ahead of the clock tree. The stage finds the
rows, macros, keep-out, window channels and control regions in the
database, and treats as free only the sites of fill cells that no Metal1 wire
or Via1 crosses. Each group's cells are placed widest first on the free
sites nearest the group's point, each within 30 µm of the point, Manhattan,
at first. Where none fit, the point moves by up to 90 µm, along its channel
alone for a channel group, and then the cells may lie 45, 60 and at most
90 µm from it, so that no two cells of a group lie more than 180 µm apart.
The fill under each cell is removed, the cell is placed and fixed, and its
group's tie nets are made and routed. The fill is then placed again in the
gaps that remain.

The router routes the tie nets and moves some functional wires to make way.
In run 32 it moved wires of 233 functional nets, which the stage lists (in
run 31, 273 nets, by 110 µm of wire and 199 vias in all and at most 7.1 µm on
one net). A do-not-touch mark on the functional nets did not stop it. No
functional cell moved, and the routed layout before the stage is that of run
29 byte for byte. The timing and power figures of the spare layout are taken
again at both grades (run 32).

16.4 Use in a later change
--------------------------

A later change connects a spare input by cutting its tie wire and routing the
new net in metal, and leaves unused spares tied. A new register takes a
spare ``sg13g2_sdfrbp_1``, stays out of the scan chains unless the change
stitches it in metal, and is clocked from a spare ``sg13g2_buf_4`` on the
nearest leaf net of the right gated clock. Cells that a change leaves without
a load are tied again, not removed, and fill is never touched. The ECO stage
learns this mode with the first metal-only change, ECO 2 (section 17), which
takes the spare ``buf_4`` only where the nearest leaf with room lies more
than 40 µm from the new register.

16.5 Checks
-----------

The spare check finds every spare by name. It fails unless each input is tied
to its own group's tie cell, no tie cell drives more than 8 loads, no spare
output has a load, no spare is on a clock net or in a chain, no functional
net touches a spare, every group is whole with no two cells more than 180 µm
apart, and every register lies within 200 µm of a whole group. It reports the count by type, the largest reach with
its register, and the count by type within 200 µm of each unit. The gating
check and the floorplan and scan check find the spares by name, show their
ties, and leave out only those, so that the share of ungated registers is
taken over the functional registers. A spare with a wrong tie fails all
three.

16.6 Testbench at 6.25 ns
-------------------------

The testbench's core release planned the rise of ``rst_n`` for a ``ring_clk``
edge 0.05 to 0.35 ``clk`` periods after its target, and waited for a ``clk``
edge that gave one. With ``clk`` at 6.25 ns both clocks come from one grid, as
they can in the chip from one PLL, and no such edge comes. The testbench now
counts the clocks as commensurate unless the first 64 rising ``ring_clk``
edges fall in every eighth of the ``clk`` period. Each commensurate run draws
a phase from its test, seed and ``test_mode``, reaches it by stretching one
low phase of ``ring_clk`` before the ring leaves reset, and prints it. Where
the search still finds no edge, the release moves within its ``clk`` cycle so
that the update is sampled inside the window. The 137.5 MHz runs keep their
stimulus, with one added note line, since 7.27 ns and 50 ns drift through
every phase. The model and the cases do not change.

16.7 Flow timing against the sign-off
-------------------------------------

The routed timing that the flow compares with the sign-off is extracted from
the routed DEF by the sign-off's extractor, with the kit's via resistances and
1.12 times the capacitance at the slow corner and 0.88 times at the fast one,
and each corner is timed in a session of its own. The port budgets then count
from the mean clock arrival of that corner alone, as in the sign-off, where a
session with both corners loaded took another reference register. The flow
is compared with the sign-off on the worst endpoint of each path class and the
ten worst endpoints, setup at the slow corner and hold at the fast one, at
both grades, and fails where it reads more than 20 ps more slack than the
sign-off. A flow more pessimistic than the sign-off is reported.

The layout tool's own extractor, given the same via resistances and scaling,
reads more capacitance on short nets and less on long ones. On run 29's
layout it put the mean clock arrival 11 ps late and an east output 25 ps
optimistic at 160 MHz, so it serves only the route stage's own report. With
the sign-off's extraction every compared pair of run 29 agrees within 1 ps at
both grades (63 pairs each), against 37 pairs more than 20 ps apart in release
2.1 (section 15.4). The reference registers of ``clk`` differ by name where
several registers lie on the mean, within 0.6 ps of each other. The ECO stage
times its result the same way.

17 Metal-only ECO 2 and ECO 3
=============================

Release 2.4 is release 2.2 with two changes of function made in the metal
layers alone, as a change after tape-out is made: ECO 2, the restart of the
result sequence number, and ECO 3, the reset lambda of QP 7 (section 17.7).
Every cell stays where it is, fill included, and only the wires and vias of
Metal1 to Metal5 change. ECO 2 is the first use of the spare groups of section
16, and it brings the metal-only mode of the ECO stage that section 16.4
describes. Release 2.3 was release 2.2 with ECO 2 alone. Release 2.2 is
frozen. Its RTL, constraints and flow scripts stay as they are, and ``make``
still rebuilds its spare stage's database, DEF and final netlist byte for
byte.

17.1 Change
-----------

Bit 6 of descriptor beat 0, reserved up to release 2.2, becomes ``restart``.
The result of a macroblock whose descriptor has it set carries sequence number
0, and the results after it count on from 1 and wrap from 255 to 0 (Interface
Specification, sections 3.3 and 3.4). A core reset still starts the count at 0,
a ring reset leaves it alone, and bit 7 and bits 15:12 stay reserved. The mode
decision block downstream numbers its results per slice, and without the bit
it has to reset the core to align the count.

The bit follows its macroblock along the path of ``clamped``. Each stage gains
one register on the gated clock of the register beside it, as listed below.

============================  ========================  ======================  ===================  ==========
Stage                         New register              Beside                  Clock                Reset
============================  ========================  ======================  ===================  ==========
Descriptor next buffer        ``u_desc.next_restart``   ``u_desc.next_avail``   ``beat_clk[0]``      none
Descriptor current buffer     ``u_desc.restart``        ``u_desc.clamped``      ``current_clk``      none
Mode decision                 ``u_mode.md_restart``     ``u_mode.md_clamped``   ``decision_clk``     ``rst_n``
Result buffer, entry 0        ``u_res.entry0[155]``     ``u_res.entry0``        ``entry_clk0``       none
Result buffer, entry 1        ``u_res.entry1[155]``     ``u_res.entry1``        ``entry_clk1``       none
============================  ========================  ======================  ===================  ==========

The result sends ``restart ? 0 : sequence_number`` in bits [47:40] of beat 2
and loads that value plus one when the result leaves, so the next count is
``restart ? 1 : sequence_number + 1`` and the incrementer of ECO 1 is kept.
In the placement of release 2.2 (run 32) the descriptor registers lie at x
from 193 to 805 µm and y below 258 µm, mode decision at x from 1,079 to
1,356 µm and the result entries at x from 1,107 to 1,404 µm, both in the
south half. The hop from the descriptor's current buffer to mode decision is
therefore longer than a spare's reach, and the hop from mode decision to the
entries can be, depending on the spares that the registers take. Every new
net is judged for repeaters from the positions of its own driver and loads
(section 17.4).

17.2 Patches
------------

The change is kept as patches in ``eco/eco2/``, which ``make eco2-src``
applies in the order of their names to a copy of the sources in
``build/fme_eco2/src/``. Every later step of the ECO reads that copy, and
release 2.2's sources are not touched. The patches are listed below.

====================  ==========================================  ==============================================
Patch                 Files                                       Change
====================  ==========================================  ==============================================
``01_rtl.patch``      ``rtl/fme.v``, ``rtl/fme_descriptor.v``,    the five registers of section 17.1 and the
                      ``rtl/fme_mode_decision.v``,                number sent and loaded by the result
                      ``rtl/fme_result.v``
``02_model.patch``    ``model/fme_model.py``,                     the restart in the reference model, cases with
                      ``model/gen_cases.py``,                     restart traffic, result holds and descriptors
                      ``tests/test_model.py``                     at a ring reset's release, and the model's
                                                                  checks of the numbering
``03_cases.patch``    ``tests/cases/``                            every case regenerated, with restarts in the
                                                                  ``workload``, ``stalls``, ``core_reset``,
                                                                  ``ring_reset`` and ``edges`` runs
``04_bench.patch``    ``tb/fme_tb.sv``, ``tb/runs.txt``,          numbering of every expected result by the
                      ``tb/README.rst``                           rules, ``+restarts``, result holds, descriptors
                                                                  at a ring reset's release and
                                                                  ``sequence_wrap`` over 514 macroblocks
====================  ==========================================  ==============================================

The bench numbers every expected result itself by the rules of the Interface
Specification and refuses a case whose numbers break them. The runs that
cover each restart case are listed below.

===========================================================  ===============================================
Case                                                         Run and macroblocks
===========================================================  ===============================================
restart on the first result after a core reset               ``core_reset``, 0 and 4
restart in traffic on a later macroblock                     ``workload``, 6
restarts on consecutive macroblocks                          ``stalls``, 2 and 3
restart where the count would be 255, and after the wrap     ``sequence_wrap``, 255 and 512
restart in a full result buffer with ``res_ready`` low       ``stalls``, held before 2 and 4
core reset with a restart descriptor accepted, its result    ``core_reset``, 8 (reset in its search) and 9
not out                                                      (accepted before that reset)
ring reset in restart traffic                                ``ring_reset``, resets before 1, 2 and 4 with
                                                             restarts in 1, 2 and 5
restart descriptor in the first cycle after a reset          ``core_reset``, 4 and 8, and ``ring_reset``, 2
                                                             (4 without the restart)
bits 7 and 15:12 set with bit 6 clear                        ``edges``, numbering unchanged
===========================================================  ===============================================

Two faults of the patched RTL must each fail the bench:
``tests/faults/restart_ignored.patch``, where the result ignores the restart,
and ``tests/faults/restart_next_result.patch``, where the restart acts on the
result after its own.

17.3 Metal-only stage
---------------------

``make eco2`` runs the metal-only mode of the ECO stage. It never adds,
removes, moves or resizes a cell, and it finds everything that it edits by
query. The steps are the following.

1. The stage starts from release 2.2's final database, which the spare stage
   writes (``build/fme/7_spare.odb``), with its final netlist and scan chains.
   The routed database ahead of the spare stage has no spares and is never
   used. The stage records every cell with its type, place and orientation,
   fill included, and the wires of every net.
2. ``flow/eco_metal_patch.py`` compares the synthesized copy with the final
   netlist register by register, by random words from every register output
   and input port, as ECO 1 did. Instances named ``spare_`` are free cells,
   not registers of the design, and are left out of the comparison. Before it
   rebuilds a changed register input from its new fan-in cone, the patch looks
   for a layout net whose inverse, or whose AND, OR or XOR with a new signal,
   either polarity, gives the input its new function, so that nets of equal
   function that the layout already has are reused. A register input fed
   straight from another register is such a load too.
3. Synthesis maps the new logic with every cell type outside the spare mix
   left out (``inv_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
   ``mux2_1``, ``xor2_1``, ``buf_4`` and the ties), and
   ``flow/eco_metal_plan.py`` turns the mapped cells, the new registers and
   the moved loads into the stage's lists with the repeater table of section
   17.4.
4. Each new register takes the nearest free spare flop to the registers on
   the leaves of its own gated clock. Each mapped gate takes the nearest free
   spare of its type to the centre of the pins that it connects, within
   200 µm, and the types with the fewest free spares choose first. A pin that
   takes an existing signal joins the nearest copy of it with room under the
   library's fanout limit of 8. No buffer can be added, so a cell or a signal
   without a free spare or a copy with room stops the stage.
5. Each new register's clock pin joins the nearest leaf net of its own gated
   clock that has room. Where that leaf lies more than 40 µm away, the nearest
   free spare ``buf_4`` drives the register alone, fed from the parent of the
   leaf where that has room. The reset pin stays on its group's high tie where
   the RTL has no reset, and joins the nearest copy of the core reset net
   otherwise (``u_mode.md_restart``).
6. Every new net is repeated with spare ``buf_4`` cells by the table of
   section 17.4, on points spaced evenly from the driver to the centre of the
   loads, each taking the nearest free ``buf_4``.
7. Each new register is stitched in metal into the nearest ``clk`` chain
   (chains 0 to 9), ahead of the flop of that chain nearest to it, and never
   into the ``ring_clk`` chain 10, whose registers lie beside the
   descriptor's. Its scan enable comes from the nearest net of the
   ``scan_en`` tree with room. That chain grows by one, and the chain file is
   written again.
8. A gate that the change leaves without loads stays in place with its
   output open, and each of its inputs moves to the nearest low tie net of a
   group with fewer than 8 loads, so that it does not toggle. Every used spare
   input leaves its tie, and a tie cell left without loads stays.
9. The stage checks that every cell stands as in the start. Only the nets
   whose pins changed, tie nets included, lose their wires. They are routed
   again incrementally, global and then detailed, in Metal1 to Metal5, and
   fill is not touched. The router may move other wires aside, and those nets
   are listed as moved. Antennas are then checked on the changed nets. A net
   in violation takes the free antenna diode of the group nearest to its pins
   and is routed again, for up to three rounds, and a violation left after
   that stops the stage.
10. The stage writes ``7_eco.odb``, ``7_eco.def`` and ``7_eco.v``, with
    copies as ``final.def`` and ``final.v``, the new ``scan_chains.json``
    and its reports. ``7_eco_spares.tsv`` lists every spare used with its
    type, group, function, distance and connections, ``7_eco_tied.tsv`` the
    inputs tied in step 8, ``7_eco_nets.tsv`` every new, changed and moved
    net with the wire added, and ``7_eco_summary.txt`` the counts and the
    spares left by type.

The stage's timing is taken as the sign-off takes it (section 16.7), and
``make route-agreement`` runs on its database at both grades.

17.4 Repeaters
--------------

A new net needs repeaters where its wire is longer than its driver serves
within the slow corner's slew limit. ``flow/eco_metal_plan.py`` takes the
wire's resistance and capacitance from the platform's RC settings, with the
capacitance scaled by 1.12 as at the slow corner (section 14.5), and the
delay and slew tables of each driver type and of ``sg13g2_buf_4`` from the
slow corner's Liberty. For wires of 0 to 1,600 µm in steps of 50 µm and 0 to 5
repeaters, it adds the cells' table delays and an Elmore delay of each wire
segment, with a driver input slew of 150 ps and a far-end load of 4 fF, and
takes the count with the least delay whose slew at the end stays within
500 ps. The table that it derives from the kit's files
(``build/fme_eco2/eco_plan.tcl``) gives the lengths below, from which each
count applies, for the spare flop, ``buf_4`` and the gate types of the mapped
logic.

=====================  ============  =============  ============
Driver                 1 repeater    2 repeaters    3 repeaters
=====================  ============  =============  ============
``sg13g2_sdfrbp_1``    350 µm        1,100 µm       none
``sg13g2_nand2_1``     250 µm        600 µm         1,100 µm
``sg13g2_nor2_1``      200 µm        450 µm         750 µm
``sg13g2_inv_2``       600 µm        1,500 µm       none
``sg13g2_buf_4``       750 µm        1,500 µm       none
=====================  ============  =============  ============

A NOR2 takes a fourth repeater from 1,250 µm. The stage measures a net's
length as the largest Manhattan distance from its driver to a load. A spare flop that drives a wire of 350 µm or more, as
``u_desc.restart`` does to mode decision, is therefore repeated once.

17.5 Checks
-----------

The project's checks read the ECO netlist and the stage's reports, and each
is seen to fail on a fault, as listed below.

=================================  ==================================================  ======================================
Check                              Holds                                               Fault that must fail it
=================================  ==================================================  ======================================
Spare check                        every spare in the report connected as listed,      a used spare flop left out of the
(``make eco2-check-spares``)       every other spare tied as in release 2.2, tie       report, a free spare's tie cut, a
                                   loads at most 8, the same instances and cell        listed connection that the netlist
                                   types as release 2.2's final netlist                does not have
Gating check                       the new registers counted as functional, at most    the report without a used flop
(``make eco2-check-gating``)       3% of the functional registers ungated
Floorplan and scan check           every chain on one clock, the chain file's order    a new register stitched into the
(``make eco2-check-floorplan``)    in the netlist                                      ``ring_clk`` chain
Scan flush                         a pattern shifted through every chain at its new    none in ``make signoff``
(``make eco2-scan-flush``)         length
=================================  ==================================================  ======================================

The sign-off configurations ``fme_eco2`` (137.5 MHz) and ``fme_160_eco2``
(160 MHz) take the patched copy's design and bench, the synthesized copy, and
limits equal to those of ``fme`` and ``fme_160``. Their frozen check starts
from release 2.2's final DEF, keeps the base layers, the pins, the pin order
and the outline, and lets Metal1 to Metal5 and their vias change. Their goals
allow no cell to be added, removed or moved, and hold the sign-off power
goals of ``fme`` and ``fme_160``. The sign-off's equivalence check proves the
ECO's netlist against the patched RTL, and its bench, gate simulations,
coverage and mutants run on the patched copy at both grades.

A new register's clock arrives through a longer leaf wire or a spare
``buf_4``, so its hold at the data and scan inputs is timed at the fast
corner in both modes, and the leaves that gain a load move their other sinks
by a few picoseconds. The margins report of the ECO therefore lists the new
registers' setup and hold and holds every SRAM input group to +0.255 ns at
the slow corner and +0.105 ns at the fast corner (section 15.3). Full load
must stay within 52.3 and 60.9 mW, and the share of the new registers, the
repeaters and the moved wires in it is reported at both grades. The LEF of
release 2.4 must keep release 2.2's size, pins, pin shapes and pin order, and
its GDS may differ from release 2.2's in Metal1 to Metal5 and Via1 to Via4
alone. Both comparisons list what differs.

17.6 Figures
------------

The stage made ECO 2 and ECO 3 in run 37 on release 2.2's final database.
Its figures are given in Tarporley-FME ECO stage, section 3.4, and the
spares left by type in Tarporley-FME Integration Notes, section 1.6. The
figures of release 2.4 at both grades are listed below. Timing and the frozen
check are those of the record runs of ``fme_eco2`` and ``fme_160_eco2``
(run 38), and the new registers, the SRAM input groups and the power come
from the project's margins and power steps with the parasitics of those runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 137.5 MHz
     - 160 MHz
   * - Setup, func and shift
     - +1.540 ns (func), +2.918 ns (shift, recovery)
     - +0.520 ns (func), +1.898 ns (shift, recovery)
   * - Hold, every corner
     - +0.242 ns slow, +0.140 ns typical, +0.065 ns fast
     - the same
   * - Hold at the new registers' data and scan inputs, fast corner, both
       modes
     - +0.083 ns at D (``u_desc.restart``), +0.119 ns at SCD
       (``u_mode.md_restart``)
     - the same
   * - SRAM input groups, slow and fast
     - +0.441 ns slow (``A_DIN`` of ``u_win_c0_b2``), +0.135 ns fast
       (``A_ADDR`` of ``u_win_c0_b1``)
     - the same
   * - New registers, repeaters and moved wires in full load
     - 0.199, 0.031 (the clock buffer included) and 0.004 µW
     - 0.230, 0.035 and 0.005 µW
   * - Frozen check
     - 0 cells added, removed, resized or moved, 118 nets rerouted, base
       layers, pins, pin order, outline and top metals unchanged
     - the same

The three power figures of release 2.4 and the sign-off's power at both
grades are given in Tarporley-FME Integration Notes, section 6.

17.7 ECO 3
----------

A core reset sets the lambda table to round(sqrt(0.85 x 2^((QP - 12) / 3)))
(Interface Specification, section 5.2), which gives 1 for QP 7. Releases 1.0
to 2.3 hold 0 there, so every cost at QP 7 on the reset table loses its rate
term. Every other entry equals the formula. ECO 3 mends the entry in
``rtl/fme_config_ring.v`` by the patches in ``eco/eco3/``, which the copy
takes after ECO 2's. The core's copy is held as its difference from the reset
pattern, so that every copy register resets to 0, and the mend inverts bit 60
of the copy, lambda bit 0 of QP 7, on both sides of its register: its data
input takes the inverse of ``u_ring.ring[60]``, and the lambda selection the
inverse of its output. That needs two spare inverters and no register.

The ``core_reset`` run ends with a core reset and one macroblock at each QP
from 0 to 51, 52 and 63 on the reset table, the model's self-test holds the
RTL's and the bench's reset tables to the model's, and the fault
``tests/faults/reset_lambda_qp7.patch``, which puts the old entry back, must
fail the bench. The metal-only stage takes every spare of its start as free,
so ECO 3 is made together with ECO 2 in one run on release 2.2's final
database, and release 2.4's metal differs from release 2.3's also in nets of
ECO 2 (Tarporley-FME ECO stage, section 4.3).
