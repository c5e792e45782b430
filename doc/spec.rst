Foredeck-TWFD specification
===========================

1. Design
---------

The traveling-wave fault detector (TWFD) is a flat block of an MVDC
protection relay, built in IHP SG13G2 with the top module ``twfd`` and a core
clock of 160 MHz. Sixteen channels arrive interleaved on one 32-bit stream,
the pole voltage and current at eight feeder terminals, as 14-bit samples at
5 MS/s each. Channel 2t is the voltage and channel 2t+1 the current of
terminal t. Each channel passes through a stationary wavelet transform of
``LEVELS`` levels (6 in this build, 3 to 7 allowed). A modulus-maxima
detector at each level emits time-stamped events, a directional unit decides
the direction of the first wave at each terminal, and a voting network
compares local and remote decisions and raises per-terminal trips.
Configuration arrives as in-band words on the sample stream.

The filter bank works in slots of two core cycles. One sample is taken in
each slot, and every level produces one approximation and one detail in each
slot. A frame is one sample of each channel, in the order 0 to 15, and takes
16 slots (200 ns).

The ports, words and registers are specified in the interface document.

2. Clocks, resets and modes
---------------------------

2.1 Clocks
~~~~~~~~~~

The clocks are listed below.

=========  =========  ===================================================
Clock      Period     Domain
=========  =========  ===================================================
clk_core   6.25 ns    All logic except the link side of the link FIFOs
clk_link   8.0 ns     Link side of the two link FIFOs and the link ports
=========  =========  ===================================================

The two clocks are asynchronous. In ``test_mode`` a clock multiplexer puts
the link domain on ``clk_core``, so that scan shift and capture see one
clock. Scan shift runs ``clk_core`` at 20 ns.

2.2 Modes
~~~~~~~~~

The three modes are set by static pins.

=====  =========  =======  =========  ===========================================
Mode   test_mode  scan_en  bist_mode  Operation
=====  =========  =======  =========  ===========================================
func   0          0        0          Detection
shift  1          1        0          Scan shift through eight chains
bist   0          0        1          Memory test
=====  =========  =======  =========  ===========================================

Scan capture (``test_mode`` 1, ``scan_en`` 0) puts both domains on
``clk_core``. In ``bist`` mode ``s_in_ready`` and ``lnk_rx_ready`` stay low,
the filter bank is idle, and the memories are driven by the test
controller. Their contents are lost, so functional use after a memory test
starts with a core reset.

2.3 Resets
~~~~~~~~~~

Both resets are active low, assert asynchronously and are released through a
two-flop synchroniser in their own domain.

A core reset clears the whole core domain and, through a reset bridge into
``clk_link``, both halves of both link FIFOs. While it is asserted, and until
the link half has seen its release, ``s_in_ready``, ``evt_valid``,
``lnk_rx_ready`` and ``lnk_tx_valid`` are low and ``trip`` is zero.

A link reset alone is a drain. The link half holds ``lnk_rx_ready`` and
``lnk_tx_valid`` low and reads and discards every word of the transmit FIFO.
The core half sees the reset through a synchroniser, discards the words of the
receive FIFO by moving its read pointer to the synchronised write pointer,
counts them (counter 7), and sends no decision to the link while the reset
lasts (counter 8). No FIFO pointer is ever cleared asynchronously while the
other side runs. Detection, voting and the event stream go on, and voting
sees no remote decisions. Remote decisions already held are kept.

Each reset must be held low for at least 100 ns with both clocks running.
That covers the synchronisers (two cycles of each clock), the reset bridge and
the drain.

3. Filter bank
--------------

3.1 Arithmetic
~~~~~~~~~~~~~~

Level j filters its input x (the 14-bit sample, sign-extended to 16 bits, at
level 1, and the approximation of level j-1 above it) with taps spaced
L = 2^(j-1) samples apart. For sample n of one channel, the taps are
x[n - mL] for m = 0 to 8, and the pre-added pairs are as follows.

