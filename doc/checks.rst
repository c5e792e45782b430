Foredeck-TWFD own checks
========================

1. Scope
--------

The block ``twfd`` is signed off by the sign-off command, which does not
measure every target of the specification. The checks below cover the rest.
Each prints its figures, exits 0 only when its limit is met and exits 1 when
it cannot run, so a missing tool, file, report section or result line, a
crash or a time-out fails it. Each has a failing case under ``tests/cases/``
that its make target runs after the real input, expecting the failure.

2. Checks
---------

The checks, their limits and their sources in the specification are listed
below.

=====================  ====================================  ===================  ===============
Check                  Measures                              Limit                Specification
=====================  ====================================  ===================  ===============
Four-state outputs     Unknown control outputs after reset   none, RTL and        2.3
                       with random inputs                    netlist
Scan shift             Flush of each chain on the stitched   8 chains, all flops  7
                       netlist, against its traced length    chained, lengths
                                                             within 1
TopMetal2 spacing      Lines over 5 um wide running side by  5 um (TM2.bR)        10
                       side for over 50 um
Clock tree             Skew and insertion delay of           0.6 ns, 3.0 ns       9
                       ``clk_core`` at the slow corner, in
                       func, shift and bist modes
Utilization            Cells, taps and macros over the core  61 to 63%            8.1
                       at the first placement
Power ratio            Virus against sustained workload      at least 1.4         10
                       cell power
IR and power report    Drop per rail, at each macro supply   1.6% at the virus    10
                       pin, cell power by group              power
Memory stuck bit       The memory test through the ports     the held macro       6
                       with one macro output bit held        alone fails
Level bands            Named cells of each filter level      none outside         8.2
                       outside the band its macros face
Views                  Timing model port arcs and hand-off   0.010 ns, and the    --
                       SDC slacks against the block          arrival spread
Lockstep               Level-1 taps and configuration        equal, but for the   3.2, 4, 5.4,
                       outputs against release 1.1 on        first 8 frames       I3
                       random input streams, and the trip    after a core reset,
                       block against the last mask written   and for counting a
                                                             write to 0x208
Routed layout          Unrouted nets, floating supplies,     none; WNS >= 0       9, 10
                       placement and wiring faults, router
                       markers, unconstrained endpoints,
                       setup and hold by mode and corner
ECO against its base   Cells and nets of release 1.4's       no change to die,    8, 9
                       layout against the rebuilt release    macros, ports, pin
                       1.3 layout (at commit 81b13f8)        shapes, blockages,
                                                             grid or trunk
Abstract               Release 1.4's abstract, and its       identical; inside    --
                       layout's own, against release 1.3's   its obstructions
                       (at commit 81b13f8)                   with equal pins
=====================  ====================================  ===================  ===============

3. Commands
-----------

The scripts and their inputs are given below. Paths are relative to the
repository root, and the layout scripts run in OpenROAD or the layout tool.

=====================  =====================================================================
Check                  Command
=====================  =====================================================================
Four-state outputs     ``tools/sim.sh twfd_four_state_tb LIST LOG``, with LIST holding the
                       design files and ``tests/four_state/twfd_four_state_tb.sv``
Scan shift             ``scripts/scan_shift.py NETLIST OUT_DIR``, on a netlist written by
                       ``scripts/write_netlist.tcl`` (``NETLIST_DEF``, ``NETLIST_OUT``)
TopMetal2 spacing      ``$PYTHON_EXE scripts/check_tm2_spacing.py LAYOUT.gds|LAYOUT.def``
Clock tree             ``openroad -exit scripts/check_clock_tree.tcl`` with ``CLOCK_DEF``,
                       ``CLOCK_SPEF`` and ``CLOCK_MODE``
Utilization            ``openroad -exit scripts/check_utilization.tcl`` with ``UTIL_DEF``
Power ratio            ``scripts/power_ratio.py VIRUS_REPORT SUSTAINED_REPORT``
IR and power report    ``make power-report POWER_RUN=RUN_FOLDER`` (``scripts/power_groups.py``,
                       ``scripts/ir_map.py``)
Memory stuck bit       ``make check-bist-stuck`` (``tests/bist_stuck/twfd_bist_stuck_tb.sv``,
                       RTL and final netlist)
