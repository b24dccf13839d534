Sign-off run after the ECO, from a clean checkout
=================================================

``make signoff`` ran in a clean clone of the repository with an empty
``HOME``. The clone was made at ``9119501``, where ``make route`` ran
synthesis through detailed routing on 8 threads (synthesis, placement and
the clock tree in about 100 minutes, routing in 100). The clone was then
brought to ``7f2fd59`` by ``git pull``, and ``make signoff`` ran the ECO,
fill, GDS, the hand-off views, ``signoff run`` (``-j 8``) and the project's
own checks. The inputs of the stages up to routing are unchanged by
content between the two commits, so make did not run them again. No file
was edited and no stage was run by hand.

The clock-tree database of the clean build equals the working build's byte
for byte (the working build ran that stage on 10 threads), and the route's
detailed passes gave the same violation counts as in the working build (on
14 threads). The ECO is described in ``2026-12-25-eco``.

::

    SIGNOFF FAIL pimc (not signed off): 26 passed; failed: record; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

============  ======  ==========================================================
check         result  figure or cause
============  ======  ==========================================================
gatesim       PASS    24 items, the synthesized and the routed netlist
equiv         PASS    compared with ``scan_en`` at 0; scan outputs not compared
placement     PASS    127,225 placed cells, 58.2% utilization
routing       PASS    0 router violations, 0 shorts, 0 opens, 712,011 um of signal wire
power         PASS    65.34 mW at TT (11.33 mW of it macros, by the specification's count)
ir            PASS    0.68% VDD, 0.57% VSS at workload power
drc, lvs      PASS
clocks        PASS    latency 277.7 ps, skew 44.7 ps, clock-pin slew 18.1 ps at TT
slack         OPEN    setup -44.6 ps at SS, func, 46 of 21,891 endpoints, -643.4 ps in all;
                      hold passes at every corner in both modes (worst +5.5 ps at FF)
electrical    OPEN    10 clock gate ``SE`` pins over the 320 ps slew limit at SS (worst
                      339 ps), 4 at TT and FF
record        FAIL    setup moved from -25.1 to -44.6 ps (more than 2% of the period),
                      and 7 figures were not yet in ``runs/signoff.csv``
============  ======  ==========================================================

The other checks (lock, design, bench, coverage, mutants, size, rtl,
structure, crossings, macros, grid, parasitics, corners, sdc, constrained,
exceptions, goals) passed as in the first run. Slack and electrical are open
rather than failed because ``signoff/pending`` lists them.

Setup by corner (ns, func): SS -0.0446, TT +0.0501, FF +0.0705. Hold: SS
+0.0277, TT +0.0154, FF +0.0055. The worst path runs inside lane 2:

::

    setup/func/SS fail -0.044622 ns (at least 0),
        u_filter/g_lane[2].u_lane/basis_sum[13]$_DFF_P_/QN to
        u_filter/g_lane[2].u_lane/k3_sum_5[26]$_DFF_P_/D;
        46 of 21891 endpoints miss, by 0.6434 ns in all

Against the first run, the ECO mended hold (from -3.5 ps) and 88 of the 98
slew misses, and lost 19.5 ps of setup through the second detailed route.

Own checks
----------

The own checks ran beside the command, on the same layout, and the summary
ended ``own checks: all passed or pending``:

=============  ======  ==================================================
check          result  figures
=============  ======  ==================================================
scan_shift     PASS    all 16 chains
four_state     PASS    no control output unknown after reset
clock_tree     PASS    clk 326.1 ps latest sink, 57.8 ps skew at SS; aclk 301.8 ps, 21.7 ps
cell_mix       PASS    SLVT 2.1% of logic cells, 57.9% utilization
gated_flops    PASS    9,459 of 10,472 flops (90.3%)
power_runs     FAIL    full load 55.68 mW of standard cells, idle 8.9%, frozen 79.1% (limit 70%, pending)
ir_drop        PASS    1.25 times full load: VDD 0.85% (5.92 mV), VSS 0.72% (5.05 mV)
check_views    PASS    LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC agree
=============  ======  ==================================================

The power runs took about 70 minutes here (the gate-level build 20, the traced
windows 34, two at a time), with 99.2% of pins annotated from the
simulation. They give the same figures as on the first sign-off layout to
within 0.01 mW, since the ECO changed 161 of 127,225 cells.

Power runs and drop on the first sign-off layout
------------------------------------------------

The power runs now build on a routed netlist: Verilator 5.046 had stopped
with an internal error (``V3Localize.cpp:210``, AstVarRef not under
function) once the gate clones made groups of traced gated clocks share an
activity flag with the testbench's clock process, whose flag setter it then
placed outside any function. ``tb/gate_power/pimc_power_trace.vlt`` reads
both testbench clocks as public, so the traced nets that follow them are
compared at every dump and no setter is made. On the routed netlist of the
first sign-off layout (``6ed5002``), with extracted parasitics at TT, the
check took 63 minutes (the gate-level build 18, the traced runs most of the
rest) and 5.1 GB:

==========================  ==========================
figure                      value
==========================  ==========================
workload, standard cells    55.67 mW
idle                        4.97 mW, 8.9% (limit 15%)
frozen                      44.03 mW, 79.1% (limit 70%)
pins annotated from SAIF    99.2%
==========================  ==========================

With that run's workload activity, ``scripts/ir_drop.tcl`` at 1.25 times
full load gave 0.85% (5.93 mV) on VDD and 0.72% (5.04 mV) on VSS, against
3%.
