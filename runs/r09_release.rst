r09: the released layout and its whole sign-off run
===================================================

1. Run
------

Commit 36ce8ec was built at 8 threads from the placement of r08 on (the
synthesis, floorplan and grid of commit 39e6339 are the same), since only
the scan stitching changed. ``make signoff`` then ran the whole sign-off
command with ``--record`` (51 minutes) and the project's own checks. The
command's lines are kept in ``excerpts/r09_signoff.txt``.

2. Results
----------

The verdict is SIGNOFF OPEN: 28 checks pass, and DRC is open on its pending
row. The crossing of r08 is gone, since no chain ends on a clk_link
register now.

=============================  ==============  ==============
Figure                         r08             r09
=============================  ==============  ==============
Setup slack, slow corner       +0.347 ns       +0.156 ns
Hold slack, fast corner        +0.085 ns       +0.066 ns
Crossings                      1 unlisted      none
Clock latency, slow (mean)     2.674 ns        2.865 ns
Clock skew (sign-off's)        0.330 ns        0.475 ns
Placed cells                   144,595         145,154
Cell area                      2.831 mm2       2.834 mm2
Wire length                    8.38 m          8.44 m
Power, virus workload          329.2 mW        325.1 mW
IR drop VDD, VSS               1.163% (worst)  1.120%, 1.149%
NW.b1 markers                  520             520
=============================  ==============  ==============

The new chain order moved the scan flops' placement a little, and setup
came out 0.19 ns lower than in r08, still with margin at sign-off.

3. Power and IR drop
--------------------

The virus draws 325.1 mW: clock 99.6, register 107.6, combinational 60.3
and macro 57.5 mW. The sustained workload on the same layout draws
301.1 mW (clock 98.2, register 95.1, combinational 49.5 and
macro 58.3 mW), so the ratio is 1.080 (``make check-power``). The worst static
drop is 13.44 mV (1.120%) on VDD at a level-1 cell at (414.2, 1115.5) and
13.79 mV (1.149%) on VSS at (405.1, 1028.5), against 19.2 mV. The macro
supply pins see 4.4 to 13.0 mV. The drop maps are ``r09_VDD_drop.png``
and ``r09_VSS_drop.png``; against the first grid of r06 (17.10 and
17.42 mV at 323.2 mW) the paired 6 um straps took the worst drop down by
about a fifth.

4. Own checks
-------------

The project's checks on this layout gave the results below. Four of them
failed in the ``make signoff`` run itself for faults of their own, which
were fixed and rerun on the same layout: the floorplan and utilization
checks (the utilization miss, now held open while listed), the scan check's
broken-chain case (it now steps through the scan input's port buffer) and
the four-state check (GNU patch refused the symbolic link in the output
path).

======================  ==========================================================
Check                   Result
======================  ==========================================================
Floorplan               0 failed; utilization 60.33%, open and listed
Level bands             97, 621, 137, 447 and 252 named cells outside, listed
Scan shift              8 chains of 3,053 to 3,054 flops shift; broken case fails
Four-state              RTL, synthesized and final netlists pass; case fails
Memory stuck bit        all 16 macros pass; held bits on macros 5 and 14 found
Clock tree              insertion 2.988 ns, skew 0.348 ns (slow corner)
TopMetal2 spacing       closest wide lines 5.00 um apart, pass
Power ratio             1.080 against 1.4, listed
Equivalence             placed and routed netlists proved (35 s and 37 s)
Views                   model arcs within 0.004 ns of the block; SDC read-back
======================  ==========================================================

A clean clone of commit 9a1e47f, built by ``.ci/run`` (``make ci``, 27
minutes, CI passed), gave a final DEF identical to this run's (same
SHA-256), and ``make views`` built every view from it.

5. Not checked
--------------

The kit's extra DRC rules and density were not run by the command, and the
macros' insides were not checked (black boxes).