::

    p0 = x[n - 4L]
    pk = x[n - (4-k)L] + x[n - (4+k)L],   k = 1 to 4

The lowpass sum is A = h0 p0 + h1 p1 + h2 p2 + h3 p3 + h4 p4 and the highpass
sum D uses g0 to g4 alike, both exact. The approximation and the detail are
given below.

::

    a[n] = sat16((A + 8192) >>> 14)
    d[n] = sat16((D + 8192) >>> 14)

where sat16 limits to -32768 to 32767. Taps older than the first sample of a
channel read as the delay line's contents, which are not cleared (section
3.4).

3.2 Delay lines and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level keeps eight taps per channel. A memory word at address
(channel, n mod L) holds taps 1 to 8. In each slot the word is read, the new
input becomes tap 0, and the word shifted by one tap is written back to the
same address. Level 1 keeps the taps of each channel in flip-flops of its
own, which shift only in the slot of that channel's sample, and the taps of
the sample's channel are read into a register in the cycle before they are
used. Levels 2 to 6 keep theirs in single-port SRAM, two 64-bit macros side
by side for each 128-bit word.

A core reset clears none of the delay lines. After it, the level-1 taps of
a channel that are older than its first new sample are the last samples of
that channel that level 1 took before the reset. They reach the ports only
in a look-back record, since every frame that uses them is unsettled.

============  ===========  ==============================  ======================
User          Words used   Macros                          Address
============  ===========  ==============================  ======================
Level 2       32 x 128     A, B (64x64)                    {c, n[0]}
Level 3       64 x 128     A, B (64x64)                    {c, n[1:0]}
Level 4       128 x 128    A0, B0, A1, B1 (64x64)          bank c[3], {c[2:0], n[2:0]}
Level 5       256 x 128    A, B (256x64)                   {c, n[3:0]}
Level 6       512 x 128    A0, B0, A1, B1 (256x64)         bank c[3], {c[2:0], n[4:0]}
Look-back     2048 x 16    A, B (256x64)                   macro c[3], {c[2:0], i[6:2]}, lane i[1:0]
============  ===========  ==============================  ======================

Macro A holds taps 1, 2, 6 and 7 and macro B taps 3, 4, 5 and 8, so that each
pre-adder takes both its operands from one macro. The write-back moves three
taps between the macros (2 to 3, 5 to 6 and 7 to 8), and these use the lanes
nearest the boundary between the two macros.

Every macro is read in the first cycle of a slot and written in the second.
The read data is captured two cycles after the read, by registers at the
macro's pins. This is safe because the cycle after a read is always a write
with the read enable low, during which the macro holds its output. The
constraints carry this as a two-cycle path from each macro's output to its
capture registers, and an assertion in the memory wrapper checks the access
pattern in every simulation.

3.3 Pipeline
~~~~~~~~~~~~

Each level's five multipliers are shared by the lowpass and the highpass sums
in the two cycles of a slot. A product is formed as partial products in
carry-save form, the five products are summed in a carry-save tree in the next
stage, and the carry-propagate add, rounding and saturation take a third
stage. A level passes its approximation and detail on 8 cycles after it takes
its input, so every level reads its memories in the first cycle of the same
global slot.

3.4 Coefficient commit and settling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coefficient writes go to a shadow set. A commit copies every level's shadow
set into a pending set at once. Level 1 makes its pending set active at the
next channel-0 sample and marks that sample. Each later level makes its own
pending set active when the marked sample reaches it. A frame is therefore
filtered with one set at every level. A commit that arrives while the previous
one is in flight (accepted and not yet applied by the last level) is refused
and counted. With samples flowing, a commit is applied at the last level
within 32 + 8 LEVELS cycles, so commits 128 cycles apart are never refused.
A commit waits as long as no sample arrives.

