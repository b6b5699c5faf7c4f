=====================================================================
Run 34: ECO 2 in the metal layers on release 2.2's final database
=====================================================================

ECO 2 gives bit 6 of descriptor beat 0 the meaning ``restart`` (Interface
Specification, sections 3.3 and 3.4). Release 2.2 is frozen, so the change was
made as a change after tape-out is made, in Metal1 to Metal5 and their vias
alone, with the spare cells that release 2.2 put into the layout. Run 34 is
``make eco2`` with the metal-only stage ``flow/eco_metal.tcl`` of commit
b3594a1, on release 2.2's final database as ``make`` rebuilt it
(``build/fme/7_spare.odb`` with its ``final.v`` and ``scan_chains.json``) and
the synthesized patched copy (``build/fme_eco2/synth/fme.v``). Its outputs
are in ``build/fme_eco2/``.

``make eco2`` took 2 min 14 s on 8 threads while other runs shared the
machine. The stage was then run again with the script of b3594a1, which adds
the antenna repair and was its only changed input, in 30 s. Both runs gave
the same summary, apart from the new count of antenna diodes, and the
reports below are those of the second.

1 Patch and mapping
===================

``flow/eco_metal_patch.py`` compared the synthesized copy with release 2.2's
final netlist register by register, with the ``spare_`` instances left out.
It found 5 new registers and 24 changed inputs of layout registers, and gave
those inputs their new function without rebuilding a cone: 8 substitutions of
a bit of the sequence number by its value with the restart applied, and 7
holding loads that take the number only while a result leaves. Its log gives
these lines, among others::

    eco_metal_patch: 5 new registers, 24 changed pins of layout registers
    eco_metal_patch: 114 cells in the layout's cone of the changed pins, 55 register and port sources, 70 new signals
    eco_metal_patch: u_res.sequence_number\[0\] -> and(u_res.sequence_number\[0\], _019145_) gives 3 changed pins their function
    eco_metal_patch: _085362_ A takes and(u_res.sequence_number\[7\], or_not(_019145_, _013769_))
    eco_metal_patch: 8 substitutions, 23 loads moved, 3 cells of the new netlist to map, 17 inputs, 16 outputs

Synthesis, with every cell type but the spare mix's left out, mapped the new
logic onto 32 cells of 232.2 µm²: 9 ``inv_2``, 8 ``nand2_1`` and 15
``nor2_1``. ``flow/eco_metal_plan.py`` turned them, the 5 registers and the
23 moved loads into the stage's lists (``eco_plan.tcl``), with a repeater
table that gives, for each driver type and wire length, the repeater count
with the least delay at the slow corner whose slew at the end stays within
500 ps.

2 Stage
=======

The stage's summary is below::

    7_eco: spares_used            44
    7_eco: registers               5
    7_eco: logic_cells            32
    7_eco: repeaters               6
    7_eco: clock_buffers           1
    7_eco: loads_moved            23
    7_eco: inputs_tied             0
    7_eco: nets_new               44
    7_eco: nets_changed           65
    7_eco: nets_moved              2
    7_eco: wire_added_um      8524.7
    7_eco: antenna_diodes          0
    7_eco: antennas                0
    7_eco: instances          444076

The instance count is that of the start, fill included, and no cell was
added, removed or moved. The spares used and left are listed below by type,
from ``7_eco_spares.tsv`` and the summary. They came from 12 groups: g004,
g005, g070, g071, g086, g090 to g095 and g099.

====================  ============  ====  ===================================  ====
Type                  Release 2.2   Used  Function                             Left
====================  ============  ====  ===================================  ====
``sg13g2_sdfrbp_1``   248           5     the new registers                    243
``sg13g2_buf_4``      124           7     6 repeaters, 1 clock buffer          117
``sg13g2_inv_2``      248           9     mapped logic                         239
``sg13g2_nand2_1``    248           8     mapped logic                         240
``sg13g2_nor2_1``     248           15    mapped logic                         233
``sg13g2_mux2_1``     248           0                                          248
``sg13g2_xor2_1``     248           0                                          248
``sg13g2_slgcp_1``    124           0                                          124
``sg13g2_a21oi_1``    124           0                                          124
``sg13g2_o21ai_1``    124           0                                          124
``sg13g2_antennanp``  124           0                                          124
====================  ============  ====  ===================================  ====

Each new register took the spare flop nearest to the registers of its own
gated clock, and each joined the ``clk`` chain of its nearest chain flop, as
listed below. The distance is that from the registers of its clock.

=======================  =========================  ========  ==================================  =====
Register                 Spare                      Distance  Clock                               Chain
=======================  =========================  ========  ==================================  =====
``u_desc.next_restart``  ``spare_g004_sdfrbp_1_0``  8.2 µm    ``clknet_2_1__f__000546_`` through  0
                                                              ``spare_g004_buf_4_0``
