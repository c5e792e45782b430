Foredeck-TWFD integration notes
===============================

1. Block
--------

``twfd`` is a flat hard block of IHP SG13G2 with its own power grid up to
TopMetal2. Its signals use Metal1 to Metal5 and its grid uses Metal5,
TopMetal1 and TopMetal2. The outline is 2601.60 x 2090.34 um, sized from
the netlist at 62% starting utilization and 1.25:1, within the outline of
2631.36 x 2113.02 um frozen at RTL freeze. The origin is the lower left corner of the outline, and every
coordinate below is in that frame.

2. Hand-off views
-----------------

The views are built by ``make views`` from the final database and are listed
below. CORNER is ``slow`` (1.08 V, 125 C) or ``fast`` (1.32 V, -40 C), and
MODE is ``func``, ``shift`` or ``bist``.

============  ===================================  =====================================
View          File in build/twfd/views             Use
============  ===================================  =====================================
GDS           twfd.gds                             Layout, with the kit's cells and SRAM
LEF           twfd.lef                             Abstract for the top-level floorplan
Liberty       twfd_CORNER.lib                      Timing model, one file per corner
Netlist       twfd.v                               Final netlist with scan
SPEF          twfd_CORNER.spef                     Parasitics, one file per corner
SDC           twfd_MODE_CORNER.sdc                 Constraints, one file per mode and corner
============  ===================================  =====================================

Each corner's Liberty model and constraints were written in a session with
only that corner loaded, from the final database and the corner's extracted
parasitics, as sign-off times the block. A fast model written with both
corners loaded can carry the slow clock-to-output and hide hold misses at the
top level. The model was written from the func constraints without driving
cells, so that no driver delay on the clock port is counted into its arcs.

The parasitics are those of sign-off. The wires are extracted once with the
platform's nominal rules and the cuts priced at the technology LEF's
resistance. Each corner's SPEF scales every capacitance by the kit's spread
through its ``*C_UNIT`` line (1.12 PF at the slow corner, 0.88 PF at the fast
one), so a reader must accept a capacitance unit other than 1 PF.

The netlist is the final netlist, except that each port's net carries the
port's name. In the final netlist the scan outputs are joined to the nets of
their last flops by ``assign`` statements, and a SPEF written from the
database names those eight nets after the flops, so they would read no
parasitics. The hand-off SPEF files use the names of the hand-off netlist.

The SDC files give the clocks, the mode pins, the port budgets and the
exceptions as plain numbers, and need nothing beyond the netlist. The port
budgets count from the clock arrival at the register nearest the mean of each
clock, which differs by corner, so there is one file per mode and corner.
Each file states the arrivals it was resolved with. The files keep the
block's driving cell and output load, which the top level replaces with its
own.

2.1 Release 1.5
~~~~~~~~~~~~~~~

Release 1.5's layout is built again from its RTL (run r17), so every view
changes and the chip's owner takes all of them again. The views of release
1.4 were not kept, so only the abstract, which ``base/`` holds, was compared
with the new one; the other rows give the kind of change.

========  ==========  ===============================================================================
View      Take again  Change against release 1.4
========  ==========  ===============================================================================
LEF       yes         Outline 2601.60 x 2090.34 um (4.32 um wider, 3.78 um taller). The 314 signal
                      pins keep their edges and layers, but 311 of them moved along their edges
                      (median 100.8 um, at most 889.9 um); section 3 gives the new places. The supply
                      pins moved by 0.7 to 3.8 um (section 4), and the keep-out by 2.4 um east and
                      2.1 um north (section 5)
GDS       yes         New layout
Liberty   yes         New arcs from the new layout (section 10)
Netlist   yes         New netlist, with the look-back unit's 112 write-place registers and 16 gates
SPEF      yes         New parasitics
SDC       yes         New budgets from the new clock arrivals
========  ==========  ===============================================================================

3. Pins
-------

The signal pins are listed below. The table is generated from the LEF view by
``scripts/views_lef.py``, which ``make views`` runs to
``build/twfd/views/pins.rst``. A location is the centre of the pin along its
edge, and a bus gives the range of its bits.

