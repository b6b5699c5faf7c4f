=====================================
Tarporley-FME Interface Specification
=====================================

1 Design at the ports
=====================

For each 16 x 16 luma macroblock the ``fme`` block takes a reference window,
the current macroblock and a vector descriptor on three input streams. It
refines the integer vectors of the descriptor to quarter-pel accuracy for the
16x16, 16x8, 8x16 and 8x8 modes, and returns a result and the prediction of the
winning mode on two output streams. All five streams are valid/ready streams on
``clk``. A configuration ring on its own clock, ``ring_clk``, loads the mode
mask and the lambda table. The architecture, schedule and floorplan of the
block are given in the Tarporley-FME Specification (called the Specification
below). This document describes release 2.4 of the block, whose descriptor
carries a restart of the result sequence number (sections 3.3 and 3.4) and
whose reset lambda table holds the values of section 5.2.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. Widths are in bits. The clock column names the
clock to which a port is timed in the functional mode.

=================  =====  ===  =====  ==============  ==============================================
Port               Width  Dir  Edge   Clock           Function
=================  =====  ===  =====  ==============  ==============================================
``clk``            1      in   south                  core clock, 137.5 or 160 MHz (speed grade)
``rst_n``          1      in   south  asynchronous    core reset, active low
``win_valid``      1      in   west   ``clk``         window beat offered
``win_ready``      1      out  west   ``clk``         window beat accepted
``win_data``       128    in   west   ``clk``         16 window pixels
``cur_valid``      1      in   west   ``clk``         current beat offered
``cur_ready``      1      out  west   ``clk``         current beat accepted
``cur_data``       32     in   west   ``clk``         4 current pixels
``desc_valid``     1      in   west   ``clk``         descriptor beat offered
``desc_ready``     1      out  west   ``clk``         descriptor beat accepted
``desc_data``      64     in   west   ``clk``         descriptor beat
``res_valid``      1      out  east   ``clk``         result beat offered
``res_ready``      1      in   east   ``clk``         result beat accepted
``res_data``       64     out  east   ``clk``         result beat
``prd_valid``      1      out  east   ``clk``         prediction beat offered
``prd_ready``      1      in   east   ``clk``         prediction beat accepted
``prd_data``       32     out  east   ``clk``         4 prediction pixels
``ring_clk``       1      in   north                  ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``     1      in   north  asynchronous    ring reset, active low
``ring_din``       1      in   north  ``ring_clk``    serial data in
``ring_shift``     1      in   north  ``ring_clk``    shift enable
``ring_update``    1      in   north  ``ring_clk``    copy request
``ring_dout``      1      out  north  ``ring_clk``    serial data out, ring bit 0
``scan_en``        1      in   south  static          scan shift enable and test enable of the
                                                      clock gates, low in the functional mode
``test_mode``      1      in   south  static          bypasses both reset synchronizers and
                                                      enables the scan outputs, low in the
                                                      functional mode
``scan_in``        11     in   south  ``clk``,        scan chain inputs, chains 0 to 9 on ``clk``
                                      ``ring_clk``    and chain 10 on ``ring_clk``
``scan_out``       11     out  south  ``clk``,        scan chain outputs, held low while
                                      ``ring_clk``    ``test_mode`` is low
=================  =====  ===  =====  ==============  ==============================================

The west edge carries 230 pins, the east edge 100, the north edge 6 and the
south edge 26.

2.2 Streams
-----------

A beat is transferred at a rising edge of ``clk`` at which valid and ready are
both high. The block drives its valid and ready outputs from registers, and its
ready does not depend on valid in the same cycle. An output beat keeps its
valid and data unchanged from the cycle in which valid rises until it is
transferred. The block samples an input only at a transfer, so a source may
change or withdraw a beat that has not been transferred.

Every stream carries a fixed number of beats for each macroblock, as listed
below. No stream has a framing signal. Each counts its beats from the first
transfer after a core reset, and the macroblocks are in the same order on all
five streams.

==============  =====  ====================
Stream          Width  Beats per macroblock
==============  =====  ====================
Window          128    336
Current         32     64
Descriptor      64     4
Result          64     3
Prediction      32     64
==============  =====  ====================

3 Stream formats
================

Pixels are 8-bit unsigned luma samples. Within a beat, pixel i is held in bits
[8i + 7 : 8i], and pixel 0 is the leftmost. Vectors are two's complement.

