Foredeck-TWFD integration notes
===============================

1. Block
--------

``twfd`` is a flat hard block of IHP SG13G2 with its own power grid up to
TopMetal2. Its signals use Metal1 to Metal5 and its grid uses Metal5,
TopMetal1 and TopMetal2. The outline is 2597.28 x 2086.56 um, sized from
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

2.1 Release 1.4
~~~~~~~~~~~~~~~

Release 1.4 is release 1.3's layout with the trip mask added by a
functional ECO (``doc/eco.rst``). The outline, the pins and their shapes,
the blockages, the power grid, the macros and the clock trunk are
unchanged, so the top level's floorplan and grid stand as built. The views
of run r16 were compared with release 1.3's by ``make views-compare``, and
the chip's owner takes them as listed below.

========  ==========  ===============================================================================
View      Take again  Change against release 1.3
========  ==========  ===============================================================================
LEF       no          Identical: release 1.3's abstract is handed over again. The ECO's abstract,
                      written from the final layout, keeps every pin and lies inside its obstructions
GDS       yes         44 cells of the ECO, 15 repair buffers, 5 gates removed, 108 nets rerouted
Liberty   yes         1,392 of 1,846 arcs of the slow model and 1,377 of the fast one differ, by at
                      most 0.142 ns (slow) and 0.054 ns (fast), at the setup arc of
                      ``lnk_rx_data[41]``; the ``trip`` outputs' arcs were rewritten
Netlist   yes         59 instances and 59 nets added, 5 instances and 5 nets removed
SPEF      yes         The rerouted and new nets
SDC       yes         Numbers only, by at most 0.0005 ns; no constraint added or removed
========  ==========  ===============================================================================

The Liberty arcs change beyond the trip outputs because the hold repair of
the ECO added buffers on a few link port paths and the fanout repair split
nets that the patch loaded. The block's clock arrivals, on which the port
budgets of the SDC files count, moved by less than 1 ps.

3. Pins
-------

The signal pins are listed below. The table is generated from the LEF view by
``scripts/views_lef.py``, which ``make views`` runs to
``build/twfd/views/pins.rst``. A location is the centre of the pin along its
edge, and a bus gives the range of its bits.

=================  =========  =====  ======  ====================
Port               Direction  Edge   Layer   Location (um)
=================  =========  =====  ======  ====================
s_in_data[31:0]    input      west   Metal3  y 1007.16 to 1074.36
clk_core           input      west   Metal3  y 1043.28
s_in_ready         output     west   Metal3  y 1058.40
s_in_valid         input      west   Metal3  y 1059.24
rst_core_n         input      west   Metal3  y 1205.40
rst_link_n         input      north  Metal2  x 1830.72
clk_link           input      north  Metal2  x 1834.56
lnk_tx_data[63:0]  output     north  Metal2  x 1843.20 to 1996.80
lnk_tx_ready       input      north  Metal2  x 1864.32
lnk_tx_valid       output     north  Metal2  x 1868.16
lnk_rx_ready       output     north  Metal2  x 1874.88
lnk_rx_valid       input      north  Metal2  x 1883.52
lnk_rx_data[63:0]  input      north  Metal2  x 1913.28 to 2360.64
evt_data[63:0]     output     east   Metal3  y 171.36 to 435.12
evt_valid          output     east   Metal3  y 357.84
evt_ready          input      east   Metal3  y 360.36
trip[7:0]          output     east   Metal3  y 1137.36 to 1156.68
bist_mode          input      south  Metal2  x 1680.00
bist_start         input      south  Metal2  x 1680.96
scan_en            input      south  Metal2  x 1681.92
bist_done          output     south  Metal2  x 1682.88
scan_in[7:0]       input      south  Metal2  x 1683.84 to 2576.64
bist_fail          output     south  Metal2  x 1716.48
test_mode          input      south  Metal2  x 1832.64
scan_out[7:0]      output     south  Metal2  x 2104.32 to 2111.04
ts_in[47:0]        input      south  Metal2  x 2122.56 to 2452.80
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
VDD    North  422.965, 1288.64, 2154.315      2058.32 to 2068.32
VSS    North  422.965, 1288.64, 2154.315      2073.32 to 2083.32
VDD    South  639.32, 1937.96                 18.24 to 28.24
VSS    South  639.32, 1937.96                 3.24 to 13.24
=====  =====  ==============================  ==================

