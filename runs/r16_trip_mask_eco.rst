r16: the trip mask as a functional ECO on the release 1.3 layout
=================================================================

1. Change
---------

Release 1.4 adds TRIP_MASK at 0x208, which holds ``trip[t]`` low while its
bit t is set (specification section 5.4). The RTL change is small: a
ninth control register with its clock gate in the configuration block, the
0x208 decode in the malformed count, and the mask, or the bits of a
blocking write in its own cycle, on the input of each trip register. The
release 1.4 RTL synthesizes to 110,077 cells (103,550 logic), against
109,865 (103,164) for release 1.3, as the sign-off command counts them.

The layout is not built again from the new RTL. The release 1.3 layout is
rebuilt from that release's synthesized netlist, and ``flow/mask.tcl``
patches the change into it (``doc/eco.rst``): 44 cells, 8 of them the mask
registers, found and connected by query, with the five gates of the old
``trip_rise`` input removed.

2. Base
-------

``make base`` rebuilt the release 1.3 layout in ``build/twfd/base`` from
``base/twfd_1_3.v.gz``. Its final DEF has release 1.3's SHA-256
(c7a93518...) in the trials and in r16.

3. Trials
---------

The trials ran ``flow/mask.tcl`` from working copies at 6 threads on r15's
final database, and were judged by ``signoff run --only`` with a copy of
the configuration that named their files, and by the project's own scripts.
What each showed:

======  ==================================================  =============================================
Trial   Change                                              Result
======  ==================================================  =============================================
r16a    First patch: the first rule (mask from the           Equivalence, structure and crossings passed;
        register alone), hold margin 0.03 ns, no routing     frozen failed on the five removed gates. The
        blocks                                               layout's own abstract differed from release
                                                             1.3's in 17,587 lines, with new wires outside
                                                             its obstructions: 357, 1,407, 3,901 and
                                                             16,516 um2 on Metal2 to Metal5
r16b    Blocking write in its own cycle, the eco stage's     Setup and hold passed (60 of 60); electrical
        margins, gate on the node of the nearest control     failed on the node driving 9 pins, and clocks
        register gate                                        on 180 ps edges at the 8 mask registers
r16c    Open areas of the released abstract blocked,         The router tore up and rerouted 39 clock
        inset 0.3 um, 40 um from the die's edges; gate on    nets; hold fell to -0.023 ns at 102 endpoints
        a node with a load to spare                          and repair added 80 hold buffers, with the
                                                             blocks lifted before repair as well; port
                                                             antenna figures of ``clk_core`` and two link
                                                             ports changed
r16d    Inset 0.21 um, 0.8 um clear of the non-default       Hold +0.031 ns before repair, 21 endpoints
        rule wires, blocks kept through repair, leaf         under the margin, 6 hold buffers, as without
        buffer on the mask registers                         blocks. New obstructions of 13 and 40 um2 on
                                                             Metal2 and Metal3 by the north edge, inside
                                                             the 40 um band left open
r16e    Band of 1 um, port wires kept 0.58 um clear as       The layout's own abstract keeps every pin and
        well                                                 lies inside the released obstructions; the
                                                             placement, structure, equiv, antenna, frozen,
                                                             electrical, slack, clocks and routing checks
                                                             passed (setup +0.099 ns, hold +0.046 ns)
======  ==================================================  =============================================

The hold loss of r16c came from the routing, not from extraction: lifting
the blocks before the repairs left the same figure. The clock wires of the
non-default rule need 0.44 to 0.56 um of spacing, so blocks 0.3 um from
them made the router rip them up.

4. Signed-off run r16
---------------------

Run r16 is a ``make signoff`` on a clean checkout of commit 81b13f8 from an
empty build folder at 8 threads. It synthesized the release 1.4 RTL,
rebuilt the base (final DEF c7a93518..., as released), ran the ECO (90 s)
and the final stage, whose DEF equals that of trial r16e built by make
(SHA-256 ad9bf029...). It gives SIGNOFF PASS with 30 checks, the frozen
check among them (``runs/excerpts/r16_signoff.txt``), and all of the
project's own checks pass but for the power ratio, which
``signoff/pending`` lists. ``signoff run --release`` on the same build
gives SIGNOFF PASS with 31 checks, the recorded figures among them
(``runs/excerpts/r16_release.txt``). Some lines of the sign-off report
follow.

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       21 of 21 items passed
          slew/func/typ_1p20V_25C: 131.44 ps (at most 150); 0 of 24548 pins over
    PASS  frozen       9 of 9 items passed
          note: placement: frozen.except allows 5 changes
          note: clock_tree: frozen.except allows 10 changes
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.92392 % (at most 1.6), 11.1 mV
          drop/VSS: 0.93875 % (at most 1.6), 11.3 mV
    figures: setup_slack_ns=0.099023 hold_slack_ns=0.04559 power_mw=260.45
             cells_added=59 cells_removed=5 cells_resized=15 cells_moved=0 nets_rerouted=205
    SIGNOFF PASS twfd: 30 passed