3.1 Window stream
-----------------

The window is 96 columns by 56 rows of the reference picture around the
macroblock, which lies at window columns 40 to 55 and rows 20 to 35. Beat k
carries row k div 6 and columns 16 j to 16 j + 15, with j = k mod 6, so the
rows arrive top to bottom and each row left to right. Where the window extends
beyond the reference picture, the stream carries the sample at the nearest
position inside the picture, as ITU-T H.264, clause 8.4.2.2.1 defines for
such positions. The block performs no edge handling of its own.

3.2 Current stream
------------------

Beat b carries macroblock row b div 4 and columns 4 (b mod 4) to
4 (b mod 4) + 3.

3.3 Descriptor stream
---------------------

The descriptor carries the QP, the neighbour vectors and their availability,
and the nine integer vectors of the partitions. Its beats are laid out as
below. Reserved bits are ignored.

====  =======  =================================================
Beat  Bits     Field
====  =======  =================================================
0     5:0      QP, taken as 51 when above 51
0     6        ``restart``, the result of this macroblock carries
                sequence number 0 (section 3.4)
0     7        reserved
0     8        ``availA``, left neighbours A0 and A1 available
0     9        ``availB``, above neighbours B0 and B1 available
0     10       ``availC``, above-right neighbour C available
0     11       ``availD``, above-left neighbour D available
0     15:12    reserved
0     39:16    B0, neighbour vector
0     63:40    B1, neighbour vector
1     23:0     C, neighbour vector
1     47:24    D, neighbour vector
1     63:48    P16, integer vector
2     15:0     H0, integer vector
2     31:16    H1, integer vector
2     47:32    V0, integer vector
2     63:48    V1, integer vector
3     15:0     Q0, integer vector
3     31:16    Q1, integer vector
3     47:32    Q2, integer vector
3     63:48    Q3, integer vector
====  =======  =================================================

A neighbour vector has 24 bits, with x in bits [11:0] and y in bits [23:12],
in quarter-pel units. An integer vector has 16 bits, with x in bits [7:0] and
y in bits [15:8], in whole pixels. The meaning of the neighbours is given in
section 4.3.

``restart`` acts on the sequence number alone. The left neighbours, the
configuration and every other field of the result are computed as for a
descriptor with the bit clear. Bit 7 and bits 15:12 stay reserved and change
nothing, with or without ``restart``. Release 2.3 is the first release that
reads bit 6. Releases 2.2 and earlier ignore it, so a source that sets it gets
the numbering of section 3.4 without restarts from them.

3.4 Result stream
-----------------

The result gives the winning mode, the cost of every mode and the refined
vector of each 8x8 quadrant of the macroblock. Its beats are laid out as below.

====  =======  =========================================================
Beat  Bits     Field
====  =======  =========================================================
0     1:0      winning mode
0     2        ``clamped``, an integer vector component was clamped
0     3        zero
0     7:4      mode mask applied to this macroblock
0     24:8     cost of the 16x16 mode
0     41:25    cost of the 16x8 mode
0     58:42    cost of the 8x16 mode
0     63:59    zero
1     16:0     cost of the 8x8 mode
1     19:17    zero
1     39:20    vector of quadrant 0
1     59:40    vector of quadrant 1
1     63:60    zero
2     19:0     vector of quadrant 2
2     39:20    vector of quadrant 3
2     47:40    sequence number
2     63:48    zero
====  =======  =========================================================

A result vector has 20 bits, with x in bits [9:0] and y in bits [19:10], in
quarter-pel units relative to the macroblock. Quadrants are numbered in raster
order (0 top left, 1 top right, 2 bottom left, 3 bottom right), and each
carries the refined vector of the winning mode's partition that covers it, as
listed below.

=============  ==========  ==========  ==========  ==========
Winning mode   Quadrant 0  Quadrant 1  Quadrant 2  Quadrant 3
=============  ==========  ==========  ==========  ==========
0, 16x16       P16         P16         P16         P16
1, 16x8        H0          H0          H1          H1
2, 8x16        V0          V1          V0          V1
3, 8x8         Q0          Q1          Q2          Q3
=============  ==========  ==========  ==========  ==========

