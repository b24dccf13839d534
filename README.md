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

Routed and filled layout, 219.5 x 156.6 um (`runs/2026-12-25-signoff-first.rst`).
Red: alignment RAMs; green: lane history and tap register files; blue:
detector register files.

## Status

The design is **not signed off**. The RTL is frozen, and the full design at
three lanes runs through every stage to a routed, filled GDS. The first whole
`signoff run` (both modes, on the layout that the flow of commit `6ed5002`
built) gave **SIGNOFF FAIL**: setup misses by 25.1 ps at
SS on 74 endpoints, one scan input misses hold by 3.5 ps at FF, about 100
clock gate test-enable pins exceed the slew limit, and the run had no
recorded figures to compare with yet (`runs/signoff.csv`). The other 26
checks passed, among them gatesim, equiv, rtl, crossings, routing, drc, lvs,
power, ir, clocks and sdc; `runs/2026-12-25-signoff-first.rst` has the whole
list.

RTL freeze: the RTL is frozen as of commit `6ed5002`, with the outline fixed at
215.190 x 152.280 um of core (219.510 x 156.600 um die, 1.40:1, 54.0% at the
floorplan). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Closed: the specification, interface, integration notes and design review
(`doc/`); the bit-accurate model and its vectors; the RTL of every unit; the
testbench; constraints for `func` and `shift`; synthesis, scan, floorplan,
power grid, placement, clock trees, routing, fill, GDS and the hand-off
views; the project's own checks (scan shift, four-state reset, clock
insertion and skew, SLVT share, gated flops, views); CI (`make ci`).

Open: the timing and slew misses above (an ECO stage is the next step);
idle and frozen power on the routed netlist, whose gate-level build stops
Verilator with an internal error (the last measurement, on the first clock
tree's netlist, gave 5.6% and 77.4%: frozen misses 70%); the drop check at
1.25 times full load, which takes that run's activity; the size against the
50,000-instance estimate (`runs/2026-12-24-lane-count.rst`); `make signoff`
has run stage by stage in the working tree, not yet in one piece from a
clean checkout. `signoff/pending` lists the misses.

Figures below come from the build of commit `6ed5002` (layout, views, the
sign-off run and the own checks) unless the row names another run;
`runs/runs.rst` lists every run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 5% OCV | not negative | -25.1 ps (74 of 21,891 endpoints, TNS -618.7 ps), extracted | `runs/2026-12-25-signoff-first.rst` |
| hold slack, SS and FF | not negative | -3.5 ps at FF on one path from `scan_in[0]`; every register-to-register path meets | `runs/2026-12-25-signoff-first.rst` |
| clock skew | at most 80 ps | `clk` 58.5 / 46.5 / 40.9 ps, `aclk` 21.4 / 17.2 / 15.5 ps at SS / TT / FF, extracted | `scripts/clock_tree.tcl`, `runs/2026-12-25-signoff-first.rst` |
| insertion delay, `clk` / `aclk` | at most 350 / 420 ps | 325.4 / 301.3 ps at SS (latest sink), 256.3 / 234.1 ps at TT, extracted | `scripts/clock_tree.tcl`, `runs/2026-12-25-signoff-first.rst` |
| SLVT share | at most 35% | 2.1% of logic cells, 1.3% of all instances | `scripts/cell_mix.py` on the final layout |
| flops behind clock gates | at least 85% | 90.3% (9,459 of 10,472) | `scripts/gated_flops.py` on the final layout |
| idle power / full load | at most 15% | not measured on the routed netlist (Verilator internal error); 5.6% on the first clock tree's netlist, placement parasitics | `runs/2026-12-25-signoff-first.rst` |
| frozen power / full load | at most 70% | not measured on the routed netlist; 77.4% on the first clock tree's netlist (miss) | `runs/2026-12-25-signoff-first.rst` |
| static IR drop per rail, 1.25 x full load | at most 3% | sign-off's drop check passes its 2.4% limit at workload power (3% / 1.25); the project's own run at 1.25 x did not run | `runs/2026-12-25-signoff-first.rst` |
| throughput | one uplink sample every 32 cycles | 32.000 cycles per sample | `runs/2026-12-24-bench-mutants.rst` |
| uplink latency | at most 5 cycles | 3 cycles | `runs/2026-12-24-bench-mutants.rst` |
| accumulate | one cycle | one 4:2 level in the carry-save loop | RTL (`pimc_lane`) |
| no macro enabled while idle, no tap write while frozen | never | held in every testbench run | `runs/2026-12-24-bench-mutants.rst` |
| outline and utilization | 1.4:1 at 54% | 219.51 x 156.60 um, 54.0% at the floorplan, 57.9% after routing | `scripts/check_floorplan.py`, `scripts/cell_mix.py` |
| size | about 50,000 instances (estimate) | 119,995 synthesized cells, 127,134 logic cells after routing | `runs/2026-12-24-lane-count.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack and electrical | `runs/2026-12-25-signoff-first.rst` |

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
