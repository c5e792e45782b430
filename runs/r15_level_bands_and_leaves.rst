r14 and r15: level bands and clock pins driven by their group drivers
=====================================================================

1. Level bands
--------------

The placement of r13 left one level-2 and three level-3 registers, and a
tie cell of a level-2 macro, beside macro rows 3 and 4, east of the macro
column, up to 30 um outside band N1. The level groups hold the named cells
only during global placement, and the repair and legalisation that follow
moved these cells to free sites in the channel east of the column.

The placement stage now looks for named level cells whose centre lies
outside their band, or more than 40 um east of the macro column, after the
last legalisation. It moves each one a row into its band at the same x and
legalises again. Where the band's edge is full, legalisation can push a
moved cell out again, so such a cell is moved 4, 10 and then 20 rows in.
On the placement of r13 and of r14 the first round moved five cells, two
of which came out again, and the second round moved those two 4 rows in,
after which none was outside. The largest move was 16 um.

Run r14 is a ``make signoff`` on a clean checkout of commit c27cc67, which
holds only this change, from an empty build folder at 8 threads. It gives
SIGNOFF PASS with 29 checks (setup +0.153 ns, hold +0.049 ns), and all of
the project's own checks pass, the level bands among them, but for the
power ratio, which ``signoff/pending`` lists. Its layout holds 138,519
placed cells, so the two cell-count aims of release 1.3 were still missed.

2. Leaf level of the clock tree
-------------------------------

In r13, 2,382 of the 3,256 gate copies and group buffers drove a single
leaf buffer, and 1,266 of those leaf buffers held pins within an estimated
30 fF (3 fF a pin and 0.24 fF per um of the pins' bounding box, as the
leaf sizing uses). The kit's clock gate ``sg13g2_slgcp_1`` and
``sg13g2_buf_1`` give an edge of 150 ps at the typical corner at about
35 fF, so such a driver can drive its pins itself. The tree script now
leaves out the leaf buffers of a gate copy or group buffer whose leaves
hold eight pins or fewer in all within the bound, and moves the pins onto
the driver.

The trials were built on the placement of r14 from working copies of the
tree script. Their figures are listed below.

=====  =========================================  ===========  =========  ========  ========  ========  ===========
Run    Change                                     Clock cells  Setup      Hold      Skew      Insert.   Pin edge
=====  =========================================  ===========  =========  ========  ========  ========  ===========
r15a   Direct drive up to 30 fF                   7,020        +0.114     +0.042    0.566     2.191     124 ps
r15b   Up to 32 fF, and ``sg13g2_buf_8`` leaves   --           --         --        --        --        --
       above 50 fF in place of 90 fF
=====  =========================================  ===========  =========  ========  ========  ========  ===========

Setup and hold of r15a are the sign-off command's (``--only
clocks,slack,electrical``, all three passed), skew and insertion delay the
project's clock tree check at the slow corner, and the pin edge the
sign-off clocks check's worst register clock pin at the typical corner, all
in ns unless marked. What each trial showed:

- r15a. 1,272 drivers drove their pins, and 1,278 leaf buffers went. The
  directly driven pins arrive 100 to 170 ps earlier at the slow corner
  than pins behind a leaf buffer (median 1.817 ns against 1.961 ns), so
  the earliest core pin moved from 1.775 ns to 1.624 ns and the skew rose
  from 0.420 ns to 0.566 ns, within 0.6 ns. The latest pin, behind a
  heavily loaded ``sg13g2_buf_4`` leaf, stayed at 2.191 ns. The worst edge,
  124 ps, was at a gate copy driving six pins.
- r15b. The bound of 32 fF keeps about 15 ps of the bar in hand, scaled
  from r15a's worst edge. ``sg13g2_buf_8`` leaves above 50 fF were meant
  to speed the heaviest leaves and bring the latest pin in. The run was
  stopped by the machine's memory limit in its tree stage, since it ran
  beside a whole sign-off run, and was not judged. The review of the
  changed tree (``doc/design_review.rst`` section 7, case 51) showed that
  the larger leaves load their gate copies by 4.5 fF each and delay the
  lighter leaves of the same copy, so the leaf sizes stayed as in r13.

The changed tree was read by one reviewer before the signed-off run and by
a second one after it. Their cases and what covers them are listed in
``doc/design_review.rst`` section 7.

3. Ties
-------

The placement repair gives every tied SRAM pin a tie cell of its own: 1,938 ties
(14,065 um2) hold the byte-mask inputs of the 16 macros, against 2,261 ties
of eight pins for the 18,652 reset inputs of registers without a reset.
Merging up to eight adjacent mask pins onto one tie would save about 1,660
cells. On the placement of r13, the placement repair split such merged
ties again, one a pin (``RSZ-9912``), and under ``dont_touch`` it kept them
but reported each as holding too many pins or too much wire
(``RSZ-9918``). The merge was not built.

