Release 1.1
===========

Release 1.1 of Bearberry-PIMC is to be the block of release 1.0 with a
clock tree built for power, scan chains ordered by clock net and an ECO
that sizes the clock gates for their routed wires. The RTL, the testbench
and its vectors are those of 1.0, and the design is bit-exact with them.
Full-load power falls by a fifth. Frozen power still misses its target.

These notes describe a candidate. No layout of its flow has passed
sign-off yet, so it is not a release.

Commit
------

=========================  ===============================================================
item                       state
=========================  ===============================================================
flow commit                ``f70d3c2`` (the ECO that resizes the clock gates)
last built layout          ``make signoff`` in a clean checkout of ``ca89b51`` with an
                           empty build folder, before the ECO change
sign-off verdict           of that layout: SIGNOFF FAIL, 27 checks passed, ``clocks``
                           failed on clock-pin slew (66.6 ps at TT, limit 60 ps)
own checks                 of that layout: all passed but frozen power (75.0%)
release run                not made
release 1.0                ``364fe68``, rebuilt by ``make signoff`` in a clean checkout
                           of it
=========================  ===============================================================

Changes since 1.0
-----------------

- Clock tree (``flow/cts.tcl``): the tree is built on the two root nets
  only, and each clock gate and clone drives its registers with no buffer
  below it, sized for their count. The 1,771 BUFx12 below the gates are
  gone (``runs/2026-12-26-cts-power.rst``).
- Scan chains (``flow/scan_reorder.tcl``): after the tree is built, each
  chain's flops are reordered so that those on one clock net follow each
  other. Hold repair keeps 20 ps of setup. The delay cells of hold repair
  fell from 2,095 to 419 at the tree (``runs/2026-12-26-hold-buffers.rst``).
- ECO (``flow/eco.tcl``): a clock gate whose registers see more than 62 ps
  of clock-pin slew at SS on the routed layout takes the next size up, and
  each repair runs only on its own violation
  (``runs/2026-12-26-clock-slew-eco.rst``).
- The model self-check runs in ``make ci``, with its listed test as an
  expected failure (``make check-model``).
- The own checks read their targets from ``signoff/targets.toml`` and the
  drop limit from the locked limits file.
- Control mutant 92 has an equivalence proof from the zero start
  (``make proof-mutant92``, ``runs/2026-12-26-mutant-92-proof.rst``).
- The cause of the model self-check's miss is traced and written into the
  integration notes (``runs/2026-12-26-workload-convergence-cause.rst``).

Figures of the ``ca89b51`` layout
---------------------------------

Routed and extracted, from the sign-off run with ``--record`` and the own
checks of the same build (``runs/2026-12-26-clock-slew-eco.rst``). They are
not a release's figures, since the clock check failed.

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup slack, SS / TT / FF              +12.4 / +107.4 / +130.0 ps
hold slack, SS / TT / FF               +18.7 / +11.0 / +0.9 ps
``clk`` skew and latest sink, SS       58.4 ps, 288.2 ps
``aclk`` skew and latest sink, SS      37.4 ps, 282.5 ps
clock-pin slew, TT                     66.6 ps, 24 of 10,541 register pins over 60 ps
worst ``scan_en`` slew, SS             238.7 ps (limit 320 ps)
SLVT share                             1.2% of logic cells
flops behind clock gates               90.4% (9,528 of 10,541)
router and DRC violations              0
logic cells                            103,285 (114,539 in 1.0)
signal wire                            584,759 um
=====================================  ==============================================


Power against 1.0
-----------------

Standard-cell power at TT with the testbench's activity, on the routed
netlists with extracted parasitics. The 1.1 figures are those of the
``ca89b51`` layout, before the ECO resized 34 gates.

===========  ====================  ====================  ==========
run          1.0 (``99172e7``)     1.1 (``ca89b51``)     change
===========  ====================  ====================  ==========
full load    50.70 mW              40.02 mW              -10.68 mW
idle         5.24 mW (10.3%)       4.47 mW (11.2%)       -0.77 mW
frozen       38.22 mW (75.4%)      30.03 mW (75.0%)      -8.19 mW
===========  ====================  ====================  ==========

The saving lies in the clock tree, whose buffers below the gates also
clocked the update sections, so it falls on full load and frozen power
nearly in proportion and leaves the frozen ratio 0.4 points lower.

Attempts on frozen power
------------------------

The budget (``runs/2026-12-26-power-budget.rst``) showed before any run
that the physical design cannot bring frozen power to 70%: the five parts
that it owns take 17.0 mW of full load, and even at zero they leave frozen
power at 73.3%, since most of them also stop when adaptation stops.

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

- ``frozen_power_pct``: 75.0% of full load against 70%, after three
  attempts in 1.0 and three in 1.1. The budget shows that the physical
  design cannot reach the target, and that the parts which run alike in
  both states (the lane multipliers and accumulators, the detector and the
  basis generator) would have to give up about 6.8 mW more.
- ``workload_converges``: the model self-check's workload test, whose
  cause is traced to the slow convergence of the correlated lane basis at
  full drive, not a fault of the design.
- ``pimc:clocks:slew/*/TT``: the clock-pin slew of the ``ca89b51`` layout,
  until the resized gates reach sign-off.

Known limitations
-----------------

- Memory power, and timing through the memories, are estimates: the memory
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

- The tree stage sizes each clock gate by its register count, not by its
  load, so the ECO had to resize 34 gates for the clock-pin slew of the
  routed wires.
- The mutant 92 proof starts from the zero state only. From an arbitrary
  start with ``rst_n`` held low for 8 cycles, ``coherence_saturated``
  differed between the copies, and whether that reaches an output was not
  checked. The sign-off's mutant check still counts the mutant as a
  survivor.
- The four-state check shows ``scan_out`` known after a shift but not its
  values (the scan shift check compares them).
- Of the 419 delay cells, 237 stand on scan steps that still change clock
  net; ordering those steps by clock arrival was not tried.
- Hold at FF on the ``ca89b51`` layout is +0.9 ps in the sign-off run,
  against +5.5 ps for 1.0. The ECO repairs hold only below 0 ps, so the
  margin is thin.
