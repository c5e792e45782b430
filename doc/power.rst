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

The final figures come from run r17 (commit 65ac5c0), the layout of
release 1.5, built again from its RTL: the virus from its whole sign-off
run, the sustained workload from a power run of the command on the same
layout (``make check-power``). Release 1.4 (run r16, commit 81b13f8) was
release 1.3's layout (run r15, commit b1d638e) with the trip mask added by
ECO. The figures of release 1.2 come from run r12 (commit 9213d5a), those
of the first run of release 1.3 from run r13 (commit b9ca474), those of
release 1.1 from run r11 (commit 6f26fb5), and the first grid's from run
r06 (commit 05445c1), with the virus of that time.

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

The cell power of each workload on the final layouts of release 1.2 (r12),
release 1.3 (r13 and r15), release 1.4 (r16) and release 1.5 (r17) is
given below in mW.

=============  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
Group          Sustained  Sustained  Sustained  Sustained  Sustained  Virus      Virus      Virus      Virus      Virus
               r12        r13        r15        r16        r17        r12        r13        r15        r16        r17
=============  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
Clock          89.03      42.53      41.78      41.79      40.75      92.53      44.12      43.23      43.25      42.15
Register       83.42      83.52      83.14      83.14      83.78      102.21     102.68     102.26     102.29     102.90
Combinational  48.49      46.49      46.15      46.16      46.26      60.41      57.95      57.35      57.40      57.70
Macro          58.33      58.31      58.31      58.31      58.33      57.54      57.52      57.52      57.52      57.54
Total          279.27     230.85     229.37     229.39     229.12     312.68     262.27     260.37     260.45     260.28
Ratio          1.120      1.136      1.135      1.135      1.136
=============  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========

Release 1.3 rebuilt the clock network and took out cells that the layout
had added (``runs/r13_area_and_clock.rst``). The network went from 16,807
cells to 8,298 in r13: a trunk of six equal stages without pad buffers, a
leaf buffer of up to eight pins at every pin group, and copies of the
gates or group buffers above the leaf buffers, so a closed gate stops
every cell behind it. Its power fell by 46.5 mW in the sustained workload
and by 48.4 mW in the virus. In r15 a gate copy or group buffer of eight
pins or fewer within an estimated 32 fF drives its pins itself, which
took out 1,405 leaf buffers and 0.7 to 0.9 mW of clock power
(``runs/r15_level_bands_and_leaves.rst``). The other groups hardly changed, since the RTL and
the workloads are those of release 1.2. The trip mask of release 1.4 adds
44 cells and 15 repair buffers, and its registers load only on a write to
0x208, which neither workload makes, so the figures of r16 are within
0.1 mW of r15's in every group. Release 1.5's layout, built again, has
6,799 clock cells against 6,895 (1.0 to 1.1 mW less clock power), and its
112 look-back write-place registers add 0.6 mW of register power in both
workloads.

The virus still draws only 1.136 times the sustained power, against the
1.4 required. Most gated registers load on events, writes or frames, and
are idle in the virus too, so gating lowers both workloads alike. The
filter bank runs at full rate in both, as the specification's sustained
case requires: its SRAM accesses, its arithmetic registers, which load in
every cycle, and their clock cells are the same in both runs. The virus
draws 31.2 mW more than the sustained workload (r17). For 1.4 the
sustained power would have to be at most 2.5 times that, about 78 mW,
below the SRAM accesses (58 mW) and the registers (83 mW) together. Three attempts have
missed the target: the specification's workloads (0.997 in r05 to 1.080
in r09), clock gates on the event-driven units (1.077 in r11), and the
changes of release 1.2 (1.120 in r12). The smaller clock network of
release 1.3 gives 1.136 (r13) and 1.135 (r15), release 1.4 1.135
(r16) and release 1.5 1.136 (r17).

The virus's power splits into 187.7 mW internal, 72.5 mW switching and
35.5 uW leakage (r17).

4. Static IR drop
-----------------

4.1 Worst drop per rail
~~~~~~~~~~~~~~~~~~~~~~~

The drop of a supply rail is taken from the 1.20 V supply down, and that of
the ground rail from 0 V up, at the Metal1 pins of the cells and at the
macro supply pins. The worst drop of each rail is given below for the first
grid (r06: 4 um TopMetal1 straps every 75.6 um, virus of that time,
323.2 mW), for the final grid of release 1.1 (r11: 6 um TopMetal1 straps
in VDD and VSS pairs every 77.06 um, 336.9 mW) and for that of release 1.2
(r12: the same straps every 77.46 um, 312.7 mW), and on the same grid for
release 1.3 (r13, 262.3 mW, and r15, 260.4 mW), release 1.4 (r16,
260.5 mW) and release 1.5 (r17, 260.3 mW). The drop file holds whole
microvolts, so a
few pins tie at the worst value, and the table names a cell among them that
draws current.