4. Signed-off run r15
---------------------

Run r15 is a ``make signoff`` on a clean checkout of commit b1d638e, which
adds the direct drive at 32 fF to r14, from an empty build folder at 8
threads. Its placement is that of r14. It gives SIGNOFF PASS with 29
checks (``runs/excerpts/r15_signoff.txt``), and all of the project's own
checks pass but for the power ratio, which ``signoff/pending`` lists. Some
lines of the sign-off report follow.

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       21 of 21 items passed
          slew/func/typ_1p20V_25C: 131.44 ps (at most 150); 0 of 24540 pins over
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.92367 % (at most 1.6), 11.1 mV
          drop/VSS: 0.9385 % (at most 1.6), 11.3 mV
    figures: setup_slack_ns=0.099217 hold_slack_ns=0.04559 power_mw=260.37
    SIGNOFF PASS twfd: 29 passed

The figures of r13, r14 and r15 are compared below.

==============================  ===============  ===============  ===============
Figure                          r13 (b9ca474)    r14 (c27cc67)    r15 (b1d638e)
==============================  ===============  ===============  ===============
Placed cells (sign-off count)   138,487          138,519          134,432
Clock network cells             8,298            8,298            6,893
Leaf buffers                    4,467            4,467            3,062
Cell area (um2)                 2,704,276        2,705,056        2,664,045
Wirelength (m)                  8.71             8.69             8.62
Setup, slow corner (ns)         +0.134           +0.153           +0.099
Hold, fast corner (ns)          +0.045           +0.049           +0.046
Core skew, own check (ns)       0.420            0.413            0.529
Core insertion delay (ns)       2.195            2.101            2.102
Fast-corner skew (ns)           0.179            0.173            0.223
Clock-pin slew, typical (ps)    84               84               131
IR drop VDD / VSS (%)           0.926 / 0.947    0.918 / 0.944    0.924 / 0.938
Virus power (mW)                262.27           261.67           260.37
Sustained workload power (mW)   230.85           230.34           229.4
Power ratio                     1.136            1.136            1.135
Level bands                     4 cells out      pass             pass
==============================  ===============  ===============  ===============

The cells of r15 by purpose, counted by ``scripts/added_cells.py`` on the
final DEF, are given below beside r13's. Setup repair took 3,186 fewer
cells and hold repair 1,138 fewer than in r13; the placement is r14's, and
only the tree differs from r14.

==========================  ========  ========  ==========
Purpose                     r13       r15       r15 area
                                                (um2)
==========================  ========  ========  ==========
Synthesized cells           100,384   101,934   2,325,847
Named as setup repair       10,698    7,512     56,531
Hold                        3,015     1,877     23,241
Slew and capacitance        11,731    11,852    92,663
Port and memory enable      328       328       4,761
Clock tree                  7,912     6,507     128,920
Ties split for their loads  4,416     4,416     32,050
Antenna diodes              3         6         33
Macros                      16        16        1,149,357
Total without fill          138,503   134,448   3,813,403
==========================  ========  ========  ==========

5. Aims and what limits them
----------------------------

The aims of release 1.3 are compared with run r15 below.

========================================  ==========  =========  ================================
Aim                                       Bound       r15        State
========================================  ==========  =========  ================================
Placed cells, fill and taps left out      135,000     134,432    met
Clock network cells, gate copies in       7,000       6,893      met
Pad chains in the trunk                   none        none       met
Clock power, sustained workload           60 mW       41.8 mW    met
Core skew, slow corner, every mode        0.6 ns      0.529 ns   met (fast corner 0.223 ns)
Insertion delay, slow corner, every mode  3.0 ns      2.102 ns   met
SIGNOFF PASS, from an empty build folder  pass        pass       met (29 checks; 30 with --release)
Project's own checks                      pass        pass       but for the power ratio, listed
========================================  ==========  =========  ================================

The margins are small. The cell count is 568 under its bound, and the
skew 71 ps under 0.6 ns, where the directly driven pins set the earliest
arrival. The worst clock-pin edge keeps 19 ps of the 150 ps bar.

6. Not checked or not done
--------------------------

- The first reviewer of the leaf level saw the plan from section 8.2 on,
  since its one read was cut short. A second reviewer read the whole plan
  after this run (``doc/design_review.rst`` section 7, cases 56 to 58),
  and the plan's text was corrected on its case 57; the layout was not
  built again.
- Balancing each tap on its earliest pins or on its leaf-buffered pins
  alone, or putting a leaf buffer back where a directly driven pin is
  earliest (review cases 53 and 56), was not built.
- Trial r15b was not judged, and its larger leaf buffers were withdrawn
  without a run.
- The merge of the SRAM mask ties (section 3) was not built.
- Trials r15a and r15b ran at 6 threads from the tree stage on, from r14's
  placement, beside other runs.
