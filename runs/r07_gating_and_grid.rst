r07: clock gating, the output FIFO stage, the new workloads and grid
====================================================================

1. Run
------

Commit f61e749 (RTL of bc0b62d) was built from synthesis to the GDS at 8
threads. Sign-off's power and ir checks ran on the final layout twice, with
the virus and with the sustained workload (``-D workload=workload``), from a
separate checkout of the same commit.

2. Causes and fixes
-------------------

Clock gating of the voting, directional, look-back, merge, status, link and
BIST registers, and the write stage of the output FIFO, cut the synthesized
netlist from 120,747 to 109,871 cells. The path from the status unit's
round robin into the FIFO store, which limited r06, now ends at the stage
register, and setup after the tree read +0.329 ns against +0.003 ns in r06.
Setup after routing and the routed repair was +0.066 ns.

Detailed routing stopped after two rounds with 126 markers, all TopVia1 cut
spacing and cut shorts on VDD and VSS at x = 1663.6 um::

    violation type: Cut Short
        srcs: net:VDD
        bbox = (1663.5700, 41.6100) - (1663.9100, 41.7900) on Layer TopVia1

The new TopMetal1 pair stood over the east edge of macro column B, where
the SRAM grid's TopVia1 cuts met the core grid's via stacks. The pairs now
stand 10.3 um outside the keep-out at a 78.42 um pitch, 11.9 um from the
nearest macro edge (commit 39e6339, run r08).

3. Power
--------

Cell power by group, from ``scripts/power_groups.py`` on the two runs, is
given below in mW (typical corner, 1.20 V).

=============  ============  =========  =========
Group          Sustained     Virus      Virus /
               (workload)    (virus)    sustained
=============  ============  =========  =========
Clock          102.0         103.4      1.01
Register       95.2          107.8      1.13
Combinational  49.3          60.1       1.22
Macro          58.3          57.5       0.99
Total          304.9         328.9      1.079
=============  ============  =========  =========

The ratio rose from 0.997 (r05) to 1.079 and still misses 1.4. The sustained
workload runs the filter bank at full rate, as the specification's
sustained case requires, so the clock network (102 mW), the clocking of the
filter's registers and the SRAM accesses of every sample (58 mW) are the same
in both runs. Together they are about 80% of the sustained power, and the
data-dependent rest (combinational power and register switching) would have
to grow by about 120 mW for 1.4, while all of it is about 60 mW in the
virus. Two changes were made against this miss: the sustained workload and
the virus were rewritten to the specification's cases, and the event-driven
units were clock gated. A third, gating the clock tree above the leaf gates
of the detection side, would save at most its share of the 102 mW clock
network in the sustained run and cannot reach 1.4 either. The ratio stays
in ``signoff/pending`` with this cause.

4. IR drop
----------

The virus's static drop on this run's grid (6 um TopMetal1 pairs at
72.22 um) is given below, against the first grid of r06 (4 um straps at
75.6 um, with the virus of the time, 323.2 mW).

=========  ======================  ======================
Rail       r06, first grid         r07, paired straps
=========  ======================  ======================
VDD        17.10 mV, 1.425%        13.46 mV, 1.122%
VSS        17.42 mV, 1.452%        13.17 mV, 1.098%
Virus      323.2 mW                328.9 mW
=========  ======================  ======================

The worst VDD point moved from a clock buffer beside the keep-out's west
edge to a level-1 register at the west core edge (38.9, 1092.9), the point
farthest from the five pins. The drop at the macro supply pins was 9.2 to
12.3 mV. No run was made with the final virus on the first grid, so the
"before" figure is the first grid's at the virus of its time.

5. Not checked
--------------

No whole sign-off run was made on this layout, because of the router
markers. The equivalence of its routed netlist is covered in r08.
