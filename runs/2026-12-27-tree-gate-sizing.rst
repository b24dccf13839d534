Clock gates sized for their load at the tree
============================================

In release 1.1 the tree stage sized each clock gate by its register count
and set it at the mean of its group. Once routed, the ECO resized 37 gates
for clock-pin slew, 34 in its first pass and 3 in its second. Its
legalization moved 22 of them more than 2 um (21 in the first pass, one in
the second), and a third pass moved one back to the median of its
registers (``2026-12-27-clock-gate-legalization``). The ECO log of the 1.1 release
run gives the resizes as one line each, 34 under ``eco pass 1`` and 3 under
``eco pass 2``. The moves were counted by a script outside the repository.

Change
------

``flow/cts.tcl``:

- Each clone is centred on the median of its group's registers, not set
  with its corner on their mean.
- The count sizes stay as the starting point, so that the tree builder sees
  about the right clock pin loads. On the built tree, after the port
  budgets and before the ``aclk`` delay chain, every gate is sized again
  from the slew at its registers at SS with the placement estimate. A gate
  over 53 ps takes the next size up. A gate steps down only while the
  smaller size reads at most 47 ps. The estimate is made again after each
  round, in up to three rounds. A resized gate is then centred on its
  registers again.
- After legalization the stage reports how many gates stand more than 2 um
  from the median of their registers.

The SDC sets no clock-path slew limit. The limit is the sign-off command's
60 ps at the registers' clock pins at TT, which the ECO keeps with 62 ps at
SS on the extracted layout. On the 1.1 layout every gate that the ECO
stepped up read more than 53 ps with the estimate. The largest ratio of
extracted to estimated slew there was 1.31, and 62 / 1.31 gives the 47 ps
below which a smaller gate can be taken without reaching the ECO's bound.

Sizes are taken from ``ICGx2``, ``ICGx3``, ``ICGx4``, ``ICGx5``,
``ICGx6p67DC`` and ``ICGx8DC``, the ECO's list. ``ICGx2p67DC`` and
``ICGx4DC`` drive no better than ``ICGx3`` and ``ICGx4`` with a clock pin
of 5.9 fF against 2.2 fF at SS. ``ICGx1`` and ``ICGx5p33DC`` have no SLVT
model in the gate models of the power runs (``tb/models/icg_models.v``).

The first run of the change stopped after the tree builder::

    Error: cts.tcl, 570 invalid command name "NULL"

Two clones were centred on one median, and their clock pins fell on the
same point. The builder reported 547 gate sinks on ``clk`` and built a tree
for 546, leaving ``u_filter/g_lane[1].u_lane/_9705__clone2`` with its
``CLK`` unconnected. The stage now shifts a gate whose clock pin falls on
another's by its own width before the tree is built (one gate in this run).

``flow/eco.tcl`` now prints one line a pass with the gates it resized and
the gates moved more than 2 um by its legalization. Its repair session was
run once outside the build, on the routed database and extraction of the
1.1 release run, and gave the figures of the legalization record::

    eco pass 1: 34 clock gates resized, 21 moved more than 2 um, the farthest by 12.3 um

How it ran
----------

The build folder held the stages up to placement of the 1.1 release run
(the placed database of ``ca89b51``), and ``make cts FLOW_THREADS=2`` ran
only the tree. The flow's own count is 8 threads. The 1.1 tree stage run
the same way on 2 threads gave a database identical byte for byte to the
release run's, so the figures below differ from 1.1's by the change alone.
The power runs used the database of the run before two comments of
``flow/cts.tcl`` were reworded. ``make cts`` at this commit then gave the
same database byte for byte.
``scripts/clock_tree.tcl`` ran on both tree databases for the TT figures,
and ``make power-cts`` on the new one (full load, idle and frozen at TT,
placement parasitics).

