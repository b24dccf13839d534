Release run of a5cd8e3 from a clean checkout
============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of
``a5cd8e3``, with an empty build folder and an empty ``HOME``, on 8 flow
threads and ``signoff run -j 8``. It is both ``make signoff`` from a clean
checkout and ``signoff run signoff/pimc.toml --release``, whose release
bars fail any open item. It started at 04:49, the sign-off ended at
09:56 and the own checks at 10:14, beside a trial of the tree stage on 6 threads for the first two
hours (``2026-12-27-tree-gate-sizing-trial``).

Stages, by the times of their logs and databases:

=============================  ==========
stage                          minutes
=============================  ==========
synthesis                      7
floorplan and power grid       3
placement                      47
clock trees                    8
route                          70
ECO, three passes and a check  115
fill, final database and GDS   1
views                          9
sign-off                       48
own checks, beside sign-off    66
=============================  ==========

Placement and the route ran longer than in the clean build of ``ca89b51``
(33 and 63 minutes), since the trial shared the machine with them.

Verdicts
--------

As they came out::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_sample=32 bench_ul_latency_cycles=3 bench_carrier_start_ns=22717 bench_carrier_end_ns=96013 synth_cells=1.1186e+05 die_area_um2=34375 core_area_um2=32769 cell_area_um2=15510 wire_length_um=5.8486e+05 power_mw=50.34 period_ns=0.94118 setup_slack_ns=0.001624 hold_slack_ns=0.007527 timed_endpoints=44254 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, as ``make signoff`` ended them::

    PASS scan_shift
    PASS four_state
    PASS clock_tree
    PASS cell_mix
    PASS gated_flops
    OPEN power_runs: pending frozen_power_pct; frozen at 75.1% of full load, limit 70%
    PASS ir_drop
    PASS check_views
    own checks: all passed or pending

The top-level ``make`` ended without an error. The power check's own
target fails on the listed miss inside ``make -k``, as in the release run
of 1.0, and the summary takes it as open against its pending row.

``report.json`` gives the verdict PASS with the release bars applied. The
record check compared the figures with ``runs/signoff.csv``, which the
``--record`` run at ``4ead753`` wrote, and passed.

The ECO
-------

Its passes were those of the candidate's run at ``bb7ebbb``
(``2026-12-27-clock-gate-median``):

- Pass 1: 34 clock gates over the 62 ps bound at SS, 34 cells resized,
  113 nets touched.
- Pass 2: one hold violation and 3 gates over the bound, 23 cells new,
  resized or moved.
- Pass 3: one gate of the largest size over the bound, moved to the median
  of its registers, 9 cells new, resized or moved.
- Pass 4: nothing to repair, setup +1.6 ps and hold +7.5 ps.

Against the candidate
---------------------

The build repeated the candidate's layout:

- The placed and clock-tree databases equal those of the clean build of
  ``ca89b51`` byte for byte.
- The final DEF and the final netlist equal the candidate's byte for byte.
- The GDS differs in 1,224 bytes, with the same length; as in the release
  run of 1.0, these are the dates in its headers.
- The routed and ECO databases differ in their bytes, with the same
  violation counts in every pass of the detailed route and the same
  figures after it.
- Of the views, the LEF, the netlist, the three Liberty models and both
  SDC files are equal, and the SPEF differs only in its ``*DATE`` line.
- Of the sign-off's 99 figures, every one equals that of the candidate's
  run at ``4ead753`` but the RTL simulation's time (6.3 s against 6.8 s).

So every figure of the candidate (``2026-12-27-clock-gate-median``) is a
figure of this run too: setup +1.6 / +192.3 / +260.5 ps and hold +26.0 /
+15.9 / +7.5 ps at SS / TT / FF, 50.6 ps of clock-pin slew at TT, 584,860
um of wire, 111,260 placed cells and 50.34 mW in the sign-off's power
check. The own checks' figures follow.

The own checks' figures equal the candidate's as well: the power runs
gave 40.13 mW at full load, 4.56 mW idle (11.4%) and 30.13 mW frozen
(75.1%), with 100.0% of pins annotated; the drop at 1.25 times full load
was 0.71% (5.00 mV) on VDD and 0.54% (3.77 mV) on VSS. The logs of the
clock-tree, cell-mix, gated-flop and drop checks differ from the
candidate's in no line but times and memory, and that of the views check
only in the manifest's commit.
