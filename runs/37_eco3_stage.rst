===========================================================================
Run 37: ECO 2 and ECO 3 in the metal layers on release 2.2's final database
===========================================================================

ECO 3 gives QP 7 the reset lambda 1, which the formula of the Interface
Specification, section 5.2, gives and releases 1.0 to 2.3 held as 0. Run 37
is ``make eco2`` of commit fd77f50 in a build folder of its own, on release
2.2's final database as ``make`` rebuilt it in the same folder
(``build/fme/7_spare.odb``, ``7_spare.def`` and ``final.v`` with sha256
5121427e..., 70225387... and 462232e1..., those of release 2.2), and on the
patched copy with the patches of ``eco/eco2/`` and then ``eco/eco3/``.

Before run 37 the same folder made ECO 2 alone with the scripts of release
2.3, and its ``7_eco.odb``, ``7_eco.def`` and ``final.v`` came out byte for
byte as run 34's (sha256 4d3540c4..., b8ad0958... and b241aeb2...). Those
files are the release 2.3 layout that run 37 is compared with below.

1 Patch
=======

The first try stopped in the patch with the message::

    eco_metal_patch: 1 changed pins have no substitution, such as u_ring.copy\[60\]$_DFF_PN0_ D

ECO 3 changes two register inputs: the data input of ``u_ring.copy[60]``,
fed straight from ``u_ring.ring[60]``, which must take its inverse, and the
data input of ``u_ring.lambda[0]``, whose selection must take the inverse of
``u_ring.copy[60]``. The patch only knew substitutions op(R, C) with a new
signal C from the fan-out of new registers, and took loads only from the
cells of the changed pins' cone, so it found none for the first pin. For the
second it had found xor(``u_ring.copy[60]``, ``_004932_``), with a signal of
the new netlist that would have needed gates of its own. Commit e962a4b adds not(R), which needs no new signal
and wins a tie, and counts a changed register pin fed straight from a
register as a load of that register's net. The second try gave::

    eco_metal_patch: 5 new registers, 26 changed pins of layout registers
    eco_metal_patch: 271 cells in the layout's cone of the changed pins, 114 register and port sources, 69 new signals
    eco_metal_patch: u_ring.copy\[60\] -> not(u_ring.copy\[60\]) gives 1 changed pins their function
    eco_metal_patch: u_ring.ring\[60\] -> not(u_ring.ring\[60\]) gives 1 changed pins their function
    eco_metal_patch: 10 substitutions, 25 loads moved, 3 cells of the new netlist to map, 19 inputs, 18 outputs

ECO 2's eight substitutions and seven holding loads are those of run 34.
Synthesis mapped the new logic onto 34 cells of 246.8 µm²: 11 ``inv_2``,
8 ``nand2_1`` and 15 ``nor2_1``, against 9, 8 and 15 in run 34. The copy's
synthesis names its nets otherwise than in run 34, and the mapping of ECO 2's
logic came out different in form, with the same cell count.

2 Stage
=======

``make eco2`` took 3 min 11 s on 8 threads, 2 min 30 s of it in the patch.
The stage's summary is below::

    7_eco: spares_used            47
    7_eco: registers               5
    7_eco: logic_cells            34
    7_eco: repeaters               7
    7_eco: clock_buffers           1
    7_eco: loads_moved            25
    7_eco: inputs_tied             0
    7_eco: nets_new               47
    7_eco: nets_changed           69
    7_eco: nets_moved              2
    7_eco: wire_added_um      8504.0
    7_eco: antenna_diodes          0
    7_eco: antennas                0
    7_eco: instances          444076

No cell was added, removed or moved. The spares came from 13 groups, run
34's 12 and g116, whose two ``inv_2`` cells took ECO 3's inverters,
38.3 µm and 46.1 µm from their target points, beside ``u_ring.copy[60]`` at
(302.4, 204.1) µm. The five new registers took the spare flops of run 34,
with the same clocks and chains (0, 2 and 4). The stage repeated seven nets
once each: ``u_desc.restart`` over 360 µm, five nets to the number's holding
loads over 202 to 273 µm, and the restart's decode ``eco2__009_``, which
drives five gates, over 283 µm. The largest distance from a target point is
195.7 µm (``spare_g086_nor2_1_0``). The spares left are listed below.

