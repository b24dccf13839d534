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

Routed and filled layout after the ECO, 219.5 x 156.6 um (`runs/2026-12-25-signoff-eco.rst`).
Red: alignment RAMs; green: lane history and tap register files; blue:
detector register files.

## Status

The design is **not signed off**. The last whole sign-off run is that of
commit `7f2fd59` (`runs/2026-12-25-signoff-eco.rst`): `make signoff` in a
clean checkout, and `signoff run` in both modes gave **SIGNOFF FAIL**, with
setup missing by 44.6 ps at SS on 46 endpoints, 10 clock gate test-enable
pins over the slew limit at SS (both pending, so open) and the record check
failed. The other 26 checks passed, among them gatesim, equiv, rtl,
crossings, routing, drc, lvs, power, ir, clocks and sdc. The table below
gives that run's figures.

Since that run, the flow and the RTL have changed, and no whole sign-off run
has been made on the result yet:

- Flow (`27b0d90`): `scan_en` is buffered by region and every clock gate
  clone joins its own region's net, setup repair may swap Vt and upsize scan
  flops, placement and the tree repair to a 30 ps guard band and global route
  to 10 ps, and placement is timing-driven. On the RTL of `7f2fd59` this
  took setup after routing from -25.1 ps to -0.8 ps at SS (one endpoint),
  hold to -1.9 ps at FF, the worst `scan_en` slew to 282.9 ps against
  320 ps, and left no slew or capacitance violation, all on extracted
  parasitics before the ECO (`runs/2026-12-25-closure-place-cts.rst`,
  `runs/2026-12-25-closure-route.rst`).
- RTL, two frozen-power changes with the power breakdown as their reason
  (`runs/2026-12-25-power-breakdown.rst`): the lane's update operands and
  the normalizer's scaling operands stand still while frozen (frozen 79.6%
  to 76.2% at the clock tree, `runs/2026-12-25-power-attempt-1.rst`), and
  the MAC's Booth rows no longer flip on zero digits, with every multiplier
  recoding the tap side (full load 4.4 mW lower, 7,500 fewer cells, the MAC
  stage 60 ps faster at placement, `runs/2026-12-25-power-attempt-3.rst`).
  A third change, holding the shared units still between their working
  cycles, did not lower the ratio and was not taken
  (`runs/2026-12-25-power-attempt-2.rst`). With both changes taken, frozen
  power is 75.0% of full load at the clock tree (37.75 of 50.30 mW), idle
  10.1% (`runs/2026-12-25-power-combined.rst`).
- The power runs now use full-scale carriers, and the frozen run is the
  full-load traffic with adaptation frozen (specification, power runs).

Since then, on the changed RTL with timing-driven placement:

- Clock tree (`b05e6c2`): each memory clock pin is driven by an ICGx5 clone
  of its gate beside it, where it had hung on a buffer below a leaf net and
  was the latest sink. `clk` skew at SS went from 89.0 to 57.5 ps and the
  latest sink from 346.5 to 322.7 ps, with setup +27.3 ps and hold +8.6 ps
  after repair, on placement parasitics
  (`runs/2026-12-26-cts-macro-gates.rst`). Every `scan_en` net of more than
  24 loads is split by location, since a 78-load net read 340.8 ps of slew
  once extracted against its estimate of 104 ps
  (`runs/2026-12-26-scan-enable-split.rst`).
- ECO (`d63f36d`): repair on the extraction, then only the changed nets are
  routed again and every other wire is kept. On the routed layout of the
  tree before the memory clones it took setup from +6.5 to +15.7 ps and hold
  from -12.1 to +8.0 ps with 21 cells and 27 rerouted nets, in 40 minutes
  (`runs/2026-12-26-eco-incremental.rst`).

Open: the routed layout of this tree, its ECO and the whole sign-off run on
them. Frozen power misses 70% after three attempts; the MAC, its
accumulator and their clock tree run in both states and take 47% of full
load. `signoff/pending` lists the misses.

Closed: the specification, interface, integration notes and design review
(`doc/`); the bit-accurate model and its vectors; the RTL of every unit; the
testbench; constraints for `func` and `shift`; synthesis, scan, floorplan,
power grid, placement, clock trees, routing, fill, GDS and the hand-off
views; the project's own checks; `make signoff` from a clean checkout; CI
(`make ci`).

RTL freeze: the RTL was frozen at commit `6ed5002`, with the outline fixed
at 215.190 x 152.280 um of core (219.510 x 156.600 um die, 1.40:1, 54.0% of
the frozen netlist at the floorplan; 52.6% of the netlist after the MAC
change). Each later RTL change names the report that is its reason.

Known gaps in the tests: a restart with a delay of 4 or more and data left
in the alignment words is not run, so a fault in the alignment fill counter
can go unseen (`runs/2026-12-25-power-attempt-2.rst`); the four-state check
shows `scan_out` known but not correct (the scan shift check covers that).

## Targets and results