The static IR drop from the chip's supply to the block's cells must stay
within 2% of the supply per rail at 1.25 times the power of the virus
workload, which drew 260.5 mW on the final layout (run r16). The block's own
share is its drop from its pins, as sign-off measures it at the virus
workload's power, and is listed below with the first grid's for comparison.

=====  ==========================  ==================  =======================
Rail   Drop, first grid (r06)      Drop, final (r16)   Final, at 1.25 times
=====  ==========================  ==================  =======================
VDD    1.425% (323.2 mW virus)     0.924%, 11.09 mV    1.155%, 13.86 mV
VSS    1.452% (323.2 mW virus)     0.939%, 11.27 mV    1.173%, 14.08 mV
=====  ==========================  ==================  =======================

The top level must keep its own drop to the block's pins within what the
block leaves of the 2%.

5. Keep-out
-----------

The chip's temperature and process monitor takes a 200 um square centred 40%
of the die width from the west edge at mid-height. The block keeps that
square widened outward to the 0.48 um and 0.42 um track grids, from
(937.92, 942.90) to (1138.08, 1143.66) um. The block has no cells and no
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
Metal5      23%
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
clk_core  slow    1.878 mean, 2.102 latest    0.529
clk_core  fast    0.848 mean, 0.942 latest    0.223
clk_link  slow    1.273 mean, 1.429 latest    0.332
clk_link  fast    0.529 mean, 0.589 latest    0.134
========  ======  ==========================  ============

The mean arrivals are the sign-off command's (run r16, midway between its
early and late arrivals with the 5% OCV derate), and the latest arrivals
and skews are the project's clock tree check on the final layout and its
corner SPEF. The core figures are the worst of func, shift and bist
modes; in shift the link registers are on ``clk_core`` and within them.
The slew at every register clock pin is at most 131 ps at the typical
corner and 0.214 ns at the slow corner. Pins whose gate copy or group
buffer drives them without a leaf buffer arrive 100 to 170 ps earlier at
the slow corner than the others, within the skew above.

Every clock gate copy drives leaf buffers or pins of its own, so the clock
power depends on the gates' activity: the clock network drew 43.2 mW of
the 260.5 mW of the virus and 41.8 mW of the 229.4 mW of the sustained
workload (run r16, typical corner, ``doc/power.rst``). The block holds
2,664,974 um2 of cells in 134,486 placed cells, fill left out.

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
0      scan_in[0]   scan_out[0]  3069
1      scan_in[1]   scan_out[1]  3069
2      scan_in[2]   scan_out[2]  3069
3      scan_in[3]   scan_out[3]  3069
4      scan_in[4]   scan_out[4]  3068
5      scan_in[5]   scan_out[5]  3068
6      scan_in[6]   scan_out[6]  3068
7      scan_in[7]   scan_out[7]  3068
=====  ===========  ===========  ==========

The ECO of release 1.4 put mask bit t into chain t, ahead of the chain's
register nearest to the mask registers, so each chain is one flop longer
than in release 1.3. The lengths are those of the final netlist's shift
simulation (``make check-scan``, run r16). A full load takes 3069 shift
cycles, 61.4 us at 50 MHz. Every chain shifts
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
``build/twfd/views/readback.rst`` and copied here from run r16. The
slacks are those of zero budgets at the ports, so a negative hold slack at an
input is the hold time, after the clock edge at the block's clock port, that
the top level must give that input.