After a core reset, and again when level 1 applies a commit, the next
8 (2^LEVELS - 1) + 4 frames (508 for six levels) that enter level 1 are
unsettled. The count starts with the first frame after the reset, or with
the marked frame of the commit. That is the time for new data to fill every
tap of the last level, plus the detector's two samples and the pipeline.
Every sample of an unsettled frame carries an unsettled flag through all
levels with its approximation and detail, and a detector emits no event that
a flagged sample completes. The directional unit and the look-back trigger
therefore see none either. The memories are not cleared, and their old
contents are never seen.

4. Input
--------

Input words enter a two-word buffer, whose ``s_in_ready`` is high whenever it
has room. A configuration word is taken from the buffer in any cycle in which
it is the oldest word. A sample word is taken at most once per slot. In
steady flow a sample's level-1 slot starts one or two cycles after the
sample enters the buffer.

The parser expects the channels in the order 0 to 15. A sample word whose
channel is the expected one is taken. A sample word that repeats the channel
last taken is dropped and counted. Any other channel counts as a skip ahead,
modulo 16: every channel from the expected one up to the word's channel is
filled with its own previous sample (0 after reset), one per slot and each
counted, while the word waits. So a lost channel 15 costs one filled sample.

Fills use slots that the stream also needs, so a source that runs at the full
rate is left behind by one slot for each fill. The parser counts this
lateness, and clears the count in any slot in which no sample word is
waiting. When the lateness reaches 16 slots, the parser discards whole frames,
channel 0 to 15, at one word per cycle, and takes 8 slots off the lateness
for each frame, until it is below 8. A discard starts at the next frame
boundary, and each discarded frame ends with its channel-15 word, or before a
lower channel when that word is missing. After a core reset the parser first
discards sample words at one per cycle until a cycle in which
``s_in_valid`` is low, and then waits for a channel-0 word, discarding others.
Discarded words are counted (counter 2).

5. Detection
------------

5.1 Time stamp
~~~~~~~~~~~~~~

``ts_in`` is registered at the south edge and delayed through a pipeline to
the detectors, the directional unit and the voting network, so that the stamp
of an event is the value of ``ts_in`` at the edge at which the level-1 slot
of the sample that completed the maximum began.

5.2 Modulus maxima
~~~~~~~~~~~~~~~~~~

For each channel, the detector of level j keeps the magnitudes of the two
previous details. When d[n] arrives, d[n-1] is a maximum if the following
holds.

::

    |d[n-1]| >= |d[n-2]|,   |d[n-1]| > |d[n]|,   |d[n-1]| > thr[j][c]

Magnitudes are 16-bit unsigned, so the magnitude of -32768 is 32768. The event carries the
level, the channel, the polarity (1 when d[n-1] is negative), the magnitude
and the time stamp of sample n. Events of a level whose EVT_ENABLE bit is
clear still reach the directional unit and the look-back trigger.

5.3 Direction
~~~~~~~~~~~~~

The directional unit takes the events of level DIR_LEVEL. For each
terminal, the first event of its voltage or current channel opens a window of
DIR_WINDOW frames of that level, counted from the end of the frame in which
the window opened. In the window the unit keeps the largest event of the
voltage channel and the largest of the current channel (a later event replaces
one only when its magnitude is greater). When the window closes, the decision
is forward if the two polarities differ and reverse if they agree. It carries
the time stamp of the event that opened the window. The terminal then ignores
events for DIR_HOLD frames. When either channel had no event, no decision is
made and the terminal is ready for the next event at once. An open window and
a running hold keep the DIR_WINDOW and DIR_HOLD values with which they
started. A window open when DIR_LEVEL changes goes on with the new level's
events.

A decision goes to the voting network, to the link and, through a four-entry
decision queue, to the event stream.

5.4 Voting
~~~~~~~~~~

