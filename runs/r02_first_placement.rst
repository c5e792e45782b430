r02: first placement at full size
=================================

1. Run
------

The netlist of r01 was taken through floorplan, scan swap, power grid,
global placement, chain stitching, design repair, setup repair and detailed
placement (``make place`` at commit 3df910d). The outline came from the
synthesized area at 62% and 1.25:1, a core of 2556.96 x 2044.98 um in a die of
2618.40 x 2105.46 um. Utilization rose from 62.0% at the floorplan to 71.0%
after the scan flip-flops and repair. Placement took about two minutes.

2. Results
----------

The figures after each step are given below, at the slow corner for setup
and at the fast corner with ideal clocks for hold.

===========================  ========  ========  =========
Step                         WNS (ns)  TNS (ns)  Hold (ns)
===========================  ========  ========  =========
After design repair          -3.14     -30.8     --
After setup repair           +0.266    0.000     -0.719
===========================  ========  ========  =========

The placed slow-corner WNS is within the 5% of the period (-0.31 ns) set for
this stage. 24,040 flip-flops were swapped for scan flip-flops and stitched
into eight chains of 3,009 each, none ending on a synchroniser's first stage.
The floorplan check passed, with 62.8 um of band C below the keep-out and
61.0 um above it.

3. Paths
--------

Before setup repair the worst path was the level-1 five-product sum into
the carry of the rounding stage (-5.17 ns on an earlier netlist, about 27
gates with 0.07 to 0.08 pF loads), a wire-dominated path. After repair the
worst path runs from a level-4 capture register at macro A0 into the
pre-adder (+0.266 ns), through a delay cell left by repair and a chain of 8
``a21o`` cells. The level-4 detail crossing from band N2 to its detector in
the east area spent 1.9 ns in wire on an earlier netlist.

4. Not checked
--------------

Only the func mode was timed. Hold was not repaired, since it waits for the
clock tree, and most hold misses are at SRAM input pins. The grid had no IR
run yet. 28 Metal1-to-TopMetal1 vias are missing on short rail pieces at the
keep-out's east edge.
