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

Routed and filled layout of the release 1.2 candidate with the port-level
repairs (`f9eba6f`),
219.5 x 156.6 um (`runs/pictures.rst`). Red: alignment RAMs; green: lane
history and tap register files; blue: detector register files.

## Targets and results

Release 1.1 (`a5cd8e3`) is the signed-off release. Its figures come from
its release run, `make signoff SIGNOFF_FLAGS=--release` in a clean clone
of `a5cd8e3` with an empty build folder and an empty `HOME`
(`runs/2026-12-27-release-run-1.1.rst`), unless a row names another run.
Release 1.2, the respin on the 1.1 outline, is not released. Its present
candidate is `f9eba6f`, the respin with the port-level repairs: `make
signoff SIGNOFF_FLAGS=--record` in a clone of it with an empty `HOME`,
from the route of a build of `56bfb8b` from an empty build folder, whose
inputs it does not change (`runs/2026-12-28-port-repair-layout.rst`). Its earlier
candidate, `5481b66`, is the respin before those repairs
(`runs/2026-12-28-respin-candidate.rst`). No release run of 1.2 has been
made. Release 1.0 (`364fe68`) and its figures are in
`doc/release-1.0.rst`. Power is standard-cell power at TT with the
testbench's activity, on the routed netlist with extracted parasitics.

| target | specification | 1.1 (`a5cd8e3`) | 1.2, earlier candidate (`5481b66`) | 1.2 candidate, port repairs (`f9eba6f`) |
|---|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 5% OCV | not negative | +1.6 ps (+192.3 TT, +260.5 FF) | +11.6 ps (+76.1 TT, +97.4 FF) | +12.5 ps (+103.1 TT, +119.6 FF) |
| hold slack, SS / TT / FF | not negative | +26.0 / +15.9 / +7.5 ps | +24.2 / +14.4 / +3.8 ps | +20.5 / +10.2 / +1.6 ps |
| clock skew, every sink, SS | at most 80 ps | `clk` 61.8, `aclk` 37.4 ps | `clk` 77.9, `aclk` 25.7 ps | `clk` 61.5, `aclk` 40.4 ps |
| insertion delay, `clk` / `aclk`, SS | at most 350 / 420 ps | 291.8 / 282.5 ps | 304.1 / 278.1 ps | 302.8 / 284.9 ps |
| clock-pin slew at the registers, TT | at most 60 ps | 50.6 ps | 50.1 ps | 48.3 ps |
| `scan_en` slew, SS | at most 320 ps | 236.8 ps | 237.5 ps | 207.7 ps |
| SLVT share of instances | at most 35% | 1.0% | 1.3% | 1.4% |
| flops behind clock gates | at least 85% | 90.4% | 97.6% | 97.6% |
| full-load power | | 40.13 mW | 41.19 mW | 40.93 mW |
| idle power / full load | at most 15% | 11.4% (4.56 mW) | 9.6% (3.94 mW) | 9.6% (3.92 mW) |
| frozen power / full load | at most 70%; 1.2: at most 1.1's 75.1% | 75.1% (30.13 mW): miss | 75.7% (31.18 mW): miss of both | 75.6% (30.93 mW): miss of both |
| memory power (estimate, counted) | 1.2 mW a 1R1W file, 0.8 mW a RAM | 11.2 mW | 11.2 mW | 11.2 mW |
| static IR drop at 1.25 x full load | at most 3% per rail | VDD 0.71%, VSS 0.54% | VDD 0.82%, VSS 0.77% | VDD 0.71%, VSS 0.82% |
| throughput | one uplink sample in 32 cycles | 32 cycles | 32 cycles | 32 cycles |
| uplink latency | at most 5 cycles | 3 cycles | 3 cycles | 3 cycles |
| no macro enabled in idle, no tap write frozen | never | held in every bench run | held in every bench run | held in every bench run |
| outline | 1.4:1 at 54%, fixed at RTL freeze | 219.51 x 156.60 um | the same | the same |
| synthesized cells | about 120,000 (plan) | 111,855 | 112,259 | 111,406 |
| spare cells, decap | about 1% of instances (1.2) | none | 1,152 in 72 islands; 73,902 decap cells | 1,152 in 72 islands; 74,142 decap cells |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 29 checks | SIGNOFF PASS, 27 checks (`--record`, no lock beside the clone) | SIGNOFF PASS, 28 checks (`--record`, lock compared); release run not made |

The skew, insertion delay, SLVT, gated-flop, power and drop figures come
from the project's own checks (`scripts/`), the rest from the sign-off
command. The memory figure is the specification's count, since the memory
views carry no power data. From release 1.2 the fill holds decap cells,
whose leakage is outside the power figures and ratios, since the kit gives
them no Liberty view. The release notes (`doc/release-1.0.rst`,
`doc/release-1.1.rst`, and for the candidate `doc/release-1.2.rst`) give
every figure at each corner, and `runs/runs.rst` lists every run.

## Status

- Port-level repairs, on the 1.2 RTL (`cf591d3`): each downlink carrier
  has its own two-entry buffer and registered `tready`, so a sample moves
  on its own AXI4-Stream handshake; every `NCO_PHASE` or `NCO3_PHASE`
  write leaves a load pending for the next pair, which loads the value
  written last; `TAP_I` and `TAP_Q` are held on `aclk`, so `rst_n` leaves
  a finished readback; the detector takes K and the empty-band test from
  the band in force at a block's last bin. The bench has a run for each
  (16 tests in 12 runs), each of which fails on the RTL of `af45bf6`, and
  `scripts/four_lanes.py` runs them on a four-lane build, `NCO3_PHASE`
  included (`runs/2026-12-28-port-defect-tests.rst`). The specification,
  interface description and integration notes follow the repairs.
