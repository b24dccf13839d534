Release 1.2 flow run
====================

The first run of the whole release 1.2 flow on the frozen 1.2 RTL: the
54-bit lane sum, the register file's gate, the lane bands, the spare-cell
islands, and the tree stage that sizes each clock gate for its load. It ran
in the working copy of ``main`` at the flow's 8 threads, timing-driven,
from synthesis, through the tree with two changes to its stage, to the
route. It is a working build, not a clean one.

Synthesis and placement
-----------------------

Synthesis of ``becf4ed``'s RTL gave 112,269 cells and 16,359.9 um2
(1.1: 111,865 cells and 16,327.6 um2 in the same statistics), 32 um2 more,
of which 27 um2 are flops: the two extra bits of every carry-save row and
the register file's gate. The floorplan puts cells and macros at 52.7% of
the core (1.1: 52.6%).

Placement, at ``635e859``::

    scan: 16 chains stitched
    wns max 0.0
    tns max 0.0
    Design area 17813 um^2 54% utilization.

with no overflow in the global route estimate (27.5% of M2 to M7 used).
``scripts/check_floorplan.py`` passes::

    lane 0: 92 read registers within 20.4 um of their macro pins (mean 10.9 um, ...); 17608 cells, 99.8% of their area in the largest piece
    lane 1: 92 read registers within 19.5 um of their macro pins (mean 9.3 um, ...); 17560 cells, 99.8% of their area in the largest piece
    lane 2: 92 read registers within 25.6 um of their macro pins (mean 10.6 um, ...); 17566 cells, 99.7% of their area in the largest piece

``make check-spares`` passes: 1,152 spare cells (0.96% of the
instances, 122.8 um2) in 72 islands, each kind within 18.9 to 22.2 um of
every row site, utilization 54.36% with the spares and 53.98% without.

Worst setup slack at SS by path class, on the placement estimate with
ideal clocks (``scripts/path_classes.tcl``). The 1.1 column is its release
build, read with the same script (``2026-12-27-lane-floorplan``).

=====================  ========================  ========================
class                  1.1 (lanes 0 / 1 / 2)     1.2 (lanes 0 / 1 / 2)
=====================  ========================  ========================
macro read             572.4 / 602.3 / 590.8 ps  607.0 / 605.8 / 611.6 ps
read to multiply       204.1 / 186.5 / 214.0 ps  166.0 / 123.7 / 166.8 ps
accumulate             392.4 / 418.7 / 399.0 ps  403.0 / 405.0 / 425.1 ps
broadcast              691.0 / 595.0 / 595.4 ps  536.1 / 525.9 / 517.8 ps
lane root-gate enable  774.5 / 774.4 / 773.2 ps  768.5 / 764.5 / 773.6 ps
basis, detector,       701.3, 766.2, 772.9 ps    750.6, 771.7, 776.6 ps
normalizer root gates
whole block            +21.9 ps                  +23.9 ps
=====================  ========================  ========================

The macro reads gain 3 to 35 ps with the read registers beside their
macros. The read-to-multiply and broadcast classes lose 38 to 155 ps, and
every class keeps over 120 ps.

Clock tree
----------

The first tree, at ``635e859``, met setup and hold (+28.1 and +8.2 ps
after repair) but read::

    tree repaired clk slow: 9873 sinks, insertion min 212.2 mean 272.8 max 293.9 ps, skew 81.7 ps
    tree repaired clk: worst clock-pin slew 109.6 ps at u_filter/u_cancel/reduced_valid$_SDFF_PN0_/CLK

The tree builder had left that one register on a trunk net, 97 um from
the net's BUFx24, with 11 buffers on the same net. ``1b69d1c`` moves any
register on a trunk net to the nearest leaf net of its clock (17.8 um
away here). The tree then reads 53.6 ps of worst clock-pin slew on
``clk`` and 53.5 ps on ``aclk``, at the gate sizing's bound. The skew at
SS stays 81.7 ps (TT 61.6 ps, FF 51.5 ps), above the specification's 80
ps: the earliest sink is a spare flop (``spare_8_10_flop_0``, 212.2 ps).
A spare flop far from the registers of its root gate gets a clone of its
own, 19 of them in this tree, and a clone that drives one flop is early.

Three fixes were tried on this tree and not kept:

=======================================  ==========  =================  ====================
variant                                  skew at SS  earliest / latest  worst ``clk`` slew
=======================================  ==========  =================  ====================
spare flops on clones of their own       81.7 ps     212.2 / 293.9 ps   53.6 ps
each spare-only group joined to the      71.1 ps     223.8 / 294.9 ps   97.4 ps at a spare
nearest group of registers                                              flop
each spare-only clone driving its flop   80.7 ps     228.6 / 309.3 ps   79.1 ps at a spare
through a BUFx2                                                         flop
each spare-only clone an RVT ICGx2 (4    80.2 ps     225.9 / 306.1 ps   102.1 ps at a spare
threads, outside the repository)                                        flop
=======================================  ==========  =================  ====================

