Foredeck-TWFD runs
==================

1. Run table
------------

Every layout run that decided something is listed below, failed ones too.
Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, and hold at the fast corner. Area is the
standard-cell area without macros. DRC is the router's marker count, and
for r05 the kit deck's count at sign-off. A record of each run follows in
its own file.

======  ==========  ===========  ===========  =========  ===========  ========  =====  ==============  =================================
Run     Commit      Stage        WNS (ns)     TNS (ns)   Hold (ns)    Overflow  DRC    Area (mm2)      Record
======  ==========  ===========  ===========  =========  ===========  ========  =====  ==============  =================================
r01     3df910d     synthesis    --           --         --           --        --     2.093           ``r01_first_synthesis.rst``
r02     3df910d     placement    +0.266       0.000      -0.719       --        --     2.561           ``r02_first_placement.rst``
r03     a2d5a79     routed       -0.863       -5.23      +0.073       0         0      2.79            ``r03_first_route.rst``
r04     1f8687a     routed+ECO   +0.101       0.000      +0.083       0         0      2.80 (est.)     ``r04_closure.rst``
r05     0e4a3c5     sign-off     -0.124       -4.01      +0.087       0         1,579  2.819           ``r05_whole_signoff.rst``
======  ==========  ===========  ===========  =========  ===========  ========  =====  ==============  =================================
