# Bearberry-PIMC

Bearberry-PIMC is a passive-intermodulation canceller with double-talk
control for one receive path of an FDD radio. It forms third- and
fifth-order products of two downlink carriers, shifts them to the uplink
carrier, filters each product with a 32-tap adaptive filter (three lanes,
96 taps), and subtracts the lane sum from the uplink. The taps adapt by
delayed normalized LMS, with the step chosen by a double-talk detector that
measures coherence over 64-point transforms and freezes adaptation under
double talk. The block is one flat level, `pimc`, in ASAP7 at 1.0625 GHz,
with ten SRAM macros.

![final layout](runs/final.png)

Routed and filled layout of release 1.1, 219.5 x 156.6 um, drawn from the
candidate's build (`runs/2026-12-27-clock-gate-median.rst`), whose final
DEF the release run repeated byte for byte
(`runs/2026-12-27-release-run-1.1.rst`). Red: alignment RAMs; green:
lane history and tap register files; blue: detector register files.

## Targets and results

Release 1.1 (`a5cd8e3`) is the signed-off release, and release 1.0
(`364fe68`) the one before it.

- Release 1.1: `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
  `a5cd8e3`, with an empty build folder and an empty `HOME`, built every
  stage to the views in 4 hours 19 minutes and gave **SIGNOFF PASS**
  under the release bars, 29 checks passed, its record check among them. The own checks
  ended "all passed or pending", with frozen power the one listed miss
  (`runs/2026-12-27-release-run-1.1.rst`). The run repeated the
  candidate's layout: its final DEF and netlist equal the candidate's byte
  for byte, and every sign-off figure but the RTL simulation's time equals
  the candidate's. It rebuilds from `a5cd8e3` by `make signoff` in a clean
  checkout of it. Later commits change only records and docs.
- 1.1 candidate, before the release run: `make signoff
  SIGNOFF_FLAGS=--record` at `bb7ebbb` ran the ECO, the fill, the views, the
  sign-off and the own checks, which ended "all passed or pending". Its
  build folder was a copy of the clean build of `ca89b51`, whose flow is the
  same up to the route. Its sign-off run refused the clock-slew pending row,
  since nothing failed under it any more. `4ead753` removes that row, and
  `signoff run --record` at `4ead753`, in the same build, gave **SIGNOFF
  PASS** with 28 checks passed (`runs/2026-12-27-clock-gate-median.rst`).
  `runs/signoff.csv` comes from that run.
- Release 1.0: `make signoff` in a clean checkout of `99172e7`, with an
  empty build folder, gave SIGNOFF PASS (`runs/2026-12-26-signoff-clean.rst`).
  The release run of `364fe68` passed as well
  (`runs/2026-12-26-release-run.rst`). It rebuilds from `364fe68` by
  `make signoff` in a clean checkout of it.

The 1.0 figures come from its clean build. The 1.1 figures come from the
release run of `a5cd8e3` (`runs/2026-12-27-release-run-1.1.rst`), where
they equal those of the candidate's build at `4ead753`
(`runs/2026-12-27-clock-gate-median.rst`), unless a row names another run.
`runs/runs.rst` lists every run.

| target | specification | 1.0 (`99172e7`) | 1.1 (`a5cd8e3`) | run |
|---|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 5% OCV | not negative | +12.0 ps at SS (+109.4 ps at TT, +131.9 ps at FF), extracted, 44,254 endpoints | +1.6 ps at SS (+192.3 ps at TT, +260.5 ps at FF), extracted, 44,254 endpoints | `runs/2026-12-26-signoff-clean.rst`, `runs/2026-12-27-release-run-1.1.rst`, `runs/2026-12-27-clock-gate-median.rst` |
| hold slack, SS, TT and FF | not negative | +8.9 / +6.6 / +5.5 ps | +26.0 / +15.9 / +7.5 ps | as above |
| clock skew | at most 80 ps | `clk` 58.6 / 50.6 / 47.7 ps, `aclk` 24.0 / 19.2 / 17.2 ps at SS / TT / FF, extracted, every sink | `clk` 61.8 / 47.9 / 41.5 ps, `aclk` 37.4 / 30.4 / 27.1 ps at SS / TT / FF, extracted, every sink | `scripts/clock_tree.tcl`, as above |
| insertion delay, `clk` / `aclk` | at most 350 / 420 ps | 319.0 / 323.2 ps at SS (latest sink), 252.6 / 251.4 ps at TT, extracted | 291.8 / 282.5 ps at SS (latest sink), 229.8 / 220.1 ps at TT, extracted | `scripts/clock_tree.tcl`, as above |
| clock-pin slew at the registers | at most 60 ps at TT (the limits of sign-off) | passed, worst 46 ps (`runs/2026-12-26-clock-slew-eco.rst`) | 50.6 ps at TT, worst of 10,541 register clock pins | sign-off's `clocks`, `runs/2026-12-27-clock-gate-median.rst` |
| test-enable slew (`scan_en`) | at most 320 ps | 229.9 ps at SS, 152.8 ps at TT, 115.0 ps at FF, both modes, extracted | 236.8 ps at SS, 162.5 ps at TT, 127.0 ps at FF, both modes, extracted | `scripts/clock_tree.tcl`, `runs/2026-12-26-scan-enable-split.rst`, `runs/2026-12-27-clock-gate-median.rst` |
| SLVT share | at most 35% | 2.6% of logic cells, 1.9% of all instances | 1.2% of logic cells, 1.0% of all instances | `scripts/cell_mix.py`, as above |
| flops behind clock gates | at least 85% | 90.4% (9,528 of 10,541) | 90.4% (9,528 of 10,541) | `scripts/gated_flops.py`, as above |
| idle power / full load | at most 15% | 10.3% (5.24 of 50.70 mW, standard cells, TT, extracted, on the routed netlist, 99.1% of pins annotated) | 11.4% (4.56 of 40.13 mW, as for 1.0, 100.0% of pins annotated) | `scripts/power_runs.py`, `runs/2026-12-26-power-release.rst`, `runs/2026-12-27-clock-gate-median.rst` |
| frozen power / full load | at most 70% | 75.4% (38.22 of 50.70 mW, as for idle): miss | 75.1% (30.13 of 40.13 mW): miss, pending after three attempts in 1.1 | `scripts/power_runs.py`, `runs/2026-12-26-power-budget.rst`, `runs/2026-12-27-clock-gate-median.rst` |
| memory power | the specification's count, 1.2 mW per 1R1W register file and 0.8 mW per single-port RAM | 11.2 mW at full load, an estimate, since the memory views carry no power data; no memory is enabled in idle | 11.2 mW, the same estimate | `runs/2026-12-26-power-release.rst` |
| static IR drop per rail, 1.25 x full load | at most 3% | VDD 0.77% (5.41 mV), VSS 0.68% (4.73 mV), with the workload run's activity on the routed netlist | VDD 0.71% (5.00 mV), VSS 0.54% (3.77 mV) | `scripts/ir_drop.tcl`, as above |
| throughput | one uplink sample every 32 cycles | 32.000 cycles per sample | 32 cycles per sample | sign-off's bench, as above |
| uplink latency | at most 5 cycles | 3 cycles, also at the latest downlink phase through both restarts | 3 cycles | sign-off's bench, as above, `runs/2026-12-25-late-downlink.rst` |
| accumulate | one cycle | one 4:2 level in the carry-save loop | the same RTL | RTL (`pimc_lane`) |
| no macro enabled while idle, no tap write while frozen | never | held in every testbench run | the same RTL and testbench | `runs/2026-12-24-bench-mutants.rst` |
| outline and utilization | 1.4:1 at 54%, fixed at RTL freeze | 219.51 x 156.60 um, 52.6% at the floorplan, 54.8% on the final layout | the same outline, 53.1% on the final layout | `scripts/check_floorplan.py`, `scripts/cell_mix.py` |
| size | about 50,000 instances (first estimate), corrected to about 120,000 synthesized cells in the plan; sign-off's bar 150,000 | 111,855 synthesized cells, 114,539 placed | 111,855 synthesized, 111,260 placed | `runs/2026-12-24-lane-count.rst`, as above |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; release run 29 | SIGNOFF PASS under `--release`, 29 checks passed; 28 with `--record` at `4ead753` | as above, `runs/2026-12-26-release-run.rst` |

Power against 1.0, standard cells at TT with the testbench's activity, on
the routed netlists with extracted parasitics:

| run | 1.0 (`99172e7`) | 1.1 (`a5cd8e3`) | change |
|---|---|---|---|
| full load | 50.70 mW | 40.13 mW | -10.57 mW |
| idle | 5.24 mW (10.3%) | 4.56 mW (11.4%) | -0.68 mW |
| frozen | 38.22 mW (75.4%) | 30.13 mW (75.1%) | -8.09 mW |
| clock-tree buffers, delay cells of hold repair | 2,029, 2,174 | 204, 449 | |

The release notes of 1.1 are in `doc/release-1.1.rst`.

## Status

Release 1.1 (`doc/release-1.1.rst`, `a5cd8e3`) is signed off, with frozen
power as its one listed miss of the block's targets.

- Closed in 1.1:
  - The power budget (`runs/2026-12-26-power-budget.rst`).
  - Three attempts on frozen power: the tree built for power, hold buffers
    traced to their cause, and lane regions (the last not taken).
  - Clock-pin slew closed by the ECO, which sizes and places the clock
    gates (`runs/2026-12-26-clock-slew-eco.rst`,
    `runs/2026-12-27-clock-gate-median.rst`).
  - The model self-check in `make ci`.
  - Targets read from one file.
  - The mutant 92 proof.
  - The traced cause of the workload test's miss.
  - The release run from a clean checkout
    (`runs/2026-12-27-release-run-1.1.rst`).
- Open:
  - Frozen power, 75.1% against 70% (`signoff/pending`).
  - The model self-check's workload test (`signoff/pending`), whose cause
    is traced.
- Found beside the release run, for a later release: the tree stage sizes
  clock gates by register count, and the ECO's legalization of a resized
  gate moved 22 of 37 gates more than 2 um
  (`runs/2026-12-27-clock-gate-legalization.rst`). A trial that steps
  gates up at the tree for an estimated 53 ps at SS brought the tree's
  worst estimated clock-pin slew from 66.5 to 53.3 ps for 0.25 mW more
  full-load power. Its route was stopped for memory, so whether it spares
  the ECO is not known (`runs/2026-12-27-tree-gate-sizing-trial.rst`).
- The integration tables of `doc/` and the pictures in `runs/`
  (`runs/pictures.rst`) are drawn from the candidate's build, whose final
  DEF the release run repeated.
- The CI dry run (`.ci/run`, clean clone, empty `HOME`) passed at
  `bb7ebbb` in 22 minutes, and again at `dac1f6f`. The commits after
  `dac1f6f` change only the README, records and docs.

Release 1.0 (`doc/release-1.0.rst`) is signed off, with frozen power as
its one listed miss.

- Sign-off: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
  `99172e7`, with an empty build folder and an empty `HOME`, built every
  stage in 2 hours 20 minutes and gave SIGNOFF PASS
  (`runs/2026-12-26-signoff-clean.rst`). `make signoff` in the same build
  at `06dc941`, whose views are new and whose flow stages are unchanged,
  gave SIGNOFF PASS again, its record check among the 29 passed, and the
  own checks ended "all passed or pending". At the release commit
  `364fe68`, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
  with an empty build folder gave SIGNOFF PASS under the release bars (29
  passed) and own checks "all passed or pending", with the same layout and
  figures (`runs/2026-12-26-release-run.rst`).
- Closure: setup went from -44.6 ps at SS after the last ECO of `7f2fd59`
  to +12.0 ps, and the ten test-enable slew misses to none. The steps, each
  with its record: guard bands at placement, the clock tree and global
  route, timing-driven placement and Vt swaps in repair
  (`runs/2026-12-25-closure-place-cts.rst`); `scan_en` buffered by region
  and every net of more than 24 loads split by location
  (`runs/2026-12-26-scan-enable-split.rst`); an ICGx5 clone of its gate
  beside every memory clock pin (`runs/2026-12-26-cts-macro-gates.rst`); an
  ECO that repairs on the extraction and reroutes only the changed nets
  (`runs/2026-12-26-eco-incremental.rst`), which found nothing to repair on
  the release layout.
- Open: frozen power, 75.4% of full load against 70% after three recorded
  attempts (`signoff/pending`). The MAC multipliers, their accumulator and
  their clock tree run in both states and take 42.0% of full load, and
  with every part that only adaptation uses at zero, frozen would still be
  74.4% (`runs/2026-12-26-power-release.rst`).
- Closed: the specification, interface, integration notes and design
  review (`doc/`); the bit-accurate model and its vectors; the RTL of every
  unit; the testbench; constraints for `func` and `shift`; synthesis, scan,
  floorplan, power grid, placement, clock trees, routing, the ECO, fill,
  GDS and the hand-off views with their check; the project's own checks;
  `make signoff` from a clean checkout; CI (`make ci`).

RTL freeze: the RTL was frozen at commit `6ed5002`, with the outline fixed
at 215.190 x 152.280 um of core (219.510 x 156.600 um die, 1.40:1, 54.0% of
the frozen netlist at the floorplan; 52.6% of the netlist after the MAC
change). Each later RTL change names the report that is its reason.

Found after the release commit: the model self-check
(`python3 tests/test_pimc_model.py`, then not part of `make ci`) fails its
workload convergence test since the workload moved to full-scale carriers,
with the residual 14.9 dB below the PIM in the last 500 samples against
the test's 20 dB. It stands in `signoff/pending`
(`runs/2026-12-26-model-convergence.rst`). The cause is the slow
convergence of the correlated lane basis at full drive, not a fault of the
design, and the same traffic reaches 20 dB after about 6,000 samples
(`runs/2026-12-26-workload-convergence-cause.rst`, integration notes).
`make ci` now runs the self-check with that test as an expected failure
(`make check-model`).
The alignment fill counter's gap in the tests is closed after the release:
the refill case restarts with live data in every alignment word and
catches the counter left uncleared in bypass, which the twelve runs of the
release missed (`runs/2026-12-26-alignment-fill-test.rst`).

Known weaknesses of release 1.0, as its release notes give them, and what
has become of them on main:

- The four-state check shows `scan_out` known but not correct (the scan
  shift check covers that). Unchanged.
- Control mutant 92 survived and was argued equivalent. It now has an
  equivalence proof by k-induction from the zero start
  (`make proof-mutant92`, `runs/2026-12-26-mutant-92-proof.rst`). From an
  arbitrary start the two copies differed in one detector register, and
  whether that reaches an output was not checked. The sign-off's mutant
  check still counts it as a survivor, since the locked testbench cannot
  gain a test.
- `scripts/own_checks.py` repeated the targets of the own checks. The own
  checks, `scripts/own_checks.py` and the integration tables now read them
  from `signoff/targets.toml`, which cites the specification's Targets
  section, and the drop limit from the locked limits file.
- The ICGx5 register clones and the 834 untraced hold buffers belong to
  the 1.0 tree. In the 1.1 tree nine delay cells in ten were traced to
  scan steps between clock nets, and the chains are now ordered by clock
  net (`runs/2026-12-26-hold-buffers.rst`).

Power work for release 1.1, each with its record:

- Budget before any run (`runs/2026-12-26-power-budget.rst`): the parts
  that the physical design owns take 17.0 mW of full load, but even at
  zero they leave frozen power at 73.3%, since most of them also stop when
  adaptation stops.
- Attempt 1, the clock tree built for power: taken, full load 50.42 to
  39.82 mW at the tree, frozen 75.1% (`runs/2026-12-26-cts-power.rst`).
  Buffer lists of several sizes and an LVT tree were tried and not taken.
- Attempt 2, the hold buffers traced to their cause: taken, 2,095 to 419
  delay cells at the tree (`runs/2026-12-26-hold-buffers.rst`).
- Attempt 3, lane regions: legalization failed in two placements, and the
  read buses that the regions would shorten carry about 0.1 mW a lane of
  standard-cell power; not taken (`runs/2026-12-26-lane-regions.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes and their generated tables, design review, release notes of 1.0 |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model and the vector generator |
