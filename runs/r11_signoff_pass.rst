r11: level bands, the well edge of row 5, and SIGNOFF PASS
==========================================================

1. Run
------

Commit 6f26fb5 was built at 8 threads from its synthesis, which is that of
r09 and r10, through the floorplan of r10 with two changes. ``make signoff``
then ran the whole sign-off command with ``--record`` (44 minutes), the
project's own checks and the two power runs, in a checkout with the locked
limits beside it. The command's lines are kept in
``excerpts/r11_signoff.txt``.

2. Changes
----------

Level bands. In the free placement of r09 and r10, 97 to 621 named cells of
a filter level stood outside the band that its macros face. The cells
outside were the later pipeline registers of the level's arithmetic, placed
together with their own logic: 42% of level 5's logic lay in band S2 across
the macro row, 53% of level 6's in the east area and 32% of level 3's in
band N2. Each level with its logic took 48 to 57% of its band's rows, but
the bands were 64 to 68% full with other logic, level 1 among it, and the
placer's wire model does not see that a macro row stops every wire below
Metal5. Two placements had failed before (r06): fences holding 48,000
cells, which squeezed the voting network into the east area (-0.410 ns),
and moving the named cells after global placement, which did not route.
This run holds each level's registers, pending coefficients and the logic
cones that end on them alone to a stripe along its macros' pin edge during
global placement, only as tall as that logic needs at 65% density, and
removes the regions before repair. A first try with regions over the whole
bands failed at -0.531 ns, because the placer keeps every other cell out of
a region and pushed the levels' own logic out of the bands.

NW.b1. The 520 markers that the command counted in r08 to r10 lay along the
north edge of row 5, where the first cell row of band C stood 1.79 um, by
its NWell, from the strip ends of the macros' bit-array NWell
(``r10_outline.rst``). The floorplan now cuts back any cell row that starts
within 2.2 um of a macro's well edge, which removed one row piece above
row 5.

3. Results
----------

The verdict is SIGNOFF PASS: 29 checks pass, and frozen, rebuilt, levels,
faults and record have nothing to judge.

=============================  ==============  ==============
Figure                         r10             r11
=============================  ==============  ==============
Named cells outside the bands  125 to 530      0
Setup slack, slow corner       +0.170 ns       +0.311 ns
Hold slack, fast corner        +0.081 ns       +0.089 ns
Clock latency, slow (mean)     2.685 ns        2.731 ns
Clock skew (sign-off's)        0.385 ns        0.506 ns
Placed cells                   145,615         147,341
Cell area                      2.846 mm2       2.859 mm2
Wire length                    8.29 m          8.76 m
Power, virus workload          330.6 mW        336.9 mW
IR drop VDD, VSS               1.153% (worst)  1.134%, 1.147%
NW.b1 markers                  520             0
=============================  ==============  ==============

The flow's own slack went from +0.486 ns after placement to +0.191 ns after
the clock tree, +0.029 ns after routing and +0.250 ns after the ECO stage.
The stripes cost 5.6% of wire length, which shows in the clock and register
power of the virus.

4. Power and IR drop
--------------------

The virus draws 336.9 mW: clock 108.8, register 110.2, combinational 60.4
and macro 57.5 mW. The sustained workload on the same layout draws
312.8 mW (clock 107.4, register 97.3, combinational 49.8 and macro
58.3 mW), so the ratio is 1.077 (``make check-power``). In the sustained
run 3,773 of the 5,360 clock gates are idle. The clock buffers whose every
sink lies behind an idle gate draw 19.5 mW, and the idle gates 9.1 mW, so
gating the tree above its leaf gates would save about 28.7 mW, and at most
43.3 mW when each buffer's share of idle sinks is counted too. That leaves
the ratio at 1.25 at best, and the change was not made. The worst static
drop is 13.61 mV (1.134%) on VDD at (878.4, 956.7) and 13.76 mV (1.147%) on
VSS at a level-1 register at (806.5, 937.1), beside the keep-out's west
edge, against 19.2 mV. The macro supply pins see 4.5 to 13.1 mV. The drop
maps are ``r11_VDD_drop.png`` and ``r11_VSS_drop.png``.

The release run of the command on the same build (``signoff run
--release``) gave SIGNOFF PASS with 30 checks, its figures equal to those
recorded (``excerpts/r11_release.txt``). A clean clone of commit 8f4fcf6,
built by ``.ci/run`` (``make ci``, 24 minutes, passed), gave a final DEF
identical to this run's (same SHA-256).

5. Own checks
-------------

The project's checks on this layout all passed, except the power ratio.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Floorplan               0 failed; utilization 61.99%, core 1.25:1
Level bands             0 named cells outside for levels 2 to 6; moved case fails
Scan shift              8 chains of 3,053 to 3,054 flops shift; broken case fails
Four-state              RTL, synthesized and final netlists pass; case fails
Memory stuck bit        all 16 macros pass; held bits on macros 5 and 14 found
Clock tree              insertion 2.867 ns, skew 0.323 ns (slow corner)
TopMetal2 spacing       closest wide lines 5.00 um apart, pass
Power ratio             1.077 against 1.4, listed
Equivalence             placed and routed netlists proved (35 s each)
Views                   model arcs within 0.005 ns of the block; SDC read-back
======================  ==========================================================

6. Not checked
--------------

The kit's extra DRC rules and density were not run by the command, and the
macros' insides were not checked (black boxes).
