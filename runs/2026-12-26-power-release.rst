Power and drop of the release layout
====================================

The power check (``scripts/power_runs.py``) ran in ``make signoff`` on the
routed and filled netlist of the clean build of ``99172e7``, with the
clone at ``06dc941`` (``2026-12-26-signoff-clean``). Each run is the
testbench's own run of that name on the routed netlist (Verilator, no cell
delays), traced over a window of 10,000 ns and read by OpenSTA at TT with
the extracted parasitics. The runs are defined in the specification
(power runs): full load and frozen carry the same traffic, both carriers at
full scale, and differ only in that every decision of the detector freezes;
idle is bypass with the downlink muted.

::

    power_full_mw 50.704
    power_idle_mw 5.243
    power_frozen_mw 38.221
    idle_power_pct 10.3
    frozen_power_pct 75.4
    activity_pins_pct 99.1
    macro_power_estimate_mw 11.2
    OPEN power_runs: pending frozen_power_pct; frozen at 75.4% of full load, limit 70%

=====================  ==========  ==========  ==========
figure                 full load   idle        frozen
=====================  ==========  ==========  ==========
standard cells         50.70 mW    5.24 mW     38.22 mW
ratio to full load     100%        10.3%       75.4%
target                             15%         70%
memories (estimate)    11.2 mW     0           11.2 mW
=====================  ==========  ==========  ==========

The memory figures are the specification's count (1.2 mW for each 1R1W
register file, 0.8 mW for each single-port RAM), not a measurement: the
memory views carry no power data. No memory is enabled in idle. The
sign-off run's own power figure, 60.74 mW at TT, adds the memories to
standard cells with its own activity.

Against the last routed figure (``7f2fd59``: 55.68 mW full load, 79.1%
frozen), the two RTL changes taken for frozen power lowered full load by
5.0 mW and frozen power by 5.8 mW.

Breakdown
---------

``make power-breakdown`` split the same three runs by unit, by lane
function and by class (``scripts/power_breakdown.py``; 40.1% of full load is
attributed by rule, through the cells that a cell drives). By class, in mW
and % of full load:

==================================  ==============  =============  ==============
class                               full load       idle           frozen
==================================  ==============  =============  ==============
clock-tree buffers and clock gates  16.686 (32.9)   4.030 (7.9)    13.470 (26.6)
flops                               11.735 (23.1)   0.926 (1.8)    8.465 (16.7)
combinational logic                 22.088 (43.6)   0.018 (0.0)    16.072 (31.7)
leakage, every cell                 0.197 (0.4)     0.269 (0.5)    0.215 (0.4)
total                               50.704 (100.0)  5.243 (10.3)   38.221 (75.4)
==================================  ==============  =============  ==============

The three lanes, by function:

===============================  ==============  ==============
function, three lanes            full load       frozen
===============================  ==============  ==============
MAC multipliers and pre-adders   12.889 (25.4)   12.714 (25.1)
carry-save accumulator           3.180 (6.3)     3.170 (6.3)
update products                  5.276 (10.4)    0.132 (0.3)
tap write path                   3.722 (7.3)     0.056 (0.1)
read registers                   0.816 (1.6)     0.784 (1.5)
command and control              0.391 (0.8)     0.248 (0.5)
lane clock gates and their tree  10.403 (20.5)   7.199 (14.2)
three lanes                      36.678 (72.3)   24.303 (47.9)
===============================  ==============  ==============

Freezing stops the update products, the tap write path and their clocks:
they take 12.30 mW at full load and 0.51 mW while frozen. With them at
zero, frozen would still be 74.4% of full load, so the 70% target cannot be
reached by stilling adaptation further. The MAC multipliers, the
accumulator and the gates and tree that clock them take 21.3 mW (42.0% of
full load) and run in both states, since the cancellation goes on while
frozen. Outside the lanes, the detector
(5.69 mW), the basis generator (2.50 mW) and the top-level clock trunk
(1.73 mW) run the same in both states.

In idle the register file (1.13 mW) and the top-level clock trunk
(1.71 mW) are the largest parts, as the design intends: the stream
registers, sample counters and NCO accumulators run in bypass.

Static drop
-----------

``scripts/ir_drop.tcl`` at 1.25 times full load, with the workload run's
activity and the memories at their counted figures, fed at the bump
landings of ``[power.sources]``::

    ir_drop_vdd_mv 5.41
    ir_drop_vdd_worst_cell clkbuf_1_0_0_clk_regs,73.1160,133.6500
    ir_drop_vdd_pct 0.77
    ir_drop_vss_mv 4.73
    ir_drop_vss_worst_cell clkbuf_leaf_39_clk,203.4720,65.8800
    ir_drop_vss_pct 0.68
    PASS ir_drop

The block uses 0.77% of the 3% limit on VDD and 0.68% on VSS, a quarter of
it or less. The sign-off run's ir check, at workload power, read 0.63%.
The maps are ``ir-vdd.png`` and ``ir-vss.png`` (``pictures.rst``).
