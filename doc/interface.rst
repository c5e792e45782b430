Foredeck-TWFD interface
=======================

1. Ports
--------

The block has one core clock and one link clock. Every output is driven
straight from a register, and every input is registered at the block edge
except ``s_in_valid``, ``evt_ready`` and ``lnk_tx_ready``, which reach their
handshake registers and clock-gate enables through logic. Ports are listed
below by die edge.

=================  ====  =====  ========  ===========================================
Port               Dir   Width  Clock     Function
=================  ====  =====  ========  ===========================================
clk_core           in    1      --        Core clock, 160 MHz (50 MHz in scan shift)
rst_core_n         in    1      async     Core reset, active low
s_in_data          in    32     clk_core  Sample and configuration word
s_in_valid         in    1      clk_core  Word offered
s_in_ready         out   1      clk_core  Input buffer can take a word
clk_link           in    1      --        Link clock, 125 MHz, asynchronous
rst_link_n         in    1      async     Link reset, active low
lnk_rx_data        in    64     clk_link  Word from the remote terminal
lnk_rx_valid       in    1      clk_link  Remote word offered
lnk_rx_ready       out   1      clk_link  Receive FIFO can take a word
lnk_tx_data        out   64     clk_link  Word to the remote terminal
lnk_tx_valid       out   1      clk_link  Word offered to the remote terminal
lnk_tx_ready       in    1      clk_link  Remote terminal takes the word
trip               out   8      clk_core  Trip, one bit per terminal
evt_data           out   64     clk_core  Event stream word
evt_valid          out   1      clk_core  Event word offered
evt_ready          in    1      clk_core  Host takes the word
ts_in              in    48     clk_core  Time stamp from the timing unit
test_mode          in    1      static    Test clocking (link domain on clk_core)
scan_en            in    1      static    Scan shift enable
scan_in            in    8      clk_core  Scan chain inputs
scan_out           out   8      clk_core  Scan chain outputs
bist_mode          in    1      static    Memory BIST mode
bist_start         in    1      clk_core  Start the memory test (rising edge)
bist_done          out   1      clk_core  Memory test finished
bist_fail          out   1      clk_core  At least one macro failed
=================  ====  =====  ========  ===========================================

A transfer takes place on a rising clock edge at which valid and ready are
both high. A source must hold a word and its valid until the transfer.

2. Input words
--------------

Bits 31:30 of ``s_in_data`` give the type of the word. Fields not listed are
zero and are ignored.

======  ==================  ===============================================
Type    Bits                Contents
======  ==================  ===============================================
00      29:26, 13:0         Sample: channel, two's complement 14-bit sample
01      29:16, 15:0         Register write: address, data
10      29:26, 15:0         Command: code, argument
11      --                  Reserved: discarded and counted as malformed
======  ==================  ===============================================

The commands are listed below. An unknown code is discarded and counted as
malformed.

====  ===================  ===================================================
Code  Command              Argument
====  ===================  ===================================================
0     Commit coefficients  --
1     Clear trips          Bits 7:0, one bit per terminal
2     Arm look-back        --
3     Read out look-back   --
4     Report status        --
====  ===================  ===================================================

3. Configuration registers
--------------------------

Registers are 16 bits wide and write-only. A write to an unmapped address is
discarded and counted as malformed. The register map is given below, with j
the level (1 to LEVELS), c the channel and k the coefficient index.

=================================  ==========  =========  ========================================
Address                            Name        Reset      Function
=================================  ==========  =========  ========================================
0x000 + 16(j-1) + k, k = 0..4      h[j][k]     0          Lowpass coefficient, shadow set
0x008 + 16(j-1) + k, k = 0..4      g[j][k]     0          Highpass coefficient, shadow set
0x100 + 16(j-1) + c                thr[j][c]   0xFFFF     Detector threshold, unsigned
0x200                              DIR_LEVEL   1          Level of the directional unit
0x201                              DIR_WINDOW  16         Direction window, frames (1 to 65535)
0x202                              DIR_HOLD    256        Direction hold-off, frames
0x203                              VOTE_WIN    2000       Voting window, time stamp units
0x204                              VOTE_LINK   0          Link allowance, time stamp units
0x205                              LB_POST     96         Look-back post-trigger count, frames (1 to 127)
0x206                              LB_REARM    1024       Look-back re-arm time, frames
0x207                              EVT_ENABLE  all ones   Bit j-1 lets level j's events onto the stream
0x208                              TRIP_MASK   0          Bit t holds ``trip[t]`` low (bits 7:0; 15:8 ignored)
=================================  ==========  =========  ========================================

Coefficients are two's complement with 14 fraction bits. Coefficient k
weights the pair of taps 4-k and 4+k, so k = 0 is the centre tap and k = 4
the outer pair. Thresholds, windows and control registers take effect in the
cycle after the write. Coefficients take effect only through a commit
(section 6 of the specification). A DIR_LEVEL outside 1 to LEVELS selects no
level, so no decisions are made.