=================  =========  =====  ======  ====================
Port               Direction  Edge   Layer   Location (um)
=================  =========  =====  ======  ====================
s_in_ready         output     west   Metal3  y 990.36
s_in_valid         input      west   Metal3  y 992.88
s_in_data[31:0]    input      west   Metal3  y 996.24 to 1059.24
clk_core           input      west   Metal3  y 1045.38
rst_core_n         input      west   Metal3  y 1205.40
lnk_tx_data[63:0]  output     north  Metal2  x 1924.80 to 2044.80
rst_link_n         input      north  Metal2  x 1967.04
clk_link           input      north  Metal2  x 1969.92
lnk_tx_ready       input      north  Metal2  x 1996.80
lnk_tx_valid       output     north  Metal2  x 2002.56
lnk_rx_ready       output     north  Metal2  x 2014.08
lnk_rx_data[63:0]  input      north  Metal2  x 2021.76 to 2430.72
lnk_rx_valid       input      north  Metal2  x 2023.68
evt_data[63:0]     output     east   Metal3  y 129.36 to 394.80
evt_valid          output     east   Metal3  y 182.28
evt_ready          input      east   Metal3  y 183.96
trip[7:0]          output     east   Metal3  y 1185.24 to 1207.08
bist_mode          input      south  Metal2  x 1680.00
bist_done          output     south  Metal2  x 1680.96
bist_start         input      south  Metal2  x 1681.92
scan_en            input      south  Metal2  x 1682.88
scan_in[7:0]       input      south  Metal2  x 1683.84 to 2580.48
bist_fail          output     south  Metal2  x 1708.80
test_mode          input      south  Metal2  x 1968.96
scan_out[7:0]      output     south  Metal2  x 1985.28 to 1993.92
ts_in[47:0]        input      south  Metal2  x 2035.20 to 2478.72
=================  =========  =====  ======  ====================

The LEF check of ``make views`` requires exactly one pin for each of the 314
ports of the netlist, each on the outline, the two supply pins and the
keep-out obstruction of section 5.

4. Power
--------

Each rail has five TopMetal2 pins of 20 x 10 um, three on the north edge and
two on the south edge, at the x positions below. The chip's grid must reach
all ten.

=====  =====  ==============================  ==================
Rail   Edge   x of the pin's west side (um)   y (um)
=====  =====  ==============================  ==================
VDD    North  423.685, 1290.80, 2157.915      2062.10 to 2072.10
VSS    North  423.685, 1290.80, 2157.915      2077.10 to 2087.10
VDD    South  640.40, 1941.20                 18.24 to 28.24
VSS    South  640.40, 1941.20                 3.24 to 13.24
=====  =====  ==============================  ==================

The static IR drop from the chip's supply to the block's cells must stay
within 2% of the supply per rail at 1.25 times the power of the virus
workload, which drew 260.3 mW on the final layout (run r17). The block's own
share is its drop from its pins, as sign-off measures it at the virus
workload's power, and is listed below with the first grid's for comparison.

=====  ==========================  ==================  =======================
Rail   Drop, first grid (r06)      Drop, final (r17)   Final, at 1.25 times
=====  ==========================  ==================  =======================
VDD    1.425% (323.2 mW virus)     0.909%, 10.90 mV    1.136%, 13.63 mV
VSS    1.452% (323.2 mW virus)     0.939%, 11.26 mV    1.173%, 14.08 mV
=====  ==========================  ==================  =======================

The top level must keep its own drop to the block's pins within what the
block leaves of the 2%.

5. Keep-out
-----------

The chip's temperature and process monitor takes a 200 um square centred 40%
of the die width from the west edge at mid-height. The block keeps that
square widened outward to the 0.48 um and 0.42 um track grids, from
(940.32, 945.00) to (1140.96, 1145.34) um. The block has no cells and no
Metal1 to Metal4 there, and the LEF obstructs exactly that box on Metal1 to
Metal4.

The block's Metal5, TopMetal1 and TopMetal2 straps cross the keep-out, and
the LEF gives them there as drawn. Elsewhere it merges the block's shapes
into larger obstructions. The monitor's own wiring can reach the keep-out on
Metal5, TopMetal1 and TopMetal2 between the block's own shapes, which take
the shares of the square listed below.

==========  ==================
Layer       Share obstructed
==========  ==================
Metal5      32%
TopMetal1   14%
TopMetal2   15%
==========  ==================

6. Clocks and resets
--------------------