====  ======  =========  ========  ================  ==========================================
Rail  Grid    Drop (mV)  Drop (%)  Location (um)     Instance and pin
====  ======  =========  ========  ================  ==========================================
VDD   First   17.10      1.425     935.5, 1040.0     ``clkbuf_leaf_49_clk_trunk_C_2_net`` VDD
VSS   First   17.42      1.452     47.9, 1172.1      ``u_filter.u_level_one.g_stage[7].taps_held[65]$_DFF_P_`` VSS
VDD   r11     13.61      1.134     878.4, 956.7      ``_159498_`` VDD
VSS   r11     13.76      1.147     806.5, 937.1      ``u_filter.u_level_one.u_arith.result[10]$_DFF_P_`` VSS
VDD   r12     12.75      1.062     1270.0, 986.7     ``fanout45973`` VDD
VSS   r12     13.04      1.087     1200.4, 922.6     ``_118297_`` VSS
VDD   r13     11.12      0.926     744.5, 956.8      ``_093064_`` VDD
VSS   r13     11.37      0.947     779.9, 1081.4     ``_118096_`` VSS
VDD   r15     11.08      0.924     794.9, 978.5      ``clk_leaf_3747`` VDD
VSS   r15     11.26      0.938     779.9, 1081.4     ``_118096_`` VSS
VDD   r16     11.09      0.924     794.9, 978.5      ``clk_leaf_3747`` VDD
VSS   r16     11.27      0.939     779.9, 1081.4     ``_118096_`` VSS
VDD   r17     10.90      0.909     487.3, 963.5      ``_167471_`` VDD
VSS   r17     11.26      0.939     46.8, 1050.5      ``clk_trunk_root`` VSS
====  ======  =========  ========  ================  ==========================================

On the first grid the worst VDD drop stood at a clock buffer beside the
keep-out's west edge, where the cut rails end, and the drop peaked across
the middle of the die, farthest from the north and south pins. The final
grid widens the TopMetal1 straps from 4 to 6 um and puts a pair 8.5 um
outside each side of the keep-out, which took the worst drop down by about
a fifth at a virus power 4% higher. The worst points of release 1.1 lie
in band C west of the keep-out, where the level-1 datapath drew most. In
release 1.2 the level-1 line draws less, the virus power is 7% lower, and
the worst points lie in band C east of the keep-out. In release 1.3 the
virus power is 16% lower again, and the worst points lie in band C west of
the keep-out, in r15 as in r13. In release 1.5's layout, built again, the
worst VDD point lies in band C west of the keep-out and the worst VSS
point at the clock trunk's root by the west edge.

4.2 Macro supply pins
~~~~~~~~~~~~~~~~~~~~~

The worst drop at each macro supply pin on the final grid (r17) is given
below in mV. Names are shortened to the level and RAM instance, so
``g_level[2].u_ram_a`` is ``u_filter.g_level[2].u_level.g_ram.u_ram_a`` and
``u_lookback.u_ram_a`` is ``u_detection.u_lookback.u_ram_a``. On the first
grid (r06) the same pins saw 5.3 to 16.6 mV, in r12 4.2 to 12.2 mV, in
r13 3.5 to 10.5 mV, in r15 within 0.01 mV of r16, and in r16 3.5 to
10.4 mV.

====================================  ==========  ==========  ==========
Macro                                 VDD!        VDDARRAY!   VSS!
====================================  ==========  ==========  ==========
u_lookback.u_ram_a                    8.57        8.34        8.88
u_lookback.u_ram_b                    8.65        8.46        8.94
g_level[2].u_ram_a                    10.14       10.38       10.50
g_level[2].u_ram_b                    9.79        10.02       10.14
g_level[3].u_ram_a                    7.77        7.88        8.09
g_level[3].u_ram_b                    7.51        7.62        7.84
g_level[4].u_ram_a0                   3.95        3.79        4.22
g_level[4].u_ram_a1                   6.92        7.64        7.52
g_level[4].u_ram_b0                   3.67        3.46        3.97
g_level[4].u_ram_b1                   6.67        7.39        7.28
g_level[5].u_ram_a                    10.03       10.12       10.41
g_level[5].u_ram_b                    9.86        9.90        10.21
g_level[6].u_ram_a0                   7.69        7.98        8.29
g_level[6].u_ram_a1                   5.75        5.22        5.76
g_level[6].u_ram_b0                   7.96        8.17        8.48
g_level[6].u_ram_b1                   6.60        6.27        6.77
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

.. figure:: ../runs/r12_VDD_drop.png
   :width: 100%

   VDD drop on the final grid, r12 (commit 9213d5a)

.. figure:: ../runs/r12_VSS_drop.png
   :width: 100%

   VSS drop on the final grid, r12 (commit 9213d5a)

.. figure:: ../runs/r13_VDD_drop.png
   :width: 100%

   VDD drop on the final grid, r13 (commit b9ca474)

.. figure:: ../runs/r13_VSS_drop.png
   :width: 100%

   VSS drop on the final grid, r13 (commit b9ca474)

.. figure:: ../runs/r16_VDD_drop.png
   :width: 100%

   VDD drop on the final grid, r16 (commit 81b13f8)

.. figure:: ../runs/r16_VSS_drop.png
   :width: 100%

   VSS drop on the final grid, r16 (commit 81b13f8)

.. figure:: ../runs/r17_VDD_drop.png
   :width: 100%

   VDD drop on the final grid, r17 (commit 65ac5c0)

.. figure:: ../runs/r17_VSS_drop.png
   :width: 100%

   VSS drop on the final grid, r17 (commit 65ac5c0)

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