- Their layout is a new run of the whole flow on the 1.1 outline. At
  `f9eba6f` it passes sign-off (SIGNOFF PASS, 28 checks, the lock
  compared) and the own checks, all passed or pending, with setup +12.5
  ps at SS (`runs/2026-12-28-port-repair-layout.rst`). The ECO stage
  repairs setup by its own Vt swaps of the worst paths' gates, worked to
  a 12 ps margin, since `repair_timing -setup` stopped with signal 11 in
  `grt::GlobalRouter::addDirtyNet` on this layout whatever its moves; it
  also buffers the clock of any spare flop clocked ahead of every working
  register. Frozen power is 75.6% of full load, inside the listed 75.7%.
  `56bfb8b`, whose ECO swapped only on a violation, passed sign-off too,
  at +2.0 ps, in its first build and in a rebuild from an empty build
  folder on a new machine that repeated every figure.
- Against the earlier candidate (`5481b66`), the port-repair layout is
  worse on these figures, each inside its limit: hold +20.5 / +10.2 /
  +1.6 ps against +24.2 / +14.4 / +3.8 ps (each on one path, `scan_in[9]`
  to the SI pin of the spare flop `spare_8_0_flop_0`, which the ECO
  repairs only when it is negative, and which the ECO's own timing puts
  at +5.0 ps or more), `aclk` skew 40.4 ps against 25.7 ps and its latest sink
  284.9 ps against 278.1 ps (set at the tree: 41.5 ps there), the VSS drop
  0.82% against 0.77%, and SLVT 1.4% against 1.3% of the instances.
  Against 1.1 the hold figures, the `aclk` skew and insertion and the SLVT
  share are worse too, and frozen power is 75.6% against 75.1%. Setup
  (+12.5 ps) is the one margin recovered so far, so the new layout does
  not yet keep every figure of the layout before it; these stay open.
- Open from the port-level work: the model compares the coherence and
  freeze thresholds in force at a block's last bin, the RTL those in
  force when it forms the decision in the next sample, so a `COH_THR`,
  `FREEZE_COH` or `FREEZE_POW` write between the two gives different
  decisions; no bench case writes there
  (`runs/2026-12-28-port-defect-tests.rst`).
- Signed off: release 1.1, with frozen power as its one listed miss of the
  block's targets. It rebuilds from `a5cd8e3` by `make signoff` in a clean
  checkout of it, and release 1.0 from `364fe68` in the same way. Known
  weaknesses and limitations of 1.1 are listed in its release notes.
- The filter arithmetic job (operands at the estimate's precision, for
  frozen power) stopped at its budget, before any RTL change: its
  candidates reach a third to a half of what 70% needs
  (`runs/2026-12-27-filter-arithmetic-budget.rst`).
- Release 1.2, the respin on the 1.1 outline, is not released. Beside the
  port-level repairs, the lane sum is exact in 54-bit carry-save rows, and
  the register file's 759 field bits are behind a clock gate
  (`runs/2026-12-27-lane-sum-wrap.rst`); `make check-cancel` checks the
  cancel unit alone against the specification's estimate. Its flow holds
  each lane in a band beside its register files during global placement,
  makes spare-cell islands before scan stitching, fills with decap, sizes
  the clock gates for their load on the built tree, and moves registers
  and gates off the tree's trunk nets. Open before its release run:
  frozen power at 75.6% against 1.1's 75.1%, which the release must keep
  (`runs/2026-12-28-respin-candidate.rst` gives the power by unit of the
  earlier candidate; `runs/2026-12-28-band-density.rst` the lane bands at
  70% density, whose full build has not finished), and the margins above.
- Open, each in `signoff/pending`:
  - `frozen_power_pct`: 75.1% against 70% in 1.1, 75.6% on the 1.2
    candidate, limited as the budgets show
    (`runs/2026-12-26-power-budget.rst`,
    `runs/2026-12-27-filter-arithmetic-budget.rst`).
  - `workload_converges`: the model self-check's workload test, whose
    cause is traced to the slow convergence of the correlated lane basis
    at full drive (`runs/2026-12-26-workload-convergence-cause.rst`).

## Building and signing off

The flow's stages run on 8 threads (`FLOW_THREADS` in the Makefile), since
the placer, the router and repair give another layout at another count.
A stage runs again only when the content of its inputs changes. `make
signoff` from an empty build folder takes about 4.5 hours (4 h 21 min for
`56bfb8b`, 8 flow threads).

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
| `python3 scripts/four_lanes.py [--rtl-commit REV]` | the port tests, the workload and the register test on a four-lane build, with four-lane cases generated into `build/pimc/four_lanes/`, outside CI; `--rtl-commit af45bf6` shows it failing on the RTL before the port-level repairs |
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
| `runs/` | run table, run records, report excerpts, layout pictures, and the patches of trials that were not taken, each outside the build and CI: `2026-12-27-filter-trial-*.patch` apply at `525e6a9`, `2026-12-27-synthesis-buffers-trial.patch` and `2026-12-28-band-density.patch` at `5481b66` |
