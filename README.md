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

Routed and filled layout of release 1.1, 219.5 x 156.6 um
(`runs/pictures.rst`). Red: alignment RAMs; green: lane history and tap
register files; blue: detector register files.

## Targets and results

Release 1.1 (`a5cd8e3`) is the signed-off release. Its figures come from
its release run, `make signoff SIGNOFF_FLAGS=--release` in a clean clone
of `a5cd8e3` with an empty build folder and an empty `HOME`
(`runs/2026-12-27-release-run-1.1.rst`), unless a row names another run.
Release 1.0 (`364fe68`) is the release before it, with the figures of its
clean build at `99172e7` (`runs/2026-12-26-signoff-clean.rst`). Power is
standard-cell power at TT with the testbench's activity, on the routed
netlist with extracted parasitics.

| target | specification | 1.0 (`99172e7`) | 1.1 (`a5cd8e3`) |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 5% OCV | not negative | +12.0 ps | +1.6 ps (+192.3 TT, +260.5 FF) |
| hold slack, SS / TT / FF | not negative | +8.9 / +6.6 / +5.5 ps | +26.0 / +15.9 / +7.5 ps |
| clock skew, every sink, SS | at most 80 ps | `clk` 58.6, `aclk` 24.0 ps | `clk` 61.8, `aclk` 37.4 ps |
| insertion delay, `clk` / `aclk`, SS | at most 350 / 420 ps | 319.0 / 323.2 ps | 291.8 / 282.5 ps |
| clock-pin slew at the registers, TT | at most 60 ps | 46 ps (`runs/2026-12-26-clock-slew-eco.rst`) | 50.6 ps |
| `scan_en` slew, SS | at most 320 ps | 229.9 ps | 236.8 ps |
| SLVT share of instances | at most 35% | 1.9% | 1.0% |
| flops behind clock gates | at least 85% | 90.4% | 90.4% |
| full-load power | | 50.70 mW | 40.13 mW |
| idle power / full load | at most 15% | 10.3% (5.24 mW) | 11.4% (4.56 mW) |
| frozen power / full load | at most 70% | 75.4% (38.22 mW): miss | 75.1% (30.13 mW): miss |
| memory power (estimate, counted) | 1.2 mW a 1R1W file, 0.8 mW a RAM | 11.2 mW | 11.2 mW |
| static IR drop at 1.25 x full load | at most 3% per rail | VDD 0.77%, VSS 0.68% | VDD 0.71%, VSS 0.54% |
| throughput | one uplink sample in 32 cycles | 32 cycles | 32 cycles |
| uplink latency | at most 5 cycles | 3 cycles | 3 cycles |
| no macro enabled in idle, no tap write frozen | never | held in every bench run | held in every bench run |
| outline | 1.4:1 at 54%, fixed at RTL freeze | 219.51 x 156.60 um | the same |
| synthesized cells | about 120,000 (plan) | 111,855 | 111,855 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS under `--release`, 29 checks |

The skew, insertion delay, SLVT, gated-flop, power and drop figures come
from the project's own checks (`scripts/`), the rest from the sign-off
command. The memory figure is the specification's count, since the memory
views carry no power data. From release 1.2 the fill holds decap cells,
whose leakage is outside the power figures and ratios, since the kit gives
them no Liberty view. The release notes (`doc/release-1.0.rst`,
`doc/release-1.1.rst`) give every figure at each corner, and `runs/runs.rst`
lists every run.

## Status

- Signed off: release 1.1, with frozen power as its one listed miss of the
  block's targets. It rebuilds from `a5cd8e3` by `make signoff` in a clean
  checkout of it, and release 1.0 from `364fe68` in the same way.
- Release 1.2 (filter arithmetic at the estimate's precision, for frozen
  power) stopped at its budget, before any RTL change, as its plan
  provides. The filter operands that the open-loop error check admits (20
  bits of tap, the full 23 bits of basis) were measured on the workload:
  the MAC saves 1.9 mW in both runs, and frozen power falls from 75.1% to
  74.4% at the clock tree. With every other candidate, the saving reaches a third
  to a half of what 70% needs (`runs/2026-12-27-filter-arithmetic-budget.rst`).
- Open, each in `signoff/pending`:
  - `frozen_power_pct`: 75.1% against 70%, limited as the budgets show
    (`runs/2026-12-26-power-budget.rst`,
    `runs/2026-12-27-filter-arithmetic-budget.rst`).
  - `workload_converges`: the model self-check's workload test, whose
    cause is traced to the slow convergence of the correlated lane basis
    at full drive (`runs/2026-12-26-workload-convergence-cause.rst`).