``clk_core`` must run at 160 MHz in operation and 50 MHz in scan shift.
``clk_link`` runs at 125 MHz and is asynchronous to ``clk_core``. Both clocks
must run during and after a core reset, because the core leaves reset only
after the link half of the link FIFOs has seen the release through its reset
bridge. Each reset must be held low for at least 100 ns with both clocks
running. A link reset alone drains the link FIFOs and leaves the core
running.

The clock tree figures of the final layout are listed below. Skew is the
spread of arrivals over every register and macro clock pin.

========  ======  ==========================  ============
Clock     Corner  Insertion delay (ns)        Skew (ns)
========  ======  ==========================  ============
clk_core  slow    1.888 mean, 2.132 latest    0.548
clk_core  fast    0.853 mean, 0.945 latest    0.226
clk_link  slow    1.287 mean, 1.413 latest    0.338
clk_link  fast    0.525 mean, 0.573 latest    0.138
========  ======  ==========================  ============

The mean arrivals are the sign-off command's (run r17, midway between its
early and late arrivals with the 5% OCV derate), and the latest arrivals
and skews are the project's clock tree check on the final layout and its
corner SPEF. The core figures are the worst of func, shift and bist
modes; in shift the link registers are on ``clk_core`` and within them.
The slew at every register clock pin is at most 130 ps at the typical
corner and 0.210 ns at the slow corner. Pins whose gate copy or group
buffer drives them without a leaf buffer arrived 100 to 170 ps earlier at
the slow corner than the others on release 1.4's layout (r16), within the
skew above; r17 was not measured for this.

Every clock gate copy drives leaf buffers or pins of its own, so the clock
power depends on the gates' activity: the clock network drew 42.2 mW of
the 260.3 mW of the virus and 40.8 mW of the 229.1 mW of the sustained
workload (run r17, typical corner, ``doc/power.rst``). The block holds
2,687,183 um2 of cells in 136,679 placed cells, fill left out.

The Liberty models carry the insertion delay as clock tree arcs, so the top
level times them with propagated clocks.

7. Ports
--------

Every output is driven straight from a register, and every input is
registered at the block edge except ``s_in_valid``, ``evt_ready`` and
``lnk_tx_ready``, which reach their handshake registers and clock-gate
enables through logic. The budgets below are those the block was
closed against, measured from the mean clock arrival at the block's
registers.

=========  ======================================  ==========  =========
Edge       Ports                                   Budget      Clock
=========  ======================================  ==========  =========
West       s_in_*                                  2.5 ns      clk_core
North      lnk_*                                   3.6 ns      clk_link
East       trip, evt_*                             2.8 ns      clk_core
South      ts_in, scan_*, test_mode, bist_*        3.1 ns      clk_core
=========  ======================================  ==========  =========

The block was timed with ``sg13g2_buf_4`` driving each input and 20 fF on each
output. In ``shift`` the north ports are timed against ``clk_core``.

8. Modes and test
-----------------

The modes are set by static pins, as listed below.

=====  =========  =======  =========  ===========================================
Mode   test_mode  scan_en  bist_mode  Operation
=====  =========  =======  =========  ===========================================
func   0          0        0          Detection
shift  1          1        0          Scan shift through eight chains
bist   0          0        1          Memory test
=====  =========  =======  =========  ===========================================

In ``test_mode`` the link domain runs on ``clk_core`` through a clock
multiplexer, and the resets pass straight from the pins. Scan capture is
``test_mode`` high with ``scan_en`` low, and the ``shift`` constraints time
it, since they leave ``scan_en`` free. Memory BIST runs with ``bist_mode``
high: a rising ``bist_start`` tests all 16 macros, and ``bist_done`` and
``bist_fail`` report the result. After a memory test a core reset is needed
before operation, since the test overwrites the delay lines.

9. Scan
-------

Every flip-flop is a mux-D scan flop (``sg13g2_sdfrbpq`` and
``sg13g2_sdfrbp``) with ``scan_en`` on its scan enable, and the clock gates
take ``scan_en`` as their test enable. The eight chains run from
``scan_in[i]`` to ``scan_out[i]`` and are shifted with ``test_mode`` and
``scan_en`` high, ``bist_mode`` low and ``clk_core`` at 50 MHz. The chains are
cut in turn from one order, which runs through the flops in horizontal
stripes of 60 um from the south edge up, west to east in the first stripe
and turning at each stripe. Chain 0 thus lies in the south of the block and
chain 7 in the north, and no chain ends on the first stage of a
synchroniser. Each scan output is driven from the last flop of its chain
through buffers only. The lengths are listed below.

