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

The design is **not signed off**. The RTL is frozen, and the full design at
three lanes runs through every stage to a routed, filled GDS, with an ECO
stage on the routed database. `make signoff` ran in a clean checkout of
commit `7f2fd59` (`runs/2026-12-25-signoff-eco.rst`), and the whole
`signoff run` in both modes gave **SIGNOFF FAIL**: setup misses by 44.6 ps
at SS on 46 endpoints, 10 clock gate test-enable pins exceed the slew limit
at SS (both listed as pending, so open), and the record check failed
because setup moved by more than 2% of the period (the new figures are now
in `runs/signoff.csv`). Hold now passes at every
corner. The other 26 checks passed, among them gatesim, equiv, rtl,
crossings, routing, drc, lvs, power, ir, clocks and sdc.

RTL freeze: the RTL is frozen as of commit `6ed5002`, with the outline fixed at
215.190 x 152.280 um of core (219.510 x 156.600 um die, 1.40:1, 54.0% at the
floorplan). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Closed: the specification, interface, integration notes and design review
(`doc/`); the bit-accurate model and its vectors; the RTL of every unit; the
testbench; constraints for `func` and `shift`; synthesis, scan, floorplan,
power grid, placement, clock trees, routing, the ECO stage, fill, GDS and
the hand-off views; the project's own checks; `make signoff` from a clean
checkout; CI (`make ci`).

Open: setup and the ten slew misses. The ECO's repair closed both on the
routed wires (+5.1 ps), but the stage then routes every net again, which
moved the critical paths (`runs/2026-12-25-eco.rst`); a second repair on
the new extraction with a route that keeps unchanged wires is the next
step. Frozen power misses 70% because the MAC multipliers keep running while
frozen. The size stands against the 50,000-instance estimate
(`runs/2026-12-24-lane-count.rst`). `signoff/pending` lists the misses.

Figures below come from the clean build of commit `7f2fd59` (layout, views,
the sign-off run and the own checks) unless the row names another run;
`runs/runs.rst` lists every run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 5% OCV | not negative | -44.6 ps (46 of 21,891 endpoints, TNS -643.4 ps), extracted; -25.1 ps before the ECO | `runs/2026-12-25-signoff-eco.rst`, `runs/2026-12-25-eco.rst` |
| hold slack, SS and FF | not negative | +27.7 ps at SS, +5.5 ps at FF | `runs/2026-12-25-signoff-eco.rst` |
| clock skew | at most 80 ps | `clk` 57.8 / 46.1 / 40.5 ps, `aclk` 21.7 / 17.4 / 15.8 ps at SS / TT / FF, extracted | `scripts/clock_tree.tcl`, `runs/2026-12-25-signoff-eco.rst` |
| insertion delay, `clk` / `aclk` | at most 350 / 420 ps | 326.1 / 301.8 ps at SS (latest sink), 257.2 / 234.5 ps at TT, extracted | `scripts/clock_tree.tcl`, `runs/2026-12-25-signoff-eco.rst` |
| SLVT share | at most 35% | 2.1% of logic cells, 1.3% of all instances | `scripts/cell_mix.py`, `runs/2026-12-25-signoff-eco.rst` |
| flops behind clock gates | at least 85% | 90.3% (9,459 of 10,472) | `scripts/gated_flops.py`, `runs/2026-12-25-signoff-eco.rst` |
| idle power / full load | at most 15% | 8.9% (4.97 of 55.68 mW, standard cells, TT, extracted, on the routed netlist) | `scripts/power_runs.py`, `runs/2026-12-25-signoff-eco.rst` |
| frozen power / full load | at most 70% | 79.1% (44.04 of 55.68 mW, as for idle): miss | `scripts/power_runs.py`, `runs/2026-12-25-signoff-eco.rst` |
| static IR drop per rail, 1.25 x full load | at most 3% | VDD 0.85% (5.92 mV), VSS 0.72% (5.05 mV), with the workload run's activity on the routed netlist | `scripts/ir_drop.tcl`, `runs/2026-12-25-signoff-eco.rst` |
| throughput | one uplink sample every 32 cycles | 32.000 cycles per sample | `runs/2026-12-24-bench-mutants.rst` |
| uplink latency | at most 5 cycles | 3 cycles | `runs/2026-12-24-bench-mutants.rst` |
| accumulate | one cycle | one 4:2 level in the carry-save loop | RTL (`pimc_lane`) |
| no macro enabled while idle, no tap write while frozen | never | held in every testbench run | `runs/2026-12-24-bench-mutants.rst` |
| outline and utilization | 1.4:1 at 54% | 219.51 x 156.60 um, 54.0% at the floorplan, 57.9% after the ECO and fill | `scripts/check_floorplan.py`, `scripts/cell_mix.py` |
| size | about 50,000 instances (estimate) | 119,995 synthesized cells, 127,225 logic cells after the ECO | `runs/2026-12-24-lane-count.rst`, `runs/2026-12-25-signoff-eco.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: record; slack and electrical open | `runs/2026-12-25-signoff-eco.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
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
| `make views` | LEF, Liberty at SS, TT and FF, SPEF, netlist and SDC |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` and the project's own checks |
| `make check-NAME`, `make check-NAME-fails` | one of the own checks, and its refusal of a broken input |
| `python3 tests/test_pimc_model.py` | self-check of the reference model |

The flow's stages always run on 8 threads (`FLOW_THREADS` in the Makefile),
since the placer, the router and repair can give another layout at another
count. `THREADS` sets only the number of jobs of `signoff run`. A stage runs
again only when the content of its inputs changes.