::

    cts: 1 gates shifted off another gate's clock pin
    cts: gate sizing round 1: 110 up, 46 down, 0 over 53.0 ps at the largest size
    cts: gate sizing round 2: 2 up, 0 down, 0 over 53.0 ps at the largest size
    cts: gate sizing round 3: 0 up, 0 down, 0 over 53.0 ps at the largest size
    cts: gates by size on the tree ICGx3 115 ICGx4 113 ICGx5 93 ICGx2 178 ICGx6p67DC 51
    tree repaired clk slow: 9709 sinks, insertion min 228.8 mean 270.9 max 291.6 ps, skew 62.8 ps
    tree repaired clk: worst clock-pin slew 54.3 ps at u_basis/y_static_i[1]$_DFF_P_/CLK
    tree repaired: 0 of 532 register clock gates more than 2 um from the median of their registers, the farthest 1.5 um

Figures
-------

Figures are the stage's own after its repair, at SS with the placement
estimate unless marked. The 1.1 column is its release run's tree. The
trial is that of ``2026-12-27-tree-gate-sizing-trial``, on 6 threads, and
``--`` marks a figure that its record does not give.

============================================  ================  ================  ================
figure                                        1.1 tree          trial             this run
============================================  ================  ================  ================
gates resized on the tree                     none              115, 4, 1 up      112 up, 46 down
gates by size, of 550                         134 ICGx2, 174    --                178 ICGx2, 115
                                              ICGx3, 144                          ICGx3, 113 ICGx4,
                                              ICGx4, 98 ICGx5                     93 ICGx5, 51
                                                                                  ICGx6p67DC
worst clock-pin slew, ``clk``                 66.5 ps           53.3 ps           54.3 ps
worst clock-pin slew, ``aclk``                56.1 ps           46.1 ps           46.4 ps
gates more than 2 um from their median        76 (9.8 um)       --                0 (1.5 um)
``clk`` skew, SS / TT / FF                    52.4 / 38.7 /     58.5 / -- /       62.8 / 45.9 /
                                              31.7 ps           34.4 ps           39.0 ps
``clk`` earliest / latest sink                238.8 / 291.2 ps  -- / 297.3 ps     228.8 / 291.6 ps
``clk`` latest sink, TT / FF                  227.6 / 193.8 ps  --                226.2 / 193.4 ps
``aclk`` skew, SS                             34.9 ps           34.6 ps           32.3 ps
``aclk`` latest sink                          282.0 ps          --                282.0 ps
setup after the tree's repair                 +26.7 ps          +28.3 ps          +28.2 ps
hold after the tree's repair                  +7.6 ps           +8.9 ps           +9.6 ps
hold buffers                                  280               260               237
area after the tree                           17,492 um2        17,515 um2        17,507 um2
``scan_en`` slew, SS                          227.4 ps          --                247.3 ps
full load at the tree (TT)                    39.82 mW          40.07 mW          39.99 mW
idle                                          4.54 mW (11.4%)   4.72 mW (11.8%)   4.66 mW (11.7%)
frozen                                        29.92 mW (75.1%)  30.15 mW (75.2%)  30.08 mW (75.2%)
============================================  ================  ================  ================

The 1.1 distances from the median were read by a script outside the
repository on the 1.1 tree database, with the measure that the stage now
reports.

Reading
-------

- The worst estimated clock-pin slew at SS falls from 66.5 to 54.3 ps on
  ``clk``, as in the trial. It read 53.4 ps when the tree was reported as
  built, and the repair and legalization after it took it to 54.3 ps.
- Every gate now stands within 1.5 um of the median of its registers once
  legalized.
- The larger gates clock their registers earlier, so the earliest sink at
  SS moves 10 ps earlier and the skew rises from 52.4 to 62.8 ps, inside the
  80 ps target. The latest sink is unchanged.
- Setup and hold after the repair are a little better than in 1.1, with 43
  fewer hold buffers.
- Full load rises by 0.17 mW and frozen by 0.16 mW, so frozen goes from
  75.14% to 75.21% of full load, over the 75.1% of 1.1. The trial cost
  0.25 mW and reached 75.24%. The cost is the 51 gates at ``ICGx6p67DC``.
  Against an ``ICGx5`` such a gate takes about 2.0 fJ more inside on each
  open cycle and 1.5 fJ more at its clock pin, which also loads the tree
  with 6.4 fF against 2.4 fF at TT, about 6 uW in all at 1.0625 GHz. The
  gates made smaller save almost nothing, since ``ICGx2`` to ``ICGx5``
  differ by about 0.3 fJ a step. The lane clock gates and their tree rose from 2.61
  to 2.73 mW and the clock trunk from 1.54 to 1.59 mW.
