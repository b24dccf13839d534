Hold buffers traced to their cause
==================================

Release 1.0's clock-tree stage left 2,095 delay cells (``HB4xp67``) from
hold repair in its database; the repair's own log line counts 2,256
insertions. The 1.0 notes left 834 of them untraced. Each delay cell was
traced here: for every ``hold*`` instance in a clock-tree database, the
worst hold path through it at FF (OpenSTA ``find_timing_paths -through``),
with its start, its end pin and its clock skew after reconvergence
pessimism. The script ran outside the repository on the clock-tree
databases of ``2026-12-26-cts-power``.

=====================  ======================  ======================  ===========================
delay cells by path    1.0 tree                gates drive registers   and chains by clock net
=====================  ======================  ======================  ===========================
flop to scan input     1,907 (skew -54.6 ps)   1,556 (skew -54.4 ps)   237 (skew -53.2 ps)
port to data input     134                     157                     157
flop to memory input   37                      74                      11
port to scan input     10                      10                      10
flop to data input     7                       8                       4
total                  2,095                   1,805                   419
=====================  ======================  ======================  ===========================

The skew is the median of the launch clock's arrival less the capture
clock's.

Cause
-----

Nine delay cells in ten sat on scan steps. The chains are stitched by
location at placement, before the gates are split into clones, and a chain
climbing its column changed clock net at 5,406 of its 10,541 steps. A scan
step is a wire from QN to SI, so its only delay is the flop's clock to
output, about 30 ps at FF, against 8 ps of uncertainty, 5 to 7 ps of hold
time and the repair's 10 ps margin. Any step onto a clock net that arrives
later than its own therefore needed a cell, and the smallest that repair
used adds about 45 ps at FF. Two gates on one leaf buffer, an ICGx3 with
10 fF and an ICGx4 with 19 fF, differ by 9 ps, and the 5% derate of the
paths below the common buffer adds the rest::

    u_filter/g_lane[1].u_lane/_9703__clone1/GCLK (ICGx3_ASAP7_75t_SL)    155.51  launch
    u_filter/g_lane[1].u_lane/_9702_/GCLK (ICGx4_ASAP7_75t_SL)           184.79  capture
    clock reconvergence pessimism                                        -20.46
    slack (MET) after the cell                                            49.10

Balancing the gates closer does not remove this, since the margin that a
scan step has (about 5 ps) is below what derate alone takes on two
branches. The cause was removed at the chain instead.

Fix
---

``flow/scan_reorder.tcl`` runs in the clock-tree stage once the tree is
built. Each chain keeps its flops and its ends, and its flops are
reordered so that those on one clock net follow each other, with the nets
in the order in which the chain first reached them. The clock changes
along the chains fell from 5,406 to 984, and the delay cells from 1,805 to
419. The placement's chain file is rewritten with the new ends, which the
scan shift check reads.

In the first trial of the new order, one delay cell went onto a flop output
that also feeds a detector path, and setup at the tree fell from +16.1 to
+6.7 ps. Hold repair now keeps 20 ps of setup (``-setup_margin 20``), with
the same 419 cells and setup at +26.7 ps.

==================================  ==========  ==================  ================
at the clock tree                   1.0         gates drive         and chains by
                                                registers           clock net
==================================  ==========  ==================  ================
delay cells                         2,095       1,805               419
their power, full load / frozen     0.18 / 0.10 0.15 / 0.09 mW      0.02 / 0.02 mW
setup, SS                           +27.3 ps    +16.1 ps            +26.7 ps
hold, worst of SS and FF            +8.6 ps     +9.0 ps             +7.6 ps
cell area                           18,069 um2  17,624 um2          17,492 um2
==================================  ==========  ==================  ================

The saving in power is small, as the budget expected, since a delay cell
on a scan step toggles only when its flop does. The area that the cells
took (about 1% of the core) is now free.

What is left
------------

Of the 419 cells, 237 stand on the scan steps that still change clock net,
157 on inputs from ports, whose minimum input delay of 0 ps meets about
184 ps of clock insertion at FF (66 on the downlink inputs, 30 on the uplink
data and 61 on AXI4-Lite), 11 on memory inputs and 14 elsewhere. The steps that change net could be ordered so that each lands
on a net that arrives no later than its own. That was not tried.
