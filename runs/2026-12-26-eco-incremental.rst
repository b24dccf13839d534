ECO with kept wires
===================

The first ECO stage (``2026-12-25-eco``) repaired on the extraction and then
routed every signal wire again. Its repair reached +5.1 ps on the old wires,
and the new route left -44.6 ps at SS. The stage (``flow/eco.tcl``) now
changes the routed layout as an ECO, in passes:

1. extraction of the layout in a session of its own;
2. repair on that extraction, with the nets that repair changes on
   placement parasitics, and legalization of only the new and resized cells
   (the others are locked around ``detailed_placement``);
3. the wires of every net on a new, resized or moved cell, and of every net
   whose pins changed, are removed;
4. a global route of the whole layout for guides, and a detailed route that
   keeps the wires of all other nets, in a new session.

A second pass runs when the first leaves a setup or hold miss, or a slew or
capacitance violation, that repair can act on. The stage fails on any
routing violation that the router leaves, and ``make eco`` writes every
session to ``logs/eco.log``.

Why each step is so
-------------------

- A route started again in the session where it stopped on ``DRT-1231``
  (a pin without access point) kept that route's 1,199 violation markers in
  every later iteration, identical from iteration 10 to 60. In a new session
  the same layout routed clean. A stopped route therefore has the nets of
  the named pins stripped and starts again in a new session.
- Repair on extracted parasitics alone leaves every net that it changes
  without parasitics (``EST-0027``), so those nets read faster than they
  are. A placement estimate is set first and the extraction read over it.
  Even so the estimate read 11 to 14 ps better than the later extraction on
  the repaired paths, and a pin swap gained only on the estimate (-5.2 ps
  repaired to +5.4 ps, extracted -5.8 ps). Setup is repaired to a 15 ps
  margin, without pin swaps or buffer removal.
- An incremental global route held open across the repair stopped it twice:
  ``RSZ-0074`` on global-route parasitics built from guides read back, and
  ``GRT-0703`` ("No segment was found in the routing that connects to the
  pin position") on placement parasitics when a cell was resized. The route
  session makes a global route of the whole layout instead. The detailed
  router keeps every net that still has wires and routes the others on the
  new guides.
- The first ECO's ``repair_design`` ran before any cell was barred and took
  32 HB1xp67 delay cells as wire buffers, two on the worst paths. The weak
  and delay cells are now barred before it.

Run
---

The stage ran with ``make eco`` on 8 threads on the routed layout of the
changed RTL (commit ``2ee49c9``, the tree before the memory clones of
``2026-12-26-cts-macro-gates``), as a test of the stage.

::

    eco pass 1 start: setup violations 0, hold violations 4, slew violations 25, capacitance violations 0
    eco pass 1: 21 cells new, resized or moved, 45 nets touched, 27 wires destroyed
    [INFO DRT-0199]   Number of violations = 194.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco pass 2 start: setup violations 0, hold violations 0, slew violations 25, capacitance violations 0
    eco pass 2: 0 cells new, resized or moved, 0 nets touched, 0 wires destroyed
    eco end: 1 passes

=====================  =================  ==================
figure (extracted)     routed layout      after the ECO
=====================  =================  ==================
setup WNS at SS        +6.5 ps            +15.7 ps
hold WNS at FF         -12.1 ps (4)       +8.0 ps
slew violations        25 pins            25 pins
routing violations     0                  0
cell area              18,006 um2         18,009 um2
=====================  =================  ==================

Pass 1 inserted 17 hold buffers and one buffer for slew and swapped the Vt
of three cells. Its detailed route took 31 minutes (pin access 10, two
repair iterations 21) and 19.6 GB at peak; the whole stage took 40 minutes.

The 25 slew violations are ``SE`` pins of lane 1 and the canceller on one
``scan_en`` net of 78 loads, driven by a BUFx24, at up to 340.8 ps against
320 ps. Repair found nothing to change on them in either pass: its own wire
estimate gave that net 104 ps, and the driver was already the largest
buffer. They are fixed at the clock tree instead, where every ``scan_en``
net over 24 loads is now split by location (``2026-12-26-scan-enable-split``).
The setup and hold figures here are the stage's own, on this test layout,
not those of ``signoff run``.
