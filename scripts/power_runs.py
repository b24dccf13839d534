#!/usr/bin/env python3
# python3 scripts/power_runs.py ODB NETLIST OUT [SPEF]
# Standard-cell power of the workload, idle and frozen runs, with activity
# from the testbench simulated on NETLIST. Work files go to OUT.
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

import targets

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
MACRO_MW = {"fakeregfile_32x46": 1.2, "fakeregfile_128x64": 1.2, "fakeram7_256x32": 0.8}
RUNS = ("workload", "idle", "frozen")
WINDOW_NS = 10000.0
OPEN_BEFORE_NS = 100.0
SCOPE = "pimc_tb/dut"
TB_FILES = [
    "tb/pimc_mem_pkg.sv",
    "tb/models/fakeram7_256x32.v",
    "tb/models/fakeregfile_32x46.v",
    "tb/models/fakeregfile_128x64.v",
    "tb/models/icg_models.v",
]
SAIF_NET = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
BENCH_FILES = ["tb/pimc_tb_axi_master.sv", "tb/pimc_tb.sv", "tb/gate_power/pimc_power_dump.sv"]
TRACE_CONFIG = "tb/gate_power/pimc_power_trace.vlt"


class Failure(Exception):
    pass


def note(text):
    print(text, file=sys.stderr, flush=True)


def start(command, log, cwd=ROOT, env=None):
    handle = open(log, "w")
    process = subprocess.Popen(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
    return process, handle, time.monotonic()


def finish(job, name):
    process, handle, began = job
    _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    handle.close()
    note(f"step {name}: {time.monotonic() - began:.0f} s, {usage.ru_utime + usage.ru_stime:.0f} s of cpu, "
         f"peak {usage.ru_maxrss / 1024:.0f} MB, exit {process.returncode}")
    return process.returncode


def run(command, log, name, cwd=ROOT, env=None):
    if finish(start(command, log, cwd, env), name) != 0:
        raise Failure(f"{name} exited with an error, see {log}")


def digest(paths, extra=""):
    sha = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


# typical views, memories without power
def views(out):
    lib_dir = f"{out}/lib_typ"
    os.makedirs(lib_dir, exist_ok=True)
    cells = sorted(glob.glob(f"{NLDM}/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*"))
    if len(cells) != 15:
        raise Failure(f"expected 15 typical cell libraries in {NLDM}, found {len(cells)}")
    for lib in cells:
        target = f"{lib_dir}/{os.path.basename(lib).removesuffix('.gz')}"
        if not os.path.exists(target):
            if lib.endswith(".gz"):
                subprocess.run(f"zcat {lib} > {target}.part && mv {target}.part {target}", shell=True, check=True)
            else:
                shutil.copy(lib, target)
    for macro in MACRO_MW:
        run([sys.executable, f"{ROOT}/scripts/macro_liberty.py", f"{NLDM}/{macro}.lib", f"{lib_dir}/{macro}.lib"],
            f"{out}/macro_views.log", f"view {macro}")
    return lib_dir


# cell models from Liberty, and empty modules for cells without pins
def models(out, lib_dir, netlist):
    sim = f"{out}/sim"
    os.makedirs(sim, exist_ok=True)
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*.lib")))
    with open(f"{sim}/cells.ys", "w") as handle:
        handle.write(script + f"write_verilog -noattr {sim}/cells.v\n")
    run(["yosys", "-q", "-s", f"{sim}/cells.ys"], f"{sim}/cells.log", "cell models")
    defined = set()
    for path in [f"{sim}/cells.v"] + glob.glob(f"{ROOT}/tb/models/*.v"):
        with open(path) as handle:
            defined.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    with open(netlist) as handle:
        text = handle.read()
    empty = sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M)) - defined)
    with open(f"{sim}/stubs.v", "w") as handle:
        handle.write("".join(f"module {name};\nendmodule\n" for name in empty))
    return sim


