r17: look-back write places per channel, layout built again from the RTL
========================================================================

1. Change
---------

Release 1.5 mends two faults of the look-back unit (specification 5.6,
interface 4 and 5) and the routed-layout check's reading of unconstrained
endpoints:

- Every channel was written at one frame place, advanced by the
  channel-15 write, and a read-out started each channel at that place or
  one after it. A read-out that stopped recording inside a frame left the
  place on the stopped frame, so the first frame after the next arm
  overwrote the details already written there, and a second stop inside a
  frame left some channels' records starting at the wrong detail. Each
  channel now has its own 7-bit write place behind a clock gate of its
  own, advanced by each of its writes, and its read-out starts there.
- An arm taken in a read-out's last cycle was held for the end of the
  read-out, but that end had come: the arm was neither applied nor
  cleared, and took effect at the end of the next read-out. An arm in the
  last cycle is now applied at once.
- ``flow/check_layout.py`` read only the plural form of the timer's
  unconstrained endpoint warning, so a single endpoint passed. It reads
  both forms now and fails on a warning line it cannot read.

The new RTL synthesizes to 110,714 cells (104,303 logic, 24,649 registers),
against 110,077 (103,550, 24,548) for release 1.4, as the sign-off command
counts them. A change of that size is not an ECO, so the layout is built
again from the RTL by the full flow. The trip mask ECO of release 1.4
(``flow/mask.tcl``, ``base/``) and its checks stay in the tree, outside the
build and CI; they run at commit 81b13f8.

2. Bench
--------

The reference model kept the look-back buffer as runs of whole frames, and
the bench searched each record's ends within three frames. It now keeps
each channel's newest 128 details and compares every index of every
channel. The new cases (``tb/README.rst`` section 2.2: a stop after channel
11 and a later record after an arm, two stops inside frames, an arm swept
from 12 transfer edges before to 3 after a record's last word, four stops
at different channels) fail on the previous look-back RTL with 117 errors
and pass on the new one. A further voting case (commit d37fb85) catches
the mutant of one voting pair's clock gate that earlier draws left alive.

3. Runs
-------

======  ==========================================  ==========================================================
Run     What                                        Result
======  ==========================================  ==========================================================
r17a    Layout of commit 65eb4e1 from an empty      Flow: setup +0.258 ns, hold +0.050 ns. Sign-off (at the
        build folder; ``make signoff`` at commit    docs-and-bench commit 05f4a38, layout unchanged): FAIL on
        05f4a38, whose changes do not reach the     drc alone, four NW.b1 markers of 0.65 um PWell between
        layout                                      a flipped cell row and the pin edge of the flipped macros
                                                    below it (look-back A and B, level 4 A1 and B1); setup
                                                    +0.312 ns, hold +0.045 ns, 136,170 placed cells
r17     ``make signoff`` on a clean clone of        SIGNOFF PASS, 29 checks. Own checks: all pass but the
        commit 65ac5c0 (floorplan fix) from an      power ratio (pending) and ``equiv-final``, which could
        empty build folder                          not run (see 4); ``equiv-final`` passed after the fix of
                                                    commit 66d7cbc on the same build
======  ==========================================  ==========================================================

The die grew by one cell row (3.78 um) and 4.32 um in width with the
netlist, which flipped the parity of the cell rows beside two macro rows.
The floorplan cut back rows only at the macros' well edge away from the
pins, where the NW.b1 markers of runs r05 to r10 lay. At the pin
edge the macro's NWell passes its outline by about 0.23 um, and the new
rows there were flipped, NWell down. Commit 65ac5c0 also cuts back a row
whose NWell faces a pin edge within 2.5 um; on r17 that cut the four row
pieces under the markers, and the drc check passed.

r17a's ``make signoff`` went on into its own checks and power runs while
r17's sign-off ran, for about 30 minutes, since it was not stopped when
r17 started; both wrote to one console log. r17's results are taken from
its own report (``build/signoff/twfd/report.json``), from which
``runs/excerpts/r17_signoff.txt`` is written by
``scripts/signoff_excerpt.py``, and from its check logs.

4. The routed equivalence check
-------------------------------

On r17 ``equiv-final`` stopped before the proof: the fold of the clock
gate copies into their gates (``scripts/write_netlist.tcl``) found copies
whose enables repair had rebuilt from other cells, first at the look-back
word gate (a cloned ``o21ai`` behind three inverters, against the gate's
one), then at level 6's active gate (a ``nor2b`` remapped to an inverter
and a ``nor2``). eqcheck was tried on a netlist with those eight copies
left unfolded and gave no answer in its budget (exit 2, 529 s), so the
fold stays. Commit 66d7cbc accepts a copy whose enable is the gate's
through buffers and inverters of equal parity, or the output of the same
cell on inputs carrying the same signals, and lists the rest, whose two
nets ``scripts/prove_gate_pairs.py`` proves equal by SAT in Yosys, with
registers, latches, clock gates and macros cut out. On r17: 2,182 copies
folded and 8 enables proved; the failing case (one copy's enable taken
from a register) fails in the proof. The routed netlist then proved equal
to the RTL (``equiv-final``).

``signoff run --release`` on r17's build at commit 66d7cbc gives SIGNOFF
PASS with 30 checks (``runs/excerpts/r17_release.txt``), with 29 of 30 and
17 of 20 mutants caught by the bench of commit d37fb85. The views, built
from r17's database, read back within 0.003 ns at every port arc
(``make check-views``). ``.ci/run`` passed on a clean clone of commit
d3e808b with an empty HOME in 1,700 s and built the same final DEF as r17
(SHA-256 8a22fd39...).

5. Figures against r16
----------------------

==============================  ===============  ===============
Figure                          r16 (81b13f8)    r17 (65ac5c0)
==============================  ===============  ===============
Synthesized cells (sign-off)    110,077          110,714
Placed cells (sign-off count)   134,486          136,679
Clock network cells             6,895            6,799
Die (um)                        2597.28 x        2601.60 x
                                2086.56          2090.34
Cell area (um2)                 2,664,974        2,687,183
Wirelength (m)                  8.64             8.64
Setup, slow corner (ns)         +0.099           +0.118
Hold, fast corner (ns)          +0.046           +0.044
Core skew, own check (ns)       0.529            0.548
Core insertion delay (ns)       2.102            2.132
Fast-corner skew (ns)           0.223            0.226
Clock-pin slew, typical (ps)    131              130
IR drop VDD / VSS (%)           0.924 / 0.939    0.909 / 0.939
Virus power (mW)                260.45           260.28
Sustained workload power (mW)   229.39           229.12
Power ratio                     1.135            1.136
Scan chains (flops)             3,068 to 3,069   3,081 to 3,082
Mutants, all / control          28/30, 17/20     28/30, 17/20
==============================  ===============  ===============

The look-back write places add 112 registers and 16 clock gates (marked
in ``runs/r17_layout.png``), which sit by the east end of the look-back
macros.

6. Open points
--------------

- Placed cells are 136,679, over release 1.3's own aim of 135,000 (listed
  in ``signoff/pending``); the repair's share of the growth over r16 was
  not traced.
- The power ratio stays at 1.136 (``signoff/pending``).
- The bench takes a record's stop, within the eight details in the
  level-1 pipeline, and a resume one frame early from the record itself,
  so a fault that moved a stop inside that window would not be seen.
- Four mutants survive, each with its reason in ``tb/README.rst`` section
  7; one of them, the inverted test write of a memory collar, is a gap of
  the memory test that only a faulty macro would show.
