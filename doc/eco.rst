Foredeck-TWFD trip mask ECO
===========================

1. Scope
--------

This procedure made the layout of release 1.4 (run r16, commit 81b13f8).
Later releases are built from their RTL by the full flow, so its stage
(``flow/mask.tcl``), its base (``base/``) and its checks
(``scripts/eco_compare.py``, ``scripts/lef_compare.py``,
``scripts/lef_free.py``) are outside the build and CI, and the Makefile
targets named below (``make base``, ``make final``, ``check-eco``,
``check-lef``) are those of commit 81b13f8, where they run.

Release 1.4 adds the trip mask (TRIP_MASK at 0x208, specification section
5.4) to the signed-off layout of release 1.3 as a functional ECO. The chip's
floorplan and grid are built round the release 1.3 abstract, so the block's
outline, ports, pin shapes, blockages, power grid, macros and clock trunk stay
exactly as they were, and the abstract must come out identical. Only the cells
of the patch, and the nets that it reconnects, are placed and routed anew.

2. Base
-------

The base is the final layout of release 1.3. ``make base`` rebuilds it in
``build/twfd/base`` by the release's own stages from the release's
synthesized netlist, ``base/twfd_1_3.v.gz``. That file is generated: it is
the output of ``make synth`` (tools/synth.tcl) on the release 1.3 RTL at
commit b1d638e, compressed with ``gzip -9 -n``, SHA-256
4eb6ddee853e6582533a3c4ebbd083a37a3e11ee8e1c7c3b7be0171e3ab4a476 unpacked.
The netlist is committed in place of a build from the repository history
because a checkout for continuous integration need not hold that history,
and the synthesis of the old RTL is the only step that the new RTL would
change. The layout scripts of release 1.3 are used unchanged, apart from
final.tcl, which now takes the name of its input stage. The rebuild must
give the release's final DEF, SHA-256
c7a93518e5b8dc2621eb9281902d25fbf0255c54a767fc21a186691283d22418, or
``make base`` fails.

``base/twfd_1_3.lef.gz`` is the abstract handed over with release 1.3 (the
output of ``make views`` on run r15), kept as the reference for the LEF
check.

3. Patch
--------

``flow/mask.tcl`` reads the base's final database and finds every object that
it changes by name, failing on any that is missing. Base cells are locked
while the new cells are legalised, so that only the new cells move.

==================================  =====================================================================
Change                              Cells and connections
==================================  =====================================================================
Address decode                      Six gates on the head word of the input buffer give a register write to 0x208
Clock gate                          ``u_config.g_control[8].u_gate.u_cell`` (sg13g2_slgcp_1), enable from the decode, test enable from the scan enable of the gate whose node it shares, and leaf buffer ``clk_leaf_mask`` (sg13g2_buf_4)
Mask registers                      ``u_config.cfg_trip_mask[7:0]``, sg13g2_sdfrbpq_1 with the core reset, data from the write data of VOTE_LINK
Trip gating                         Per terminal an sg13g2_a21oi_1 (open unless the mask bit is set or being set) and an sg13g2_and2_1 between the old next state and the D pin of ``trip[t]``
Trip rise                           Eight terms and an OR of eight rebuild the D input of ``trip_rise`` from the gated next states
Malformed count                     One sg13g2_nor2b_1 clears the old flag for a write to 0x208
Dead logic                          Cells that fed only the old ``trip_rise`` input are removed
Scan                                Mask bit t enters chain t ahead of the chain's register nearest to the mask registers
==================================  =====================================================================

The clock gate hangs on the tree node nearest to the mask registers that
clocks gate copies, that buffers alone join to ``clk_core``, and that has a
load to spare under the fanout limit of 8. The mask registers then sit at
the same depth as every other gated register, behind a gate and a leaf
buffer. A first trial drove the registers from the gate alone and gave
180 ps edges at the typical corner, over the 150 ps bar, and hung the gate
on a node that then drove 9 pins. The mask registers are placed by the
VOTE_LINK registers, whose write data they share, the trip gating by the
trip registers, and the decode by the input buffer.

Each chain gains one register, so the chains stay within one flop of each
other. The script walks each chain from its scan input to its scan output,
through the buffers and inverter pairs of repair, before and after the
splice, and fails on any other change.

The nets whose pins change lose their wires, and incremental global routing
and detailed routing route them and the new nets alone. While the patch is
routed and repaired, the areas that release 1.3's abstract leaves open on
Metal1 to Metal5 are blocked (``scripts/lef_free.py``). They are inset by
the minimum spacing of 0.21 um, so that a new wire stays inside the
abstract's obstructions while a base wire at their edge stays legal, and
kept 0.58 um clear of the base's port wires, which the abstract leaves
open, and of the clock wires of the non-default rule, whose spacing is up
to 0.56 um. Without the blocks, a trial left new wires outside the
obstructions on Metal2 to Metal5 (16,516 um2 on Metal5). With blocks that
came nearer than the rule's spacing to the clock wires, the router tore up
and rerouted 39 clock nets, and hold repair then added 80 buffers. Fill is placed
again, and the routed repair rounds of the eco stage run on extracted
wires with that stage's margins: a slow-corner round to 0.05 ns of setup and
hold, and a fast-corner round to 0.05 ns of hold. A base path that the
flow reads under those margins can be repaired too, and check-eco lists
every base cell so changed. ``build/twfd/reports/mask_changes.txt`` lists each change with
its reason.

4. Checks
---------

The following checks judge the ECO, in addition to the whole sign-off run.

===================  ==========================================================================================
Check                Compares
===================  ==========================================================================================
make base            The rebuilt base's final DEF with release 1.3's, by SHA-256
check-eco            The final DEF with the base's: cells added, removed, resized and moved with distances, nets rerouted; fails on any change to the die, macros, ports, pin shapes, blockages, grid or clock trunk
check-lef            The abstract of ``make views`` with release 1.3's, line by line
equiv-placed         The patched and legalised netlist, before routing, with the new RTL
equiv-final          The final routed netlist with the new RTL
Sign-off equiv       The final netlist with the new RTL's synthesized netlist
Sign-off rtl         The final netlist with the new RTL
Sign-off frozen      Ports, pin shapes and order, outline, placement, clock tree and the top metals against the base
===================  ==========================================================================================

Each project check is run once on a bad input and must fail there: check-eco
on a copy of the base with one trunk buffer moved by a site, and check-lef on
a copy of the abstract with one pin shape moved by a track.