Figures come from the clean build of commit `7f2fd59` (layout, views, the
sign-off run and the own checks) unless the row names another run;
`runs/runs.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 5% OCV | not negative | -44.6 ps (46 of 21,891 endpoints, TNS -643.4 ps), extracted; -25.1 ps before the ECO | `runs/2026-12-25-signoff-eco.rst`, `runs/2026-12-25-eco.rst` |
| hold slack, SS and FF | not negative | +27.7 ps at SS, +5.5 ps at FF | `runs/2026-12-25-signoff-eco.rst` |
| clock skew | at most 80 ps | `clk` 57.8 / 46.1 / 40.5 ps, `aclk` 21.7 / 17.4 / 15.8 ps at SS / TT / FF, extracted | `scripts/clock_tree.tcl`, `runs/2026-12-25-signoff-eco.rst` |
| insertion delay, `clk` / `aclk` | at most 350 / 420 ps | 326.1 / 301.8 ps at SS (latest sink), 257.2 / 234.5 ps at TT, extracted | `scripts/clock_tree.tcl`, `runs/2026-12-25-signoff-eco.rst` |
| SLVT share | at most 35% | 2.1% of logic cells, 1.3% of all instances | `scripts/cell_mix.py`, `runs/2026-12-25-signoff-eco.rst` |
| flops behind clock gates | at least 85% | 90.3% (9,459 of 10,472) | `scripts/gated_flops.py`, `runs/2026-12-25-signoff-eco.rst` |
| idle power / full load | at most 15% | 8.9% (4.97 of 55.68 mW, standard cells, TT, extracted, on the routed netlist) | `scripts/power_runs.py`, `runs/2026-12-25-signoff-eco.rst` |
| frozen power / full load | at most 70% | 79.1% (44.04 of 55.68 mW, as for idle): miss; after three attempts 75.0% at the clock tree (37.75 of 50.30 mW, placement parasitics, `runs/2026-12-25-power-combined.rst`) | `scripts/power_runs.py`, `runs/2026-12-25-signoff-eco.rst`, `runs/2026-12-25-power-attempt-1.rst` to `-3.rst` |
| static IR drop per rail, 1.25 x full load | at most 3% | VDD 0.85% (5.92 mV), VSS 0.72% (5.05 mV), with the workload run's activity on the routed netlist | `scripts/ir_drop.tcl`, `runs/2026-12-25-signoff-eco.rst` |
| throughput | one uplink sample every 32 cycles | 32.000 cycles per sample | `runs/2026-12-24-bench-mutants.rst` |
| uplink latency | at most 5 cycles | 3 cycles | `runs/2026-12-24-bench-mutants.rst` |
| accumulate | one cycle | one 4:2 level in the carry-save loop | RTL (`pimc_lane`) |
| no macro enabled while idle, no tap write while frozen | never | held in every testbench run | `runs/2026-12-24-bench-mutants.rst` |
| outline and utilization | 1.4:1 at 54%, fixed at RTL freeze | 219.51 x 156.60 um, 54.0% at the floorplan, 57.9% after the ECO and fill | `scripts/check_floorplan.py`, `scripts/cell_mix.py` |
| size | about 50,000 instances (first estimate), corrected to about 120,000 synthesized cells in the plan; sign-off's bar 150,000 | 119,995 synthesized cells, 127,225 logic cells after the ECO; 111,456 synthesized after the MAC change | `runs/2026-12-24-lane-count.rst`, `runs/2026-12-25-signoff-eco.rst`, `runs/2026-12-25-power-attempt-3.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: record; slack and electrical open | `runs/2026-12-25-signoff-eco.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes and their generated tables, design review, release notes (draft of the present state) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model and the vector generator |
| `tb/` | top-level testbench and the memory models |
| `tests/` | model self-check, generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | analysis and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, report excerpts, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), as on the
project's build machine. `.ci/run` installs the remaining Debian packages.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, the flow through global placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, scan, floorplan, power grid and placement |
| `make cts` | clock trees with setup and hold repair at SS and FF |
| `make route` | global route, repair at SS and FF, detailed route |
| `make eco` | repair on extracted parasitics of the routed layout, and a second detailed route |
| `make final` | fill of the ECO's database, final database, DEF, netlist and GDS |
| `make views` | LEF, Liberty at SS, TT and FF, SPEF, netlist, the SDC of each mode and a manifest of their checksums |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` and the project's own checks |
| `make check-NAME`, `make check-NAME-fails` | one of the own checks, and its refusal of a broken input |
| `make power-cts`, `make power-breakdown` | the power runs on the clock-tree database, and the breakdown of the routed power by unit, lane stage and cell class |
| `make runs-pictures` | placement by unit with the clock trees, global-route congestion, VDD and VSS drop maps (`runs/pictures.rst`) |
| `make integration-tables` | pin, clock, scan, drop, bump-current and power tables of the integration notes |
| `python3 tests/test_pimc_model.py` | self-check of the reference model |

Placement is timing-driven (`TIMING_DRIVEN=1`, the default), which adds
about 50 minutes; `make ci` places without it, so CI's placement figures
are not the flow's.

The flow's stages always run on 8 threads (`FLOW_THREADS` in the Makefile),
since the placer, the router and repair can give another layout at another
count. `THREADS` sets only the number of jobs of `signoff run`. A stage runs
again only when the content of its inputs changes.
