Foredeck-TWFD integration notes
===============================

1. Block
--------

``twfd`` is a flat hard block of IHP SG13G2 with its own power grid up to
TopMetal2. Its signals use Metal1 to Metal5 and its grid uses Metal5,
TopMetal1 and TopMetal2. The outline is about 2.62 x 2.11 mm, set from the
first synthesis at 62% starting utilization and 1.25:1. The exact outline
is in the LEF view.

2. Hand-off views
-----------------

The views are built by ``make views`` from the routed database and are
listed below.

============  =============================================  ===============================
View          File                                           Use
============  =============================================  ===============================
GDS           build/twfd/views/twfd.gds                      Layout, with the kit's cells and SRAM
LEF           build/twfd/views/twfd.lef                      Abstract for the top-level floorplan
Liberty       build/twfd/views/twfd_CORNER.lib               Timing model, one file per corner
Netlist       build/twfd/views/twfd.v                        Final netlist with scan
SPEF          build/twfd/views/twfd_CORNER.spef              Parasitics, one file per corner
SDC           build/twfd/views/twfd.sdc                      Constraints of the block's ports
============  =============================================  ===============================

Each Liberty view was written in a session with one corner loaded, from an
SDC without driving cells, so that the fast view carries the fast
clock-to-output.

3. Clocks and resets
--------------------

``clk_core`` must run at 160 MHz in operation and 50 MHz in scan shift.
``clk_link`` runs at 125 MHz and is asynchronous to ``clk_core``. Both clocks
must run during and after a core reset, because the core leaves reset only
after the link half of the link FIFOs has seen the release through its reset
bridge. Each reset must be held low for at least 100 ns with both clocks
running. A link reset alone drains the link FIFOs and leaves the core
running.

4. Ports
--------

Every output is driven straight from a register, and every input is
registered at the block edge except ``lnk_tx_ready``, which enables the
transmit register directly. The budgets below are those the block was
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
output.

5. Power
--------

Each rail (``VDD`` and ``VSS``) has five TopMetal2 pins, three on the north
edge and two on the south edge. The chip's grid must reach all ten. The
static IR drop inside the block counts against the chip's 2% budget per rail,
so the top level must keep its own share within what is left.

6. Keep-out
-----------

The chip's temperature and process monitor takes a 200 um square centred 40%
of the die width from the west edge at mid-height. The block has no cells and
no Metal1 to Metal4 there. The monitor's own wiring can reach it on Metal5
and above, between the block's straps.

7. Test
-------

Scan runs in eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with
``test_mode`` and ``scan_en`` high at 50 MHz. In ``test_mode`` the link domain
runs on ``clk_core``, and the resets pass straight from the pins. Memory BIST
runs with ``bist_mode`` high: a rising ``bist_start`` tests all 16 macros, and
``bist_done`` and ``bist_fail`` report the result. After a memory test a core
reset is needed before operation, since the test overwrites the delay lines.
