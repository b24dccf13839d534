Clock gates merged and cloned
=============================

The first clock tree (``2026-12-25-cts-first``) missed the insertion delay
because most registers sat below a unit's root gate and a synthesized gate.
The log of that run shows the cause directly. The tree builder puts every
clock gate on a tree of its own ("Clock net "clk" for macros has 24 sinks")
and every register on another, then pads the shorter branch with delay
buffers. On a path into the adaptation tracker, six ``delaybuf`` stages
(143 ps at SS) followed the root gate, only to wait for the branches that
cross a lane band twice more below it.

Two changes went into ``flow/cts.tcl`` ahead of the tree:

- A gate whose clock comes from another gate is moved onto the upper gate's
  clock, with an AND2 of both enables. It gates the same cycles, and no
  register is now more than one gate deep. 90 gates moved, and one root
  gate that then drove nothing was removed.
- Each gate is split into clones with the same clock, enable and test
  enable, one for each group of at most 40 sinks within 15 um of the group's
  centre, and placed at that centre. 118 gates gave 418 clones.

``flow/place.tcl`` now also gives each constant pin a tie cell of its own
(``repair_tie_fanout``), since one tie cell in the basis multiplier drove
317 pins. 587 low and 503 high tie cells were placed.

The run was ``make cts`` on 6 threads from the placement of this commit's
parent flow (setup at placement -6.8 ps, TNS -67.8 ps). Arrivals are the late
rising edge at every register and macro clock pin, on placement parasitics
with clock wires estimated on M5.

==========================  =========================  =========================
figure                      first tree                 gates merged and cloned
==========================  =========================  =========================
clk at SS, min/mean/max     417.4 / 455.7 / 498.8 ps   347.7 / 373.8 / 419.4 ps
clk skew at SS              81.4 ps                    71.7 ps
clk at FF, min/mean/max     250.9 / 273.3 / 305.6 ps   210.6 / 226.9 / 259.1 ps
aclk at SS, min/mean/max    428.1 / 436.5 / 441.8 ps   357.8 / 365.3 / 369.4 ps
delay stages on aclk port   11                         8
setup at SS after repair    -4.9 ps, TNS -19.3 ps      -5.5 ps, TNS -34.3 ps
hold, worst corner          -6.0 ps (FF)               +5.8 ps
hold buffers                3,870                      22
clock gates                 118                        535
instances                   129,954                    131,787
==========================  =========================  =========================

Skew now meets 80 ps and ``aclk`` meets 420 ps at every corner, but ``clk``
still misses 350 ps at SS by its maximum (419.4 ps) and its mean
(373.8 ps); it meets the limit at FF. The tree builder still clusters the
532 gates on ``clk`` in groups of four on an H-tree six buffers deep
("Path depth 6 - 6", average sink wire 226 um), so the gated branches remain
the longest and the register tree is padded to match (three ``delaybuf``
stages at its root). TT slew was not measured in this run; the worst
clock-pin slew at SS was 49.8 ps.
