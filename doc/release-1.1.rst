Release 1.1
===========

Release 1.1 of Bearberry-PIMC is the block of release 1.0 with three
changes: a clock tree built for power, scan chains ordered by clock net,
and an ECO that sizes and places the clock gates for their routed wires.
The RTL, the testbench and its vectors are those of 1.0, and the design is
bit-exact with them. Full-load power falls by a fifth. Frozen power still
misses its target.

The release commit is ``a5cd8e3``. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of it, with an empty build
folder, gave SIGNOFF PASS under the release bars
(``runs/2026-12-27-release-run-1.1.rst``).

Commit
------

=========================  ===============================================================
item                       state
=========================  ===============================================================
release commit             ``a5cd8e3``
release run                ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
                           ``a5cd8e3``, empty build folder and ``HOME``: SIGNOFF PASS, 29
                           checks passed (``runs/2026-12-27-release-run-1.1.rst``)
own checks                 all passed or pending (frozen power, 75.1%)
candidate's sign-off       ``signoff run --record`` at ``4ead753``, in a copy of the clean
                           build of ``ca89b51`` run through the ECO at ``bb7ebbb``: SIGNOFF
                           PASS, 28 checks passed (``runs/2026-12-27-clock-gate-median.rst``);
                           ``runs/signoff.csv`` holds its figures
layout                     the release run's final DEF and netlist equal the candidate's
                           byte for byte
release 1.0                ``364fe68``, rebuilt by ``make signoff`` in a clean checkout
                           of it
=========================  ===============================================================

Changes since 1.0
-----------------

- Clock tree (``flow/cts.tcl``): the tree is built on the two root nets
  only. Each clock gate and clone drives its registers with no buffer
  below it, sized for their count. The 1,771 BUFx12 below the gates are
  gone (``runs/2026-12-26-cts-power.rst``).
- Scan chains (``flow/scan_reorder.tcl``): after the tree is built, each
  chain's flops are reordered so that those on one clock net follow each
  other. Hold repair keeps 20 ps of setup. The delay cells of hold repair
  fell from 2,095 to 419 at the tree (``runs/2026-12-26-hold-buffers.rst``).
- ECO (``flow/eco.tcl``): on the routed layout with extracted parasitics,
  a clock gate whose registers see more than 62 ps of clock-pin slew at SS
  takes the next size up. A gate of the largest size moves to the median
  of its registers, with the cells around its new place free to move in
  legalization. Each repair runs only on its own violation, and the stage
  runs up to four passes (``runs/2026-12-26-clock-slew-eco.rst``,
  ``runs/2026-12-27-clock-gate-median.rst``).
- The model self-check runs in ``make ci``, with its listed test as an
  expected failure (``make check-model``).
- The own checks read their targets from ``signoff/targets.toml``, and the
  drop limit from the locked limits file.
- Control mutant 92 has an equivalence proof from the zero start
  (``make proof-mutant92``, ``runs/2026-12-26-mutant-92-proof.rst``).
- The cause of the model self-check's miss is traced and written into the
  integration notes (``runs/2026-12-26-workload-convergence-cause.rst``).

Figures
-------

