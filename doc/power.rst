Foredeck-TWFD power and IR drop
===============================

1. Design
---------

The block ``twfd`` is a flat IHP SG13G2 block with a 160 MHz core clock and
sixteen SRAM macros. VDD and VSS each enter at five TopMetal2 pins, three on
the north edge and two on the south, and reach the cells and macros over the
grid of specification section 10.

Power is measured by the power check of the sign-off command on the final
layout, at the typical corner (1.20 V, 25 C), with extracted parasitics and
the pin activity of a gate-level simulation of the workload over its steady
part (from ``steady_ns`` to ``steady_end_ns``, which the testbench prints).
The IR check places that power as a static current at every cell and macro
supply pin and solves each rail with the PDK's layer resistances, fed at its
five pins. The static drop on each rail must stay within 1.6% of the supply
at the virus workload's power (19.2 mV at 1.20 V), which is the 2% limit at
1.25 times that power.

The final figures come from run r11 (commit 6f26fb5): the virus from its
whole sign-off run, the sustained workload from a power run of the command
on the same layout (``make check-power``). The first grid's figures come from
run r06 (commit 05445c1), with the virus of that time.

2. Workloads
------------

The two workloads are runs of the self-checking testbench, described with
their reasons in specification section 10.1 and ``tb/README.rst``.

The sustained workload (run ``workload``) is the block in normal operation
at full throughput: a line in steady state with a 3 LSB noise floor, the
9/7 wavelet coefficients, two faults and two steps below threshold in the
whole run, and a remote decision word about every 16 us on the link. It
also measures the throughput (2.000 cycles per sample and per detail).

The power virus (run ``virus``) switches every part at its highest rate:
full-scale square waves that change sign every frame on every channel, with
noise and steps, coefficients whose Booth digits are all +1 or -1 so that
every partial-product row inverts each cycle, thresholds below every
level's detail so that every queue and the event stream are full, a
saturated receive link, trips that start look-back read-outs, and a
coefficient write in the free cycle of every slot.

3. Cell power
-------------

The clock group contains the instances on the clock nets, traced through the
final netlist from the clock ports: tree buffers and inverters, the clock
gates (``sg13g2_slgcp_1``) and the link clock mux. Registers are the other
sequential cells, the macro group contains the sixteen ``RM_IHPSG13_1P_*``
instances, and every other cell is combinational, tie, fill and antenna
cells included. The groups add up to the run's total within 0.5%, and equal
the sign-off report's own group figures.

The cell power of each workload on the final layout (r11) is given below.

=============  ===========  ===============  ===========  ===========
Group          Instances    Sustained (mW)   Virus (mW)   Ratio
=============  ===========  ===============  ===========  ===========
Clock          9,825        107.40           108.76       1.01
Register       24,428       97.31            110.18       1.13
Combinational  228,249      49.83            60.42        1.21
Macro          16           58.31            57.52        0.99
Total          262,518      312.85           336.87       1.077
=============  ===========  ===============  ===========  ===========

The virus draws 1.077 times the sustained power, against the 1.4
required. The sustained workload runs the filter bank at full rate, as the
specification's sustained case requires, so the clock network, the
registers and the SRAM accesses of every sample are nearly the same in both
runs. They make up 84% of the sustained power, and the data-dependent rest
would have to grow by about 125 mW for 1.4, while the virus's whole
combinational power is 60 mW. The clock gates on the event-driven units
(voting, directional unit, look-back, merge, status, link and BIST) keep
their registers still in the sustained run, which raised the ratio from
0.997 (run r05, before the gates and the new workloads) to 1.080 (r09).

The gates sit at the leaves of the tree, each copy driving at most six
registers, so the buffers above an idle gate still toggle. In the sustained
run 3,773 of the 5,360 gates are idle (output below a tenth of the clock
rate). The buffers whose every sink lies behind an idle gate draw 19.5 mW
and the idle gates 9.1 mW, so gating the tree above its leaf gates would
save about 28.7 mW. Counting each buffer's share of idle sinks as well, it
saves at most 43.3 mW (``make check-power``, ``scripts/clock_idle_power.py``),
which leaves the ratio at 1.25 at best. That change was therefore not made,
and the miss stays open in ``signoff/pending``.

The virus's power splits into 250.4 mW internal, 86.4 mW switching and
38.9 uW leakage (r11). Internal power of the registers and of the clock tree
makes up about half of the total.

4. Static IR drop
-----------------

4.1 Worst drop per rail
~~~~~~~~~~~~~~~~~~~~~~~

The drop of a supply rail is taken from the 1.20 V supply down, and that of
the ground rail from 0 V up, at the Metal1 pins of the cells and at the
macro supply pins. The worst drop of each rail is given below for the first
grid (r06: 4 um TopMetal1 straps every 75.6 um, virus of that time,
323.2 mW) and for the final grid (r11: 6 um TopMetal1 straps in VDD and VSS
pairs every 77.06 um, 336.9 mW). The drop file holds whole microvolts, so a
few pins tie at the worst value, and the table names a cell among them that
draws current.

