# Targets of the specification that the sign-off command does not measure,
# read by the project's own checks and by scripts/own_checks.py. Each line
# cites the specification's section. The static drop limit is not repeated
# here: the checks take ir_drop_pct from signoff/pimc.limits.toml, which
# gives it at the workload's own power.

[clock_tree]
clock_skew_max_ps = 80.0             # specification, Targets: skew
clock_insertion_clk_max_ps = 350.0   # specification, Targets: insertion delay on clk
clock_insertion_aclk_max_ps = 420.0  # specification, Targets: insertion delay on aclk

[cell_mix]
slvt_max_pct = 35.0                  # specification, Targets: SLVT share of instances

[gated_flops]
gated_flops_min_pct = 85.0           # specification, Targets: flops behind clock gates

[power_runs]
idle_power_max_pct = 15.0            # specification, Targets: downlink muted and bypass, of full load
frozen_power_max_pct = 70.0          # specification, Targets: adaptation frozen, of full load
# the project's own floor, not a target of the specification: below it too
# much activity is defaulted for the ratios to be trusted
activity_pins_min_pct = 95.0

[ir_drop]
load_scale = 1.25                    # specification, Targets: static IR drop, at 1.25 times full-load power

[spares]
distance_max_um = 25.0               # specification, Floorplan and clock trees: spare cells, Manhattan distance from a row site