def build(sim, netlist):
    sources = [f"{ROOT}/{TRACE_CONFIG}"] + [f"{ROOT}/{path}" for path in TB_FILES] + \
        [f"{sim}/cells.v", f"{sim}/stubs.v", netlist] + [f"{ROOT}/{path}" for path in BENCH_FILES]
    binary = f"{sim}/obj/pimc_tb_gate"
    stamp = f"{sim}/inputs.sha256"
    flags = ["--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
             "--top-module", "pimc_tb", "-Mdir", f"{sim}/obj", "-o", "pimc_tb_gate",
             "--output-split", "20000", "-j", "2", "--build-jobs", "2", "-CFLAGS", "-O0", "-CFLAGS", "-DNDEBUG"]
    checksum = digest(sources, " ".join(flags))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == checksum:
        note("step gate-level build: unchanged, reused")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    run(["verilator"] + flags + sources, f"{sim}/build.log", "gate-level build")
    with open(stamp, "w") as handle:
        handle.write(checksum)
    return binary


def bench_arguments():
    with open(f"{ROOT}/design.json") as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    arguments = {}
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        name = words[0].removeprefix("+test=")
        if name in RUNS and name not in arguments:
            arguments[name] = words + [f"+period_ns={period}"]
    missing = [name for name in RUNS if name not in arguments]
    if missing:
        raise Failure(f"design.json has no run {', '.join(missing)}")
    return arguments