The sequence number counts the results from the last core reset or the last
restart, whichever is later. The first result after a core reset carries 0,
and so does the result of a macroblock whose descriptor has ``restart`` set.
Every other result carries the number of the result before it plus one,
modulo 256, so the count wraps from 255 to 0. Without restarts, result n after
the release of ``rst_n``, counted from 0, carries n mod 256. A restart on the
result whose number would be 255, on the result after a wrap and on
consecutive results gives 0 each time. Examples are listed below.

================================  ==================================
Restart bits of results 0 to 5    Sequence numbers of results 0 to 5
================================  ==================================
0, 0, 0, 0, 0, 0                  0, 1, 2, 3, 4, 5
0, 0, 1, 0, 0, 0                  0, 1, 0, 1, 2, 3
0, 0, 1, 1, 0, 0                  0, 1, 0, 0, 1, 2
1, 0, 0, 0, 0, 0                  0, 1, 2, 3, 4, 5
================================  ==================================

The count is held in ``u_res.sequence_number`` (8 bits, cleared
asynchronously by the core reset). The ``restart`` bit travels with its
macroblock through the descriptor buffers, mode decision and the result
buffer, as ``clamped`` does. As the last beat of a result leaves the result
buffer for the output stage, the count loads 1 if that result's ``restart`` is
set and its own number plus one otherwise, so the numbers follow the order in
which results leave the block, and a result held in a full result buffer keeps
its restart until it leaves. A ring reset leaves the count unchanged. Release
1.0 of the block sends zero in bits [47:40] of beat 2. Releases 1.1 (ECO 1) to
2.2 carry the number there and ignore ``restart``, and release 2.3 (ECO 2)
adds the restart.

3.5 Prediction stream
---------------------

The prediction holds the 256 predicted pixels of the winning mode in the order
of motion compensation. The winner's partitions come in raster order. Within a
partition the strips of 4 columns come left to right, and within a strip the
rows come top to bottom. A beat is 4 pixels of one row of one strip, so every 4
consecutive beats form one 4x4 block. Beat numbers are listed below, for strip
s and row y of a partition.

=============  ===================================================================
Winning mode   Beats
=============  ===================================================================
16x16          P16, beat 16 s + y
16x8           H0 in beats 0 to 31 and H1 in beats 32 to 63, each 8 s + y
8x16           V0 in beats 0 to 31 and V1 in beats 32 to 63, each 16 s + y
8x8            Q0, Q1, Q2 and Q3 in beats 0, 16, 32 and 48 onwards, each 8 s + y
=============  ===================================================================

Pixel i of a beat is partition column 4 s + i of row y. The pixel values are
defined in section 4.8.

4 Processing
============

4.1 Partitions and modes
------------------------

The partitions, their ids and their place in the macroblock are listed below.
Mode mask bit m enables mode m.

=========  ==  ========  ===========  =======
Partition  Id  Mode      px, py       w x h
=========  ==  ========  ===========  =======
P16        0   0, 16x16  0, 0         16 x 16
H0         1   1, 16x8   0, 0         16 x 8
H1         2   1, 16x8   0, 8         16 x 8
V0         3   2, 8x16   0, 0         8 x 16
V1         4   2, 8x16   8, 0         8 x 16
Q0         5   3, 8x8    0, 0         8 x 8
Q1         6   3, 8x8    8, 0         8 x 8
Q2         7   3, 8x8    0, 8         8 x 8
Q3         8   3, 8x8    8, 8         8 x 8
=========  ==  ========  ===========  =======

The partitions of the enabled modes are searched, mode decision selects the
winner, and the winner's partitions are interpolated again for the
prediction. The search order is given in the Specification, section 3.2.

4.2 Integer vectors and clamping
--------------------------------

The legal range of an integer vector is -37 to 37 in x and -17 to 17 in y. A
component outside its range is clamped to the nearest limit before any use,
and the clamped vector serves the search, the rate, motion compensation and the
result. The result bit ``clamped`` is set when any component of any of the nine
integer vectors was clamped, whether or not its mode is enabled. With legal
vectors all reads stay inside the window.

4.3 Vector prediction
---------------------

The predicted vector ``pred_mv`` of a partition is derived as in ITU-T H.264,
clause 8.4.1.3, for a P macroblock with a single reference picture. All
vectors are in quarter-pel units with 12-bit components. The neighbour vectors
are defined below.

