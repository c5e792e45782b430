Foredeck-TWFD runs
==================

1. Run table
------------

Every layout run that decided something is listed below, failed ones too.
Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, and hold at the fast corner. DRC is the
router's marker count, and after a slash the kit deck's count at sign-off.
Threads is the count every layout stage of the run used; from r06 on it is
pinned at 8 in the Makefile. A record of each run follows in its own file,
and the cell area of each run is given there. The figures of r06 and r07
and of r12a to r12c and r13c to r13i are the flow's own, on its extracted
wires, and those of r13a and r13b the placement estimate's; those of r05,
r08 to r11, r12d, r12, r13 to r15 and r15a are sign-off's (r15a by its
timing, clocks and electrical checks alone). The trial runs of r13 and r15
were built from working copies of the scripts ahead of the commits that
followed them (``r13_area_and_clock.rst`` section 3,
``r15_level_bands_and_leaves.rst`` section 2), and r15b was stopped in its
tree stage by the machine's memory limit. The trials r16a to r16e ran the
trip mask ECO from working copies of its script on the final database of
r15; the figures of r16b and r16e are sign-off's (timing checks alone),
that of r16a the flow's stage report after the ECO, and those of r16c and
r16d the last repair round's own. The
ECO's DRC column is the router's count, and for r16e the sign-off routing
check's. Runs r17a and r17 build release 1.5's layout again from its RTL;
their figures are sign-off's, and r17a's DRC is the kit deck's four NW.b1
markers that the floorplan of r17 removed.

======  ==========  =======  ===========  ===========  =========  ===========  ========  ==============  =============================
Run     Commit      Threads  Stage        WNS (ns)     TNS (ns)   Hold (ns)    Overflow  DRC             Record
======  ==========  =======  ===========  ===========  =========  ===========  ========  ==============  =============================
r01     3df910d     4        synthesis    --           --         --           --        --              ``r01_first_synthesis.rst``
r02     3df910d     4        placement    +0.266       0.000      -0.719       --        --              ``r02_first_placement.rst``
r03     a2d5a79     4        routed       -0.863       -5.23      +0.073       0         0               ``r03_first_route.rst``
r04     1f8687a     6        routed+ECO   +0.101       0.000      +0.083       0         0               ``r04_closure.rst``
r05     0e4a3c5     4        sign-off     -0.124       -4.01      +0.087       0         1,579           ``r05_whole_signoff.rst``
r06     05445c1     8        routed+ECO   -0.027       -0.096     +0.080       0         0 / 522 NW.b1   ``r06_layout_fixes.rst``
r07     f61e749     8        routed+ECO   +0.066       0.000      +0.101       0         126 (TopVia1)   ``r07_gating_and_grid.rst``
r08     39e6339     8        sign-off     +0.347       0.000      +0.085       0         0 / 520 NW.b1   ``r08_whole_signoff.rst``
r09     36ce8ec     8        sign-off     +0.156       0.000      +0.066       0         0 / 520 NW.b1   ``r09_release.rst``
r10     e87fd91     8        sign-off     +0.170       0.000      +0.081       0         0 / 520 NW.b1   ``r10_outline.rst``
r11     6f26fb5     8        sign-off     +0.311       0.000      +0.089       0         0 / 0           ``r11_signoff_pass.rst``
r12a    9698a5d     8        routed+ECO   +0.351       0.000      +0.078       0         0               ``r12_clock_gating.rst``
r12b    4af9a57     8        routed+ECO   +0.178       0.000      +0.077       0         0               ``r12_clock_gating.rst``
r12c    e34049b     8        routed+ECO   +0.165       0.000      +0.067       0         0               ``r12_clock_gating.rst``
r12d    e34049b     8        sign-off     +0.245       0.000      +0.065       0         0 / 0           ``r12_clock_gating.rst``
r12     9213d5a     8        sign-off     +0.245       0.000      +0.065       0         0 / 0           ``r12_clock_gating.rst``
r13a    trial       8        placement    +0.479       0.000      --           --        --              ``r13_area_and_clock.rst``
r13b    trial       8        placement    +0.448       0.000      --           --        --              ``r13_area_and_clock.rst``
r13c    trial       8        routed+ECO   +0.093       0.000      +0.048       0         0               ``r13_area_and_clock.rst``
r13d    trial       8        routed+ECO   +0.081       0.000      +0.043       0         0               ``r13_area_and_clock.rst``
r13e    trial       8        routed+ECO   +0.083       0.000      +0.026       0         0               ``r13_area_and_clock.rst``
r13f    trial       8        routed+ECO   +0.104       0.000      -0.000       0         0               ``r13_area_and_clock.rst``
r13g    trial       8        routed+ECO   +0.104       0.000      +0.046       0         0               ``r13_area_and_clock.rst``
r13h    trial       8        routed+ECO   +0.076       0.000      +0.052       0         0               ``r13_area_and_clock.rst``
r13i    trial       8        routed+ECO   +0.093       0.000      +0.052       0         0               ``r13_area_and_clock.rst``
r13     b9ca474     8        sign-off     +0.134       0.000      +0.045       0         0 / 0           ``r13_area_and_clock.rst``
r14     c27cc67     8        sign-off     +0.153       0.000      +0.049       0         0 / 0           ``r15_level_bands_and_leaves.rst``
r15a    trial       6        routed+ECO   +0.114       0.000      +0.042       0         0               ``r15_level_bands_and_leaves.rst``
r15b    trial       6        tree         --           --         --           --        --              ``r15_level_bands_and_leaves.rst``
r15     b1d638e     8        sign-off     +0.099       0.000      +0.046       0         0 / 0           ``r15_level_bands_and_leaves.rst``
r16a    trial       6        ECO          +0.110       0.000      +0.044       0         0               ``r16_trip_mask_eco.rst``
r16b    trial       6        ECO          +0.099       0.000      +0.046       0         0               ``r16_trip_mask_eco.rst``
r16c    trial       6        ECO          +0.115       0.000      +0.051       0         0               ``r16_trip_mask_eco.rst``
r16d    trial       6        ECO          +0.115       0.000      +0.051       0         0               ``r16_trip_mask_eco.rst``
r16e    trial       6        ECO          +0.099       0.000      +0.046       0         0 / 0           ``r16_trip_mask_eco.rst``
r16     81b13f8     8        sign-off     +0.099       0.000      +0.046       0         0 / 0           ``r16_trip_mask_eco.rst``
r17a    65eb4e1     8        sign-off     +0.312       0.000      +0.045       0         0 / 4 NW.b1     ``r17_lookback_respin.rst``
r17     65ac5c0     8        sign-off     +0.118       0.000      +0.044       0         0 / 0           ``r17_lookback_respin.rst``
======  ==========  =======  ===========  ===========  =========  ===========  ========  ==============  =============================
