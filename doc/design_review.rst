Foredeck-TWFD design review
===========================

1. Scope
--------

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan gave six more cases. Each finding is listed below with its
failing case, severity, the fix that the specification now carries, and the
testbench run or layout run that covers it. Testbench runs are named by their
plusargs (``+test=NAME``), and their status is in the README's table of
results.

2. First review
---------------

The findings of the first review are listed below.

===  ==================================================================  ========  ===============================================================  ==========================================
No.  Failing case                                                        Severity  Fix                                                              Covered by
===  ==================================================================  ========  ===============================================================  ==========================================
1    A CDF 9/7 highpass gives first voltage and current maxima of the    High      The first event opens a window, and the polarities of each       ``direction`` run over front phases and
     same sign for a forward fault (-4000 and +1000 LSB steps, front                channel's largest maximum in it decide (spec 5.3)                amplitude ratios, against the model
     70% between samples), so the first events called it reverse
2    Level, channel, polarity, magnitude and a 48-bit stamp need 71      Medium    An event is two words, every word carries its type, a look-back  Word formats in the interface document,
     bits, more than one 64-bit word                                                word holds three details (interface section 4)                   decoded by every testbench run
3    Freezing the look-back on the first trip lost the wave front,       Medium    The first level-1 event after arming starts a post-trigger       ``lookback`` run with a long link delay
     since a trip comes at least 33.75 us after the wave                            count, and a trip starts the read-out (spec 5.6)
4    A reverse decision from a reflection overwrote the held forward     Medium    Only forward decisions are held, two per side per terminal,      ``voting`` run: forward, reverse, then a
     one that the remote end would confirm                                          each until window plus allowance has passed (spec 5.4)           late remote forward
5    Three tap segments cross between macros A and B, not two            Low       Three crossings are stated, and they take the lanes nearest      Placed timing report of the write-back
                                                                                    the A/B boundary (spec 3.2)                                      paths
6    A link reset cleared a Gray pointer by three bits at once, and      High      Only the core reset clears pointers, through a bridge into       ``reset_core`` and ``reset_link`` runs in
     ``lnk_rx_ready`` stayed high during a core reset                               ``clk_link``; a link reset alone drains (spec 2.3)               mid-traffic, swept over the clock phase
7    Holding only the last 8 remote events lost matches on a             High      Remote decisions are held per terminal, like local ones          ``link`` run with a saturated link and
     saturated link                                                                                                                                  remote decisions on every terminal
8    Configuration words between a commit and its arrival at level 6     Medium    A commit copies all shadow sets to a pending bank at once, and   ``config`` run with a second commit close
     rewrote the shadow set that level 6 then applied                               a commit in flight refuses the next (spec 3.4)                   behind the first
9    Resynchronising on a wrong channel put every rotating register      Medium    A missing channel is filled with its previous sample, and a      ``channel`` run with a lost and a
     out of step                                                                    repeat is dropped (spec 4)                                       repeated word
10   A tree without a trunk detours about 4 mm around the macro rows,    Medium    A 60 um centre channel and a hand-placed trunk, with the tree    Skew and insertion script on the routed
     3.4 to 3.6 ns against 3.0 ns of insertion delay                                builder on the leaf nets only (spec 9)                           layout
11   64x64 rows drawn 64 um high overlap by 0.36 um, since the macro     Low       Rows are exactly the macro's height and band edges snap to the   Sign-off macros check and the floorplan
     is 64.36 um high                                                               cell-row grid (spec 8.2)                                         check in CI
12   A 17x8 partial product and the following sum did not fit a 5.0 ns   Medium    Products stay in carry-save form, the five-product sum and the   Slow-corner timing of the first synthesis
     stage (estimate)                                                               carry-propagate add each take a stage (spec 3.3)                 and placement
===  ==================================================================  ========  ===============================================================  ==========================================

The review also observed that the SRAM's Liberty times ``A_DOUT`` only from
``A_CLK``. ``A_BIST_CLK`` therefore shares the net of ``A_CLK``, so the
two-cycle read capture holds in ``bist`` mode too. This is covered by the
``settle_bist`` run and by the multicycle path's exception check in sign-off.