For each terminal the voting network holds up to two local and two remote
forward decisions. Reverse decisions are never held. A new decision takes a
free register of its side, or else replaces the held one that entered first,
which is counted. A held decision is released once the voting network's time
stamp exceeds its own by more than VOTE_WIN + VOTE_LINK. A decision that is
already past its release when it enters is not held, replaces nothing and is
not counted. Time stamps are compared modulo 2^48, and a stamp less than 2^47
ahead of another is the later one.

VOTE_WIN and VOTE_LINK are in the units of ``ts_in``, which the host chooses.
A local decision enters voting DIR_WINDOW frames after its stamp, so
VOTE_WIN + VOTE_LINK must exceed the direction window (DIR_WINDOW frames of
200 ns) and the link delay, both in stamp units. The reset values suit one
stamp unit per core cycle.

Each held local decision of a terminal is compared with each held remote one
of the same terminal, 32 comparators in all. A comparator matches when the two
time stamps differ by at most VOTE_WIN. A match sets the terminal's trip bit,
which stays set until a clear-trips command clears it, or the trip mask
blocks its terminal. A decision that enters
the voting network at a clock edge sets ``trip`` by the fourth edge after it
(entry register, subtraction, comparison, trip register), within the five
cycles allowed. Local and remote decisions enter on separate registers, so
neither waits. Remote decisions come from the link receive FIFO, whose
words are decisions of the remote end for the same terminal numbers.

Trip mask. The configuration register TRIP_MASK (address 0x208, reset 0)
blocks terminals: while its bit t is set, ``trip[t]`` stays low. Bits 15:8
of the write are ignored. The mask acts on the trip register alone:
decisions of a blocked terminal are still held, compared, replaced,
released, sent on the event stream and the link, and counted as before, and
its comparators still match. With W the cycle in which the configuration
block takes the write (the first cycle in which the word is the oldest in the
input buffer, so the cycle after its transfer when the buffer holds no older
word), the trip register's next value is

    trip[t] := not block[t] and (match[t] or (trip[t] and not clear[t]))

where block[t] is the mask register's bit, or in cycle W the bit being
written when it is set. So

- a bit that is set in W blocks every match from cycle W on, and
  ``trip[t]`` is low from cycle W + 1, a trip that was already set included,
  with no pulse when a match and the write meet in W;
- a bit that is cleared in W still blocks in W, and lets ``trip[t]`` rise in
  W + 2 if a local and a remote decision of the terminal are still held and
  match in W + 1, or otherwise with the next match, as on any open terminal.
  The five-cycle bound of a decision's entry holds where block[t] is clear
  in the cycle before the bound's edge;
- ``trip_rise`` and the look-back buffer see the masked trip, so a match of a
  blocked terminal neither stops nor reads out the look-back record. A
  record stopped by its level-1 trigger re-arms after LB_REARM frames, as
  when no trip rises;
- a core reset clears the mask, and a write that a reset interrupts is not
  applied.

Held decisions are kept across a change of the mask, so a pair that was
matched while blocked raises ``trip`` once its terminal is unblocked, for as
long as the pair is held (up to VOTE_WIN + VOTE_LINK after its stamps). To
avoid such a trip after maintenance, the host should clear the mask bit only
once that time has passed since the last test decision of the terminal.

5.5 Event stream
~~~~~~~~~~~~~~~~

Each level has a queue of four events. The level queues, the decision queue,
the look-back read-out, the status words and the BIST result are merged in
round-robin order into a 16-word output FIFO that drives ``evt_data``. An
event's two words are always sent together. A status word is sent for each
counter whose value has changed since its last word, and for every counter
after a report-status command. Back-pressure on ``evt_ready`` never stalls
detection or voting.

5.6 Look-back
~~~~~~~~~~~~~

