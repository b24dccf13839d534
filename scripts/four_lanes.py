#!/usr/bin/env python3
# python3 scripts/four_lanes.py [--rtl-commit REV]
import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = Path("build/pimc/four_lanes")
LANES = 4
CASES = ["workload", "nco_loads", "nco3_loads", "band_late"]
RUNS = [
    "+test=nco_loads +case=nco3_loads",
    "+test=nco_loads +case=nco_loads",
    "+test=carrier_skew +case=workload +seed=7",
    "+test=tap_reset +case=workload +seed=5",
    "+test=band_late +case=band_late",
    "+test=workload",
    "+test=regs",
]
# Verilator's own report after $finish
SIMULATOR_REPORT = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")
TOP_DECLARATION = "module pimc #(parameter int N_LANES = 3) ("
BUILD_SECONDS = 1200
RUN_SECONDS = 300


class Failure(Exception):
    pass


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {seconds} s, see {log}")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def generate_cases(folder):
    log = WORK / "gen_cases.log"
    command = [sys.executable, "model/gen_cases.py", "--lanes", str(LANES), "--folder", str(folder)] + CASES
    if run(command, log, 1800) != 0:
        raise Failure(f"the four-lane cases were not generated, see {log}")
    print(f"four_lanes: cases {' '.join(CASES)} in {folder}")


def rtl_sources(design, commit):
    """The design's files with the top's default lane count raised to four."""
    if commit is None:
        folder = WORK / "rtl"
        sources = [ROOT / path for path in design["files"]]
    else:
        folder = WORK / f"rtl-{commit}"
        extracted = folder / "from_commit"
        subprocess.run(["rm", "-rf", str(ROOT / extracted)], check=True)
        (ROOT / extracted).mkdir(parents=True)
        archive = subprocess.run(["git", "archive", commit, "rtl"], cwd=ROOT, capture_output=True)
        if archive.returncode != 0:
            raise Failure(f"no rtl/ at {commit}: {archive.stderr.decode().strip()}")
        subprocess.run(["tar", "-x", "-C", str(ROOT / extracted)], input=archive.stdout, check=True)
        sources = sorted((ROOT / extracted / "rtl").glob("*.sv"))

    top = [path for path in sources if path.name == "pimc.sv"]
    if len(top) != 1:
        raise Failure(f"{len(top)} files named pimc.sv among the RTL sources")
    text = top[0].read_text()
    if text.count(TOP_DECLARATION) != 1:
        raise Failure(f"{top[0]} does not declare '{TOP_DECLARATION}' exactly once")

    # the bench may not set the design's parameters, so the lane count is
    # raised in a copy of the top
    (ROOT / folder).mkdir(parents=True, exist_ok=True)
    four_lane_top = ROOT / folder / "pimc.sv"
    four_lane_top.write_text(text.replace(TOP_DECLARATION, TOP_DECLARATION.replace("= 3", f"= {LANES}")))
    return [four_lane_top if path == top[0] else path for path in sources]


def build_bench(design, sources, commit):
    bench = design["bench"]
    objects = WORK / ("obj" if commit is None else f"obj-{commit}")
    binary = ROOT / objects / "pimc_tb"
    stamp = ROOT / objects / "inputs.sha256"
    packages = [ROOT / path for path in bench["files"] if path.endswith("_pkg.sv")]
    others = [ROOT / path for path in bench["files"] if not path.endswith("_pkg.sv")]
    files = packages + [ROOT / "tb/models/icg_models.v"] + sources + others
    flags = ["--binary", "--timing", "-j", "3", "--timescale", bench["timescale"],
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", bench["top"], f"-GLANES={LANES}", "--Mdir", str(objects), "-o", "pimc_tb"]

    digest = hashlib.sha256(" ".join(flags).encode())
    for path in files:
        digest.update(path.read_bytes())
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"four_lanes: bench in {objects} is up to date")
        return binary
    stamp.unlink(missing_ok=True)

    log = WORK / ("build.log" if commit is None else f"build-{commit}.log")
    began = time.monotonic()
    if run(["nice", "verilator"] + flags + [str(path) for path in files], log, BUILD_SECONDS) != 0 \
            or not binary.exists():
        raise Failure(f"the four-lane bench did not build, see {log}")
    stamp.write_text(digest.hexdigest())
    print(f"four_lanes: bench built in {time.monotonic() - began:.0f} s")
    return binary


def verdict(log, status):
    """None for a pass, else the reason, led by the run's first error."""
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("ERROR", "%Error", "%Fatal"))]
    printed = [line for line in lines if line.strip() and not SIMULATOR_REPORT.match(line)]
    if status == 0 and not errors and printed and printed[-1] == "BENCH PASS" \
            and "BENCH FAIL" not in lines:
        return None
    if errors:
        return errors[0]
    last = printed[-1] if printed else "no output"
    return f"exit {status}, last line '{last}'"


def run_benches(binary, design, commit):
    period = design["clocks"][0]["period_ns"]
    logs = WORK / ("logs" if commit is None else f"logs-{commit}")
    (ROOT / logs).mkdir(parents=True, exist_ok=True)
    failed = 0
    for plusargs in RUNS:
        name = run_name(plusargs)
        log = logs / f"{name}.log"
        command = [str(binary), "+verilator+seed+1"] + plusargs.split() + \
            [f"+case_folder={WORK / 'cases'}", f"+period_ns={period}"]
        began = time.monotonic()
        try:
            status = run(command, log, RUN_SECONDS)
        except Failure as error:
            print(f"FAIL four_lanes: {name}: {error}")
            failed += 1
            continue
        reason = verdict(ROOT / log, status)
        if reason is None:
            print(f"PASS four_lanes: {name} ({time.monotonic() - began:.1f} s)")
        else:
            print(f"FAIL four_lanes: {name}: {reason}")
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="the port tests and the workload on a four-lane build")
    parser.add_argument("--rtl-commit", metavar="REV",
                        help="take rtl/ from this commit in place of the working tree's")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    (ROOT / WORK).mkdir(parents=True, exist_ok=True)
    commit = None
    if args.rtl_commit is not None:
        resolved = subprocess.run(["git", "rev-parse", "--short", f"{args.rtl_commit}^{{commit}}"], cwd=ROOT,
                                  capture_output=True, text=True)
        if resolved.returncode != 0:
            print(f"FAIL four_lanes: no commit {args.rtl_commit} in this clone")
            return 1
        commit = resolved.stdout.strip()
    try:
        generate_cases(WORK / "cases")
        binary = build_bench(design, rtl_sources(design, commit), commit)
    except Failure as error:
        print(f"FAIL four_lanes: {error}")
        return 1

    failed = run_benches(binary, design, commit)
    rtl = "rtl/" if commit is None else f"rtl/ of {commit}"
    if failed:
        print(f"FAIL four_lanes: {failed} of {len(RUNS)} runs on {rtl} did not end with BENCH PASS")
        return 1
    print(f"PASS four_lanes: {len(RUNS)} of {len(RUNS)} runs on {rtl} end with BENCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
