r12: clock gates above their own trees, and power recovery
==========================================================

1. Shared power of release 1.1
------------------------------

Both power runs of the r11 layout (``make check-power``) were summed by unit
and group with ``scripts/power_units.py``. The table below gives the largest
units. Combinational cells keep no unit name after synthesis and stand in
the top row, and the clock tree row holds the trunk, pad and tree buffers.

============================  =======  ========  =========  =======  ========  =====  =====
Unit (r11)                    Cells    Virus     Sustained  Clock    Register  Comb.  Macro
============================  =======  ========  =========  =======  ========  =====  =====
Clock tree                    4,111    80.43     80.43      80.43    0         0      0
Top (combinational)           226,664  61.88     51.29      1.46     0         49.83  0
Level 1                       3,604    24.73     26.61      8.95     17.65     0      0
Level 5                       1,365    25.60     25.55      0.09     9.79      0      15.67
Level 3                       1,355    22.21     22.44      0.09     9.65      0      12.70
Level 2                       1,350    22.00     22.32      0.08     9.54      0      12.70
Level 6                       1,779    19.66     19.91      0.09     10.57     0      9.25
Level 4                       1,787    18.34     18.43      0.09     10.61     0      7.74
Time-stamp line               1,570    7.68      7.81       3.52     4.29      0      0
Configuration                 3,437    10.75     5.66       2.00     3.66      0      0
Receive link FIFO             544      2.96      2.76       0        2.76      0      0
Total                         262,518  336.87    312.85     107.40   97.31     49.83  58.31
============================  =======  ========  =========  =======  ========  =====  =====

Power is in mW, and the group columns hold the sustained run. What each
share needs was read from the RTL and the activity of the sustained run:

- The level-1 delay line (1,792 flip-flops) drew 19.0 mW, more than in the
  virus, because every stage of the rotating register loaded in every slot
  whether or not its channel took a sample.
- The threshold (1,536) and shadow coefficient (960) registers drew 5.4 mW
  with every gate closed. Their D pins followed the parser's word bus, which
  carries a sample word in every slot.
- The receive FIFO's 512 storage flip-flops on ``clk_link`` had plain
  enables and were clocked in every link cycle.
- The time-stamp line loads once per slot, and each level's events need the
  stamp of their own sample, so it was left as it is.
- The filter arithmetic registers and the SRAM accesses are busy in every
  slot of both workloads, since both run the filter bank at full rate.
- The 5,360 gate copies drew 25.5 mW, of which the 3,773 idle ones 9.1 mW,
  and the 957 buffers that fed only idle gates 19.5 mW.

The estimates made from these figures before the change are listed below.

===================================  ===============  ===========
Change                               Sustained (mW)   Virus (mW)
===================================  ===============  ===========
Gates above their own trees          -29 to -43       about 0
Level-1 taps per channel             about -14        about -13
Configuration data held at zero      about -3         about -1
Link FIFO and transmit gates         about -2         about -1
===================================  ===============  ===========

The clock estimate assumed that the virus opens its gates. The review of the
change (``doc/design_review.rst`` section 5, case 23) warned that the
savings largely fall in both workloads, and the measurements below bear it
out.

2. Changes
----------

RTL. The level-1 taps are kept per channel and shift only on that channel's
token, read one cycle ahead into a register. The configuration data is ANDed
with the write strobe. The receive FIFO words and ``lnk_tx_data`` are gated
on ``clk_link``. The testbench, the mutants, coverage and equivalence pass on
the changed RTL, and ``check-lockstep`` runs the release 1.1 level-1 line
and configuration block beside the new ones.

Clock tree. Every clock pin is reached through a group driver of at most 48
pins of one tap region within 50 um: a copy of its gate, or a
single-strength buffer for ungated pins. The tree builder builds a tree
below every driver, so a closed gate stops the buffers behind it. The tree
script finds each gate's clock on its pin, and the link gates stay on
``clk_link``. The tap balance now aims at the first round's latest tap with
a measured pad delay of 0.105 ns, where the old 0.08 ns step had overshot in
every round and raised every tap, so the pads fell from 352 to 184.

3. Trials
---------

Each structure was judged at the tree stage and then routed, on the
synthesized netlist of the RTL change. The first, one gate copy per tap
region without a size limit, put the large gated trees up to 0.9 ns behind
the ungated registers of the same tap (arrivals 2.53 to 3.64 ns at the tree
stage, slow corner), since the tree builder does not balance them. Groups
of at most 48 pins, group buffers for ungated pins and one buffer level
where a driver had none gave 2.45 to 2.89 ns. The routed trials are listed
below, with power from the command's power runs and the clock figures from
the project's clock tree check.

=====  =============================================  =========  =========  =====  =========  ==========  ===========
Trial  Tree                                           Virus      Sustained  Ratio  Skew func  Skew shift  Insertion
=====  =============================================  =========  =========  =====  =========  ==========  ===========
r11    gate copies of 6 at the leaves                 336.9 mW   312.8 mW   1.077  0.323 ns   0.526 ns    2.867 ns
a      groups of 48, link gates whole                 319.7 mW   286.1 mW   1.117  0.520 ns   0.968 ns    3.127 ns
b      link gates in groups, link tree raised         322.0 mW   288.3 mW   1.117  0.499 ns   0.499 ns    2.711 ns
c      tree cells up to sg13g2_buf_8                  312.7 mW   279.3 mW   1.120  0.467 ns   0.467 ns    2.674 ns
=====  =============================================  =========  =========  =====  =========  ==========  ===========