Level bands            ``make check-level-bands`` (``scripts/check_floorplan.tcl`` with
                       ``CHECK_LEVELS``)
Views                  ``make check-views`` (``scripts/views_*``)
Lockstep               ``make check-lockstep`` (``tests/lockstep/twfd_lockstep_tb.sv``, seeds
                       in ``LOCKSTEP_SEEDS``)
Routed layout          ``make check-layout`` (``flow/check_layout.py REPORT_DIR PENDING``)
ECO against its base   ``make check-eco`` (``scripts/eco_compare.py BASE.def ECO.def --out
                       REPORT``)
Abstract               ``make check-lef`` (``scripts/lef_compare.py RELEASED NEW
                       [--within]``)
=====================  =====================================================================

4. Method
---------

4.1 Four-state outputs
~~~~~~~~~~~~~~~~~~~~~~

The bench holds both resets for 200 ns, releases them and drives every
functional input with random words, with ``test_mode``, ``scan_en`` and
``bist_mode`` low. A 100 ns link reset falls halfway through. From the second
core cycle on, ``s_in_ready``, ``lnk_rx_ready``, ``lnk_tx_valid``,
``evt_valid``, ``trip`` and ``bist_done`` and ``bist_fail`` are sampled on every
falling core edge, and any unknown bit fails the run. The simulator runs in
four states with zero delay and the kit's cell and memory models, so the
netlist starts from unknown in every register.

4.2 Scan shift
~~~~~~~~~~~~~~

The chains are first traced in the netlist from ``scan_in[i]`` through the
``SCD`` pin of each scan flop (``sg13g2_sdfrbp*``) and any buffer or inverter
to ``scan_out[i]``. Every scan flop must lie on a chain, and the longest and
shortest chains differ by one flop at most. The bench then holds
``test_mode`` and ``scan_en`` high, shifts a pseudo-random sequence into
every chain at 20 ns, and finds for each chain the delay at which the
sequence emerges. That delay must equal the traced length exactly. A chain
whose output never matches is reported as broken.

4.3 TopMetal2 spacing
~~~~~~~~~~~~~~~~~~~~~

TopMetal2 (134/0) is merged and opened by 2.5 um, which leaves the parts
wider than 5 um. Wide parts are checked against each other and against the
narrow rest for a spacing under 5 um with a projected run over 50 um. Power
rings and straps are included. The closest such pair within 50 um is printed
as the margin.

4.4 Clock tree
~~~~~~~~~~~~~~

The sinks of a clock are the clock pins of every register and the ``A_CLK``
pin of every memory macro that the clock reaches alone in the mode's
constraints. ``make check-clock-tree`` runs the check in func, shift and
bist modes at the slow and the fast corner, each on the final SPEF scaled
for its corner. The limits are judged at the slow corner, and the fast
corner's skew and insertion delay are reported. In shift the link
registers are clocked by ``clk_core`` through the test clock mux, so they
count in its skew and insertion delay. Skew is the latest minus the
earliest rising arrival from the ``clk_core`` port, and the insertion delay
is the latest arrival. The OCV derate is set to 1.0,
because it belongs to the path timing and not to the tree. The check fails
when no SPEF is given, and when the ``clk_core`` port net still drives more
than 32 pins, which means the tree is missing. ``clk_link`` is reported but
not judged, and so is the worst clock slew at a register, macro or gate
clock pin, since the Liberty slew limits of every pin are judged by the
sign-off command's electrical check, and the slew at register clock pins
at the typical corner by its clocks check.

4.5 Power ratio
~~~~~~~~~~~~~~~

Each report is either the table of ``report_power`` or a saved
``report.json`` of a sign-off power run. The cell power is the Total row of
the table, or ``power_mw`` less pad power. Both reports must come from the
final netlist with extracted parasitics at the same corner.

``make check-power`` also reports, for the sustained run, the power of the
clock network spent above clock gates that are idle, meaning that their
output toggles at under a tenth of the clock rate
(``scripts/clock_idle_power.py``). Buffers whose every sink lies behind an
idle gate, with the idle gates themselves, are what gating the tree one
level above the present gates would mainly save. Each buffer's power in the
share of its sinks that lie behind idle gates, with the idle gates, bounds
that saving from above. Up to release 1.1 the gates stood at the leaves of
the tree, and the figures bounded the gating of the tree above them.