Routed and extracted, from the release run and its own checks
(``runs/2026-12-27-release-run-1.1.rst``). Each equals the figure of the
candidate's sign-off run and own checks
(``runs/2026-12-27-clock-gate-median.rst``).

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup slack, SS / TT / FF              +1.6 / +192.3 / +260.5 ps
hold slack, SS / TT / FF               +26.0 / +15.9 / +7.5 ps
``clk`` skew and latest sink, SS       61.8 ps, 291.8 ps
``aclk`` skew and latest sink, SS      37.4 ps, 282.5 ps
clock-pin slew, TT                     50.6 ps at TT, worst of 10,541 register clock pins
worst ``scan_en`` slew, SS             236.8 ps (limit 320 ps)
SLVT share                             1.2% of logic cells, 1.0% of all instances
flops behind clock gates               90.4% (9,528 of 10,541)
static drop at 1.25 x full load        VDD 0.71% (5.00 mV), VSS 0.54% (3.77 mV)
router and DRC violations              0
placed cells                           111,260 (114,539 in 1.0)
signal wire                            584,860 um (590,740 in 1.0)
outline and utilization                219.51 x 156.60 um, 53.1% on the final layout
throughput and uplink latency          32 cycles per sample, 3 cycles (sign-off's bench)
idle and frozen power                  11.4% and 75.1% of full load (below)
memory power                           11.2 mW at full load, the estimate of 1.0
sign-off                               SIGNOFF PASS under ``--release``, 29 checks passed
=====================================  ==============================================

Power against 1.0
-----------------

Standard-cell power at TT with the testbench's activity, on the routed
netlists with extracted parasitics.

===========  ====================  ====================  ==========
run          1.0 (``99172e7``)     1.1 (``a5cd8e3``)     change
===========  ====================  ====================  ==========
full load    50.70 mW              40.13 mW              -10.57 mW
idle         5.24 mW (10.3%)       4.56 mW (11.4%)       -0.68 mW
frozen       38.22 mW (75.4%)      30.13 mW (75.1%)      -8.09 mW
===========  ====================  ====================  ==========

Most of the saving is in the clock tree. Its buffers below the gates
clocked the update sections too, so the saving falls on full load and on
frozen power nearly in proportion. The frozen ratio drops by only
0.3 points.

Attempts on frozen power
------------------------

The budget (``runs/2026-12-26-power-budget.rst``) showed, before any run,
that the physical design cannot bring frozen power to 70%. The five parts
that it owns take 17.0 mW of full load. Even at zero they would leave
frozen power at 73.3%, since most of them also stop when adaptation stops.

======================================  =========================  ==========================================
attempt                                 result                     record
======================================  =========================  ==========================================
1. clock tree built for power           taken: full load -10.6 mW  ``runs/2026-12-26-cts-power.rst``
                                        at the tree, frozen 75.1%
2. hold buffers traced to their cause   taken: 2,095 to 419        ``runs/2026-12-26-hold-buffers.rst``
                                        delay cells
3. lane floorplan with regions          not taken: legalization    ``runs/2026-12-26-lane-regions.rst``
                                        failed twice
======================================  =========================  ==========================================

Listed misses
-------------

Each row stands in ``signoff/pending``.

- ``frozen_power_pct``: 75.1% of full load against 70%, after three
  attempts in 1.0 and three in 1.1. The budget shows that the physical
  design cannot reach the target. The parts that run alike in both states
  (the lane multipliers and accumulators, the detector and the basis
  generator) would have to give up about 6.8 mW more.
- ``workload_converges``: the model self-check's workload test. Its cause
  is traced to the slow convergence of the correlated lane basis at full
  drive, not a fault of the design.

Known limitations
-----------------

- Memory power and timing through the memories are estimates. The memory
  views are abstracts with typical timing only (derated by 10%) and no
  power data. The memories have no layout, so their cells in the GDS are
  empty, and LVS takes them as their LEF pins.
- The timing models leave out scan shift, on-chip variation, clock
  uncertainty, the earliest clock-to-output, input transition and power,
  as each model states at its top.
- One extraction rule set serves every corner, so the SPEF is the same at
  SS, TT and FF.
- No test patterns are made beyond the scan shift check.
- Gate-level power comes from a simulation without cell delays, so glitch
  power is left out.

Known weaknesses
----------------

- Setup at SS is +1.6 ps on this layout (+12.0 ps in 1.0). The gates
  that the ECO made larger clock their registers earlier, which took
  about 10 ps from paths that end there.
- The tree stage sizes each clock gate by its register count, not by its
  load, so the ECO resized 37 gates and took three passes (about 80
  minutes) to do it. Legalization of a resized gate, with its neighbours
  held, moved 22 of them more than 2 um, one 15.8 um, and one to a corner
  of its registers, which the third pass then moved back to their median.
  The tree stage had set each gate at the centre of its registers. With
  the placement estimate, a step up at the tree for every gate over 53 ps
  at SS would have caught the 34 gates of the first pass
  (``runs/2026-12-27-clock-gate-legalization.rst``). A trial of that step
  at the tree, run beside the release run, brought the tree's worst estimated
  clock-pin slew from 66.5 to 53.3 ps for 0.25 mW more full-load power;
  its route was stopped for memory, so whether it spares the ECO is not
  known (``runs/2026-12-27-tree-gate-sizing-trial.rst``).
- The mutant 92 proof starts from the zero state only. From an arbitrary
  start with ``rst_n`` held low for 8 cycles, ``coherence_saturated``
  differed between the copies, and whether that reaches an output was not
  checked. The sign-off's mutant check still counts the mutant as a
  survivor.
- The four-state check shows ``scan_out`` known after a shift, but not its
  values. The scan shift check compares them.
- Of the 419 delay cells at the tree, 237 stand on scan steps that still
  change clock net. Ordering those steps by clock arrival was not tried.
- The ``aclk`` register file's 772 flops are ungated (sync-reset enable
  flops). The tree above the gates runs in every state, idle included.
