r01: first synthesis and the choice of LEVELS
=============================================

1. Run
------

The RTL of commit 87fdb3f was synthesized at 6.25 ns for the slow corner with
the flow of commit 3df910d (``make synth``). The flat netlist has 119,372
cells, of which 24,072 are registers and 7,086 are buffers, delay cells and
ties. Cell area is 2.093 mm2 and the 16 macros add 1.149 mm2.

2. Cells by unit
----------------

Cells are assigned to the nearest register that they feed, so the split at
unit edges is approximate. The counts are given below.

========================  ======  ==========
Unit                      Cells   Area (um2)
========================  ======  ==========
u_detection               51,436  1,080,233
u_filter (level 1, banks) 11,352  255,214
u_filter level 2          9,291   233,646
u_filter level 3          9,223   233,489
u_filter level 4          10,073  349,436
u_filter level 5          9,247   319,270
u_filter level 6          10,125  520,410
u_link                    4,142   86,178
u_config                  3,258   136,846
u_input                   977     22,313
u_bist                    237     4,072
========================  ======  ==========

Areas include each unit's macros.

3. LEVELS
---------

The number of levels was to be set to come nearest 110,000 cells. A second
synthesis of the same RTL with ``LEVELS = 5`` was run for comparison. Cells
below are counted without buffers and ties.

======  ==============  ===========  ======  =============================
LEVELS  Cells, logic    Cells, all   Macros  Distance from 110,000
======  ==============  ===========  ======  =============================
5       99,462          105,497      12      10,538
6       112,286         119,372      16      2,286
======  ==============  ===========  ======  =============================

Six levels come nearest, so ``LEVELS`` stays at 6.

4. Notes
--------

The voting network takes about 19,700 cells, more than its function needs,
because every held pair keeps a stored difference and a release comparator.
Synthesis warns that ``test_mode`` reaches the resets by two paths through
the reset bypass, which is intended.
