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
the pin activity of a gate-level simulation of the workload. The IR check
places that power as a static current at every cell and macro supply pin and
solves each rail with the PDK's layer resistances, fed at its five pins. The
static drop on each rail must stay within 1.6% of the supply at the virus
workload's power (19.2 mV at 1.20 V), which is the 2% limit at 1.25 times
that power.

Figures marked r06 come from run r06 (commit 05445c1 plus flow changes,
current-virus workload). Figures marked TBD-RUN wait for later runs.

2. Workloads
------------

TBD-RUN. The testbench is being reworked. The power-virus and sustained
workloads, what each one drives and the reason for each will be described
here when the new testbench runs.

3. Cell power
-------------

The clock group contains the instances on the clock nets, traced through the
final netlist from the clock ports: tree buffers and inverters, the clock
gates (``sg13g2_slgcp_1``) and the link clock mux. Registers are the other
sequential cells, the macro group contains the sixteen ``RM_IHPSG13_1P_*``
instances, and every other cell is combinational, tie, fill and antenna
cells included. The groups must add up to the run's total cell power within
0.5%, and each is compared with the group figure of the sign-off report.

The cell power of each workload is given below by group. The virus column
is from r06 (commit 05445c1 plus flow changes, current-virus workload), with
the sign-off report's own group figures beside it. The virus workload must
draw at least 1.4 times the cell power of the sustained workload.

=============  ===========  ===========  ==============  ===============
Group          Instances    Virus (mW)   Report (mW)     Sustained (mW)
=============  ===========  ===========  ==============  ===============
Clock          7,054        89.64        89.64           TBD-RUN
Register       24,363       129.05       129.05          TBD-RUN
Combinational  254,199      52.11        52.11           TBD-RUN
Macro          16           52.37        52.37           TBD-RUN
Total          285,632      323.16       323.16          TBD-RUN
=============  ===========  ===========  ==============  ===============

The ratio of virus to sustained cell power is TBD-RUN, because the sustained
workload has not been run on this layout.

The virus workload's power from r06 (commit 05445c1 plus flow changes,
current-virus workload) is split below into its internal, switching and
leakage parts.

=============  =============  ==============  ============
Group          Internal (mW)  Switching (mW)  Leakage (uW)
=============  =============  ==============  ============
Clock          57.89          31.75           3.8
Register       120.44         8.59            17.2
Combinational  15.91          36.18           15.5
Macro          52.16          0.20            2.0
Total          246.40         76.72           38.5
=============  =============  ==============  ============

Internal power of the registers and of the clock tree makes up 55% of the
total. Leakage is below 0.02% of the total at 25 C.

4. Static IR drop
-----------------

4.1 Worst drop per rail
~~~~~~~~~~~~~~~~~~~~~~~

The drop of a supply rail is taken from the 1.20 V supply down, and that of
the ground rail from 0 V up, at the Metal1 pins of the cells and at the
macro supply pins. The worst drop of each rail is given below for the first
grid, from r06 (commit 05445c1 plus flow changes, current-virus workload),
and for the final grid. The drop file holds whole microvolts, so about ten
pins tie at the worst value, and the table names a cell among them that
draws current rather than a fill cell.

====  ======  =========  ========  ================  ==========================================
Rail  Grid    Drop (mV)  Drop (%)  Location (um)     Instance and pin
====  ======  =========  ========  ================  ==========================================
VDD   First   17.10      1.425     935.5, 1040.0     ``clkbuf_leaf_49_clk_trunk_C_2_net`` VDD
VSS   First   17.42      1.452     47.9, 1172.1      ``u_filter.u_level_one.g_stage[7].taps_held[65]$_DFF_P_`` VSS
VDD   Final   TBD-RUN    TBD-RUN   TBD-RUN           TBD-RUN
VSS   Final   TBD-RUN    TBD-RUN   TBD-RUN           TBD-RUN
====  ======  =========  ========  ================  ==========================================

4.2 Macro supply pins
~~~~~~~~~~~~~~~~~~~~~

The worst drop at each macro supply pin on the first grid, from r06 (commit
05445c1 plus flow changes, current-virus workload), is given below in mV.
Names are shortened to the level and RAM instance, so ``g_level[2].u_ram_a``
is ``u_filter.g_level[2].u_level.g_ram.u_ram_a`` and ``u_lookback.u_ram_a``
is ``u_detection.u_lookback.u_ram_a``. The final grid's macro pin drops
are TBD-RUN.

====================================  ==========  ==========  ==========
Macro                                 VDD!        VDDARRAY!   VSS!
====================================  ==========  ==========  ==========
u_lookback.u_ram_a                    13.14       12.66       13.38
u_lookback.u_ram_b                    13.42       12.99       13.71
g_level[2].u_ram_a                    15.99       16.25       16.62
g_level[2].u_ram_b                    15.76       16.03       16.29
g_level[3].u_ram_a                    12.43       12.14       12.74
g_level[3].u_ram_b                    12.28       12.00       12.55
g_level[4].u_ram_a0                   5.95        5.55        6.21
g_level[4].u_ram_a1                   11.08       11.54       11.70
g_level[4].u_ram_b0                   5.78        5.28        5.98
g_level[4].u_ram_b1                   10.95       11.41       11.52
g_level[5].u_ram_a                    15.36       15.54       16.04
g_level[5].u_ram_b                    15.41       15.55       16.02
g_level[6].u_ram_a0                   11.34       11.87       12.22
g_level[6].u_ram_a1                   7.61        6.72        7.57
g_level[6].u_ram_b0                   11.86       12.30       12.74
g_level[6].u_ram_b1                   9.03        8.46        9.53
====================================  ==========  ==========  ==========

4.3 Drop maps
~~~~~~~~~~~~~

Each map shows the worst drop in bins of about 15 um over the die. The colour
runs from blue at 0 mV to red at 19.2 mV, or at the worst drop where that is
higher. Macros are outlined in white, areas without supply pins (the macros
and the monitor's blockage) are grey, and a ring marks the worst pin.

.. figure:: ../runs/r06_VDD_drop.png
   :width: 100%

   VDD drop on the first grid, r06 (commit 05445c1 plus flow changes,
   current-virus workload)

.. figure:: ../runs/r06_VSS_drop.png
   :width: 100%

   VSS drop on the first grid, r06 (commit 05445c1 plus flow changes,
   current-virus workload)

The maps of the final grid are TBD-RUN.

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

   make power-report POWER_RUN=build/signoff/power-virus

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