====================  ============  ====  ====
Type                  Release 2.2   Used  Left
====================  ============  ====  ====
``sg13g2_sdfrbp_1``   248           5     243
``sg13g2_buf_4``      124           8     116
``sg13g2_inv_2``      248           11    237
``sg13g2_nand2_1``    248           8     240
``sg13g2_nor2_1``     248           15    233
``sg13g2_mux2_1``     248           0     248
``sg13g2_xor2_1``     248           0     248
``sg13g2_slgcp_1``    124           0     124
``sg13g2_a21oi_1``    124           0     124
``sg13g2_o21ai_1``    124           0     124
``sg13g2_antennanp``  124           0     124
====================  ============  ====  ====

The 47 new and 69 changed nets were routed again, and detailed routing ended
with no marker. The rule check found none, and the antenna check no net in
violation. The router moved the wires of ``_016957_`` and the tie net
``spare_g120_lo4`` by 0.0 and -0.5 µm, as in run 34. The stage's log gives
these lines, among others::

    eco: start with 444076 cells, fill included
    eco: eco2__009_ repeated 1 times over 283 um
    eco: eco2_u_desc.restart repeated 1 times over 360 um
    eco: 0 inputs of gates left without loads tied low
    eco: 116 nets routed again
    eco: antenna round 1, 0 nets in violation
    [INFO DRT-9903] check_drc: 0 violations.

3 Against release 2.3
=====================

The NETS sections of run 37's ``7_eco.def`` and release 2.3's were compared
net by net, connections and wires, with a throw-away script. They differ in
65 nets: 5 only in release 2.4 (``eco2_s8``, ``eco2_s9``, ``eco2_h23``,
``eco2_h24`` and ``eco2_rep_spare_g095_buf_4_0``), 2 only in release 2.3
(``eco2_h16`` and ``eco2_h17``) and 58 in both but different. ECO 3's own
are 6: its two inverters' outputs ``eco2_s8`` and ``eco2_s9``,
``u_ring.ring[60]`` and ``u_ring.copy[60]``, which lose and gain a load, and
the tie nets ``spare_g116_lo0`` and ``spare_g116_lo2``, which lose the
inverters' inputs. The other 59 carry ECO 2's logic as the new mapping put it
on the gates of the same groups. Against release 2.2's final DEF, release 2.4
has 47 new and 71 different nets, release 2.3 44 and 67.

4 Simulation before the sign-off
================================

The copy's ``core_reset`` run, which ends with the QP sweep, was run on the
RTL and on the gate netlists (``make eco2-sim-netlist`` with
``ECO2_NETLIST_TESTS=core_reset``):

==========================================  ===========================================
Design                                      Result
==========================================  ===========================================
Copy's RTL without ECO 3's RTL patch        BENCH FAIL, macroblock 18 (QP 7), result
                                            beats 0 and 1, 52,294 cycles
Copy's RTL                                  BENCH PASS, 52,294 cycles
Release 2.3's final netlist (run 34)        BENCH FAIL, macroblock 18, beats 0 and 1
Release 2.4's final netlist (run 37)        BENCH PASS
==========================================  ===========================================

The model's self-test of the copy failed on QP 7 with the RTL's old table,
and passes with ECO 3. A hand mutant of the copy's RTL that sets the reset
lambda of QP 19 to 3 instead of 2 failed ``core_reset`` at macroblock 30
(QP 19), beats 0 and 1, so the sweep holds every entry and not only QP 7's. The sign-off's design and bench checks of
``fme_eco2`` passed on the copy (16 of 16 bench items, 24 s).

5 Picture
=========

The new nets, the changed nets and the used spares are drawn below
(``make eco2-picture``): ECO 2's in the south half between the descriptor and
the result buffer, ECO 3's two inverters beside the configuration copy in the
south-west.

.. image:: ../doc/images/fme_release_2_4_eco.png
   :width: 100%
