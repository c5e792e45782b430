r06: well spacing, buffers at placement and the level bands
===========================================================

1. Run
------

Commit 05445c1 was built from its synthesis (the RTL frozen before clock
gating) to the GDS at 8 threads. The ECO and final stages were run again by
hand after two faults of the new buffer script (a dont_touch port buffer
and an antenna diode on a port net), whose fixes are in the next commit.
The placement experiments of section 4 ran on this run's grid database at 4
threads. Sign-off's drc, power and ir checks were run on the final layout
with the virus of the time (``--only drc`` and ``--only power,ir``).

2. Causes and fixes
-------------------

The stacked macro rows now stand 2.26 and 2.32 um apart, and the
TopMetal2 supply pins sit on the 5 nm grid. The pin faults are gone, and
NW.b1 fell from 1,563 markers to 522 of a different kind::

    fail rule/NW.b1: 522 of '5.1.NW.b1 : Min. PWell width between NWell regions
    (different net) is 1.8 um' at (874.68, 1659.50) in twfd, (809.38, 894.58) ...

Most of them lie inside the macros, between the NWell strips along a
macro's edge, 1.66 um apart. The command checks a layout in which the
macros' active area is cut away, so each strip stands alone and counts as a
net of its own. The kit's deck finds no NW.b1 on the macro alone, nor on two
macros stacked 2.32 um apart (both run here on the kit's GDS). About one
marker in six lies above row 5, where a flipped cell row stood 0.9 um above
the macro and its NWell 1.79 um from the macro's. The rows now keep 1.0 um
from a macro's edge (2.4 um at its ends), which the next run checks.

The port buffers and the memory test enable buffers are now built at
placement. Repair took 14 of the 16 enable buffers out again, since their
nets are held by case analysis, so they are now dont_touch like the port
buffers. The netlist written from the layout names each port net once.

Setup after routing missed by 0.027 ns on 14 endpoints of the output FIFO.
The path runs from the status unit's round robin through the merge's round
robin and word build into the 1,024 store flops, 45 cells deep::

    u_detection.u_status.last_sent[3]$_DFFE_PP1P_/CLK  2.650
    ...
    u_detection.u_merge.u_fifo.store[731]$_DFFE_PP_/D   8.173
    slack (VIOLATED)                                   -0.027

The routed repair and the ECO's repair found no gain on it, so the RTL now
registers each word at the FIFO's input (commit bc0b62d).

3. Results
----------

The table compares this run with r05, whose flow still had the 1 um gap and
the post-route port ECO.

=================================  ==============  ==============
Figure                             r05             r06
=================================  ==============  ==============
Setup, slow corner, flow's own     -0.124 ns (*)   -0.027 ns
Hold, fast corner, flow's own      +0.087 ns (*)   +0.080 ns
Router markers                     0               0
NW.b1 markers                      1,563           522
TopMetal2 pins off grid            16              0
Power, virus of the time           319.6 mW        323.2 mW
IR drop VDD, VSS                   1.40%, 1.47%    1.43%, 1.45%
=================================  ==============  ==============

(*) r05's figures are sign-off's.

The cells that layout added are counted below by purpose, from their names
(``scripts/added_cells.py``). Timing-driven global placement runs
repair_design twice and keeps it, which gives the 23,295 ``rebuffer`` cells
(6.9% of the area at its first pass). The kit's fanout limit of 8 alone
needs about 6,700 buffers on the 716 nets above it, so most of this class
comes from buffering for estimated wires early in placement. The next run
tries placement with those passes left virtual.

==========================  ========  =========
Purpose                     Placed    Final
==========================  ========  =========
Netlist cells kept          114,098   112,160
Placement repair            23,255    23,295
Hold                        49        2,823
Slew and capacitance        1,831     6,579
Ports and memory enables    286       302
Clock tree and gate copies  0         6,825
Ties split for their loads  --        1,938
Antenna diodes              0         4
==========================  ========  =========

The drop maps of the first grid at the virus of the time are
``r06_VDD_drop.png`` and ``r06_VSS_drop.png``. The drop is highest across
the middle of the die, farthest from the north and south pins, and the
worst VDD cell is a clock buffer at (935.5, 1040.0), beside the keep-out's
west edge, where the cut rails end.

4. Level bands
--------------

The named cells of each filter level were counted outside the band that its
macros face, west of the east area (``make check-level-bands``): 183, 419,
102, 363 and 445 cells for levels 2 to 6, of 1,316 to 1,746. Two placements
were tried on this run's grid database at 4 threads.

=====================================================  ==========  ==========  ===========
Placement                                              Setup (ns)  Routable    Outside
=====================================================  ==========  ==========  ===========
Free, as landed (8 threads)                            +0.363      yes         1,512
Fences in global placement, by register names and      -0.410      yes         --
their logic cones (48,000 cells in 4 bands)
Free, then each level's named cells moved into its     -0.089      no          359
band before repair
=====================================================  ==========  ==========  ===========

With fences, the voting network, squeezed into the east area, missed setup
by 0.41 ns. Moving the cells after global placement left an estimate that
does not route and 359 cells outside again after repair. The free placement
is kept, and the band row stays in ``signoff/pending``.

5. Not checked
--------------

No whole sign-off run was made on this layout. Hold and the electrical
items were read from the flow only.