3. Second reading
-----------------

The cases of the second reading are listed below.

===  ==================================================================  ========  ===============================================================  ==========================================
No.  Failing case                                                        Severity  Fix                                                              Covered by
===  ==================================================================  ========  ===============================================================  ==========================================
13   After a core reset on a live line, old or zero taps in levels 2     High      Events and decisions are suppressed for 8 (2^LEVELS - 1) + 4     ``settle_bist`` run: reset on a live line
     to 6 act as steps and give false forward decisions for up to 504               frames after a core reset and after each applied commit          with junk in the memories
     frames                                                                         (spec 3.4)
14   Fills use slots that a full-rate stream also needs, so after a      High      Lateness is counted, and whole frames are discarded at one word  ``reset_core`` run with a 32-word front-end
     reset the block stays late and loses samples for ever                         per cycle, after reset and whenever 16 slots late (spec 4)       buffer
15   A per-level switch at channel 0 applies old and new coefficient     Medium    Only level 1 switches at channel 0, and a flag carried with      ``config`` run, commit while channel 0 is
     sets to one frame                                                              that sample switches each later level (spec 3.4)                 between levels
16   A lost channel 15 made the next frame's channels 0 to 14 count      Medium    Every mismatch is a skip ahead modulo 16 except a repeat of the  ``channel`` run with a lost channel 15
     as going backwards, losing 15 samples                                          last channel, which is dropped (spec 4)
17   Scan capture between the core and link domains is timed in no       Medium    The shift mode leaves ``scan_en`` free, so it times capture      Sign-off slack in the shift mode at the
     mode, so a hold failure there passes sign-off                                  with both domains on ``clk_core`` at 20 ns, hold included        slow and fast corners
18   A disturbance without a trip froze the look-back, so a later trip   Medium    The buffer re-arms when no trip has risen within LB_REARM        ``lookback`` run: a disturbance without a
     read out the wrong wave                                                        frames of the trigger (spec 5.6)                                 trip, then a real fault
===  ==================================================================  ========  ===============================================================  ==========================================

4. Changes after RTL freeze
---------------------------

The clock gates on the event-driven units and the write stage of the output
FIFO (section 9 of the specification) were worked through against the cases
below. No separate review panel read them.

===  ==================================================================  ========  ===============================================================  ==========================================
No.  Failing case                                                        Severity  Fix                                                              Covered by
===  ==================================================================  ========  ===============================================================  ==========================================
19   A word held in the FIFO's write stage while the store is full       Medium    ``free`` counts a word from the cycle it is written, so the      ``overflow`` and ``virus`` runs with every
     would be lost                                                                  stage and the store never hold more than the 16 words allowed    queue and the event stream full
20   A gate enabled by the load alone misses a synchronous clear, so     Medium    Each gate's enable covers every load and clear of its            All 12 bench runs, equivalence of the
     a cleared counter or mask keeps its value                                      registers                                                        synthesized and routed netlists
21   A gate on a ``clk_link`` register moved onto a ``clk_core`` tap     High      Release 1.1: plain enables on ``clk_link``. Release 1.2: the     Sign-off crossings, runs r09 and r12
     runs the link storage on the wrong clock                                       tree script keeps each gate on the clock found on its pin
22   A scan chain that ends on a ``clk_link`` register crosses into      Medium    Chain ends move off every register that ``clk_link`` can clock   Sign-off crossings (failed in r08, passed
     the ``clk_core`` timing of ``scan_out``                                                                                                         in r09) and the floorplan check
===  ==================================================================  ========  ===============================================================  ==========================================

5. Release 1.2 review
---------------------

The power changes of release 1.2 (per-channel level-1 taps, configuration
data held at zero outside writes, gated link registers, and clock gates
above their own trees) were read by one reviewer who had only the
requirements and the plan of the change. Its cases are listed below.

===  ==================================================================  ========  ===============================================================  ==========================================
No.  Failing case                                                        Severity  Fix                                                              Covered by
===  ==================================================================  ========  ===============================================================  ==========================================
23   Savings that both workloads share leave the power ratio near        High      Both workloads are measured on one routed layout, and the miss   ``check-power`` and the run record r12
     1.1, far from 1.4                                                              stays listed with its three attempts