=========  ==============================================================  =============
Neighbour  Vector                                                          Available
=========  ==============================================================  =============
A0         quadrant 1 vector of the previous result                        ``availA``
A1         quadrant 3 vector of the previous result                        ``availA``
B0         above macroblock, its bottom-left 8x8 quadrant                  ``availB``
B1         above macroblock, its bottom-right 8x8 quadrant                 ``availB``
C          above-right macroblock, its bottom-left 8x8 quadrant            ``availC``
D          above-left macroblock, its bottom-right 8x8 quadrant            ``availD``
H0, V0     refined vector of that partition in this macroblock             always
Q0 to Q2   refined vector of that partition in this macroblock             always
=========  ==============================================================  =============

The previous result is the last result produced since the last core reset.
After a core reset A0 and A1 are (0, 0) until the first result. A neighbour is
available when it is present and inter coded, and the descriptor's flags say
which are. An unavailable neighbour has the vector (0, 0). The neighbours of
each partition are listed below, and "none" marks one that is never available.

=========  =====  =====  =====  =====  ===========
Partition  A      B      C      D      Directional
=========  =====  =====  =====  =====  ===========
P16        A0     B0     C      D
H0         A0     B0     C      D      B
H1         A1     H0     none   A0     A
V0         A0     B0     B1     D      A
V1         V0     B1     C      B0     C
Q0         A0     B0     B1     D
Q1         Q0     B1     C      B0
Q2         A1     Q0     Q1     A0
Q3         Q2     Q1     none   Q0
=========  =====  =====  =====  =====  ===========

``pred_mv`` is found by the following steps, in order:

1. If C is unavailable, C takes the vector and the availability of D.
2. For H0, H1, V0 and V1, if the directional neighbour is available,
   ``pred_mv`` is its vector.
3. Otherwise, if exactly one of A, B and C is available, ``pred_mv`` is its
   vector.
4. Otherwise ``pred_mv`` is the median of A, B and C, taken separately for x
   and y, with unavailable neighbours as (0, 0).

These steps are those of ITU-T H.264, clause 8.4.1.3, for one reference
picture, with one simplification. An intra coded C counts as unavailable here
and is replaced by D, where the standard keeps it as a zero vector that matches
no reference. The difference only moves the search centre and the rate
estimate, since the entropy coder computes the coded vector difference itself.

The predicted fractional vector (fx, fy) is ``pred_mv`` mod 4 in each
component, which is the two low bits of each two's complement component and
lies in 0 to 3. This is equation (1) of the reference paper, section 2.1.
When ``pred_mv`` lies just left of or above the integer vector, candidate 0 is
up to 3/4 pel away from it, which is intended.

4.4 Candidates
--------------

Each partition tests the ten candidate offsets (ox, oy) below, in quarter-pel
units. Candidates 0 to 4 are the prediction group and 5 to 9 the zero group.

=====  ==========  =====  ==========
k      (ox, oy)    k      (ox, oy)
=====  ==========  =====  ==========
0      (fx, fy)    5      (0, 0)
1      (fx, fy-1)  6      (-1, -1)
2      (fx, fy+1)  7      (1, -1)
3      (fx-1, fy)  8      (-1, 1)
4      (fx+1, fy)  9      (1, 1)
=====  ==========  =====  ==========

The vector of candidate k is 4 (vx, vy) + (ox, oy), where (vx, vy) is the
clamped integer vector of the partition. Offsets lie in -1 to 4, so a
candidate reaches from -1/4 to +1 pixel from the integer vector in each
direction. Two candidates can coincide, and both are evaluated.

4.5 Sample interpolation
------------------------

For a partition at (px, py) with clamped integer vector (vx, vy), the
reference block starts at window column x0 = 40 + px + vx and row
y0 = 20 + py + vy. The pixel of candidate k at partition column x and row y is
the luma sample of ITU-T H.264, clause 8.4.2.2.1, at the full-sample window
position (x0 + x + floor(ox / 4), y0 + y + floor(oy / 4)) with the fractional
position (ox mod 4, oy mod 4), both taken with a non-negative remainder. The
samples are computed from the window alone, with the following rules:

* Half samples b and h use the taps (1, -5, 20, 20, -5, 1) and are
  Clip1((b1 + 16) >> 5) and Clip1((h1 + 16) >> 5).