| `tb/` | top-level testbench and the memory models |
| `tests/` | model self-check, generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | analysis and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, targets of the own checks, pending items |
| `runs/` | run table, run records, report excerpts, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), as on the
project's build machine. `.ci/run` installs the remaining Debian packages.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, the model self-check, the flow through global placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, scan, floorplan, power grid and placement |
| `make cts` | clock trees with setup and hold repair at SS and FF |
| `make route` | global route, repair at SS and FF, detailed route |
| `make eco` | repair on extracted parasitics of the routed layout, and a route of the changed nets that keeps every other wire |
| `make final` | fill of the ECO's database, final database, DEF, netlist and GDS |
| `make views` | LEF, Liberty at SS, TT and FF, SPEF, netlist, the SDC of each mode and a manifest of their checksums |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` and the project's own checks |
| `make check-NAME`, `make check-NAME-fails` | one of the own checks, and its refusal of a broken input |
| `make power-cts`, `make power-breakdown` | the power runs on the clock-tree database, and the breakdown of the routed power by unit, lane stage and cell class |
| `make runs-pictures` | placement by unit with the clock trees, global-route congestion, VDD and VSS drop maps (`runs/pictures.rst`) |
| `make integration-tables` | pin, clock, scan, drop, bump-current and power tables of the integration notes |
| `python3 tests/test_pimc_model.py` | self-check of the reference model |
| `make proof-mutant92`, `make proof-mutant92-fails` | The equivalence proof of control mutant 92 (SymbiYosys, k-induction on smtbmc with Z3, from the zero start), outside CI, about 3 minutes; the second target shows it refusing a mutant that differs |
| `make check-model`, `make check-model-fails` | The model self-check as `make ci` runs it. A test named `test_KEY` whose KEY stands in `signoff/pending` runs as an expected failure, and every other test must pass. The check fails when an unlisted test fails, when a listed test passes (its row must then be removed) and when a listed test stops on an error instead of its assertion. `make check-model-fails` shows it refusing a copy of the pending list without the `workload_converges` row, and one with a row for a test that passes. It stays outside CI, since it needs that row. |

Placement is timing-driven (`TIMING_DRIVEN=1`, the default), and the
stage took 33 minutes in the clean build of `99172e7`. `make ci` places
without it, for time, so CI's placement figures are not the flow's.

The flow's stages always run on 8 threads (`FLOW_THREADS` in the Makefile),
since the placer, the router and repair can give another layout at another
count. `THREADS` sets only the number of jobs of `signoff run`. A stage runs
again only when the content of its inputs changes.