``u_desc.restart``       ``spare_g004_sdfrbp_1_1``  57.2 µm   ``clknet_leaf_11__000544_``         0
``u_mode.md_restart``    ``spare_g086_sdfrbp_1_1``  53.3 µm   ``clknet_leaf_2__000535_``          2
``u_res.entry0[155]``    ``spare_g093_sdfrbp_1_0``  33.9 µm   ``clknet_leaf_17__000571_``         4
``u_res.entry1[155]``    ``spare_g093_sdfrbp_1_1``  42.7 µm   ``clknet_leaf_15__000570_``         4
=======================  =========================  ========  ==================================  =====

``u_mode.md_restart`` takes its reset from ``net7200``, a copy of the core
reset 23.7 µm away, and the other four keep their group's high tie, as the
RTL gives them no reset. The chains grew from 972 to 974 flops (chain 0) and
from 973 to 974 (chain 2) and 975 (chain 4). The ``ring_clk`` chain 10 kept
its 424 flops.

The stage repeated six nets once each with a spare ``buf_4``, by the
repeater table and the routed positions of their driver and loads:
``u_desc.restart`` over 360 µm towards mode decision, and five of the seven
nets that carry the number to its holding loads, over 202 to 273 µm. The
net from ``u_mode.md_restart`` to the result entries, 197 µm of wire from a
spare flop, needed none.

The 44 new and 65 changed nets, tie nets included, were routed again
incrementally. Detailed routing found 17 markers after its first pass and
none after the second, the rule check found none, and the antenna check found
no net in violation, so no diode was taken. The router moved the wires of two
more nets, ``_016957_`` and the tie net ``spare_g120_lo4``, whose lengths
changed by 0.0 and -0.5 µm. The stage's log gives these lines, among others::

    eco: start with 444076 cells, fill included
    eco: spare_g004_sdfrbp_1_0 clocked from clknet_2_1__f__000546_ through spare_g004_buf_4_0, 16.5 um away
    eco: eco2_u_desc.restart repeated 1 times over 360 um
    eco: spare_g093_sdfrbp_1_0 enters chain 4 ahead of u_res.entry1\[21\]$_DFF_P_, 8.8 um away; scan enable from scan_en_tree_0_842_net, 55.3 um away
    eco: 0 inputs of gates left without loads tied low
    eco: 109 nets routed again
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    eco: antenna round 1, 0 nets in violation
    [INFO DRT-9903] check_drc: 0 violations.

The new nets, the changed nets and the used spares are drawn below
(``make eco2-picture``), all in the south half between the descriptor and
the result buffer.

.. image:: ../doc/images/fme_release_2_3_eco.png
   :width: 100%

3 How the stage was settled
===========================

The stage came to this form in five commits. Commit 0649135 maps the new
logic with every cell type but the spare groups' left out, which gives ECO 2's
32 cells. Commit 7aad996 added the patch script, the plan script and the
metal-only stage. Its first run rewired 5 flops, 32 gates and 6 ``buf_4``
repeaters of 12 groups, clocked the flops from their nearest leaves, put them
into chains 0, 2 and 4 and routed 107 changed nets with no router or antenna
violation.

That first layout put the new flops on full leaves, with 9 loads against the
library's fanout limit of 8, and the sign-off's electrical check failed it at
every corner. In commit 3502001 every clock, enable and data join takes the
nearest copy of its signal with room, and a new flop whose nearest leaf with
room is far takes its group's ``buf_4`` from the parent of its nearest leaf.
The ECO then passed the slack, electrical and clocks checks at both grades,
with setup at +1.540 and +0.520 ns and hold at +0.065 ns as in release 2.2.
Commit 4efd8f6 has the margins report time the new registers at their data
and scan inputs, setup and hold in both modes, with the shift mode's fast
corner added for the ECO. Commit b3594a1 lets a changed net that breaks an
antenna rule take the free diode nearest to its pins and be routed again, for
up to three rounds, before the stage stops.

4 Not checked
=============

The antenna repair was not exercised, because no changed net broke a rule
after routing. The tying of inputs of gates left without loads was not
exercised either, because the patch moved loads without leaving a gate
unloaded. The mapping knows the spare types but not which spares are free or
where they lie. The stage then takes the nearest free spare of each mapped
type, and five of the 32 gates lie 160 to 197 µm from their target points,
inside the reach of 200 µm. The stage times nothing itself. Its timing is the
sign-off's in run 35, and the hold at the new registers' inputs comes from
the margins report on run 35's parasitics. The time of the patch and mapping
alone was not recorded.