* The centre sample j is Clip1((j1 + 512) >> 10), where j1 is filtered from
  the unrounded intermediate values b1 (or h1).
* The quarter samples a, c, d, n, e, f, g, i, k, p, q and r are the rounded
  averages (u + v + 1) >> 1 of the two samples u and v that the clause names
  for each.

Clip1 limits a value to 0 to 255.

4.6 Costs
---------

The cost of candidate k of a partition is computed as follows:

1. Each residue is the current pixel minus the candidate pixel, saturated to
   -31 to 31.
2. The partition is cut into 4x4 blocks aligned to it. For each block with the
   residue matrix X, T = H X H with
   H = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]], and the
   block's SATD is the sum of the absolute values of the 16 entries of T,
   without halving. The partition's SATD is the sum over its blocks and fits
   in 16 bits.
3. The vector difference is the candidate's vector minus ``pred_mv``, for x and
   y.
4. The length of a component v is 2 floor(log2(c + 1)) + 1, with the code number
   c = 2v - 1 for v > 0 and c = -2v otherwise, as for se(v) in ITU-T H.264,
   clause 9.1.1.
5. The rate is lambda times the sum of the lengths of the x and y components.
   Lambda is the entry of the core's configuration copy for the macroblock's
   QP (section 5.2), taken when the macroblock starts.
6. The cost is the SATD plus the rate, which fits in 16 bits for any 8-bit
   lambda.

The winner of a partition is the candidate with the lowest cost, and the lowest
k wins a tie. Its vector is the partition's refined vector.

4.7 Mode decision
-----------------

The mode mask is taken from the core's configuration copy when the macroblock
starts. An empty mask (0000) is applied as 0001, so that a macroblock with no
mode enabled is still searched in 16x16 and gets a result and a prediction. The
cost of an enabled mode is the sum of the winning costs of its partitions, in
17 bits. A disabled mode is not searched and reports the cost 0x1FFFF, which an
enabled mode cannot reach. The winning mode is the enabled mode with the lowest
cost, and the lowest mode number wins a tie.

4.8 Prediction
--------------

The prediction of a partition of the winning mode is its candidate pixels at
its refined vector, computed as in section 4.5. The prediction stream carries
these pixels in the order of section 3.5.

5 Configuration ring
====================

5.1 Ring register
-----------------

The ring register R[419:0] is clocked by ``ring_clk``. At every rising edge of
``ring_clk`` at which ``ring_shift`` is high and the ring domain is out of
reset, R takes {``ring_din``, R[419:1]}. ``ring_dout`` is R[0], a register. A
controller therefore sends R[0] first and R[419] last, 420 shifts in all, and
sees the previous contents at ``ring_dout``, R[0] first. R and ``ring_dout``
have no reset and are unknown until 420 bits have been shifted after power-up.
The bit map is listed below.

================  ==================================================
Bits              Field
================  ==================================================
R[3:0]            mode mask, bit m enables mode m
R[8k+11 : 8k+4]   lambda for QP k, unsigned, k = 0 to 51
================  ==================================================

Lambda for QP 0 is therefore R[11:4] and lambda for QP 51 is R[419:412].

5.2 Core copy
-------------

The core holds a copy of all 420 bits in the same layout, on ``clk``. The core
reads only this copy. A core reset sets the mask to 1111 and the lambda table
to the values below, which are round(sqrt(0.85 × 2^((QP - 12) / 3))).

====  ======  ====  ======  ====  ======  ====  ======
QP    Lambda  QP    Lambda  QP    Lambda  QP    Lambda
====  ======  ====  ======  ====  ======  ====  ======
0     0       13    1       26    5       39    21
1     0       14    1       27    5       40    23
2     0       15    1       28    6       41    26
3     0       16    1       29    7       42    30
4     0       17    2       30    7       43    33
5     0       18    2       31    8       44    37
6     0       19    2       32    9       45    42
7     1       20    2       33    10      46    47
8     1       21    3       34    12      47    53
9     1       22    3       35    13      48    59
10    1       23    3       36    15      49    66
11    1       24    4       37    17      50    74
12    1       25    4       38    19      51    83
====  ======  ====  ======  ====  ======  ====  ======

Releases 1.0 to 2.3 set lambda 0 for QP 7 and the values above for every
other QP.

5.3 Update
----------