The look-back buffer records the last 128 level-1 details of every channel.
Once armed (after reset, or by an arm command), the first level-1 event starts
a post-trigger count of LB_POST frames, after which recording stops. If no
trip has risen within LB_REARM frames of the trigger, the buffer re-arms and
recording resumes. Both counts run from the end of the trigger's frame, with
the values of LB_POST and LB_REARM at the trigger. With LB_REARM at or below
LB_POST the buffer re-arms before the count ends, so recording does not stop.
An arm during the post-trigger count ends it, and the next level-1 event
starts a new one.

A rising trip bit or a read-out command stops recording and sends the record
on the event stream, channel 0 to 15, oldest detail first, 43 words per
channel. A read-out ends when its last word enters the output FIFO. After a
read-out the buffer stays stopped until it is armed again. Recording resumes
with the first frame whose channel-0 detail follows the arm. A stop can fall
inside a frame, so each channel's record is its own newest 128 details, and
the channels written in the stopped frame end one frame later than the rest.

6. Memory test
--------------

In ``bist`` mode a rising ``bist_start`` starts a March C- test of all 16
macros at once, keeping the read-then-write slot pattern. Each macro has a
collar that drives its test pins and compares its output at the capture
registers. When the test ends, ``bist_done`` rises, ``bist_fail`` shows whether
any macro failed, and a BIST result word with the failing macros goes onto the
event stream. ``bist_done`` stays high until the next rising ``bist_start`` or
a core reset. A rising ``bist_start`` during a test is ignored.

7. Scan
-------

Full scan runs in eight chains balanced to one flip-flop, shifted on
``clk_core`` in ``shift`` mode. Scan flip-flops are swapped in after the
floorplan and stitched by location after global placement. No chain ends on a
synchroniser's first stage. Clock gates take ``scan_en`` as their test enable.

8. Floorplan
------------

8.1 Outline
~~~~~~~~~~~

The core is a 1.25:1 rectangle that holds the synthesized cells and the
macros at 62% starting utilization. Its height is a whole number of 3.78 um
cell rows and its width a whole number of 0.48 um sites. The macros are
drawn by the kit at the sizes below.

=================================  ================  =====  ==========
Macro                              Size (um)         Count  Area (mm2)
=================================  ================  =====  ==========
RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36    8      0.404
RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78   8      0.745
=================================  ================  =====  ==========

At RTL freeze, 2.121 mm2 of cells and 1.149 mm2 of macros set an outline
of 2569.92 x 2052.54 um of core, which stands as the upper bound of the die
area. The changes after freeze, the clock gates of release 1.0 and the
power changes of release 1.2, took the netlist to 2.036 mm2 of cells, so
the core is derived again from the netlist at the same utilization and
ratio: 3.185 mm2 at 62% needs 5.138 mm2, which is 2535.84 x 2026.08 um. A
supply ring margin of 30.72 um in x and 30.24 um in y gives a die of
2597.28 x 2086.56 um (5.419 mm2).

8.2 Macro rows and bands
~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two columns, A at the west core edge (x 0 to 784.5 um)
and B from x 844.8 to 1629.3 um, with the A and B halves of each word side by
side. The macros block Metal1 to Metal4, and Metal5 runs east to west, so no
signal crosses a macro row from north to south. A 60 um channel between the
columns is kept free of cells beside every macro row, for the clock trunk and
for every north-south signal of the west field. The trunk's channel nodes
stand in it where it crosses the bands. Each macro row faces the band of
logic that it serves with its pin edge. Macro rows are exactly the macro's
height, and band edges are snapped to the 3.78 um cell-row grid. Where two
rows stack (rows 2 and 3, rows 6 and 7), the upper one stands at least 2 um
above the lower one, in whole 0.42 um track steps, because the kit's well
rule (NW.b1) needs 1.8 um of PWell between the NWells of two macros. Each
macro also draws the NWell of its bit array up to its edge away from the
pins, so a cell row that starts within 2.2 um of that edge is cut back
beside the macro. This takes one row piece, above row 5. The rows from north
to south are given below (y in the core of 2535.84 x 2026.08 um).

