r13: cells that the layout adds, the clock tree's depth and the trunk
=====================================================================

1. Count before changing
------------------------

The layout of r12 (commit 9213d5a) holds 154,956 cells without fill and
taps, against 109,865 from synthesis. Each stage's DEF of a build of that
commit was counted by purpose with ``scripts/added_cells.py``, which names
cells by the prefixes that the layout tools and the flow give them, and
sums each purpose's LEF area and its power in the two r12 power runs. The
counts are listed below.

==========================  ========  ========  ========  ========  ==========  =========  =========
Purpose (r12)               Scan      Placed    Tree      Final     Area (um2)  Virus      Sustained
==========================  ========  ========  ========  ========  ==========  =========  =========
Synthesized cells           109,865   101,743   101,635   101,635   2,327,304   140.73     115.13
Named as setup repair       0         21,453    22,625    23,084    171,339     15.97      11.88
Hold                        0         46        2,601     3,883     43,449      0.88       0.87
Slew and capacitance        0         2,627     3,962     7,697     59,449      5.54       4.97
Port and memory enable      0         280       280       280       4,064       0.65       0.12
Clock tree                  0         0         16,421    16,421    355,290     91.38      87.97
Ties split for their loads  0         1,938     1,938     1,938     14,065      0          0
Antenna diodes              0         0         0         3         16          0          0
Macros                      16        16        16        16        1,149,357   57.54      58.33
Total without fill          109,881   128,103   149,478   154,957   4,124,333   312.68     279.27
==========================  ========  ========  ========  ========  ==========  =========  =========

Power is in mW. The clock row counts the cells that the tree script and
the tree builder added; the 385 clock gates of the netlist stand in the
first row.

The clock network was walked from the ports with
``scripts/clock_network.tcl`` on the final DEF. It holds 16,807 cells over
24,572 sinks: 12,497 buffers, 4,310 gates (385 of synthesis and 3,925
copies), the link port buffer and the test clock mux. Its cells at each
depth from the pin are given below.

=====  =======  =====  =====  =======  =====
Depth  Buffers  Gates  Depth  Buffers  Gates
=====  =======  =====  =====  =======  =====
1      2        0      11     143      0
2      1        0      12     542      0
3      2        0      13     684      1,147
4      8        0      14     1,913    1,306
5      18       0      15     2,821    653
6      32       0      16     2,059    746
7      90       0      17     1,932    274
8      58       184    18     1,366    0
9      265      0      19     412      0
10     148      0
=====  =======  =====  =====  =======  =====

The network had 7,949 leaf drivers with 3.09 sinks each, and only 137 of
them drove eight. Of the 4,310 gates, 3,989 had eight sinks or fewer below
them, and 4,126 buffers stood below such gates, with 1,816 more below
buffers of eight sinks or fewer: 5,942 buffers whose driver could have
driven the sinks itself. The trunk held 184 ``sg13g2_buf_2`` pad cells. The
24,572 sinks split into 17,362 behind the 385 gates (3 to 288 each,
median 16) and 7,210 ungated, so at eight pins a driver the leaves need at
least 2,221 gate copies and 902 buffers.

Placement repair. The timing-driven global placement of r12 kept the repair
that it ran at an overflow of 0.32 (``GPL-0107``, 120,596 um2 or 7.9% of
the cell area), and named its buffers as setup repair: 18,319 of the 21,453
were ``sg13g2_buf_1`` and ``sg13g2_inv_1``. Two placements of the r12
floorplan were made to see how many of them the layout needs:

- Run r13a kept no repair made during global placement. The repair after
  it found 1,148 slew, 867 fanout and 334 capacitance violations and put
  in 13,930 buffers, 6,448 of them on inverter and flip-flop outputs, and
  the tie split rose to 4,401, since no buffer stood behind the ties. The
  placed total was 127,871 against 128,103.
- Run r13b also removed the 6,691 synthesis buffers before placement.
  Repair then put in 19,130 buffers for 1,349 slew, 2,500 fanout and 447
  capacitance violations. The placed total was 127,352, and the
  wirelength 5.58 m against 7.28 m in r12.

