r05: first whole sign-off run
=============================

1. Run
------

A clean checkout of commit 0e4a3c5 was built from synthesis to the GDS with
the flow of r03 and its later RTL (the unsettled flag and bounded array
reads), and the whole sign-off command was run on it
(``signoff run signoff/twfd.toml``, 53 minutes on this machine). The
RTL and constraints of this run differ from the landed ones only in the
reset synchroniser's output and the crossings entries, which commit 931ac2b
added after this run; the flow differs by the closure of r04.

2. Results
----------

The verdict was SIGNOFF FAIL, with 24 checks passed. The checks that did not
pass are listed below with their figures. The command's lines are kept in
``excerpts/r05_signoff.txt``.

============  =======  ==================================================================  ==========================================
Check         Verdict  Figure                                                              Since this run
============  =======  ==================================================================  ==========================================
crossings     FAIL     13,255 unlisted crossings in func: the raw reset pins reached       Fixed in 931ac2b; crossings passes 11 of
                       every register through the synchroniser's AND-OR output              11 on a fresh synthesis
drc           FAIL     NW.b1: 1,563 markers along the 1 um gap between stacked macro       Open; the gap must be at least 1.8 um
                       rows; 16 TopMetal2 supply pin shapes off the 5 nm grid               (or none), and the pins snapped
slack         OPEN     setup -0.124 ns at the slow corner, 86 endpoints in the event       Closed by r04 (+0.101 ns at sign-off)
                       merge and the level arithmetic; hold +0.087 ns
electrical    OPEN     A_BIST_EN slew 1.60 ns on 9 pins; 83 ports without a buffer         Closed by r04 (28 of 28 items)
mutants       OPEN     17 of 30 caught over all modules                                     19 of 30 after sharper tests
record        ERROR    no row for twfd in runs/signoff.csv                                  Open; needs a whole run with --record
============  =======  ==================================================================  ==========================================

The checks that passed include bench (16 of 16), gatesim (24 of 24, so the
memory test passes on the final netlist), equiv, rtl, structure, coverage,
placement, macros, grid, antenna, routing, lvs, corners, parasitics, clocks,
sdc, constrained, exceptions, power and ir. The figures of interest are
given below.

=============================  ==============
Figure                         Value
=============================  ==============
Synthesized cells              121,257
Placed cells                   151,287
Cell area                      2.819 mm2
Utilization                    75.2%
Wire length                    8.55 m
Clock latency (slow)           2.61 ns
Clock skew (sign-off's)        0.494 ns
Clock slew                     146 ps
Power, virus workload          319.6 mW
Clock power                    88.6 mW
IR drop VDD, VSS               1.40%, 1.47%
=============================  ==============

A second power run on the same layout, with the sustained workload
(``-D workload=workload``), gave 320.6 mW, so the virus draws 0.997 times
the sustained power against the 1.4 required. Clock power (88.8 mW) and
register power (128.8 mW) are the same in both runs, and the sustained
run's data, with noise on every channel, toggles about as much as the
virus's.

The IR drop at the virus power is within the 1.6% that 2% at 1.25 times the
virus power allows, so this is the figure from before any grid work. The
power run's activity comes from a simulation without cell delays, so glitch
power is left out.

3. Not checked
--------------

The kit's extra DRC rules and the density rules were not run. The memory
macros are black boxes to DRC and LVS.