================  ===========  =======================================  ===========
y (um)            Row or band  Contents                                 Orientation
================  ===========  =======================================  ===========
1961.4 to 2025.8  Row 1        Level 4 A0, B0                           R0
1737.5 to 1961.4  Band N2      Level 4 logic
1673.2 to 1737.5  Row 2        Level 4 A1, B1                           MX
1606.5 to 1670.9  Row 3        Level 3 A, B                             R0
1240.3 to 1606.5  Band N1      Levels 2 and 3 logic
1175.9 to 1240.3  Row 4        Level 2 A, B                             MX
848.3 to 1175.9   Band C       Input, configuration, level 1, keep-out
729.5 to 848.3    Row 5        Level 5 A, B                             R0
542.2 to 729.5    Band S1      Level 5 logic, look-back control
423.4 to 542.2    Row 6        Look-back A, B                           MX
302.4 to 421.2    Row 7        Level 6 A0, B0                           R0
118.9 to 302.4    Band S2      Level 6 logic
0.1 to 118.9      Row 8        Level 6 A1, B1                           MX
================  ===========  =======================================  ===========

Each filter level's logic must stand in the band that its macros face,
because no wire below Metal5 crosses a macro row. The placer's wire model
does not see that, so during global placement each level's registers, its
pending coefficients and the logic cones that end on them alone are held to
a stripe along its macros' pin edge, west of the macro columns' east edge
and as tall as that logic needs at 65% density. Levels 2 and 3 take the
south and north edges of band N1, and the middle stays free. The stripes
are removed before timing repair and legalisation.

The east area, from x 1629 um to the core's east edge, holds the detectors at
the east ends of their bands, the time stamp pipeline from the south-east pins
northwards, the directional unit, voting network and link FIFOs under the link
pins in the north-east, and the event merge and output FIFO at the east edge.
North and south pins stand in the east area, since the macro rows reach the
north and south core edges. West pins stand on band C.

8.3 Keep-out
~~~~~~~~~~~~

The temperature and process monitor of the chip takes a 200 um square centred
40% of the die width from the west edge, at mid-height. It lies in band C with
60 um of band above and below it for the level-1 datapath. It carries a
placement blockage and routing blockages on Metal1 to Metal4.

9. Clock tree
-------------

``clk_core`` enters on the west edge in band C. A trunk of placed buffers
carries it to 38 taps, four in each band and 18 in the east area, and every
tap stands six buffers from the pin. A tree built without the trunk would
detour about 4 mm around the macro rows, which is about 3.4 to 3.6 ns of
insertion delay against the 3.0 ns allowed. The trunk stages are listed
below.

=====  ======================================================  ===========
Stage  Buffers                                                 Cell
=====  ======================================================  ===========
1      Root beside the pin                                     buf_16
2      Two hubs side by side in band C, for the channel and    buf_16
       for the east area
3      Channel nodes north, centre and south, and the upper    buf_16
       and lower east nodes
4      One channel node per band, and the north and south      buf_16
       halves of the east area
5      Two band halves per band, over the macro columns, and   buf_8
       six east rows
6      Taps: two per band half and three per east row          buf_8
=====  ======================================================  ===========

The hubs stand about midway between the westmost and eastmost taps, so the
west bands, reached through the centre channel, and the east area have
trunk wires of similar length. A single hub would carry about 0.32 pF of
wire, over the kit's 0.3 pF limit. The taps still differ by their wires and
loads, which only extraction prices right, so the taps are balanced on the
routed layout: a tap whose mean register arrival at the slow corner is over
25 ps from the median of the taps, or a stage 5 node whose taps are all off
the same way, is given the next buffer size. No chain of pad buffers is
needed.

