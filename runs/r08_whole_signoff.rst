r08: whole sign-off run on the gated RTL and the final grid
===========================================================

1. Run
------

Commit 39e6339 (flow, with the RTL of bc0b62d) was built from synthesis to
the GDS at 8 threads, and ``make signoff`` ran the whole sign-off command on
it with ``--record`` (48 minutes, DRC most of it). The project's own checks,
which ``make signoff`` runs next, were stopped, since the scan fix below
changed the placement. The command's lines are kept in
``excerpts/r08_signoff.txt``.

2. Results
----------

The verdict was SIGNOFF FAIL, with 25 checks passed. Slack, electrical and
record failed only because their pending rows no longer had anything to
hold open, so the rows were removed. Two real misses remained.

============  =======  ==============================================================  ===========================
Check         Verdict  Figure                                                          Since this run
============  =======  ==============================================================  ===========================
crossings     FAIL     chain 7 ended on ``u_link.rx_write_data[34]`` (clk_link), read  Fixed in 36ce8ec, run r09
                       by ``scan_out[7]``, which is timed on clk_core
drc           OPEN     NW.b1: 520 markers between the NWell strips of the macros'      Listed as a fault of the
                       edges away from the pins                                        command (see below)
============  =======  ==============================================================  ===========================

The figures of interest are given below.

=============================  ===================
Figure                         Value
=============================  ===================
Setup slack, slow corner       +0.347 ns
Hold slack, fast corner        +0.085 ns
Clock latency, slow (mean)     2.674 ns
Clock skew (sign-off's)        0.330 ns
Synthesized cells              109,855
Placed cells                   144,595
Cell area                      2.831 mm2
Die area                       5,560,116 um2
Wire length                    8.38 m
Power, virus workload          329.2 mW
IR drop (worst rail)           1.163%, 13.96 mV
Mutants, all / control         28 of 30, 17 of 20
Coverage, lines / branches     98.6%, 97.5%
=============================  ===================

3. The NW.b1 markers
--------------------

The halo of 1.0 um between cell rows and macros did not change the count
(522 in r06, 520 here). Every marker is a gap of 1.53 to 1.66 um between two
of the NWell strips that a macro draws along its edge away from the pins,
within the macro or, above row 5, reaching up to the cells' NWell. The
command checks a copy of the layout in which the macros' active area is cut
away: no Activ is left inside them, so the strips have no taps and each
counts as a net of its own. The kit's deck, run here on the kit's macro GDS
alone and on two macros stacked 2.32 um apart, finds no NW.b1. The markers
appear on the non-pin edges of rows 2, 3, 5, 6 and 7, and not on those of
rows 1, 4 and 8, which no check here explains. The row stays in
``signoff/pending`` as a fault of the command.

4. Not checked
--------------

The project's own checks did not run on this layout.