24   A skipped channel turns a rotating line by position, while          High      The parser fills a skipped channel and drops a repeat, so        ``check-lockstep``: release 1.1 and 1.2
     per-channel taps follow the channel number                                     level 1 sees channels 0 to 15 in order                           lines side by side on random streams
25   After a core reset in mid-frame the channel order restarts at 0,    High      Spec 3.2 states what the taps hold after a reset. The frames     ``check-lockstep`` counts the differing
     so the first taps differ from those of the rotating line                       that use them are unsettled and give no event                    cycles, all inside 8 frames after reset
26   A dropped repeat must not shift the channel's taps                  Medium    Each channel's gate is enabled by an accepted token only         ``check-lockstep`` counts one gate opening
                                                                                                                                                     per token and none on a dropped repeat
27   A channel that never arrives after reset keeps stale taps           Medium    A missing channel is filled with its previous sample, so every   ``check-lockstep`` and the four-state run
                                                                                    channel takes a sample in every frame
28   A 16-to-1 tap select in the tap cycle adds logic ahead of the       Medium    The taps are read into a register in the cycle before they are   Synthesized and routed setup, run r12
     multipliers                                                                    used
29   Configuration data forced to zero by a different strobe or cycle    Medium    The data is ANDed with the write strobe that enables the         ``check-lockstep`` compares every
     than the load would load zero                                                  register group's gates, in the same cycle                        configuration register in every cycle
30   Link gates need their enables before the earlier gate clock, and    Medium    The gates stay on the ``clk_link`` tree, and the link            Sign-off slack, electrical and crossings,
     ``lnk_tx_data`` behind a gate changes its output timing                        registers are grouped like the core's                            and the clock tree check, run r12
31   In shift the link registers are on ``clk_core`` through the mux     Medium    The clock tree check runs in func, shift and bist modes, with    ``check-clock-tree``, run r12
     and count in the core's skew and insertion delay                               the link registers in the core's skew in shift
32   A gate placed at its registers' centroid can fall on a macro or     Medium    Gates and group buffers are legalized with the other cells       Sign-off placement check, run r12
     the keep-out
33   A large group behind the single-strength gate has a slow clock      Medium    Groups hold at most 48 pins within 50 um, and the tree builder   Worst clock slew in ``check-clock-tree``
     edge and a long insertion delay                                                buffers below each gate                                          and sign-off electrical, run r12
34   Gated trees are deeper than ungated registers at the same tap,      High      Ungated pins get a group buffer of their own, and every driver   ``check-clock-tree`` (skew over every pin,
     so the skew across a tap grows                                                 has one or two buffer levels below it                            not tap means), run r12
35   Hold at the fast corner with the gate in the uncommon clock path    Medium    Hold repair after the tree and the scripted ECO                  Sign-off hold in every mode, run r12
36   Scan shift opens every gate, so all trees toggle together           Low       Shift power lies below the virus, which opens every gate at      Scan shift simulation through every chain,
                                                                                    160 MHz, against 50 MHz in shift                                 run r12
37   Clock trees gathered near gates can raise local IR drop             Medium    None needed unless the drop rises                                Sign-off IR at the virus power, run r12
38   The channel histories must shift in scan and load only their        Medium    Every gate takes ``scan_en`` as its test enable, and the chains  ``check-scan`` through all eight chains,
     own channel in capture                                                         are stitched by location after the change                        run r12
39   A gate far from its enable's source needs the enable before its     Medium    None needed while the clock gating checks pass                   Sign-off setup (clock gating checks) in
     own, earlier clock                                                                                                                              every mode, run r12
40   A gate copy for one or two registers costs more than it saves       Low       Accepted. Copies follow the tap regions, and a few hold one      Power by group in the run record r12
                                                                                    register
===  ==================================================================  ========  ===============================================================  ==========================================

6. Release 1.3 review
---------------------