Most placement repair therefore serves the fanout limit of eight on the
scan enable, the resets, the ties and other wide nets, which needs about
one buffer for every seven pins, and not the wires as estimated early. The
routed layout of r12 was read with the removal rule of section 2 on its
extracted wires: 6,880 of its 9,565 repair buffers within the fanout limit
keep 0.3 ns of setup slack and 0.15 ns of hold slack in every mode without
them.

The estimates made before building are listed below.

===================================  ================  =================
Change                               Cells             Clock power (mW)
===================================  ================  =================
Leaf drivers of eight pins           -11,500           -25 to -35
Placement repair on settled cells    -700              small
No hold repair on the estimate       -1,500 to -2,500  none
Buffer removal on the routed layout  -5,000 to -6,800  none
===================================  ================  =================

2. Changes
----------

Clock tree. The trunk was rebuilt so that every tap stands six buffers
from the pin, and the pad chains went. Every register and macro clock pin
now hangs on a leaf buffer of at most eight pins within 80 um, and the
leaf buffers of a gate's pins on copies of the gate, up to four within
60 um; ungated pins' leaf buffers hang on ``sg13g2_buf_1`` group buffers.
The script builds the levels between each tap and the group drivers by
bisecting their bounding boxes and sizes each buffer by its estimated
load; the tree builder only marks the tree. The taps are balanced in the
ECO stage on extracted wires.

Placement. The synthesis buffers are removed before global placement, and
the timing-driven placement keeps none of the repairs that it runs while
the cells spread, so repair buffers the settled wires.

Hold. The tree stage no longer repairs hold on the placement estimate, the
route stage repairs it to 50 ps in place of 100 ps, and the ECO ends with a
hold round on parasitics extracted at the fast corner's capacitance.

Removal. The ECO stage takes out every repair buffer on a data net whose
removal leaves a net within the fanout limit and 0.15 pF, counted with the
removals before it, with 0.3 ns of setup and 0.1 ns of hold slack in every
mode, and the last repairs mend what that breaks.

3. Trial runs
-------------

Each trial was built from the placement of run r13b and judged by the
flow's own extraction and the project's clock tree check, not by the
sign-off command. The figures are listed below.

=====  ===============================================  ========  ========  ========  ========  =========
Run    Change                                           Cells     Setup     Hold      Skew      Insertion
=====  ===============================================  ========  ========  ========  ========  =========
r13c   First tree: one hub, taps balanced on the        134,908   +0.093    +0.048    0.528     2.214
       estimate, ``sg13g2_buf_2`` leaves
r13d   Two hubs, ``sg13g2_buf_1`` leaves, taps          135,555   +0.081    +0.043    0.432     1.952
       balanced on extracted wires
r13e   Removal counts the fanout of earlier removals    134,966   +0.083    +0.026    0.432     1.952
r13f   Removal up to 0.15 pF in place of 0.1 pF         133,819   +0.104    -0.000    0.438     1.957
r13g   Last hold round at the fast corner               133,845   +0.104    +0.046    0.438     1.957
r13h   Leaf buffer below every gate copy, copies of     135,166   +0.076    +0.052    0.759     2.436
       up to eight leaves within 150 um
r13i   Copies of up to four leaves within 60 um         138,503   +0.093    +0.052    0.420     2.195
=====  ===============================================  ========  ========  ========  ========  =========

Cells are the final layout's without fill. Setup and hold are the worst
over the modes at the slow and fast corners, and skew and insertion delay
the worst over the modes at the slow corner, all in ns. What each trial
showed:

- r13c. The estimate had the east taps about 0.3 ns late, and the tap
  balance slowed the west bands to meet them; on the routed layout the
  west bands were then the late ones. The single hub carried 0.320 pF,
  over the 0.3 pF limit, as the review of the tree had warned (case 44).
  The reroutes after buffer removal left two rings of Metal1 wire.