Joined to a group up to 30 um away, a spare flop breaks the slew limit,
and two gates stayed over the bound at the largest size. A buffer behind
the clone, or a slower RVT gate, makes the spare flop the latest sink
instead, and both still read 79 to 102 ps at ``spare_10_2_flop_0``, which
was not looked into. The last trial ran on 4 threads in a copy of the
build outside the repository, the others in the build itself. The route
runs on the first variant. The spare flops' clocks need another choice, for
example a spare flop placed beside a register of its root gate, which
the islands' spacing allows only for some of them. This is open.

The sign-off command's ``equiv``, ``structure`` and ``crossings`` checks
passed on the first tree database, run from a copy of the configuration
with ``files.odb`` set to it, outside the repository (``equiv`` 6 of 6
items, with every spare flop decided).

The same check on the tree database of the floorplan trial on 1.1's
netlist (run A of ``2026-12-27-lane-floorplan``) failed, while its placed
database passed::

    FAIL  equiv        5 of 6 items passed, 104 s
            fail registers: 1 of 10568 registers' next states differ from the synthesised netlist: u_filter.u_nlms.v_imag_5[20]

and that tree's netlist fails the workload run at gate level from
cleaned sample 27 (``expected 0e550432, seen 0e4e0432``). The record of
the spare cells found the same kind of fault on the trees of the CI
placement, on 22 detector registers.

The input pin A of ``u_filter/u_nlms/_11218_``, which makes
``v_imag_5[20]``, is driven through the repair buffer ``wire11135``. On
the placed database that buffer takes ``v_imag_4[20]``, and on the tree
database ``v_imag_4[17]``. ``v_imag_4[20]`` was the last flop of scan
chain 13, and its output reached ``scan_out[13]`` through ``wire11135``,
``wire11134`` and the port buffer. When the chains were reordered by clock
net, the chain's exit, the first buffer input on the path to
``scan_out``, was moved to the new last flop, and with it the logic that
``wire11135`` also drives. ``3058bf5`` moves the exit at the first buffer
whose side of the path serves ``scan_out`` alone (``wire11134`` here). The
same tree, rebuilt with it on 4 threads in the trial's build folder,
passes ``equiv`` (6 of 6 items), with ``wire11135`` still on
``v_imag_4[20]``. The fault was in release 1.1's flow too, and its layout
did not meet it. The tree of this run, made before the fix, passes
``equiv``, so its chain exits were dedicated buffers. The CI placement of
the spare-cell record, whose tree failed on 22 detector registers (checked
again here), gives a tree that passes ``equiv`` with the fix, rebuilt on
4 threads in that record's build folder.

Power at the tree
-----------------

The power runs of ``make power-cts`` (gate-level runs of the workload,
idle and frozen cases on a netlist of the tree database, placement
parasitics, TT) ran on the tree database that the route uses, outside
the build folder, with the breakdown by unit. The 1.1 column is the same
run on 1.1's release tree (``2026-12-27-filter-arithmetic-budget``).

============================  =========================  =========================
unit, mW                      1.1: full / idle / frozen  1.2: full / idle / frozen
============================  =========================  =========================
three lanes                   28.648 / 0.510 / 18.847    29.901 / 0.719 / 20.109
MAC multipliers               12.753 / 0.027 / 12.588    13.669 / 0.031 / 13.498
carry-save accumulator        3.184 / 0.008 / 3.174      3.388 / 0.008 / 3.377
lane clock gates, tree        2.613 / 0.454 / 1.890      2.832 / 0.658 / 2.074
detector                      3.947 / 0.262 / 3.947      4.233 / 0.249 / 4.232
basis                         2.037 / 0.345 / 2.036      2.140 / 0.360 / 2.137
register file                 1.120 / 1.120 / 1.120      0.189 / 0.189 / 0.189
clock trunk                   1.540 / 1.540 / 1.540      1.739 / 1.739 / 1.739
total                         39.817 / 4.536 / 29.917    40.725 / 4.011 / 30.824
idle, frozen / full load      11.4%, 75.1%               9.8%, 75.7%
============================  =========================  =========================

The register file's gate saves 0.93 mW in every state. The MAC and its
accumulator take 1.12 mW more in both runs, the lane gates 0.2 mW, the
detector 0.29 mW and the trunk 0.2 mW. Frozen power rises from 75.1% to
75.7% of full load, above the 1.1 figure that the release must keep, and
only the extra power that comes off both runs alike moves it: at these
figures about 0.96 mW. How much of the MAC's rise comes from its two
extra bits and how much from the longer wires of the bands is not known.
The same power runs on run A's tree (1.1's netlist with the 1.2
floorplan), which would separate the two, stopped on that netlist's
equivalence fault (above).

Route
-----

The route stage ran on that tree at ``1b69d1c``. At global route, before
and after its repair::

    global route   worst slack max -6.1   worst slack min 2.7   tns max -12.6
    repaired       worst slack max -16.3  worst slack min 6.8   tns max -59.1