The clock tree of release 1.3 (a trunk of six equal stages, gate copies and
buffers driving up to eight pins each, and two levels of buffers between
each tap and those drivers) was read by one reviewer who had only the
requirements and the plan with the changed tree. Its cases are listed
below. The fix of case 43 put a leaf buffer below every gate copy, and the
plan's clock tree section describes the tree as built.

===  ==================================================================  ========  ===============================================================  ==========================================
No.  Failing case                                                        Severity  Fix                                                              Covered by
===  ==================================================================  ========  ===============================================================  ==========================================
41   The test clock mux is fed from stage 3, so a link register is       Medium    The plan now says so. The mux stays at stage 3, where in shift   ``check-clock-tree`` in shift mode, skew
     eight cells from the pin against nine, and the mux replaces three              mode the link registers arrive within the core registers'        over every pin, run r13
     buffers                                                                        spread, and the link tap is balanced in shift mode
42   Scan capture times the link and core registers against one clock,   Medium    None needed: the shift mode leaves ``scan_en`` free, so          Sign-off setup and hold in shift mode at
     and no listed mode seems to time it                                            capture paths are timed in it for setup and hold                 both corners, run r13
43   Sizing by the kit's load limit alone would allow slow edges, and    Medium    Confirmed by the sign-off clocks check on run r13g: 10,959       Sign-off clocks check (clock-pin slew at
     a gate copy with eight spread pins is slow                                     register clock pins over its 150 ps bar at the typical corner.   the typical corner), run r13
                                                                                    Every pin group now has a leaf buffer sized by load, and gate
                                                                                    copies drive leaf buffers, up to four within 60 um
44   One hub drives about 2.4 mm of trunk wire, over the 0.3 pF limit    Medium    Confirmed in run r13c (0.320 pF). Two hubs stand side by side,   Sign-off electrical, run r13
                                                                                    one for the channel and one for the east area
45   Tree groups in band C can straddle the keep-out and detour round    Low       Band C's column B taps stand east of the keep-out, and leaf      ``check-clock-tree`` skew, run r13
     it                                                                             groups reach 80 um, so none straddles it. A tree group that
                                                                                    does shows in the measured skew
46   The channel kept free of cells must hold the trunk's channel nodes  Low       The channel is blocked only beside the macro rows, and the       Sign-off placement check, run r13
                                                                                    nodes stand where it crosses the bands (plan section 8.2)
47   Gate copies arrive earlier than their registers, which shortens     Low       None needed while the clock gating checks pass                   Sign-off setup (clock gating checks) in
     the enable paths                                                                                                                                every mode, run r13
48   Two fixed levels below each tap are more than the fanout limit      Low       The plan now says that the depth is kept the same under every    Clock cells by depth in the run record r13
     needs for small taps                                                           tap for balance
49   Balancing by cell size at the slow corner leaves coarse steps and   Low       Taps are balanced on extracted wires with 25 ps of tolerance,    Fast-corner figures of ``check-clock-tree``
     may differ at the fast corner                                                  and the fast corner's skew is reported                           and sign-off hold, run r13
===  ==================================================================  ========  ===============================================================  ==========================================

7. Release 1.3 leaf-level review
--------------------------------

The leaf level of the clock tree changed after the review of section 6:
gate copies and group buffers whose leaf buffers hold eight pins or fewer
within an estimated 32 fF drive the pins themselves. The changed plan, with
a proposed second change (``sg13g2_buf_8`` leaves above 50 fF in place of
90 fF), was read by one reviewer who had no part in it and had only the
requirements, the plan and the project's rules on style and tools. Its
reading of the plan was cut short by the output limit of its one read, so
it saw sections 8.2 to 11 of the plan and the requirements, and not
sections 1 to 8.1 (among them the clocks, modes and scan). The second
change was withdrawn before the signed-off run on its case 51. A second
reviewer, who also had no part in the change, then read the whole plan as
it stood after run r15, split into parts that each fitted its read limit,
and gave cases 56 to 58. The cases of both are listed below.