- Known weaknesses and limitations of 1.1 are listed in its release notes.
- Release 1.2, the respin on the 1.1 outline, is in progress. Its RTL is
  frozen at `becf4ed`: the lane sum is exact in 54-bit carry-save rows, and
  the register file's 759 field bits are behind a clock gate. Synthesis
  gives 112,269 cells (1.1: 111,865 by the same count). At `becf4ed`,
  `signoff run --only lock,design,bench,mutants,coverage` passed: the bench
  16 of 16 runs, with the two new lane-sum wrap cases in the corner run,
  and mutants and coverage as before (one survivor, control mutant 92).
  `make check-cancel` checks the cancel unit alone against the
  specification's estimate (`runs/2026-12-27-lane-sum-wrap.rst`).
- The 1.2 flow is in the repository: each lane in a band beside its
  register files during global placement, spare-cell islands before scan
  stitching, decap fill, clock gates sized for their load on the built
  tree, and registers taken off the tree's trunk nets. Its first run, in a
  working build, is recorded in `runs/2026-12-27-respin-flow.rst`: lanes
  in one piece, a clean detailed route, and an ECO that ended at +13.9 ps
  of setup and +7.0 ps of hold on extracted parasitics after resizing one
  clock gate (1.1's ECO: 37), then fill with 73,929 decap cells. Open before the release run, from that
  record:
  - `clk` skew at SS was 81.7 ps at the tree and 92.8 ps on the final
    layout, against 80 ps. The earliest sink was a spare flop whose clock
    gate clone the tree builder had left on a trunk net. The tree stage now
    moves gates off trunk nets as it does registers; on the same placement
    the tree then read 59.4 ps (`runs/2026-12-27-trunk-gates.rst`). The
    route, ECO and final layout with this change come with the next full
    build.
  - Frozen power at the tree is 75.7% against 1.1's 75.1%, which the
    release must keep. The register file's gate saves 0.93 mW in every
    state, and the MAC with its two extra bits, in the longer bands, takes
    1.12 mW more.
  - On two placements other than the flow's, the tree stage gave a
    netlist that the sign-off equivalence check refuses. The cause was
    the scan reorder, which moved a repair buffer that also drove logic.
    It is fixed at `3058bf5`, and both trees, rebuilt, pass.
- The layout, and so every figure in the table above, is still that of
  1.1.

## Building and signing off

The flow's stages run on 8 threads (`FLOW_THREADS` in the Makefile), since
the placer, the router and repair give another layout at another count.
A stage runs again only when the content of its inputs changes. `make
signoff` from an empty build folder takes about 5 hours.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, the model self-check, the cancel unit check, the flow through global placement (not timing-driven, for time), the early sign-off run, and the floorplan and spare-cell checks |
| `make place`, `make cts`, `make route` | synthesis, scan, floorplan, power grid and placement; clock trees with repair at SS and FF; global and detailed route with repair |
| `make eco`, `make final`, `make views` | repair on the extracted routed layout; fill, final database, DEF, netlist and GDS; LEF, Liberty at SS, TT and FF, SPEF, netlist, SDC of each mode |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` and the project's own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make check-NAME`, `make check-NAME-fails` | one of the own checks, and its refusal of a broken input |
| `make power-cts`, `make power-breakdown` | power runs on the clock-tree database, and the routed power by unit, lane stage and cell class |
| `make runs-pictures`, `make integration-tables` | the pictures of `runs/`, and the tables of the integration notes |
| `make check-cancel`, `make check-cancel-fails` | the cancel unit alone against the specification's estimate over the lanes' legal sums, and its refusal of the 1.1 unit (which needs that commit in the clone) |
| `make check-spares`, `make check-spares-fails` | spare cells by kind and the largest distance from a row site to each kind, and the refusal of a layout with an island removed |
| `make check-model`, `make check-model-fails` | the model self-check as `make ci` runs it, with tests listed in `signoff/pending` as expected failures |
| `make proof-mutant92`, `make proof-mutant92-fails` | the equivalence proof of control mutant 92 (SymbiYosys, smtbmc with Z3, from the zero start), outside CI |
| `python3 model/filter_precision.py T B` | the open-loop check of filter operands rounded by `T` and `B` bits against the exact arithmetic, over every case |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
SymbiYosys with Z3, and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), as on the project's build machine. `.ci/run` installs the
remaining Debian packages.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes and their generated tables, design review, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, the vector generator and the filter precision check |
| `tb/` | top-level testbench and the memory models |
| `tests/` | model self-check, generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | analysis and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, targets of the own checks, pending items |
| `runs/` | run table, run records, report excerpts, layout pictures |