4.6 Lockstep with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level 1 and the configuration block were changed for power after release 1.1.
The release 1.1 RTL of both is kept in ``tests/lockstep/`` under the names
``twfd_level_one_rotating`` and ``twfd_config_release_1_1``, and the bench runs
each beside its new version, fed by the RTL's input parser and reset through
its reset synchroniser. Each seed makes 40,000 random steps of the input
stream: in-order samples at the full rate, skipped and repeated channels, idle
gaps, writes to thresholds, shadow coefficients, control registers and
unmapped addresses (single, back to back, and behind waiting samples so that
they stall), commits and other commands, and core resets of 100 ns or a little
more at random cycles. A commit marks the next channel-0 token, as in the
filter bank.

The nine taps of both lines are compared in every tap cycle. They must be
equal, except in the first 8 frames after a core reset, where the differences
are counted and reported. The new line's taps must also equal a model of each
channel's own last eight samples, which a reset does not clear (section 3.2),
and the arithmetic outputs must be equal wherever the taps of their token
were. Every output of both configuration blocks is compared in every cycle.
Each channel gate of the new line must open at the edge that ends a tap cycle
of its channel and at no other edge, so a dropped repeat opens none.

Release 1.1 has no trip mask and counts a write to 0x208 as malformed, so
the new block's ``inc_malformed`` must equal the old one's except in the
cycle after such a write, where it must be low. The new block's
``trip_block`` must equal the data bits 7:0 of the last write to 0x208 (0
after a core reset), or'd in the write's own cycle with the bits being
written. The random stream sends about 8% of its configuration words to
0x208 and 4% to the unmapped addresses 0x209 to 0x20F.

The bench runs in Verilator, with a behavioural model of the kit's clock gate
cell, whose own model takes its pins from specify checks that Verilator drops.
It runs in two states, so every line starts from zero rather than unknown, and
a core reset is asserted only in the high phase of the clock.

5. Failing cases
----------------

The failing cases are listed below, each with the failure that it must give.

===================================  ========================================================
Case                                 Expected failure
===================================  ========================================================
``four_state_no_reset.patch``        ``bist_done`` unknown after reset (its reset removed)
``scan_broken_chain.tcl``            Chain 5 broken in the trace and in simulation
``tm2_close_lines.gds``              Two TM2.bR violations: 10 um lines 4 um apart over
                                     200 um, and a 3 um line 4 um from a 10 um line over
                                     100 um
``clock_tree_slow_leaf.tcl``         One memory clock behind four delay cells, over the
                                     skew limit
``utilization_spares.tcl``           Spare buffers worth 3% of the core, 65% at floorplan
``power_low_virus.rpt``,             Virus power 1.2 times the sustained power
``power_sustained.rpt``
``power_run_no_table/``              No ``instances.tsv`` for the groups, and no ir check
``ir_run_high_drop/``                VDD drop of 2.1% against the 1.6% limit
``level_cell_moved.tcl``             A level 5 register moved into band S2
``views_shifted_arc.py``             The fast model's ``s_in_valid`` setup arc 0.2 ns late
``+expect_macro=5`` (stuck-bit)      Macro 5 expected to fail while nothing is held
``+fault=history`` (lockstep)        A bit of channel 5's history in the new line flipped
                                     until its next token reads it
``+fault=config`` (lockstep)         Bit 3 of the new block's register write data held at 0
``+fault=gate`` (lockstep)           One channel-5 tap cycle shifting channel 6's history
``def_moved_trunk.py``               A clock trunk buffer of the base moved by one site
``lef_moved_pin.py``                 A pin shape of the layout's abstract moved by a track
``layout_one_unconstrained/``        One unconstrained endpoint, in the timer's singular
                                     form
``layout_unread_warning/``           A warning line of the endpoint report in a form the
                                     script does not read
``gate_copy_rewired.tcl``            One clock gate copy's enable taken from a register;
                                     the SAT proof before the netlist fold of the routed
                                     equivalence finds it
===================================  ========================================================

The TopMetal2 case is written by ``check_tm2_spacing.py --make-test`` and
holds three legal pairs beside the two faults: 10 um lines exactly 5 um
apart, a 40 um run at 4 um, and 4 um lines 3 um apart.