In trial a the link transmit data gate drove one tree that reached 400 um
south, and in shift mode the link registers arrived 0.97 ns apart from the
core's. Trial b splits link gates by region like the core's, takes the test
clock mux's ``clk_core`` input one spine node earlier and raises the link
tree's small buffers. In trial b the tree builder had put 957
``sg13g2_buf_16`` below the group drivers, at 28 uW each, and trial c limits
the tree to ``sg13g2_buf_8``.

4. Where the sustained clock power goes
---------------------------------------

The clock power of trial c is split below by the part of the tree.

====================================  =======  ==============  ==========
Part                                  Cells    Sustained (mW)  Virus (mW)
====================================  =======  ==============  ==========
Trunk, taps and pads                  238      2.90            2.90
Tap trees                             2,372    21.57           21.57
Ungated group drivers                 995      3.87            3.87
Trees behind ungated group drivers    2,499    38.89           38.89
Gates, open                           459      4.54            4.88
Trees behind open gates               979      7.36            8.21
Gates, idle                           3,851    9.49            10.39
Trees behind idle gates               5,412    0.40            1.80
Total                                 16,807   89.03           92.53
====================================  =======  ==============  ==========

The trees behind idle gates now draw 0.4 mW. The gates are idle in both
workloads, since the virus too loads most gated words only on events,
writes and frames, so the virus is not raised by them. The ungated
registers are the filter bank's arithmetic, which loads in every cycle of
both workloads, and their trees with the tap trees draw 64 mW in both.

5. Sign-off
-----------

The first whole ``make signoff`` run of the change (r12d, commit e34049b)
gave SIGNOFF FAIL on electrical alone: ``rebuffer3815``, an
``sg13g2_inv_1``, drove 0.365 pF of wire to loads 1 mm apart, over the
cell's 0.3 pF limit, and sign-off read 2.592 ns of slew at five pins
against 2.507 ns. The routed repair had reported no pin at a limit, and
its own timer read 0.137 ns there on the same parasitics, so the ECO stage
now raises any strength-1 inverter or buffer whose extracted net carries
over 0.27 pF to strength 4 and routes its nets again. It raised that one
cell (``runs/excerpts/r12_first_signoff.txt``).

Commit 9213d5a was then checked out clean beside the folder of r12d, whose
stages up to the routed layout were built from commit e34049b with the same
inputs. ``make signoff`` rebuilt the ECO, final and GDS stages, ran the whole
sign-off command with ``--record`` and the project's own checks
(``runs/excerpts/r12_signoff.txt``). The verdict is SIGNOFF PASS: 29 checks
pass, and frozen, rebuilt, levels, faults and record have nothing to judge.

==================================  ====================  ====================
Figure                              r11                   r12
==================================  ====================  ====================
Setup slack, slow corner            +0.311 ns             +0.245 ns
Hold slack, fast corner             +0.089 ns             +0.065 ns
Electrical, crossings               28/28, 11/11          28/28, 11/11
Core skew, own check                0.323 ns (func)       0.467 ns (every mode)
Core insertion delay, own check     2.867 ns              2.674 ns
Clock skew, sign-off's              0.506 ns              0.452 ns
Clock latency, slow (mean)          2.731 ns              2.509 ns
Clock buffers, gates                4,465, 5,360          12,497, 4,310
Tap pads                            352                   184
Placed cells                        147,341               154,956
Cell area                           2.859 mm2             2.975 mm2
Wire length                         8.76 m                9.16 m
Power, virus workload               336.9 mW              312.7 mW
Power, sustained workload           312.8 mW              279.3 mW
Ratio                               1.077                 1.120
IR drop VDD, VSS                    1.134%, 1.147%        1.062%, 1.087%
Mutants, coverage                   28/30, 17/20, 98.6%   28/30, 17/20, 98.6%
==================================  ====================  ====================

The own checks pass but for the power ratio: floorplan, utilization
(62.00%), scan shift through eight chains of 3,067 and 3,068 flops,
four-state, lockstep, memory test with a held bit, clock tree in func,
shift and bist, TopMetal2 spacing (5.00 um), equivalence of the placed and
routed netlists (30 s each) and level bands. The views were built from the
same database and read back (``make views check-views``). A clean clone of
commit 10db913 then passed the CI command (``.ci/run``) in 36 minutes, with
a final DEF identical to that of r12 (same SHA-256).

6. What limits the ratio
------------------------

The virus draws 33.4 mW more than the sustained workload. A ratio of 1.4
needs the sustained power at most 2.5 times that difference, about 84
mW. The sustained run's SRAM accesses draw 58.33 mW and its combinational
logic 48.49 mW, and the clock trees of the ungated arithmetic registers with
the tap trees draw 64 mW, all at the full rate that both workloads
run the filter bank at. The ratio is therefore held by the specification's
sustained case and not by a part of the block that idles in it. This is
the third attempt at the target, and it stays in ``signoff/pending`` with
the figure of r12.

7. Not checked
--------------

The trials a to c were judged by the flow's timing and the command's power
runs only. The clock tree check does not judge the slew limits, which the
sign-off electrical check covers, and the fast corner's skew was not
measured. The lockstep check drives a core reset only in the high half of
a clock cycle and runs two-state, with a behavioural model of the clock
gate. A further saving, one gate copy for the idle branches of each tap
region, was bounded on the sustained run of trial c (idle gates 9.5 mW)
but not built.