- Most of these gates are open while frozen, so each adds about as much to
  frozen as to full load. On this layout 75.1% at the tree leaves room for
  about nine ``ICGx6p67DC``. The 1.1 ECO itself left 24 gates at
  ``ICGx6p67DC`` or ``ICGx8DC`` on the routed layout, whose frozen figure
  was 75.1% (75.08%). How the routed figure of this tree compares was not
  measured.

A trial that splits gates instead
---------------------------------

A patch outside the repository split a register gate in two, along the
longer side of its registers' box, wherever the stage would have taken it
from ``ICGx5`` to ``ICGx6p67DC``. The new half took the gate's clock,
enable and test enable, and both halves were centred on their registers
and sized by the same bounds. It ran the same way on 2 threads::

    cts: gate sizing round 1: 59 up, 46 down, 51 split, 0 over 53.0 ps at the largest size
    cts: gate sizing round 2: 0 up, 102 down, 0 split, 0 over 53.0 ps at the largest size
    cts: gate sizing round 3: 0 up, 1 down, 0 split, 0 over 53.0 ps at the largest size
    cts: gates by size on the tree ICGx3 168 ICGx4 164 ICGx5 91 ICGx2 178

=====================================  ================  ================
figure                                 this run          split trial
=====================================  ================  ================
gates, of them ``ICGx6p67DC``          550, 51           601, 0
worst clock-pin slew, ``clk``          54.3 ps           54.3 ps
``clk`` skew, SS / FF                  62.8 / 39.0 ps    61.7 / 39.0 ps
setup / hold after repair              +28.2 / +9.6 ps   +27.9 / +8.6 ps
hold buffers                           237               240
full load / idle / frozen (mW)         39.99 / 4.66 /    39.93 / 4.63 /
                                       30.08             30.03
frozen / full load                     75.21%            75.21%
=====================================  ================  ================

Splitting saved 0.06 mW of the 0.17 mW, alike in full load and frozen, so
the frozen figure stayed at 75.2%. It adds 51 gates and a step to the
stage for no change in any target, so it was not taken.

What the ECO can be expected to do
----------------------------------

The tree keeps the 1.1 groups, so every gate has a twin on the 1.1 layout.
Taking each gate's ratio of extracted to estimated slew from the 1.1 routed
layout (median 1.03, at most 1.31) and applying it to this tree's estimate,
one gate would read over 62 ps once routed
(``u_basis/u_cmul/_2936__clone2``, 52.0 ps estimated, 64.3 ps with its
ratio of 1.24), against 35 on the 1.1 tree, where the ECO resized 34 in its
first pass. Other up bounds, judged the same way on the 1.1 tree's
estimates, trade the larger gates against that count:

========  ======================  ==================================
up bound  gates at ICGx6p67DC     gates over 62 ps once routed
          or ICGx8DC              (1.1 ratios)
========  ======================  ==================================
53 ps     53                      1
55 ps     40                      2
56 ps     32                      2
58 ps     21                      11
60 ps     11                      21
========  ======================  ==================================

This is an estimate from one layout's ratios, not a routed result.

Not run
-------

- No route, ECO or sign-off ran on this tree, so how many gates the ECO
  resizes or moves on it is not known. Those counts come from the next
  release flow run, in the ECO's new line.
- The frozen figure at the tree is over 1.1's, in both trees built here.
  By the estimate above about nine gates at the DC sizes fit within 75.1%,
  close to the 60 ps row of the table, where the ECO would meet about 21
  gates.
- The bounds rest on one layout's ratio of extracted to estimated slew
  (1.1). A gate that is now smaller reads at most 47 ps, which stays under
  the ECO's bound only if the ratio stays under 1.31.
- The ``scan_en`` slew rose by 20 ps at SS, at a repair buffer, and stays
  under the cells' 320 ps. The cause was not looked for.