=====  ===========  ===========  ==========
Chain  Scan input   Scan output  Flip-flops
=====  ===========  ===========  ==========
0      scan_in[0]   scan_out[0]  3082
1      scan_in[1]   scan_out[1]  3081
2      scan_in[2]   scan_out[2]  3081
3      scan_in[3]   scan_out[3]  3081
4      scan_in[4]   scan_out[4]  3081
5      scan_in[5]   scan_out[5]  3081
6      scan_in[6]   scan_out[6]  3081
7      scan_in[7]   scan_out[7]  3081
=====  ===========  ===========  ==========

The lengths are those of the final netlist's shift simulation (``make
check-scan``, run r17). A full load takes 3082 shift cycles, 61.6 us at
50 MHz. Every chain shifts
on the rising edge of ``clk_core`` and has no lock-up latch.

10. Model against block
-----------------------

``make check-views`` reads each corner's Liberty model in a fresh session and
times its port arcs, and compares them with the block's own timing on the
hand-off netlist and SPEF at that corner. Both sides are timed with the func
clocks at the ports, zero port budgets, 20 fF on each output, propagated
clocks and the 5% derates of the project. The model's delay arcs are written
underated, so the top level must apply its own derates to them, as it does to
its cells. A port may differ by at most 0.010 ns. The table below gives the
worst slack of each group of ports on both sides, and the largest difference
in the group. It is written by ``scripts/views_compare.py`` to
``build/twfd/views/readback.rst`` and copied here from run r17. The
slacks are those of zero budgets at the ports, so a negative hold slack at an
input is the hold time, after the clock edge at the block's clock port, that
the top level must give that input.

======  =====  ========  ======================  =====  ==========  ==========  =======================  ===============
Corner  Edge   Clock     Check                   Ports  Block (ns)  Model (ns)  Largest difference (ns)  At port
======  =====  ========  ======================  =====  ==========  ==========  =======================  ===============
slow    West   clk_core  clock to output, early  1      2.738       2.737       -0.001                   s_in_ready
slow    West   clk_core  clock to output, late   1      2.843       2.842       -0.001                   s_in_ready
slow    West   clk_core  hold                    33     -1.291      -1.291      -0.000                   s_in_data[29]
slow    West   clk_core  setup                   33     5.525       5.524       -0.001                   s_in_valid
slow    North  clk_link  clock to output, early  66     1.591       1.591       -0.001                   lnk_tx_data[25]
slow    North  clk_link  clock to output, late   66     5.075       5.074       -0.002                   lnk_tx_data[42]
slow    North  clk_link  hold                    66     -0.940      -0.940      -0.000                   lnk_rx_data[54]
slow    North  clk_link  setup                   66     7.212       7.212       -0.000                   lnk_rx_data[63]
slow    East   clk_core  clock to output, early  73     2.156       2.155       -0.001                   evt_data[44]
slow    East   clk_core  clock to output, late   73     2.659       2.658       -0.002                   evt_data[44]
slow    East   clk_core  hold                    1      -1.195      -1.195      -0.000                   evt_ready
slow    East   clk_core  setup                   1      5.069       5.069       -0.000                   evt_ready
slow    South  clk_core  clock to output, early  10     2.239       2.239       -0.001                   bist_fail
slow    South  clk_core  clock to output, late   10     1.629       1.628       -0.003                   scan_out[3]
slow    South  clk_core  hold                    57     -1.496      -1.496      +0.000                   ts_in[39]
slow    South  clk_core  setup                   57     6.265       6.265       +0.000                   ts_in[8]
fast    West   clk_core  clock to output, early  1      1.159       1.158       -0.001                   s_in_ready
fast    West   clk_core  clock to output, late   1      4.673       4.672       -0.000                   s_in_ready
fast    West   clk_core  hold                    33     -0.639      -0.639      +0.000                   s_in_data[29]
fast    West   clk_core  setup                   33     5.941       5.940       -0.001                   s_in_valid
fast    North  clk_link  clock to output, early  66     0.619       0.618       -0.002                   lnk_tx_data[25]
fast    North  clk_link  clock to output, late   66     6.696       6.697       +0.002                   lnk_tx_data[25]
fast    North  clk_link  hold                    66     -0.397      -0.397      -0.000                   lnk_rx_data[51]
fast    North  clk_link  setup                   66     7.609       7.609       +0.000                   lnk_rx_data[63]
fast    East   clk_core  clock to output, early  73     0.925       0.924       -0.001                   evt_data[44]
fast    East   clk_core  clock to output, late   73     4.651       4.650       -0.001                   evt_data[2]
fast    East   clk_core  hold                    1      -0.595      -0.595      -0.000                   evt_ready
fast    East   clk_core  setup                   1      5.815       5.815       +0.000                   evt_ready
fast    South  clk_core  clock to output, early  10     0.940       0.940       -0.001                   bist_fail
fast    South  clk_core  clock to output, late   10     4.236       4.235       +0.001                   bist_fail
fast    South  clk_core  hold                    57     -0.714      -0.714      +0.000                   ts_in[7]
fast    South  clk_core  setup                   57     6.236       6.236       -0.000                   ts_in[9]
======  =====  ========  ======================  =====  ==========  ==========  =======================  ===============

