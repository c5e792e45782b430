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
21   A gate on a ``clk_link`` register moved onto a ``clk_core`` tap     High      The link FIFO written on ``clk_link`` and the link transmit      Sign-off crossings, run r09
     runs the link storage on the wrong clock                                       register keep plain enables
22   A scan chain that ends on a ``clk_link`` register crosses into      Medium    Chain ends move off every register that ``clk_link`` can clock   Sign-off crossings (failed in r08, passed
     the ``clk_core`` timing of ``scan_out``                                                                                                         in r09) and the floorplan check
===  ==================================================================  ========  ===============================================================  ==========================================