===  ==================================================================  ========  ===============================================================  ==========================================
No.  Failing case                                                        Severity  Fix                                                              Covered by
===  ==================================================================  ========  ===============================================================  ==========================================
50   A gate copy driving pins gives edges of 0.16 to 0.22 ns at the      Medium    None needed: the sign-off bar of 150 ps is judged at the         Sign-off clocks check (typical corner) and
     slow corner, over 150 ps                                                      typical corner, and the constraints set no clock slew limit.     electrical check (Liberty limits at every
                                                                                   The plan now says so and gives the slow corner's edge            corner), run r15
51   A copy's load has no limit in fF, and ``sg13g2_buf_8`` leaves       Medium    The ``sg13g2_buf_8`` change was withdrawn: leaves stay           ``check-clock-tree`` skew and sign-off
     above 50 fF add 4.5 fF each, so a copy of four such leaves slows              ``sg13g2_buf_4`` up to 90 fF, as in release 1.3's first run      clocks check, run r15
     to 0.33 ns and its lighter leaves arrive later
52   A threshold of 32 fF leaves about 11 ps of the 150 ps bar by the    Medium    Kept: the routed trial at 30 fF (r15a) measured 124 ps at        Sign-off clocks check, run r15 (131 ps)
     table, with no room for a slow input edge or longer wires                     worst, so 32 fF gives about 132 ps; the run is judged by the
                                                                                   sign-off clocks check
53   The skew budget is not worked out: a directly driven pin can set    Medium    The plan now gives the earlier arrival of directly driven        ``check-clock-tree`` in every mode, run
     the earliest arrival 160 to 170 ps earlier, leaving 20 ps or less             pins, and r15 measured 0.529 ns. Balancing taps on their         r15 (0.529 ns)
     of the 0.6 ns                                                                 earliest pins, or putting a leaf buffer back where a directly
                                                                                   driven pin is earliest, was not built
54   The plan's figures for the leaf delay range and the earlier         Low       The leaf delay range went with the withdrawn change, and the     Plan section 9
     arrival are stated too narrowly                                               plan gives the measured skew in place of a derived range
55   The clock cell count is not shown to meet 7,000: the drivers        Low       Counted on the layout of r15: 6,893 cells, with 1,397 drivers    ``scripts/clock_network.tcl`` on run r15
     within 30 fF remove only 1,266 of 1,298 needed                                driving their pins at 32 fF
56   Taps are balanced on the mean of all their pins, which differs      Medium    The taps stay balanced on the mean of all pins, and the skew     ``check-clock-tree`` in func, shift and
     by the share of directly driven pins, and one size step of a tap              is measured in every mode on the final layout: 0.529 ns in       bist at both corners, run r15
     (about 60 to 80 ps) is wider than the 50 ps window; bounded at                func, shift and bist in r15. Balancing on the leaf-buffered
     0.629 ns from the r13 layout                                                  pins alone was not built; the plan says how taps are balanced
57   The timing budget has no local skew term: a lone register driven    Low       The plan's budget now says that its 0.36 ns covers local skew,   Sign-off setup in every mode, run r15
     by its gate copy, captured from a heavily loaded leaf, misses by              and that sign-off timing judges every path. The two sentences    (+0.099 ns)
     about 22 ps at the 5.0 ns logic target; two sentences of the plan             on copy delay and equal depth were corrected
     on copy delay and equal depth no longer hold
58   The count at 32 fF is not given, and 30 fF left 7,020 cells         Low       Counted on r15: 6,893 cells                                      ``scripts/clock_network.tcl`` on run r15
===  ==================================================================  ========  ===============================================================  ==========================================

8. Release 1.4 trip mask review
-------------------------------

The trip mask's specification (section 5.4 of the specification and
sections 3 and 5 of the interface) and the ECO procedure (doc/eco.rst with
flow/mask.tcl) were read before the ECO's layout was built by one reviewer
who had no part in them. Its brief held the requirements, the plan and the
project's paragraphs on style and tools in full, split into parts that each
fitted its read limit. Its cases are listed below with what was done and
the test or run that covers each. The ECO's checks named here (``make
base``, ``check-eco``, ``check-lef``) run at commit 81b13f8; release 1.5's
layout is built from its RTL.