Register and macro clock pins are grouped for leaf buffers of at most
eight pins, the kit's fanout limit, within 80 um of the first pin of a
group and within one tap's region. The sign-off bar on clock edges, 150 ps
at every register clock pin at the typical corner, is met by the leaf
buffer, an ``sg13g2_buf_2`` up to an estimated 35 fF of pins and wire, an
``sg13g2_buf_4`` up to 90 fF and an ``sg13g2_buf_8`` above. A clock gate
(``sg13g2_slgcp_1``, the kit's only gate with a test enable) meets the bar
only up to about 35 fF. The leaf buffers of one gate's pins are driven by
copies of the gate, each serving up to four leaf buffers within 60 um,
which keeps the delay of a copy that drives leaf buffers near that of a
lightly loaded gate. A closed gate therefore stops every cell behind it.
The leaf buffers of ungated pins are driven alike by ``sg13g2_buf_1``
group buffers, which have the gate's strength, so gated and ungated pins
behind leaf buffers stand equally deep.

Where a copy's or group buffer's leaf buffers hold eight pins or fewer in
all, within an estimated 32 fF of pins and wire, the leaf buffers are left
out and the copy or group buffer drives the pins itself. A trial layout at
30 fF had its worst edge at 124 ps at the typical corner, so 32 fF keeps
about 15 ps of the bar in hand. The bar is judged at the typical corner
only, and the constraints set no clock slew limit of their own. At the
slow corner the edges of directly driven pins reach about 0.22 ns, within
the Liberty limit of 2.5 ns, and the registers' timing uses them as they
are. Those pins stand one cell nearer the pin, and their copy or group
buffer takes up to about 0.32 ns at the slow corner at 32 fF, so they are
clocked about 100 to 170 ps earlier than pins behind a leaf buffer, the
lightest groups most. The core skew below includes them (0.529 ns on the
final layout of run r15). The taps are balanced on the mean arrival of all
their pins, directly driven ones included.

Between each tap and its group drivers stand as many levels of buffers as
the fullest tap needs at the fanout limit, one for up to 64 group drivers
and two for up to 512, and every tap gets that many for balance. Each
level splits its drivers into compact groups of near equal size by
cutting the longer side of their bounding box in turn. A lower-level
buffer is an ``sg13g2_buf_4`` up to an estimated 60 fF of pins and wire
and an ``sg13g2_buf_8`` above, and an upper-level buffer an
``sg13g2_buf_8`` up to 150 fF and an ``sg13g2_buf_16`` above. Every core
clock pin is thus ten cells from the pin with two levels, or nine where its
group driver drives it.

The test clock mux takes ``clk_core`` from the upper east node at stage 3,
and a buffer beside it is the link domain's tap, with its own levels
and group drivers below. A link register is thus one cell nearer the pin,
the mux among its cells, than a core register, because the mux is
slower than a buffer and the link registers are spread along the north
edge. The link tap is balanced against the core taps in shift mode. Core
skew must stay within 0.6 ns and insertion delay within 3.0 ns in every
mode, measured over every register and macro clock pin at the slow corner.
In shift mode the link registers are on ``clk_core`` and count in both.

Registers that load on an enable sit behind a clock gate, one gate for each
word or for each group of at least eight registers with one enable: the
filter bank's stages and coefficients, the detectors' histories, and the
voting, directional, look-back, merge, status, link and BIST registers.
The words of the link receive FIFO and the link transmit register are gated
on ``clk_link``, and the tree script keeps every gate on the clock that it
finds on the gate's clock pin. Most gates load a word or a history only
on an event, a write or a frame, so they are closed in most cycles in both
workloads, and the pins behind them stop. The filter bank's arithmetic
registers load in every cycle and have no gate.

10. Power grid
--------------

Each rail enters at five TopMetal2 pins, three on the north edge and two on
the south. TopMetal2 straps along the north and south edges join the pins,
vertical TopMetal1 straps carry the current north and south, horizontal
TopMetal2 straps spread it, and Metal1 rails reach TopMetal1 through via
stacks. The TopMetal1 straps are 6 um wide and stand in VDD and VSS pairs,
2 um apart, with two pairs over the keep-out and one pair just outside each
side of it, so the rails cut by the keep-out are fed at their ends. The gap
to the keep-out is chosen between 1 and 12 um to keep every pair farthest
from the macros' east and west edges, where the macro grid's TopVia1 cuts
would meet the core grid's. On the final floorplan this gives a pitch of
77.46 um, 9.1 um outside the keep-out and 23.1 um from the nearest macro
edge. Metal5 straps cross each macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and are drawn over the macros only, so the
datapath keeps every Metal5 track in the core, past the keep-out too.
TopMetal2 lines wider than 5 um that run side by side for over 50 um are
kept 5 um apart.

Static IR drop must stay within 2% of the supply per rail at 1.25 times the
power-virus workload's power. A static drop scales with current, so the limit
at the virus power, which sign-off measures, is 2% / 1.25 = 1.6%, or 19.2 mV
at the 1.20 V typical corner. The virus workload must draw at least 1.4 times
the cell power of the sustained workload.

10.1 Workloads
~~~~~~~~~~~~~~

Power is measured over the steady part of two workloads, from the first
settled frame after the commit to the end of the input. Both run the input
at full rate, one sample word in every slot.

The sustained workload is the block in normal operation. The line is in
steady state, with the pole voltage near 4800 LSB on every terminal, feeder
currents of a few hundred to 1300 LSB that sum to about zero, and a noise
floor of 3 LSB. The coefficients are the 9/7 wavelet pair at every level and
every threshold is 250. A few disturbances occur in the whole run, two above
the thresholds and two below them, and the link carries a remote decision
word about every 16 us, none of which trips.

The power virus switches every part of the block at its highest rate at
once. Every channel carries a full-scale square wave that changes sign in
every frame, with 64 LSB of noise and steps on every terminal. Every Booth
digit of the coefficients is +1 or -1 and g = -h, so each partial product
row inverts in every cycle, and the thresholds lie below the details of
every level, so that every level queue and the event stream are full. The
directional unit decides every few frames, the receive link is saturated,
remote words match local decisions so that trips rise and start a look-back
read-out, and a coefficient write to the shadow set uses the free cycle of
every slot. The coefficients are not changed by commits during the
measurement, since each commit restarts settling and stops the events for
508 frames.

11. Timing budgets
------------------

Every mode is timed at the slow corner (1.08 V, 125 C) and the fast corner,
with 5% OCV on cells and nets. The stage budget at 6.25 ns is derived below
for the slow corner.

=============================  =========
Item                           ns
=============================  =========
Period                         6.25
Setup uncertainty (3%)         -0.19
Clock-to-output, setup         -0.45
Late derate on 5 ns of path    -0.25
Left for logic and wire        5.36
Design target for logic        5.0
=============================  =========

The 0.36 ns between the logic target and what is left covers the local
clock skew between two registers. It can reach about 0.38 ns with the
derates where a register behind a heavily loaded leaf buffer launches into
a lone register driven by its gate copy, so such a path can miss by a few
tens of ps at the logic target. Sign-off timing judges every path on the
routed layout, and the repairs fix any that miss.

The memory's clock-to-output of 5.15 ns leaves no room for logic in the read
cycle, so the read data is captured two cycles after the read (section 3.2).
Port budgets count from the mean clock arrival at the registers. The input
and output delays per edge are given below, in every mode.

=========  ======================================  ==========
Edge       Ports                                   Delay (ns)
=========  ======================================  ==========
West       s_in_*                                  2.5
North      lnk_*                                   3.6
East       trip, evt_*                             2.8
South      ts_in, scan_*, test_mode, bist_*        3.1
=========  ======================================  ==========

Ports are driven by ``sg13g2_buf_4``, and outputs carry 20 fF.