======  =====  ========  ======================  =====  ==========  ==========  =======================  ===============
Corner  Edge   Clock     Check                   Ports  Block (ns)  Model (ns)  Largest difference (ns)  At port
======  =====  ========  ======================  =====  ==========  ==========  =======================  ===============
slow    West   clk_core  clock to output, early  1      2.725       2.725       -0.000                   s_in_ready
slow    West   clk_core  clock to output, late   1      2.852       2.851       -0.001                   s_in_ready
slow    West   clk_core  hold                    33     -1.408      -1.408      +0.000                   s_in_data[31]
slow    West   clk_core  setup                   33     5.642       5.641       -0.001                   s_in_valid
slow    North  clk_link  clock to output, early  66     1.595       1.594       -0.001                   lnk_tx_data[23]
slow    North  clk_link  clock to output, late   66     5.112       5.111       -0.002                   lnk_tx_data[42]
slow    North  clk_link  hold                    66     -0.772      -0.772      +0.000                   lnk_tx_ready
slow    North  clk_link  setup                   66     6.721       6.721       -0.000                   lnk_rx_data[3]
slow    East   clk_core  clock to output, early  73     2.104       2.104       -0.001                   evt_data[46]
slow    East   clk_core  clock to output, late   73     3.183       3.182       -0.002                   trip[1]
slow    East   clk_core  hold                    1      -1.276      -1.276      -0.000                   evt_ready
slow    East   clk_core  setup                   1      4.813       4.813       +0.000                   evt_ready
slow    South  clk_core  clock to output, early  10     2.127       2.127       -0.001                   scan_out[7]
slow    South  clk_core  clock to output, late   10     2.318       2.316       -0.003                   scan_out[4]
slow    South  clk_core  hold                    57     -1.502      -1.502      -0.000                   ts_in[24]
slow    South  clk_core  setup                   57     6.063       6.063       -0.000                   ts_in[35]
fast    West   clk_core  clock to output, early  1      1.138       1.138       -0.000                   s_in_ready
fast    West   clk_core  clock to output, late   1      4.691       4.691       -0.001                   s_in_ready
fast    West   clk_core  hold                    33     -0.676      -0.676      +0.000                   s_in_data[20]
fast    West   clk_core  setup                   33     5.977       5.976       -0.001                   s_in_valid
fast    North  clk_link  clock to output, early  66     0.632       0.631       -0.001                   lnk_tx_data[23]
fast    North  clk_link  clock to output, late   66     6.690       6.690       +0.001                   lnk_tx_data[23]
fast    North  clk_link  hold                    66     -0.349      -0.349      +0.000                   lnk_rx_data[62]
fast    North  clk_link  setup                   66     7.453       7.453       +0.000                   lnk_tx_ready
fast    East   clk_core  clock to output, early  73     0.908       0.908       -0.001                   evt_data[46]
fast    East   clk_core  clock to output, late   73     4.810       4.810       -0.001                   trip[1]
fast    East   clk_core  hold                    1      -0.635      -0.635      +0.000                   evt_ready
fast    East   clk_core  setup                   1      5.718       5.718       +0.000                   evt_ready
fast    South  clk_core  clock to output, early  10     0.911       0.910       -0.001                   scan_out[7]
fast    South  clk_core  clock to output, late   10     4.491       4.492       -0.001                   bist_fail
fast    South  clk_core  hold                    57     -0.725      -0.725      +0.000                   ts_in[32]
fast    South  clk_core  setup                   57     6.137       6.137       +0.000                   ts_in[8]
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
largest difference on run r16, 0.079 ns of hold at the ports in shift at
the slow corner, is within its credit of 0.189 ns, as on run r15. It
stays pessimistic; the register whose budget gives it was not traced.

======  =====  =====  =====  ================  =================  ===============  ===================
Corner  Mode   Check  Paths  Project SDC (ns)  Hand-off SDC (ns)  Difference (ns)  Largest credit (ns)
======  =====  =====  =====  ================  =================  ===============  ===================
slow    func   setup  all    0.060             0.060              -0.000           0.189
slow    func   setup  ports  0.060             0.060              -0.000           0.189
slow    func   hold   all    0.130             0.130              +0.000           0.189
slow    func   hold   ports  0.194             0.178              -0.016           0.189
slow    shift  setup  all    11.734            11.734             -0.000           0.189
slow    shift  setup  ports  11.734            11.734             -0.000           0.189
slow    shift  hold   all    0.130             0.130              +0.000           0.189
slow    shift  hold   ports  0.256             0.178              -0.079           0.189
slow    bist   setup  all    0.060             0.060              +0.000           0.189
slow    bist   setup  ports  0.060             0.060              +0.000           0.189
slow    bist   hold   all    0.130             0.130              +0.000           0.189
slow    bist   hold   ports  0.194             0.178              -0.016           0.189
fast    func   setup  all    2.036             2.036              +0.000           0.085
fast    func   setup  ports  2.036             2.036              +0.000           0.085
fast    func   hold   all    0.041             0.035              -0.006           0.085
fast    func   hold   ports  0.041             0.035              -0.006           0.085
fast    shift  setup  all    14.389            14.389             -0.000           0.085
fast    shift  setup  ports  14.389            14.389             -0.000           0.085
fast    shift  hold   all    0.051             0.034              -0.017           0.085
fast    shift  hold   ports  0.055             0.034              -0.021           0.085
fast    bist   setup  all    2.036             2.036              +0.000           0.085
fast    bist   setup  ports  2.036             2.036              +0.000           0.085
fast    bist   hold   all    0.041             0.035              -0.006           0.085
fast    bist   hold   ports  0.041             0.035              -0.006           0.085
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