The setup repair reached +10.1 ps (176 cells resized, 141 of them to
another threshold voltage). The hold repair then added 64 buffers, and
after it, the legalization and the incremental global route, the worst
path read -16.3 ps, at ``u_dtd/b3[5]`` in the detector, one of the
registers that the spare-cell record's equivalence fault named. Which of
the three took the 26 ps was not traced. The detailed route converged
with no violation, 713,702 um of wire and 18,237 um2 of cells (56%), and
the global route had no overflow (28.3% of M2 to M7 used).

=========================  ===================  ===================
figure                     1.1 (``a5cd8e3``)    1.2 run
=========================  ===================  ===================
setup at global route,     -8.1 / +1.0 ps       -6.1 / -16.3 ps
before and after repair
hold after repair          +3.7 ps              +6.8 ps
detailed-route violations  0                    0
cell area after route      17,496 um2           18,237 um2
=========================  ===================  ===================

The ECO stage then repaired on extracted parasitics, with only the nets
of changed cells routed again::

    eco pass 1 start: setup violations 17, hold violations 2, slew violations 3, capacitance violations 0, clock gates over the slew bound 1
    eco pass 1: 1 clock gates resized, 0 moved more than 2 um, the farthest by 0.0 um
    eco pass 2 start: setup violations 2, hold violations 0, slew violations 0, capacitance violations 0, clock gates over the slew bound 0
    eco pass 2: 0 clock gates resized, 0 moved more than 2 um, the farthest by 0.0 um
    eco pass 3 start: setup violations 0, hold violations 0, slew violations 0, capacitance violations 0, clock gates over the slew bound 1
    eco pass 3: 0 clock gates resized, 0 moved more than 2 um, the farthest by 0.6 um
    eco pass 4 start: setup violations 0, hold violations 0, slew violations 0, capacitance violations 0, clock gates over the slew bound 0
    eco end: 3 passes

=========================================  ===================  ===================
extracted, at the start of each pass       setup / hold (ps)    TNS (ps)
=========================================  ===================  ===================
pass 1 (the route)                         -25.0 / -3.6         -185.8
pass 2                                     -6.0 / +6.9          -8.8
pass 3                                     +1.5 / +6.9          0
after pass 3                               +13.9 / +7.0         0
=========================================  ===================  ===================

Each pass's incremental detailed route ended with no violation. The ECO
resized one clock gate in all (1.1's: 37) and moved none more than 2 um
(1.1's: 22), so the sizing at the tree leaves it almost nothing to do.
The one gate, ``u_dtd/_16282_``, went from ICGx6p67DC to ICGx8DC for 77.4
ps at its registers at SS, and in pass 3 was centred again on its
registers' median (0.6 um) at 66.5 ps, still over the ECO's 62 ps bound
at the largest size. Its registers' slew at TT, which the sign-off limit
of 60 ps judges, was not read.

Fill
----

The final stage filled the rows after the ECO::

    fill: 73929 decap cells of 12154.6 um2, 69885 fillers

and wrote the database, DEF, netlist and GDS.

Checks on the final layout
--------------------------

The sign-off command's ``slack``, ``clocks`` and ``equiv`` checks ran on the final
database (``signoff run --only slack,clocks,equiv``)::

    PASS  equiv        6 of 6 items passed, 80 s
    PASS  slack        36 of 36 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 716 s
    figures: period_ns=0.94118 setup_slack_ns=0.013853 hold_slack_ns=0.004137

``scripts/clock_tree.tcl`` on the final database, outside make, read:

============================  ==================  ========================  ======================
figure                        1.1                 this run                  target
============================  ==================  ========================  ======================
clk skew, SS / TT / FF        61.8 ps at SS       92.8 / 73.0 / 63.2 ps     at most 80 ps
clk earliest sink at SS       --                  spare_8_10_flop_0         --
clk / aclk insertion, SS      291.8 / 282.5 ps    301.6 / 283.9 ps          at most 350 / 420 ps
aclk skew, SS                 37.4 ps             30.0 ps                   at most 80 ps
worst clock-tree slew, TT     50.6 ps             66.7 ps                   reported only
============================  ==================  ========================  ======================

The worst slew at TT is at ``clkbuf_leaf_23_clk_regs/A``.

The check fails on the skew alone (``FAIL clock_tree: clk skew 92.8 ps
at ss over 80 ps``), by the spare flops' own clones as at the tree. It
reports the slew over every tree pin without judging it; the sign-off
command's ``clocks`` check, which judges the clock pins against its
limits, passed. The other own checks and sign-off checks were not run on
this layout.

Not run
-------

- The hand-off views, the sign-off command and most own checks on this
  layout, and the power runs and the drop on the routed netlist.
- A clean build: the stages ran in a working copy, and the tree stage ran
  four times, with the database of the second kept for the route.