A rising edge of ``ring_clk`` that samples ``ring_update`` high, outside ring
reset, raises the request flag for the two following ``ring_clk`` cycles. The
core brings the flag into ``clk`` through a two-flop synchronizer and copies
all 420 bits of R into its own copy within four ``clk`` cycles of the
synchronized flag's rising edge. The copy is complete no later than 8 ``clk``
cycles after the sampling edge of ``ring_clk``. The synchronizer and the core's
edge detector reset to the high state, so a flag that is high when the core
leaves reset starts no copy. The edge that samples ``ring_update`` may also
shift, and the copy then takes the register as shifted at that edge.

A macroblock uses the mask and lambda that the core's copy holds when it
starts, and an update never changes a macroblock in flight. A macroblock that
starts after the copy uses the new configuration, and one that starts before it
uses the old one. The order of a copy and a start in the same cycle is free,
and the macroblock then uses either the old or the new configuration as a
whole.

5.4 Port rules
--------------

The ring has no ready signal, so a controller must keep the rules below. Each
row gives the outcome when a rule is broken.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - When broken
   * - ``ring_shift`` is low at the two edges that follow an edge that
       sampled ``ring_update`` high (hold rule).
     - The copy may take a mixture of bits from before and after the shift.
       This is outside the specification, and the hold-rule assertion fails.
   * - ``ring_update`` is low at the two edges that follow an edge that
       sampled it high.
     - The requests may merge into one copy.
   * - ``ring_shift`` and ``ring_update`` are low at the first three
       ``ring_clk`` edges after ``ring_rst_n`` rises. The fourth edge is the
       first that may shift or update.
     - The edge may be ignored, which leaves the register misaligned or the
       update lost.
   * - ``ring_update`` is sampled 3 or more ``clk`` cycles after ``rst_n``
       rises.
     - The update may be ignored and must be repeated.

While ``ring_rst_n`` is low, ``ring_shift`` and ``ring_update`` are ignored.
An update sampled while ``rst_n`` is low is always ignored. One sampled in the
first 3 ``clk`` cycles after ``rst_n`` rises may be ignored or taken, depending
on the phase of the two clocks, and a controller must repeat it.

6 Macroblock flow
=================

6.1 Buffers and macroblock start
--------------------------------

The block buffers its inputs and outputs as listed below.

==============  ===============================  ==============================================
Stream          Buffer                           Ready or room
==============  ===============================  ==============================================
Window          two copies, filled alternately,  ``win_ready`` is low while both copies hold
                copy 0 first after a core reset  windows not yet released and the two-beat
                                                 input stage is full
Current         four slots, filled in order      ``cur_ready`` is low while all four slots are
                                                 in use and the two-beat input stage is full
Descriptor      a next buffer and the buffer of  ``desc_ready`` is low while the next buffer
                the running macroblock           is complete
Result          two results, then a two-beat     room for one result in the buffer is a start
                output stage                     condition
Prediction      64 beats, then a two-beat        room for 64 beats in the two together is a
                output stage                     start condition
==============  ===============================  ==============================================

The window stream can therefore run one macroblock and two beats ahead of the
search, and the current stream three macroblocks and two beats. The next
descriptor buffer moves to the running macroblock when the macroblock starts,
so the first beat of descriptor n + 1 is accepted only after macroblock n has
started.

A macroblock starts when all of the following hold:

* its window copy, current slot and descriptor are complete,
* the previous macroblock's motion compensation has issued its last read,
* the result buffer has room for one result,
* the prediction buffer and its output stage have room for all 64 beats of a
  macroblock.

At its start the macroblock takes the mask and lambda from the core's copy.
The window copy and the current slot of a macroblock are released together, no
earlier than 4 cycles after the last read of its motion compensation has been
issued, when no read of either is in flight. Only then can the streams write
them again.

6.2 Requests that meet
----------------------

The places where requests can meet on one address or resource are listed below
with their outcome.

==================  ==================================  =================================================
Resource            Requests                            Outcome
==================  ==================================  =================================================
Window copy         load of a later window against      They never meet on one copy or one macro, because
                    search or motion compensation       the copies alternate and a copy is written only
                                                        after its release, when no read is in flight.
Current slot        write of a later macroblock         They never meet on one slot, because a slot is
                    against reads of the slot           written only after its release.
Current SRAM        write port and read port in one     Allowed, on different slots and so different
                    cycle                               addresses.