TRIP_MASK blocks terminals for maintenance. While bit t is set, ``trip[t]``
stays low, from the cycle after the write, and a trip that was set is
cleared then. The terminal's decisions are still held, compared, sent on the
event stream and the link, and counted. A write to 0x208 is a register write
like any other. It is not counted as malformed, while a write to any higher
address is. Core reset clears the mask. Section 5.4 of the specification
gives the rule cycle by cycle.

4. Event stream words
---------------------

Bits 63:60 of every event stream word give its type. Fields not listed are
zero.

====  ==================  ===================================================
Type  Word                Fields
====  ==================  ===================================================
0x1   Event header        59:57 level, 56:53 channel, 52 polarity (1 negative), 51:36 magnitude
0x2   Event time stamp    59:57 level, 56:53 channel, 47:0 time stamp
0x3   Decision            59:57 terminal, 56 forward (1) or reverse (0), 47:0 time stamp
0x4   Look-back           59:56 channel, 55:49 index of the first detail, 47:32 detail at index, 31:16 at index+1, 15:0 at index+2
0x5   Status              59:56 counter, 15:0 value
0x6   BIST result         16 done, 15:0 failing macros
====  ==================  ===================================================

An event always takes two consecutive words, the header and then its time
stamp. Look-back indexes count from the oldest detail of the record (0) to
the newest (127), and the last word of each channel carries indexes 126 and
127 with a zero third detail. The link carries decision words in both
directions with the same format as type 0x3. A received link word of another
type, or with any of bits 55:48 set, is discarded and counted as malformed.

The status counters are 16 bits wide and saturate at 0xFFFF. Core reset
clears them.

=======  ==========================================================
Counter  Counts
=======  ==========================================================
0        Samples filled for missing channels
1        Repeated sample words dropped
2        Sample words discarded (lateness, drain after reset, wait for channel 0)
3        Commits refused
4        Malformed words (input and link)
5        Decisions dropped from a full decision queue
6        Held voting decisions replaced
7        Link receive words discarded by a link reset
8        Decisions not sent because the transmit FIFO was full or the link was in reset
8+j      Events of level j dropped from a full level queue
=======  ==========================================================

The BIST mask bits follow the macro order: level 2 A and B (bits 0, 1), level
3 A and B (2, 3), level 4 A0, B0, A1, B1 (4 to 7), level 5 A and B (8, 9),
level 6 A0, B0, A1, B1 (10 to 13) and look-back A and B (14, 15). Bits of
macros that a build with fewer levels lacks read 0.

5. Requests that meet
---------------------

Where two requests can meet on one resource, the outcome is fixed as listed
below.

===========================================  ===============================================================
Case                                         Outcome
===========================================  ===============================================================
Sample and configuration word in one slot    Both are taken. A configuration word is taken in any cycle in which it heads the input buffer, and at most one sample per slot, so words keep their order.
Commit while a commit is in flight           Refused and counted (counter 3). In flight means accepted and not yet applied by the last level.
Register write and commit in one slot        Words are taken in order, so a write ahead of the commit is committed and one behind it is not.
Local and remote decisions in one cycle      Both are held, on separate entry registers, with no wait.
Two decisions for one full side              The newer replaces the held one that entered first, and counter 6 counts it.
Trip match and clear trips in one cycle      The match wins and the trip stays set.
Trip mask write and a match of its terminal  With W the cycle in which the write is taken, a bit being set blocks the trip register's input in W already. The match raises no ``trip`` and no ``trip_rise``.
Trip mask and clear trips acting together    A clear-trips command acts in the cycle after its word, so a clear followed directly by a mask write acts in the same cycle W as the mask. The mask wins for a blocked terminal, whose trip is low from W + 1. An open terminal follows the clear, where a match still wins.
Mask bit cleared while a pair still matches  ``trip`` rises in W + 2 and stays set as on any open terminal. The five-cycle bound holds for entries whose trip register edge falls after W + 1.
Blocked terminal matches                     No trip and no ``trip_rise``, so the look-back record is neither stopped nor read out by it. Events, decisions, link words and counters are as on an open terminal.
Core reset during a mask write               The write is lost with the reset, and the mask is 0 after the reset. A write taken in the first cycle after the reset ends is applied.
Full level queue                             The event is dropped and counted. The detector, directional unit and voting never wait.
Full decision queue                          The decision is dropped from the stream and counted. Voting and the link still get it.
``evt_ready`` low                            Words wait in the 16-word output FIFO. Detection and voting go on.
Full transmit FIFO                           The decision is not sent and counter 8 counts it.
Status counter changes while its word waits  The word carries the value when it enters the output FIFO.
Report-status while status words wait        One word per counter, with its value when it enters the output FIFO.
Read-out request during a read-out           Ignored.
Arm during a read-out                        Applied when the read-out ends.
Core reset in mid-transfer                   The transfer is lost. Every port of the core domain is idle until the reset ends. The delay lines keep their contents, so details of the first frames after the reset can be computed from a channel's samples taken before it. Those frames are unsettled and give no event, but their details can reach ``evt_data`` in a look-back record.
Link reset in mid-transfer                   Link ports go idle, both FIFOs drain, and the core domain goes on.
===========================================  ===============================================================
