r04: setup and electrical closure on the routed layout
=======================================================

1. Cause
--------

The routed layout of r03 met setup in the flow (+0.057 ns at the slow
corner) and missed it at sign-off by 0.863 ns on 24 endpoints of the level
arithmetic. Level 5 has its SRAMs in the row above band S1, and 292 of its
arithmetic registers were placed in band S2 beside level 6, so its nets
between S2 and S1 run round the macro row through the centre channel. The
worst path crossed three times, on nets of 0.47 to 0.70 pF that each cost
about 1 ns of wire:

::

    1  649.3729  0.1924  0.1484  3.4382 ^ rebuffer48302/Y (sg13g2_inv_8)
    2   65.7878  0.2583  1.1430  4.5812 v rebuffer48305/Y (sg13g2_inv_8)
    ...
    2  700.1128  0.0819  0.1444  7.8702 ^ rebuffer48497/Y (sg13g2_inv_16)
    1    4.1183  0.2928  1.1966  9.0668 ^ remap35171/Y (sg13g2_xnor2_1)
                                        -0.8630   slack (VIOLATED)

The flow priced these nets low for two reasons. Sign-off extracts with the
platform's nominal rules and then scales all capacitance by 1.12 at the
slow corner and 0.88 at the fast one. It also takes each cut's resistance
from the technology LEF (20 ohm for Via1 to Via4), where the platform's
``setRC.tcl`` sets 2 ohm. The flow extracted at nominal capacitance with the
2 ohm cuts, so repair stopped where the paths only seemed to meet.

Repair never saw the slew on the BIST enables either, because ``bist_mode``
is held by case analysis in every mode, and such ports are not buffered
(RSZ-9702). The five loads over 600 fF came from the same low capacitance.
The two clock taps over a fanout of 8 predate the tap twin step in the clock
tree script.

2. Fix
------

The following changes were made to the flow.

=====================  ==================================================================
File                   Change
=====================  ==================================================================
``flow/setup.tcl``     Cut resistance kept at the LEF's value after ``setRC.tcl``; wire
                       estimates per scene with capacitance times 1.12 (slow) or 0.88
                       (fast); extraction rules scaled for the slow corner; final SPEF
                       read per corner with the scaled capacitance unit; thread count
                       from ``THREADS``
``flow/route.tcl``     Repair on extracted wires uses the slow-corner rules
``flow/final.tcl``     Reads the ECO database and times each corner on its own SPEF
``flow/eco.tcl``       New stage: a buffer at each port that meets logic and one at
                       each SRAM's ``A_BIST_EN``, then incremental global and
                       detailed route
``flow/*.tcl``         Design repair also buffers ports under case analysis
``Makefile``           Stage ``eco`` between route and final
=====================  ==================================================================

The routed repair then read -0.389 ns after detailed routing and closed it
in one round (RCX-0911, +0.041 ns, hold +0.100 ns). Buffering the case
ports left 8 of the 29 enable pins over the limit, at up to 1.74 ns, since
the timer still sees no slew on a constant net. The ECO buffer at each
enable pin cleared them.

3. Results
----------

The figures below are from the sign-off command (``--only
slack,electrical,clocks``) unless marked as the flow's own.

======================================  =============  =============  =============
Item                                    r03            r04 routed     r04 after ECO
======================================  =============  =============  =============
Setup WNS, slow (ns)                    -0.863         +0.102         +0.101
Setup TNS, slow (ns)                    -5.23          0.000          0.000
Hold func, fast (ns)                    +0.073         +0.084         +0.083
Hold shift, fast (ns)                   +0.073         +0.083         +0.083
Hold bist, fast (ns)                    +0.073         +0.084         +0.083
A_BIST_EN slew over 1 ns (pins)         29             8              0
Loads over 600 fF                       5              0              0
Clock taps over fanout 8                2              0              0
Ports without buffer                    71             20             0
Clock skew / insertion (ns)             0.33 / 2.72    --             0.28 / 2.62
Router markers (flow)                   0              0              0
Utilization (flow, %)                   75.43          75.71          75.79
======================================  =============  =============  =============

The stage times of the run (6 threads) are given below.

=============  ==========  ============
Stage          Wall (s)    Peak (GB)
=============  ==========  ============
synthesis      40          --
place          210         8.3
cts            199         15.4
route          438         11.4
eco            97          7.4
final          76          6.7
=============  ==========  ============

4. Not checked
--------------

Only the slack, electrical and clocks groups of sign-off were run. The
ECO adds 277 port buffers, more than the 20 ports that sign-off named,
because every port that reaches a cell other than a buffer gets one. DRC, LVS,
antenna, IR and the GDS merge were not run on this layout, and equivalence
of the routed netlist with its ECO buffers is still unproven. The ECO placed
65 cells more than 12 rows from their pins (``bist_enable_buffer_13`` by
173 um), because the rows next to the macros are full. The timing views
(``flow/views.tcl``) still extract with the platform's values.

The level 5 arithmetic still straddles the S2 to S1 macro row. Its paths
now meet with 0.50 ns, and the worst setup path is the level 1 sum into
its rounding carry (+0.101 ns). The flow reads 0.06 ns worse than sign-off
at the slow corner (+0.040 against +0.101), where r03 read 0.92 ns better.
Keeping level 5 in band S1 at placement would remove the detour.