5. Change against r15
---------------------

``make check-eco`` compares the final DEF of r16 with the rebuilt base.
No base cell moved. The five removed cells are the gates of the old
``trip_rise`` input; the 15 resized cells are hold buffers of the base that
the hold round raised from ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd2_1``.
Of the 59 added cells, 44 are the patch's, 9 are fanout buffers that repair
put on nets that the patch loaded beyond 8 pins (three scan enable nets of
the control registers, two input buffer bits, a write data bit, the reset
and the new decode output), and 6 are hold
buffers, 4 of them on link receive capture registers and one on a scan
input. 141 base nets were rerouted, 108 of them by the patch; the sign-off
frozen check counts 205 with the new and removed nets. The mask bits
entered the chains 4 to 957 um from the registers they follow
(``build/twfd/reports/mask_changes.txt``).

==============================  ===============  ===============
Figure                          r15 (b1d638e)    r16 (81b13f8)
==============================  ===============  ===============
Synthesized cells (sign-off)    109,865          110,077
Placed cells (sign-off count)   134,432          134,486
Clock network cells             6,893            6,895
Cell area (um2)                 2,664,045        2,664,974
Wirelength (m)                  8.62             8.64
Setup, slow corner (ns)         +0.099           +0.099
Hold, fast corner (ns)          +0.046           +0.046
Core skew, own check (ns)       0.529            0.529
Core insertion delay (ns)       2.102            2.102
Fast-corner skew (ns)           0.223            0.223
Clock-pin slew, typical (ps)    131              131
IR drop VDD / VSS (%)           0.924 / 0.938    0.924 / 0.939
Virus power (mW)                260.37           260.45
Sustained workload power (mW)   229.37           229.39
Power ratio                     1.135            1.135
Scan chains (flops)             3,067 to 3,068   3,068 to 3,069
==============================  ===============  ===============

The virus power by group is clock 43.25 mW (r15: 43.23), registers 102.29
(102.26), combinational 57.40 (57.35) and macros 57.52 (57.52). The mask's
registers load only on a write to 0x208, which neither workload makes, so
their clock stops at the gate.

6. Checks of the ECO and what they leave open
---------------------------------------------

The sign-off command's gate-level simulation runs every bench run, the
trip mask's cases among them, on the final netlist of r16 and passes, and
its equiv and rtl checks prove the final netlist against the new RTL and
its synthesized netlist. The project's ``equiv-placed`` proves the patched
netlist before routing against the new RTL (32 s), and ``equiv-final`` the
routed one (29 s). ``make check-lef`` passes both comparisons: the
abstract handed over is line for line release 1.3's, and the layout's own
abstract keeps every pin of it and lies inside its obstructions on every
layer. The layout's own abstract is not identical in text to release
1.3's, since rerouted nets left some obstructed areas empty.

These points are not covered by any check:

- ``check-eco`` counts the base nets rerouted and the base cells resized
  and added by repair, but fails only on a change to the fixed layout, so
  the reach of the reroute is reported, not bounded.
- The hold round of the ECO repaired base paths that read under its 50 ps
  margin on the flow's extraction (15 buffers resized, 6 added), as the
  eco stage of release 1.3 would; the base's sign-off hold slack was
  +0.046 ns and stays so.
- The mask cannot be read back, and no counter counts blocked matches
  (review case 69).
- Chain 0 takes its mask bit 957 um from the register it follows, since
  no register of that chain lies nearer; shift timing and the shift
  simulation pass.
- The bench's voting run accepts look-back read-outs loosely, so it does
  not check that the look-back sees a trip pulse before a mask write;
  with the blocking write acting in its own cycle no such pulse can occur.
- Mutant survivor 20, which r15 also left, inverts the clock of one pair
  difference gate of the voting network, which then loads the same value
  half a cycle early; no port can show it, and ``tb/README.rst`` now lists
  it.