- r13d. Without the estimate's balance the routed taps spread over only
  0.175 ns, and four rounds on extracted wires brought them to 0.084 ns.
  The removal judged each buffer alone, so buffers that shared a driver
  were taken out together and broke the fanout limit on 1,139 nets, which
  the last repair buffered again with 1,421 cells.
- r13e and r13f. Counting each removal against the earlier ones ended the
  fanout breaks, and the 0.15 pF bound took out 1,222 more buffers. In
  r13f the last routed repair, extracting at the slow corner's
  capacitance, left an SRAM data input at 0 ps of hold at the fast corner.
- r13g. The hold round at the fast corner's capacitance added 26 cells and
  brought hold to +0.046 ns. The sign-off command's timing, electrical and
  clocks checks were run on this layout alone: slack and electrical
  passed, and the clocks check failed, since it holds every register
  clock pin to 150 ps of slew at the typical corner. 10,959 of 24,540
  pins were over, the worst at 240 ps, all behind gate copies and leaf
  buffers of the strength of ``sg13g2_slgcp_1``, which meets the bar only
  up to about 35 fF of load.
- r13h. Every pin group got a leaf buffer sized by load, which met the
  bar on every pin, and the gate copies drove up to eight leaf buffers
  within 150 um. A copy with eight far leaves took 0.40 ns against 0.17 ns
  with one, and the core skew rose to 0.759 ns.
- r13i. Copies of at most four leaves within 60 um brought the skew to
  0.420 ns, with no register clock pin over 150 ps at the typical corner
  in the project's own reading, at the cost of 2,312 gate copies and 559
  group buffers, about 8,300 clock cells in all. A ring of Metal1 wire
  through a driver's pin, which the router's mending and a plain reroute
  both drew again, was cleared by a larger driver and a new route.

4. Signed-off run r13
---------------------

Run r13 is a ``make signoff`` on a clean checkout of commit b9ca474 with an
empty build folder, at 8 threads. It rebuilt the layout that r13i had
built, and gives SIGNOFF PASS with 29 checks
(``runs/excerpts/r13_signoff.txt``). A clean CI run of the next commit,
which only lists the level bands as pending, built the same final DEF
(same SHA-256) and passed in 41 minutes. Some lines of the sign-off report
follow.

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       21 of 21 items passed
          slew/func/typ_1p20V_25C: 84.086 ps (at most 150); 0 of 24540 pins over
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.92633 % (at most 1.6), 11.1 mV
          drop/VSS: 0.94733 % (at most 1.6), 11.4 mV
    figures: setup_slack_ns=0.134372 hold_slack_ns=0.045182 power_mw=262.27
    SIGNOFF PASS twfd: 29 passed

The figures of r12 and r13 are compared below.

==============================  ===============  ===============
Figure                          r12 (9213d5a)    r13 (b9ca474)
==============================  ===============  ===============
Placed cells (sign-off count)   154,956          138,487
Clock network cells             16,807           8,298
Cell area (um2)                 2,974,980        2,704,276
Wirelength (m)                  9.16             8.71
Setup, slow corner (ns)         +0.245           +0.134
Hold, fast corner (ns)          +0.065           +0.045
Core skew, own check (ns)       0.467            0.420
Core insertion delay (ns)       2.674            2.195
Fast-corner skew (ns)           not measured     0.179
Clock-pin slew, typical (ps)    not recorded     84
IR drop VDD / VSS (%)           1.062 / 1.087    0.926 / 0.947
Virus power (mW)                312.68           262.27
Sustained workload power (mW)   279.27           230.85
Power ratio                     1.120            1.136
==============================  ===============  ===============

The r13 cells by purpose, with their area and power in both workloads, are
given below, counted as in section 1.

