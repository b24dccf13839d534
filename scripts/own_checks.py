# python3 scripts/own_checks.py CHECKS_FOLDER PENDING_FILE
# Reads the log of each of the project's own checks. A check that passed, or
# that failed while one of its result keys stands in the pending list, is
# accepted; any other failure, and a log without a verdict line, fails.
import re
import sys

folder, pending_file = sys.argv[1], sys.argv[2]
checks = ["scan_shift", "four_state", "clock_tree", "cell_mix", "gated_flops", "power_runs", "ir_drop",
          "check_views"]

pending = set()
for line in open(pending_file):
    fields = line.split()
    if fields and ":" not in fields[0]:
        pending.add(fields[0])

failures = 0
for check in checks:
    try:
        text = open(f"{folder}/{check}.log").read()
    except OSError:
        print(f"FAIL {check}: no log")
        failures += 1
        continue
    verdicts = re.findall(r"^(PASS|FAIL) (\S+?)(?::|$)(.*)$", text, re.M)
    keys = set(re.findall(r"^([a-z][a-z0-9_]*) \S+$", text, re.M))
    if not verdicts:
        print(f"FAIL {check}: no verdict line")
        failures += 1
        continue
    verdict, name, reason = verdicts[-1]
    if verdict == "PASS":
        print(f"PASS {check}")
    elif keys & pending:
        print(f"OPEN {check}: pending {' '.join(sorted(keys & pending))};{reason}")
    else:
        print(f"FAIL {check}:{reason}")
        failures += 1

print("own checks: " + ("all passed or pending" if not failures else f"{failures} failed"))
sys.exit(1 if failures else 0)
