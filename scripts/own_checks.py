# python3 scripts/own_checks.py CHECKS_FOLDER PENDING_FILE
# Reads the log of each of the project's own checks. A check that passed is
# accepted. A check that failed is accepted as open only when every result key
# beyond its target stands in the pending list itself. A failure that no key
# beyond a target explains (a crash, a broken chain, a view problem), a key
# beyond its target that is not listed, and a log without a verdict line fail.
# The targets are those that the checks read (scripts/targets.py).
import re
import sys

import targets

# judged keys of each check, with the targets that the check itself applies
try:
    TARGETS = {
        "scan_shift": [("scan_shift_errors", "max", 0)],
        "four_state": [("four_state_unknown_outputs", "max", 0), ("four_state_unknown_scan_out_bits", "max", 0)],
        "clock_tree": [(r"clock_insertion_clk_[a-z]+_ps", "max",
                        targets.value("clock_tree", "clock_insertion_clk_max_ps")),
                       (r"clock_insertion_aclk_[a-z]+_ps", "max",
                        targets.value("clock_tree", "clock_insertion_aclk_max_ps")),
                       (r"clock_skew_a?clk_[a-z]+_ps", "max", targets.value("clock_tree", "clock_skew_max_ps"))],
        "cell_mix": [(key, "max", targets.value("cell_mix", "slvt_max_pct"))
                     for key in ("slvt_pct", "slvt_all_instances_pct")],
        "gated_flops": [("gated_flops_pct", "min", targets.value("gated_flops", "gated_flops_min_pct")),
                        (r"flops_clocked_from_\S+", "max", 0)],
        "power_runs": [("idle_power_pct", "max", targets.value("power_runs", "idle_power_max_pct")),
                       ("frozen_power_pct", "max", targets.value("power_runs", "frozen_power_max_pct")),
                       ("activity_pins_pct", "min", targets.value("power_runs", "activity_pins_min_pct"))],
        "ir_drop": [(key, "max", targets.ir_drop_limit_pct()) for key in ("ir_drop_vdd_pct", "ir_drop_vss_pct")],
        "check_views": [],
    }
except targets.TargetError as error:
    print(f"FAIL own_checks: {error}")
    sys.exit(1)


def beyond(values, judged):
    """Keys whose value misses its target, or cannot be read as a number."""
    keys = []
    for pattern, kind, limit in judged:
        for key, value in values.items():
            if not re.fullmatch(pattern, key):
                continue
            try:
                number = float(value)
            except ValueError:
                keys.append(key)
                continue
            if (kind == "max" and number > limit) or (kind == "min" and number < limit):
                keys.append(key)
    return sorted(keys)


folder, pending_file = sys.argv[1], sys.argv[2]

pending = set()
for line in open(pending_file):
    fields = line.split()
    if fields and ":" not in fields[0]:
        pending.add(fields[0])

failures = 0
for check, judged in TARGETS.items():
    try:
        text = open(f"{folder}/{check}.log").read()
    except OSError:
        print(f"FAIL {check}: no log")
        failures += 1
        continue
    verdicts = re.findall(r"^(PASS|FAIL) (\S+?)(?::|$)(.*)$", text, re.M)
    values = dict(re.findall(r"^([a-z][a-z0-9_]*) (\S+)$", text, re.M))
    if not verdicts:
        print(f"FAIL {check}: no verdict line")
        failures += 1
        continue
    verdict, name, reason = verdicts[-1]
    missed = beyond(values, judged)
    unlisted = [key for key in missed if key not in pending]

    # a pass with a key beyond its target means the check and this table disagree
    if verdict == "PASS" and missed:
        print(f"FAIL {check}: passed with {' '.join(missed)} beyond the target")
        failures += 1
    elif verdict == "PASS":
        print(f"PASS {check}")
    elif not missed:
        print(f"FAIL {check}:{reason} (no result key beyond its target, so nothing pending can cover it)")
        failures += 1
    elif unlisted:
        print(f"FAIL {check}:{reason} (not pending: {' '.join(unlisted)})")
        failures += 1
    else:
        print(f"OPEN {check}: pending {' '.join(missed)};{reason}")

print("own checks: " + ("all passed or pending" if not failures else f"{failures} failed"))
sys.exit(1 if failures else 0)