====  ======  =========  ========  ================  ==========================================
Rail  Grid    Drop (mV)  Drop (%)  Location (um)     Instance and pin
====  ======  =========  ========  ================  ==========================================
VDD   First   17.10      1.425     935.5, 1040.0     ``clkbuf_leaf_49_clk_trunk_C_2_net`` VDD
VSS   First   17.42      1.452     47.9, 1172.1      ``u_filter.u_level_one.g_stage[7].taps_held[65]$_DFF_P_`` VSS
VDD   Final   13.61      1.134     878.4, 956.7      ``_159498_`` VDD
VSS   Final   13.76      1.147     806.5, 937.1      ``u_filter.u_level_one.u_arith.result[10]$_DFF_P_`` VSS
====  ======  =========  ========  ================  ==========================================

On the first grid the worst VDD drop stood at a clock buffer beside the
keep-out's west edge, where the cut rails end, and the drop peaked across
the middle of the die, farthest from the north and south pins. The final
grid widens the TopMetal1 straps from 4 to 6 um and puts a pair 8.5 um
outside each side of the keep-out, which took the worst drop down by about
a fifth at a virus power 4% higher. The worst points of the final grid lie
in band C west of the keep-out, where the level-1 datapath draws most.

4.2 Macro supply pins
~~~~~~~~~~~~~~~~~~~~~

The worst drop at each macro supply pin on the final grid (r11) is given
below in mV. Names are shortened to the level and RAM instance, so
``g_level[2].u_ram_a`` is ``u_filter.g_level[2].u_level.g_ram.u_ram_a`` and
``u_lookback.u_ram_a`` is ``u_detection.u_lookback.u_ram_a``. On the first
grid (r06) the same pins saw 5.3 to 16.6 mV.

====================================  ==========  ==========  ==========
Macro                                 VDD!        VDDARRAY!   VSS!
====================================  ==========  ==========  ==========
u_lookback.u_ram_a                    10.62       10.33       10.83
u_lookback.u_ram_b                    10.93       10.69       11.17
g_level[2].u_ram_a                    12.78       13.03       13.05
g_level[2].u_ram_b                    12.69       12.94       12.95
g_level[3].u_ram_a                    9.79        9.90        10.05
g_level[3].u_ram_b                    9.71        9.81        9.96
g_level[4].u_ram_a0                   5.41        4.81        5.24
g_level[4].u_ram_a1                   8.79        9.66        9.38
g_level[4].u_ram_b0                   5.21        4.55        5.06
g_level[4].u_ram_b1                   8.67        9.57        9.27
g_level[5].u_ram_a                    12.46       12.62       12.79
g_level[5].u_ram_b                    12.53       12.64       12.83
g_level[6].u_ram_a0                   9.47        9.84        10.05
g_level[6].u_ram_a1                   7.01        6.34        6.84
g_level[6].u_ram_b0                   10.00       10.29       10.55
g_level[6].u_ram_b1                   8.26        7.85        8.38
====================================  ==========  ==========  ==========

4.3 Drop maps
~~~~~~~~~~~~~

Each map shows the worst drop in bins of about 15 um over the die. The colour
runs from blue at 0 mV to red at 19.2 mV. Macros are outlined in white,
areas without supply pins (the macros and the monitor's blockage) are grey,
and a ring marks the worst pin.

.. figure:: ../runs/r06_VDD_drop.png
   :width: 100%

   VDD drop on the first grid, r06 (commit 05445c1, virus of that time)

.. figure:: ../runs/r06_VSS_drop.png
   :width: 100%

   VSS drop on the first grid, r06 (commit 05445c1, virus of that time)

.. figure:: ../runs/r11_VDD_drop.png
   :width: 100%

   VDD drop on the final grid, r11 (commit 6f26fb5)

.. figure:: ../runs/r11_VSS_drop.png
   :width: 100%

   VSS drop on the final grid, r11 (commit 6f26fb5)

5. Limits of the analysis
-------------------------

The analysis leaves out the following:

* Dynamic drop. Only the average current of the workload is applied, so
  simultaneous switching at the clock edge, decoupling and the package are
  not modelled.
* Glitch power. The activity comes from a simulation without cell delays,
  so glitches on combinational nets are not counted.
* SRAM internals. The macro power is the PDK's Liberty model of the SRAM,
  applied at one point per supply pin, so the drop inside the macro is not
  seen.
* Current density. The segment currents are written out but electromigration
  is not judged.
* Other corners. Power and drop are taken at the typical corner alone.

6. Reproduction
---------------

The report is made from the folder of one power run of the sign-off command
(``report.json``, ``power/``, ``ir/`` and ``layout/``):

.. code-block:: sh

   make power-report POWER_RUN=build/signoff/twfd

The scripts and the inputs that make them fail are listed below. The target
writes the group and drop tables as reStructuredText excerpts, with one drop
map per rail, under ``$(BUILD)/power/``, and then runs the failing cases.

=============================  ==================================  ========================================
Script                         Reads                               Fails on
=============================  ==================================  ========================================
``scripts/power_groups.py``    ``report.json``,                    a missing file or power figure, or
                               ``power/instances.tsv``,            groups off the total by over 0.5%
                               ``layout/final.v``
``scripts/ir_map.py``          ``report.json``,                    a missing file or ir check, or a rail
                               ``ir/NET.voltage.csv``,             over ``--limit-pct`` (1.6)
                               ``ir/NET.current.csv``,
                               ``layout/final.def``
=============================  ==================================  ========================================

The failing cases are ``tests/cases/power_run_no_table`` (no
``instances.tsv`` and no ir check) and ``tests/cases/ir_run_high_drop`` (a
VDD drop of 2.1%).
