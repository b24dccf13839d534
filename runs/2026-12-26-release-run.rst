Release run of 364fe68 from a clean checkout
============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of the
release commit ``364fe68``, with an empty build folder and an empty
``HOME``, on 8 flow threads and ``signoff run -j 8``. So the one command
is both ``make signoff`` from a clean checkout and ``signoff run
signoff/pimc.toml --release``, whose release bars fail any open item. It
started at 10:27 and ended at 13:09, sharing the machine with two CI dry
runs and other work.

Both verdicts, as they came out::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS scan_shift
    PASS four_state
    PASS clock_tree
    PASS cell_mix
    PASS gated_flops
    OPEN power_runs: pending frozen_power_pct; frozen at 75.4% of full load, limit 70%
    PASS ir_drop
    PASS check_views
    own checks: all passed or pending

``report.json`` gives the verdict PASS with the release bars applied. The
top-level ``make`` ended without an error. The frozen ratio is a key of the
project's own power check, so it stands open in the own checks' summary
and not in the command's verdict.

The build repeated the first clean build of ``99172e7``
(``2026-12-26-signoff-clean``): the placed and clock-tree databases and the
final DEF are equal byte for byte, and the GDS differs only in the dates of
its library and structure headers (1,200 bytes, all in BGNLIB and BGNSTR
records). The routed database differs in its bytes, with the same violation
counts in every detailed-route pass and the same figures after it. Every
figure of the sign-off run equals the first run's: setup +12.0 ps at SS,
hold +5.5 ps at FF, 60.74 mW at TT, 0.63% drop at workload power, 44.9 ps
of skew and 590,740 um of wire. The own checks gave 50.70 mW at full load,
10.3% idle, 75.4% frozen, 99.1% of pins annotated, and 0.77% (VDD) and
0.68% (VSS) of drop at 1.25 times full load.