==========================  ========  ==========  =========  =========
Purpose (r13)               Final     Area (um2)  Virus      Sustained
==========================  ========  ==========  =========  =========
Synthesized cells           100,384   2,311,243   141.22     115.19
Named as setup repair       10,698    89,321      4.89       3.31
Hold                        3,015     33,621      0.70       0.72
Slew and capacitance        11,731    91,442      14.35      11.71
Port and memory enable      328       4,761       0.62       0.14
Clock tree                  7,912     141,823     42.96      41.47
Ties split for their loads  4,416     32,050      0          0
Antenna diodes              3         16          0          0
Macros                      16        1,149,357   57.52      58.31
Total without fill          138,503   3,853,634   262.27     230.85
==========================  ========  ==========  =========  =========

The clock row counts the cells that the tree script added (7,912); with
the 385 gates of the netlist and the link clock mux the network holds
8,298 cells, whose depths are given below (``scripts/clock_network.tcl``).

=====  =======  =====
Depth  Buffers  Gates
=====  =======  =====
1      2        0
2      2        0
3      6        0
4      9        0
5      30       0
6      48       97
7      195      0
8      422      0
9      549      2,600
10     4,337    0
=====  =======  =====

The 4,467 leaf buffers drive 5.50 pins each (1,891 drive eight). 2,552
buffers stand below a driver of eight pins or fewer, 2,295 of them leaf
buffers below gate copies: the sign-off clock slew bar needs them, since a
gate meets 150 ps at the typical corner only up to about 35 fF.

5. Aims and what limits them
----------------------------

The aims of this work are compared with run r13 below.

========================================  ==========  =========  ================================
Aim                                       Bound       r13        State
========================================  ==========  =========  ================================
Placed cells, fill and taps left out      135,000     138,487    missed
Clock network cells, gate copies in       7,000       8,298      missed
Pad chains in the trunk                   none        none       met
Clock power, sustained workload           60 mW       42.53 mW   met
Core skew, slow corner, every mode        0.6 ns      0.420 ns   met (fast corner 0.179 ns)
Insertion delay, slow corner, every mode  3.0 ns      2.195 ns   met
SIGNOFF PASS, from an empty build folder  pass        pass       met (29 checks; 30 with --release)
Project's own checks                      pass        pass       but for the power ratio and the
                                                                 level bands, both listed
========================================  ==========  =========  ================================

The two missed counts are listed in ``signoff/pending`` (``placed_cells``
and ``clock_cells``), beside ``power_ratio`` and ``level_bands``. The two
cell counts were met by the tree of r13g (133,845 and 5,225),
which failed the sign-off clocks check on 10,959 register clock pins. The
attempts that followed put a leaf buffer below every gate copy (r13h),
which met the slew bar but spread the skew to 0.759 ns, and then kept the
gate copies to four leaf buffers within 60 um (r13i and r13), which met
both at the cost of 2,312 gate copies. What limits the counts is the kit's
single clock gate with a test enable, whose edge meets the bar only at
light loads, and the 8-pin fanout limit, which together need a leaf
buffer for every eight pins and a gate copy for every few leaf buffers.
Run r15 later met both counts, 134,432 placed cells and 6,893 clock
cells, by letting a gate copy or group buffer drive up to eight pins
within an estimated 32 fF itself (``r15_level_bands_and_leaves.rst``).

6. Not checked or not done
--------------------------

- The level-band check fails on the r13 placement: one level-2 and three
  level-3 register cells stand east of the macro column, up to 30 um
  outside band N1. The placement repair on settled cells left them there;
  the fix, moving named cells back into their band after legalisation,
  was not run in r13; runs r14 and r15 carry it and pass the check
  (``r15_level_bands_and_leaves.rst`` section 1).
- The ``make signoff`` run of r13 ended with exit status 1, because its
  checkout did not yet list the level bands as pending; the sign-off
  command itself gave SIGNOFF PASS, and every other own check passed.
- The clock tree's review (``doc/design_review.rst`` section 6) read the
  plan before the leaf buffers were added below the gate copies, which
  was the fix of its own case 43; the tree as built was not reviewed
  again.
- The trial runs were judged by the flow's own extraction and the
  project's clock check; only r13g and r13i were read by parts of the
  sign-off command before r13.
