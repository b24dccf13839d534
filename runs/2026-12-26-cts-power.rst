Clock tree built for power
==========================

Release 1.0's tree spent 16.7 mW of the workload's 50.7 mW, a third of it
(``2026-12-26-power-budget``). The builder treated every clock gate as a
sink and then built a tree below each gate again: the gate drove one
BUFx12, which drove about 2.4 more, each with about eight registers. Of the
tree's 2,029 buffers, 1,771 stood below a gate, and they took 11.6 mW of
the workload's power. Each gate clone already stands at the centre of at
most 40 registers within 15 um, so the buffers below it only copied the
clock across a few microns.

Change
------

``flow/cts.tcl`` now builds the tree on the two root nets only
(``clock_tree_synthesis -clk_nets``), so each gate and clone drives its own
registers with nothing below it. The gate is sized for its group, so that
the gates' delays stay close: ``ICGx2`` up to 8 registers, ``ICGx3`` up to
20, ``ICGx4`` up to 30, ``ICGx5`` above, and ``ICGx5`` for a macro clock
pin as before. The tree above the gates is the builder's, with SLVT BUFx12
and BUFx24 on the long nets, as in 1.0.

Each variant ran ``flow/cts.tcl`` on the placed database of the release
(the same placement as 1.0), on 8 threads, and the power runs
(``make power-cts``: the testbench's three runs on a netlist of the
clock-tree database, placement parasitics, TT) on its result. Figures are
``flow/cts.tcl``'s own report after its repair, at SS unless marked.

==================================  ===========  =============  ===========  ===========
figure                              1.0          gates drive    buffer list  LVT tree
                                                 registers      x4 to x12    and gates
==================================  ===========  =============  ===========  ===========
clock buffers                       2,029        199            not counted  not counted
``clk`` skew, SS / FF               57.5 / 45.5  52.4 / 31.6    65.3 / 36.8  63.9 / 35.4
``clk`` latest sink                 322.7 ps     291.2 ps       302.4 ps     340.7 ps
``aclk`` skew, SS / FF              22.3 / 15.3  34.9 / 24.2    30.4 / 20.5  41.9 / 26.7
``aclk`` latest sink                323.2 ps     282.0 ps       277.5 ps     350.4 ps
worst clock-pin slew, SS            46.4 ps      67.2 ps        not read     not read
setup, SS                           +27.3 ps     +16.1 ps       +2.0 ps      +28.7 ps
hold, worst of SS and FF            +8.6 ps      +9.0 ps        +8.0 ps      +8.9 ps
cell area                           18,069 um2   17,624 um2     17,622 um2   17,502 um2
full load                           50.42 mW     39.91 mW       not run      not run
frozen                              38.04 mW     29.98 mW       not run      not run
idle                                5.29 mW      4.54 mW        not run      not run
frozen / full load                  75.4%        75.1%                       
==================================  ===========  =============  ===========  ===========

The last two columns start from the middle one. A buffer list of BUFx4,
BUFx6f, BUFx8 and BUFx12, with BUFx6f at the leaves, raised the skew to
65.3 ps and left 2.0 ps of setup, since the builder chose small buffers for
long nets. The LVT tree, with LVT gates, added about 50 ps of insertion
delay, which leaves ``aclk`` at 350.4 ps and ``clk`` at 340.7 ps, too near
the 350 ps target once the tree is routed. At TT an LVT buffer takes about
15% less energy a cycle than its SLVT twin (BUFx12: 2.81 against 3.31 fJ
from the library tables), which is about 0.4 mW of this tree, so the SLVT
tree was kept. Neither of these variants had its power run.

The chosen tree, with the scan chains reordered and hold repair bounded as
in ``2026-12-26-hold-buffers``, gave at the clock tree::

    power_full_mw 39.817
    power_idle_mw 4.536
    power_frozen_mw 29.917
    idle_power_pct 11.4
    frozen_power_pct 75.1

===================================  ===============  ===============
class, mW (% of its full load)       1.0 at the tree  1.1 at the tree
===================================  ===============  ===============
clock-tree buffers and clock gates   16.69 (33.1)     6.18 (15.5)
flops                                11.70 (23.2)     11.84 (29.7)
combinational logic                  21.84 (43.3)     21.69 (54.5)
leakage                              0.20 (0.4)       0.11 (0.3)
full load                            50.42            39.82
frozen                               38.04            29.92
idle                                 5.29             4.54
===================================  ===============  ===============

Full load fell by 10.6 mW (21%) and frozen power by 8.1 mW, which leaves
the frozen ratio at 75.1%, as the budget foresaw: the buffers below the
gates that clock the update sections stop when frozen, so the saving falls
on both runs nearly in proportion. The gates now carry the registers'
clock wires themselves, so their own power rose from 1.67 to 3.22 mW. The
tree above the gates (199 buffers, 2.94 mW) runs in every state and is now
the largest part of idle power.

Routed check
------------

The middle column alone, before the scan and hold changes, was routed and
extracted in a build of its own: detailed route with no violation, and at
the ECO stage setup +8.4 ps at SS and hold +2.2 ps, with nothing to repair
(the ECO needed no pass). The chosen tree is confirmed by the sign-off run
of release 1.1.
