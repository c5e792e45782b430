r10: the core sized again for 62%
=================================

1. Cause and change
-------------------

The clock gates added after RTL freeze took the synthesized cells from
2.121 to 2.033 mm2, which left the frozen outline of 2569.92 x 2052.54 um
at 60.33% starting utilization. Commit e87fd91 sizes the core from the
netlist that the floorplan reads, at 62% and 1.25:1, with the height in
whole cell rows: 2533.44 x 2026.08 um (61.99%), in a die of
2594.88 x 2086.56 um. The frozen outline stays as the upper bound of the
die area. A first try that kept the height and narrowed only the east area
gave 61.99% too, but a core of 1.22:1, which the floorplan check refused.

2. Results
----------

The run was built at 8 threads and signed off by ``make signoff`` in a
separate checkout of commit e87fd91 that had no locked limits beside it, so
the command's lock check printed N/A. The verdict was SIGNOFF OPEN, with 27
checks passed and DRC open on its pending row.

=============================  ==============  ==============
Figure                         r09             r10
=============================  ==============  ==============
Core (um)                      2569.92 x       2533.44 x
                               2052.54         2026.08
Starting utilization           60.33%          61.99%
Die area                       5,560,116 um2   5,414,373 um2
Setup slack, slow corner       +0.156 ns       +0.170 ns
Hold slack, fast corner        +0.066 ns       +0.081 ns
Clock latency, slow (mean)     2.865 ns        2.685 ns
Placed cells                   145,154         145,615
Wire length                    8.44 m          8.29 m
Power, virus workload          325.1 mW        330.6 mW
IR drop, worst rail            1.149%          1.153%
NW.b1 markers                  520             520
=============================  ==============  ==============

The floorplan and utilization checks passed on this layout, and the level
bands still failed, as in r09.

3. The NW.b1 markers
--------------------

The markers of this run lie at y 879.45 um, along the north edge of row 5,
and were traced in the layout that the command checks. The kit's macros
draw the NWell of their bit array as strips 1.66 um apart, up to the edge
away from their pins. The command's copy of a macro has no active area, so
the strips have no taps, and it keeps a macro's NWell only within about
3 um of NWell outside the macro. Along row 5 the first cell row of band C
starts 2.18 um above the macro, so its NWell, which passes the row edge by
0.39 um, stands 1.79 um from the strip ends, and the strips stay in the
copy as nets of their own. The kit's deck passes the same spot in the
block's own GDS, where every strip is tapped. At rows 1 and 8 the strips
face the core edge, and at row 4 the nearest cell NWell stands 3.71 um
off, so the copy drops their strips and nothing is flagged. Stacked rows
face each other 2.3 um apart.

The command counts 520 markers, the cluster above row 5. Its marker file
holds 3,100, the other 2,580 between strips inside the macros of rows 2,
3, 5, 6 and 7, which it does not count. The floorplan of the next run cuts
back any cell row that starts within 2.2 um of a macro's well edge.

4. Not checked
--------------

The markers were explained on crops of the checked layout in macro column A
only, and the distance of about 3 um at which the command keeps a macro's
NWell was inferred from the layout, not read from the command.