===  ==================================================================  ========  ===============================================================  ==========================================
No.  Failing case                                                        Severity  Fix                                                              Covered by
===  ==================================================================  ========  ===============================================================  ==========================================
59   A mask write meeting a match in the write's cycle raised ``trip``   High      The configuration block now gives the voting network the mask    Assertions in twfd_voting (blocked trip
     for one cycle, with ``trip_rise`` and a look-back read-out; a                 register or the bits being written (``trip_block``), so a        low from the cycle after a blocking
     latched trip is dropped when its bit is set                                   blocking write acts in its own cycle. Clearing a set trip is     write); bench run ``voting``; sign-off rtl
                                                                                   what the function asks for, and the specification says so        and equiv checks, run r16
60   The ECO edits the RTL in place and commits a synthesized netlist    Medium    Kept: release 1.4 is new RTL whose layout is made by ECO. The    ``make base`` (final DEF's SHA-256), and
     and an abstract, with no separate patch file or configuration                 release 1.3 netlist and abstract are committed as generated      sign-off frozen check against the base,
                                                                                   files with their generator (base/README.rst), because a          run r16
                                                                                   checkout need not hold the history
61   Hold margin 0.03 ns is under the flow's own 0.05 ns, and base       Medium    The ECO runs the eco stage's rounds and margins (0.05 ns). Base  Sign-off slack in every mode at both
     cells may be resized by repair with nothing failing                           cells that repair changes are listed by check-eco; none may      corners, and ``check-eco``, run r16
                                                                                   move, and the frozen check fails on any moved base cell
62   Rerouting is not limited to the patch's nets, and the tree node's   Medium    check-eco counts every base net rerouted. The router is kept     ``check-eco`` and ``check-clock-tree`` in
     net is rerouted by the signal router                                          out of the abstract's open areas and 0.8 um clear of the         func, shift and bist at both corners, run
                                                                                   non-default rule wires, after a trial in which it tore up 39     r16
                                                                                   clock nets; the tree node keeps its rule when rerouted
63   The frozen check's exception list misses the removed gates          Medium    The five removed gates of the old ``trip_rise`` input and the    Sign-off frozen check, run r16
                                                                                   leaf buffer are listed, each with the reason
64   A line-by-line abstract check fails on harmless changes of the      High      Confirmed on a trial: the layout's own abstract differed in      ``check-lef`` (both comparisons, and a
     merged obstructions, and the timing model is not covered                      17,587 lines, with new wires outside the released obstructions   moved pin that must fail), run r16; views
                                                                                   on Metal2 to Metal5. The ECO's router is now kept out of the     compared in doc/integration.rst
                                                                                   released abstract's open areas, the abstract handed over stays
                                                                                   release 1.3's, and check-lef proves that the layout's own
                                                                                   abstract keeps its pins and lies inside the released
                                                                                   obstructions. The timing models and netlist are handed over
                                                                                   again
65   The scan splice makes long hops, and a truncated chain walk can     Medium    The chain walk now fails unless it ends at the chain's scan      ``check-scan`` (shift simulation of all
     pass                                                                          output. The hops are listed in mask_changes.txt; shift mode is   eight chains of the final netlist) and
                                                                                   timed at both corners                                            sign-off shift-mode slack, run r16
66   No antenna repair after rerouting                                   Low       The routed repair rounds repair antennas after each routing;     Sign-off antenna check, run r16
                                                                                   sign-off's antenna check judges the final layout
67   The row on clear trips and a mask write was one cycle off           Medium    With the blocking write acting in its own cycle, a clear word    Bench run ``voting``, run r16
                                                                                   directly ahead of the write acts in the same cycle, as the row
                                                                                   now says
68   W is not defined at the ports, and the reset cases are not tested   Medium    The specification defines W from the input buffer. The bench     Bench runs ``reset_core`` and ``config``,
                                                                                   writes the mask in the first cycle after a core reset ends and   run r16
                                                                                   resets during a mask write
69   No read-back of the mask, no count of blocked matches, and held     Low       Not built: the register map is write-only, as for every other    Specification section 5.4
     test pairs trip on unmasking                                                  register. The specification gives the host's procedure for held
                                                                                   pairs
===  ==================================================================  ========  ===============================================================  ==========================================
