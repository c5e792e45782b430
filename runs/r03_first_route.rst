r03: first pass through clock tree and routing
==============================================

1. Run
------

The RTL of commit b31f037's parent was taken through the whole layout flow
at full size (commit a2d5a79, 8 threads): floorplan, scan, grid, placement,
the hand-placed ``clk_core`` trunk with leaf trees, timing repair in every
mode, global and detailed routing on Metal1 to Metal5, antenna repair, fill,
extraction and the GDS merge. An earlier run of the same flow (r03a) left
2,988 router markers at a 0.16 um gap between macro rows 6 and 7 and at the
rail-to-macro halo; the mirrored rows now rise by whole tracks and the halo
is 0.9 um. The stage times are given below.

=========================  ==========  ===========
Stage                      Time (s)    Peak (GB)
=========================  ==========  ===========
Floorplan, scan, grid      3           0.3
Placement                  196         8.1
Clock tree and repair      331         15.2
Routing                    1,031       12.6
Final checks, extraction   43          6.5
=========================  ==========  ===========

2. Results
----------

The flow's own figures after each stage are given below, setup at the slow
corner and hold at the fast corner.

===============================  ===================  ===================  ===========
Stage                            Setup WNS/TNS (ns)   Hold WNS (ns)        Utilization
===============================  ===================  ===================  ===========
Clock tree (estimate)            +0.185 / 0           +0.099               74.9%
Global route                     -5.54 / -488         -0.04                --
Routed, before repair            -2.73 / -94          -0.025               --
Final, extracted by the flow     +0.057 / 0           +0.100               75.4%
===============================  ===================  ===================  ===========

The router left no marker, no unrouted net and no unconnected supply pin.
Over 23,579 register and macro clock pins the late arrival at the slow corner
spans 2.395 to 2.721 ns, a skew of 0.33 ns and an insertion delay of 2.72 ns
against 0.6 and 3.0 ns.

The sign-off command's slack and electrical checks on this layout gave the
lines below.

::

    FAIL  slack        58 of 60 items passed
      fail setup/func/slow_1p08V_125C: -0.86299 ns (at least 0),
        u_filter.g_level[5].u_level.u_arith.negative[21] to
        u_filter.g_level[5].u_level.u_arith.product_sum[83]; 24 of 53660 endpoints miss
    FAIL  electrical   9 of 28 items passed
      fail slew/func/slow_1p08V_125C: 29 pins over; worst
        u_filter.g_level[6].u_level.g_ram.u_ram_a0.g_macro.u_macro/A_BIST_EN 2.487 ns (at most 1)
      fail capacitance/func/slow_1p08V_125C: 5 pins over; worst load_slew46676/X 626.7 fF
      fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_trunk_S1_2/X 10 (at most 8)

Hold passed at +0.073 ns. An earlier routed run read -3.42 ns of setup at
sign-off, where long nets in level 2 had not been repaired after routing.

3. Diagnosis
------------

The placer spreads one filter level's cells across both sides of a macro
row, so some of its nets run round through the centre channel at 0.2 to
0.45 pF. The flow's extraction reads those nets about 0.9 ns more
optimistically than sign-off's. ``A_BIST_EN`` and the other memory test
selects are held constant by case analysis in every mode, so repair never
buffers them. Two clock taps carried 10 and 9 loads against the kit's fanout
limit of 8.

4. Not checked
--------------

DRC, LVS, IR drop, power and the whole sign-off were not run on this layout.
The two corner SPEF files of the flow are identical, since its extraction
rules hold one model.