Descriptor          next descriptor against the         The running macroblock's descriptor is never
                    running macroblock                  overwritten.
Input streams       transfers on the window, current    Independent. The order is free within the
                    and descriptor streams              buffer limits above.
Output buffers      back-pressure against motion        Motion compensation never stalls, because a
                    compensation                        macroblock starts only with room for its whole
                                                        result and prediction. Back-pressure delays the
                                                        start of a later macroblock.
Output streams      stalls of the result and the        Independent, and either may be stalled alone.
                    prediction stream                   Each leaves in macroblock order. With neither
                                                        stalled, a result is offered before or together
                                                        with the first beat of its prediction.
Ring register       ``ring_update`` against             Governed by the hold rule of section 5.4.
                    ``ring_shift``
Ring register       ring reset during a copy            The data has no reset and keeps its value. The
                                                        copy completes with that data, or the flag is
                                                        cleared before the core sees it and no copy
                                                        takes place. The core's copy holds a whole
                                                        configuration, old or new.
Ring register       ring reset during a shift           The register stays partly shifted. The
                                                        controller shifts all 420 bits again once the
                                                        port rules allow it.
Core copy           core reset against a ring update    The update is ignored within the window of
                                                        section 5.4. A core reset during a copy leaves
                                                        the reset values.
Core copy           ring update against a macroblock    Section 5.3. The macroblock uses the old or the
                    start                               new configuration as a whole.
==================  ==================================  =================================================

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchronizer on ``clk``. A core reset alone does the following:

* It discards every partial and queued macroblock, with its window copies,
  current slots, descriptors, results and prediction beats.
* It returns the core's configuration copy to its reset values (section 5.2).
* It sets the left neighbour vectors A0 and A1 to (0, 0).
* It restarts the result sequence number at 0 (section 3.4).
* It leaves the ring register, the request flag and ``ring_dout`` unchanged.

A descriptor with ``restart`` set that was accepted before a core reset, and
whose result had not left, is discarded with its macroblock. Its restart has
no further effect, and the first result after the reset carries 0 as the
reset gives it. The source sends that descriptor again with the rest of the
macroblock, and a descriptor accepted on the first edge at which
``desc_ready`` is high after the reset is taken with its ``restart`` bit as
at any other time.

While ``rst_n`` is low, ``win_ready``, ``cur_ready``, ``desc_ready``,
``res_valid`` and ``prd_valid`` are low. The ready lines are low at the first
three ``clk`` edges after ``rst_n`` rises (at the first alone while
``test_mode`` is high). A source may offer a beat from the
first ``clk`` edge after ``rst_n`` rises, and the beat is transferred at the
first edge at which ready is high. After the reset each input stream starts
again with the first beat of a macroblock. A sink discards any part of a
result or a prediction that it received before the reset, and the next beats
belong to the first macroblock sent after it. A configuration update sampled
before ``rst_n`` has been high for 3 ``clk`` cycles must be repeated (section
5.4).

7.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released through a two-flop
reset synchronizer on ``ring_clk``. A ring reset alone does the following:

* It clears the request flag, the hold counter and the ring's control.
* It leaves the ring data R and ``ring_dout`` unchanged.
* It leaves the core's copy, the result sequence number and the ``clk`` ports
  unchanged.

A ring reset therefore has no effect on ``restart``. A restart descriptor
accepted during a ring reset, or on the first ``clk`` edge after
``ring_rst_n`` rises, restarts the count as at any other time, and results
already under way keep their numbers.

The data bits are left out of the reset so that a copy under way takes stable
data. The ring ignores ``ring_shift`` and ``ring_update`` while it is in
reset, and the controller keeps both low for the first three ``ring_clk``
edges after ``ring_rst_n`` rises (section 5.4). A reset that interrupts a shift
leaves the register partly loaded, and a reset shortly after an update can
cancel the copy. After a ring reset the controller shifts the configuration
again if a shift was interrupted, and repeats the update if one was sampled in
the two ``ring_clk`` cycles before the reset.

7.3 Test mode
-------------

While ``test_mode`` is high, both reset synchronizers are bypassed and the
resets follow the pins directly. The scan outputs are driven only while
``test_mode`` is high. In scan shift both clocks run at 50 ns with
``scan_en`` high, and the clock gates are held open.