# the whole run must pass, and gives the carrier-rate window
def check_bench(run_name, log):
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        errors = [line for line in lines if line.startswith(("ERROR", "%Error"))]
        raise Failure(f"{run_name} on the netlist: {verdicts or 'no verdict'}; {errors[:3]}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(lines), re.M))
    try:
        return float(figures["carrier_start_ns"]), float(figures["carrier_end_ns"])
    except KeyError as missing:
        raise Failure(f"{run_name}: the run printed no FIGURE {missing.args[0]}")


# two simulations at a time, the next one starting as soon as either ends
def pool(jobs):
    running = {}
    failed = []
    while jobs or running:
        while jobs and len(running) < 2:
            label, command, log = jobs.pop(0)
            job = start(command, log)
            running[job[0].pid] = (label, job)
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        label, (process, handle, began) = running.pop(pid)
        process.returncode = os.waitstatus_to_exitcode(status)
        handle.close()
        note(f"step {label}: {time.monotonic() - began:.0f} s, peak {usage.ru_maxrss / 1024:.0f} MB, "
             f"exit {process.returncode}")
        if process.returncode != 0:
            failed.append(label)
    return failed


def simulate(binary, out, arguments):
    failed = pool([(f"{name} run", [binary] + arguments[name], f"{out}/{name}.log") for name in RUNS])
    if failed:
        raise Failure(f"{', '.join(failed)} exited with an error")
    windows = {}
    for name in RUNS:
        windows[name] = check_bench(name, f"{out}/{name}.log")
        note(f"{name}: BENCH PASS, carrier window {windows[name][0]} to {windows[name][1]} ns")

    # a traced run is over a hundred times slower, so the window is the first
    # WINDOW_NS of the carrier-rate traffic, and both runs of a window trace
    # only from just before its start, longest runs first
    jobs = []
    for name in RUNS:
        windows[name] = (windows[name][0], min(windows[name][1], windows[name][0] + WINDOW_NS))
    for name, end in sorted(((name, end) for name in RUNS for end in (0, 1)),
                            key=lambda job: -(windows[job[0]][job[1]] - windows[job[0]][0])):
        label = ("start", "end")[end]
        opened = max(0.0, windows[name][0] - OPEN_BEFORE_NS)
        command = [binary] + arguments[name] + [f"+dump={out}/{name}.{label}.saif", f"+dump_from_ns={opened}",
                                                f"+stop_ns={windows[name][end]}"]
        jobs.append((f"{name} to the window {label}", command, f"{out}/{name}.{label}.log"))
    failed = pool(jobs)
    if failed:
        raise Failure(f"{', '.join(failed)} exited with an error")

    # the two runs of a window must have opened their files at the same time
    for name in RUNS:
        opened = set()
        for label in ("start", "end"):
            with open(f"{out}/{name}.{label}.log") as handle:
                text = handle.read()
            times = re.findall(r"^power dump (opened|stopped) at (\S+) ns$", text, re.M)
            if [event for event, _ in times] != ["opened", "stopped"]:
                raise Failure(f"{name} to the window {label}: no opening and stop of the dump in its log")
            opened.add(times[0][1])
        if len(opened) != 1:
            raise Failure(f"{name}: the two traced runs opened their files at {sorted(opened)} ns")
    return windows


# one SAIF of the window: the counts at its end less those at its start
def read_saif(path):
    nets = {}
    scope = []
    key = ()
    in_net = False
    duration = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if in_net:
                if text == ")":
                    in_net = False
                    continue
                match = SAIF_NET.match(text)
                if not match:
                    raise Failure(f"{path}: line not understood: {text[:80]}")
                nets[(key, match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif text == "(NET":
                in_net = True
            elif text.startswith("(INSTANCE "):
                scope.append(text[len("(INSTANCE "):])
                key = tuple(scope)
            elif text == ")" and scope:
                scope.pop()
                key = tuple(scope)
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
    if duration is None:
        raise Failure(f"{path}: no DURATION")
    return duration, nets


def window_saif(first, last, target):
    start_time, before = read_saif(first)
    end_time, after = read_saif(last)
    duration = end_time - start_time
    if duration <= 0:
        raise Failure(f"{target}: empty window")
    top = tuple(SCOPE.split("/"))
    cells = {}
    for (scope, name), (high, toggles) in after.items():
        if scope[:len(top)] != top or len(scope) > len(top) + 1:
            continue
        if len(scope) > len(top) and name.startswith("_"):
            continue
        # only ports are pins at the top, and the reader takes no divider in a net name
        if not SAIF_NAME.match(name):
            continue
        high0, toggles0 = before.get((scope, name), (0, 0))
        cells.setdefault(scope[len(top):], []).append((name, high - high0, toggles - toggles0))
    with open(target, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE 1ps)\n(DURATION {duration})\n")
        for name in top:
            handle.write(f"(INSTANCE {name}\n")
        for scope, nets in sorted(cells.items()):
            # flat names hold the divider, which the reader takes only in quotes
            if scope:
                handle.write(f'(INSTANCE "{scope[0]}" cell\n')
            handle.write("(NET\n")
            for name, high, toggles in nets:
                handle.write(f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            handle.write(")\n")
            if scope:
                handle.write(")\n")
        handle.write(")\n" * len(top) + ")\n")
    return duration, sum(1 for scope in cells if scope)


def power(out, odb, lib_dir, saifs, spef):
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, PIMC_MODE="func", SDC=f"{ROOT}/constraints/pimc.sdc",
               POWER_ODB=odb, POWER_LIB_DIR=lib_dir, POWER_OUT=out,
               POWER_RUNS=" ".join(f"{name} {saifs[name]}" for name in RUNS))
    if spef:
        env["POWER_SPEF"] = spef
    log = f"{out}/power.log"
    run(["openroad", "-threads", "2", "-exit", "-no_init", "-no_splash", f"{ROOT}/scripts/power_runs.tcl"],
        log, "power analysis", env=env)
    with open(log) as handle:
        text = handle.read()
    parasitics = re.search(r"^parasitics (.*)$", text, re.M)
    results = {}
    for name, body in re.findall(r"^run (\w+)\n(.*?)(?=^run |\Z)", text, re.M | re.S):
        rows = dict((row, float(total)) for row, total in
                    re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", body, re.M))
        # pins by the origin of their activity, the first list of the report
        origins = re.search(r"^Annotated \d+ pin activities\.\n((?:\s*\w+\s+\d+\n)+)", body, re.M)
        counts = dict((origin, int(count)) for origin, count in
                      re.findall(r"^\s*(\w+)\s+(\d+)$", origins.group(1), re.M)) if origins else {}
        if len(rows) != 6 or "saif" not in counts:
            raise Failure(f"power report of {name} not understood, see {log}")
        results[name] = {
            "cells_mw": 1e3 * (rows["Total"] - rows["Macro"] - rows["Pad"]),
            "rows": rows,
            "annotated_pct": 100.0 * counts["saif"] / sum(counts.values()),
        }
    if set(results) != set(RUNS):
        raise Failure(f"power reports missing for {sorted(set(RUNS) - set(results))}, see {log}")
    macros = [match for match in re.findall(r"^macro (\w+) (\d+)$", text, re.M)]
    return results, parasitics.group(1) if parasitics else "unknown", macros


def main():
    if len(sys.argv) not in (4, 5):
        raise Failure("usage: power_runs.py ODB NETLIST OUT [SPEF]")
    limits = {name: targets.value("power_runs", f"{name}_power_max_pct") for name in ("idle", "frozen")}
    annotated_min = targets.value("power_runs", "activity_pins_min_pct")
    odb, netlist, out = (os.path.abspath(path) for path in sys.argv[1:4])
    spef = os.path.abspath(sys.argv[4]) if len(sys.argv) == 5 else ""
    for path in (odb, netlist) + ((spef,) if spef else ()):
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    os.makedirs(out, exist_ok=True)

    lib_dir = views(out)
    sim = models(out, lib_dir, netlist)
    binary = build(sim, netlist)
    windows = simulate(binary, out, bench_arguments())
    saifs = {}
    for name in RUNS:
        saifs[name] = f"{out}/{name}.window.saif"
        duration, cells = window_saif(f"{out}/{name}.start.saif", f"{out}/{name}.end.saif", saifs[name])
        note(f"{name}: window of {duration / 1000:.1f} ns, {cells} instances in the SAIF")

    results, parasitics, macros = power(out, odb, lib_dir, saifs, spef)
    note(f"parasitics: {parasitics}")
    full = results["workload"]["cells_mw"]
    print(f"power_full_mw {full:.3f}")
    print(f"power_idle_mw {results['idle']['cells_mw']:.3f}")
    print(f"power_frozen_mw {results['frozen']['cells_mw']:.3f}")
    ratios = {name: 100.0 * results[name]["cells_mw"] / full for name in limits}
    print(f"idle_power_pct {ratios['idle']:.1f}")
    print(f"frozen_power_pct {ratios['frozen']:.1f}")
    annotated = min(result["annotated_pct"] for result in results.values())
    print(f"activity_pins_pct {annotated:.1f}")
    macro_mw = sum(MACRO_MW[master] * int(count) for master, count in macros)
    print(f"macro_power_estimate_mw {macro_mw:.1f}")
    for name in RUNS:
        rows = results[name]["rows"]
        note(f"{name}: " + ", ".join(f"{row} {1e3 * value:.3f} mW" for row, value in rows.items()) +
             f", {results[name]['annotated_pct']:.1f}% of pins annotated, window "
             f"{windows[name][0]} to {windows[name][1]} ns")

    misses = [f"{name} at {ratios[name]:.1f}% of full load, limit {limit:.0f}%"
              for name, limit in limits.items() if ratios[name] > limit]
    if annotated < annotated_min:
        misses.append(f"{annotated:.1f}% of pins annotated, at least {annotated_min:.0f}% needed")
    if misses:
        print(f"FAIL power_runs: {'; '.join(misses)}")
        return 1
    print("PASS power_runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, targets.TargetError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL power_runs: {error}")
        sys.exit(1)