The same check reads each hand-off SDC on the hand-off netlist and SPEF in a
fresh session and compares the worst slack of each mode, over all paths and
over the port paths, with the project SDC read as sign-off reads it. A
budget against a register's clock pin also earns the reconvergence credit of
the clock path shared with the launching register, which a number cannot
carry. The hand-off SDC may therefore be pessimistic by up to that credit,
which is at most the spread between the early and the late clock arrival at
the reference register, and never optimistic by more than 0.002 ns. The
measured differences are listed below with the largest such spread. The
largest difference on run r17, 0.048 ns of hold at the ports in func and
bist at the slow corner, is within its credit of 0.190 ns. It stays
pessimistic; the register whose budget gives it was not traced.

======  =====  =====  =====  ================  =================  ===============  ===================
Corner  Mode   Check  Paths  Project SDC (ns)  Hand-off SDC (ns)  Difference (ns)  Largest credit (ns)
======  =====  =====  =====  ================  =================  ===============  ===================
slow    func   setup  all    0.075             0.075              +0.000           0.190
slow    func   setup  ports  0.285             0.269              -0.016           0.190
slow    func   hold   all    0.171             0.171              +0.000           0.190
slow    func   hold   ports  0.268             0.220              -0.048           0.190
slow    shift  setup  all    11.552            11.552             -0.000           0.190
slow    shift  setup  ports  11.552            11.552             -0.000           0.190
slow    shift  hold   all    0.171             0.171              +0.000           0.190
slow    shift  hold   ports  0.191             0.191              -0.000           0.190
slow    bist   setup  all    0.075             0.075              +0.000           0.190
slow    bist   setup  ports  0.286             0.270              -0.016           0.190
slow    bist   hold   all    0.171             0.171              +0.000           0.190
slow    bist   hold   ports  0.268             0.220              -0.048           0.190
fast    func   setup  all    1.949             1.927              -0.022           0.086
fast    func   setup  ports  1.949             1.927              -0.022           0.086
fast    func   hold   all    0.052             0.046              -0.005           0.086
fast    func   hold   ports  0.052             0.046              -0.006           0.086
fast    shift  setup  all    14.440            14.440             +0.000           0.086
fast    shift  setup  ports  14.440            14.440             +0.000           0.086
fast    shift  hold   all    0.050             0.046              -0.004           0.086
fast    shift  hold   ports  0.050             0.046              -0.004           0.086
fast    bist   setup  all    1.933             1.927              -0.006           0.086
fast    bist   setup  ports  1.933             1.927              -0.006           0.086
fast    bist   hold   all    0.052             0.046              -0.005           0.086
fast    bist   hold   ports  0.086             0.046              -0.040           0.086
======  =====  =====  =====  ================  =================  ===============  ===================

The check must fail once: a copy of the fast model with the setup arc of
``s_in_valid`` moved 0.2 ns late is read and compared, and the comparison
must report that port.

11. Not checked
---------------

The model drops every exception with ``-to``, among them the bounds of the
clock crossings, so a port reached across the two clocks is timed in it as
a synchronous path, tighter than the block. The port comparison leaves the
crossing bounds out on both sides.

The resets, the mode pins and the clock ports are not compared, and the
minimum pulse width and period arcs of the model are not checked. The SPEF
files were read by the project's own timer only. The GDS view is the one the
sign-off command checks, and was not read back.
