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

Skew now met 80 ps and ``aclk`` met 420 ps at every corner, but ``clk``
still missed 350 ps at SS by its maximum (419.4 ps) and its mean
(373.8 ps). The tree builder clustered the 532 gates on ``clk`` in groups of
four on an H-tree six buffers deep ("Path depth 6 - 6", average sink wire
226 um), so the gated branches remained the longest and the register tree
was padded to match (three ``delaybuf`` stages at its root).

Clock cells and gate clustering
-------------------------------

Two variants were built to the tree alone (no repair) on 2 threads each,
from the same placement:

- A: gates clustered by 16 within 30 um (``-macro_clustering_size``,
  ``-macro_clustering_max_diameter``). The gate tree became 4 to 5 deep.
- B: as A, with the tree's buffers in SLVT (BUFx12 and BUFx24) and every gate
  and clone an SLVT ICGx2.

=========================  =========================  =========================
figure at SS (tree built)  A                          B
=========================  =========================  =========================
clk min/mean/max           331.2 / 361.9 / 406.9 ps   279.1 / 299.1 / 339.4 ps
clk skew                   75.7 ps                    60.3 ps
aclk min/mean/max          334.1 / 340.6 / 344.7 ps   259.7 / 272.6 / 278.1 ps
=========================  =========================  =========================

B went into ``flow/cts.tcl``. The chain that delays ``aclk`` now measures the
two trees and extends itself until their means agree (7 stages, 3.3 ps
apart), since an SLVT stage adds about 18 ps and not 24. After repair
(``make cts`` on 8 threads):

==========================  =========================
figure                      SLVT tree, repaired
==========================  =========================
clk at SS, min/mean/max     276.9 / 297.7 / 336.4 ps
clk skew at SS              59.5 ps
clk at FF, min/mean/max     186.0 / 199.5 / 227.6 ps
aclk at SS, min/mean/max    280.8 / 293.9 / 299.4 ps
worst clock-pin slew, SS    44.2 ps
setup at SS                 -5.9 ps, TNS -14.8 ps
hold, worst corner          +8.6 ps
hold buffers                873
SLVT instances              2,575 of 130,826 (2.0%)
==========================  =========================

Every clock target is met at SS on placement parasitics; routing and
extraction will move these figures. The faster tree brought ``clk`` and
``aclk`` closer at FF as well, and hold repair then needed 873 buffers
against 22. TT slew was not measured in these runs.
