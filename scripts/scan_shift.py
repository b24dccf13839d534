# /usr/bin/python3 scripts/scan_shift.py NETLIST SCAN_CHAINS [--liberty DIR] [--work DIR] [--simulator verilator|icarus]
# Each scan_out must repeat its scan_in after exactly the chain's length, with
# the inversion that the chain's cells give, while both clocks are pulsed together.
import argparse
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "gate"))
import gate_netlist  # noqa: E402

SETTLE = 4


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise gate_netlist.NetlistError(f"{path}:{number}: unparsed line '{line.strip()}'")
        index, clock, length, first, last = fields
        chains[int(index)] = {"clock": clock, "length": int(length),
                              "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    if not chains:
        raise gate_netlist.NetlistError(f"{path} lists no chain")
    return chains


def clock_port(netlist, bit):
    """Port that clocks a pin, walked back through buffers and clock gates."""
    for _ in range(32):
        source, _ = netlist.trace_back(bit)
        if source[0] != "cell":
            return source[1] if source[0] == "port" else None
        cell, _, pins = netlist.instances[source[1]]
        if not cell.startswith("ICG"):
            return None
        bit = pins["CLK"][0]
    return None


def trace_chain(netlist, index):
    """Flops from scan_in to scan_out of one chain, with the inversions on the way."""
    flops = []
    seen = set()
    inversions = 0
    bit = f"scan_out[{index}]"
    while True:
        source, count = netlist.trace_back(bit)
        inversions += count
        if source[0] == "port":
            return list(reversed(flops)), inversions, source[1]
        if source[0] != "cell":
            return list(reversed(flops)), inversions, f"{source[0]} {source[1]}"
        cell, name, pins = netlist.instances[source[1]]
        if not cell.startswith("SDFH") or source[2] != "QN":
            return list(reversed(flops)), inversions, f"{cell} {name}.{source[2]}"
        if source[1] in seen:
            return list(reversed(flops)), inversions, f"a loop at {name}"
        seen.add(source[1])
        flops.append(source[1])
        inversions += 1
        if not pins.get("SI"):
            return list(reversed(flops)), inversions, f"an open SI at {name}"
        bit = pins["SI"][0]


def check_structure(netlist, listed):
    """Returns the traced chains and every fault found in them."""
    faults = []
    traced = {}
    scan_outputs = len(netlist.port_bits("scan_out"))
    if scan_outputs != len(listed) or sorted(listed) != list(range(scan_outputs)):
        faults.append(f"{scan_outputs} scan_out ports but chains {sorted(listed)} listed")
    on_chain = {}
    for index in range(scan_outputs):
        flops, inversions, start = trace_chain(netlist, index)
        names = [netlist.instances[flop][1] for flop in flops]
        traced[index] = {"flops": flops, "invert": inversions % 2, "start": start}
        for flop in flops:
            on_chain[flop] = on_chain.get(flop, 0) + 1
        if start != f"scan_in[{index}]":
            faults.append(f"chain {index} starts at {start} after {len(flops)} flops from scan_out")
            continue
        entry = listed.get(index)
        if entry is None:
            continue
        if len(flops) != entry["length"]:
            faults.append(f"chain {index} has {len(flops)} flops, the chain file says {entry['length']}")
        elif names[0] != entry["first"] or names[-1] != entry["last"]:
            faults.append(f"chain {index} runs from {names[0]} to {names[-1]}, "
                          f"the chain file says {entry['first']} to {entry['last']}")
        clocks = {clock_port(netlist, netlist.instances[flop][2]["CLK"][0]) for flop in flops}
        if clocks != {entry["clock"]}:
            faults.append(f"chain {index} is clocked from {' '.join(sorted(map(str, clocks)))}, "
                          f"the chain file says {entry['clock']}")

    scan_flops = [index for index, (cell, _, _) in enumerate(netlist.instances) if cell.startswith("SDFH")]
    off_chain = [netlist.instances[flop][1] for flop in scan_flops if flop not in on_chain]
    twice = [netlist.instances[flop][1] for flop, count in on_chain.items() if count > 1]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops on two chains, first {twice[0]}")

    # test enables of scan flops and clock gates
    loose = []
    for cell, name, pins in netlist.instances:
        if cell.startswith(("SDFH", "ICG")):
            source, inversions = netlist.trace_back(pins["SE"][0]) if pins.get("SE") else (None, 0)
            if source != ("port", "scan_en") or inversions % 2:
                loose.append(name)
    if loose:
        faults.append(f"{len(loose)} scan flops or clock gates have SE off scan_en, first {loose[0]}")
    return traced, len(scan_flops), faults


def write_bench(netlist, path, lengths, inverts, extra):
    chains = len(lengths)
    pattern = max(lengths) + extra
    cycles = SETTLE + pattern + max(lengths)
    declarations = []
    connections = []
    for name, (kind, bits) in sorted(netlist.ports.items()):
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if kind == "output":
            declarations.append(f"  wire {width}{name};")
        elif name == "scan_en":
            declarations.append(f"  logic {name} = 1'b1;")
        elif name not in ("clk", "aclk", "scan_in"):
            declarations.append(f"  logic {width}{name} = '0;")
        connections.append(f"    .{name}({name})")
    length_list = ", ".join(f"16'd{length}" for length in reversed(lengths))
    invert_bits = "".join(str(invert) for invert in reversed(inverts))
    with open(path, "w") as file:
        file.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int SETTLE = {SETTLE};
  localparam int PATTERN = {pattern};
  localparam int CYCLES = {cycles};
  localparam bit [CHAINS*16-1:0] LENGTHS = {{{length_list}}};
  localparam bit [CHAINS-1:0] INVERT = {chains}'b{invert_bits};

  // resets held asserted
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
{chr(10).join(declarations)}

  pimc dut (
{("," + chr(10)).join(connections)}
  );

  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] state [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int back;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9e3779b9 * (i + 1);
      errors[i] = 0;
      first_error[i] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = state[i] ^ (state[i] << 13);
        state[i] = state[i] ^ (state[i] >> 17);
        state[i] = state[i] ^ (state[i] << 5);
        scan_in[i] = state[i][0];
      end
      sent[cycle] = scan_in;
      #4;

      // scan_out before the edge shows the bit sent LENGTH edges ago
      for (int i = 0; i < CHAINS; i++) begin
        back = cycle - int'(LENGTHS[i*16 +: 16]);
        if (back >= SETTLE && back < SETTLE + PATTERN) begin
          if (scan_out[i] !== (sent[back][i] ^ INVERT[i])) begin
            if (errors[i] == 0) begin
              first_error[i] = back - SETTLE;
            end
            errors[i] = errors[i] + 1;
          end
        end
      end
      #1;
      clk = 1'b1;
      aclk = 1'b1;
      #5;
      clk = 1'b0;
      aclk = 1'b0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d invert %0d checked %0d errors %0d first %0d",
               i, LENGTHS[i*16 +: 16], INVERT[i], PATTERN, errors[i], first_error[i]);
    end
    $display("shift done");
    $finish;
  end
endmodule
""")
    return cycles


def simulate(simulator, netlist_path, bench, models, work, timeout):
    log = os.path.join(work, "simulation.log")
    if simulator == "verilator":
        build = os.path.join(work, "obj")
        gate_netlist.run(["nice", "verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
                          "--top-module", "scan_shift_tb", "-Mdir", build,
                          "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
                          "-Wno-fatal", "-Wno-lint", "-Wno-style",
                          "-CFLAGS", "-O1", gate_netlist.MEMORY_PACKAGE, *gate_netlist.MEMORY_MODELS,
                          gate_netlist.CLOCK_GATE_MODELS, models,
                          netlist_path, bench], os.path.join(work, "build.log"), timeout)
        gate_netlist.run(["nice", os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                          "+verilator+seed+5"], log, timeout)
    else:
        image = os.path.join(work, "scan_shift.vvp")
        memories = gate_netlist.icarus_memories(work)
        gate_netlist.run(["nice", "iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image,
                          bench, *memories, gate_netlist.CLOCK_GATE_MODELS, models, netlist_path],
                         os.path.join(work, "build.log"), timeout)
        gate_netlist.run(["nice", "vvp", "-n", image], log, timeout)
    return open(log).read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--liberty", action="append", default=None)
    parser.add_argument("--work", default="build/pimc/scan_shift")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    start = time.time()
    os.makedirs(options.work, exist_ok=True)

    netlist = gate_netlist.Netlist(options.netlist)
    listed = read_chain_file(options.chain_file)
    models, directions = gate_netlist.cell_models(netlist, options.liberty or ["build/pimc/lib"], options.work)
    netlist.connect(directions)
    traced, scan_flops, faults = check_structure(netlist, listed)

    # the chain file's lengths with the inversions traced in the netlist
    lengths = [listed.get(index, {"length": len(traced[index]["flops"])})["length"] for index in sorted(traced)]
    inverts = [traced[index]["invert"] if traced[index]["start"] == f"scan_in[{index}]" else lengths[index] % 2
               for index in sorted(traced)]
    bench = os.path.join(options.work, "scan_shift_tb.sv")
    cycles = write_bench(netlist, bench, lengths, inverts, options.extra)
    output = simulate(options.simulator, options.netlist, bench, models, options.work, options.timeout)

    results = re.findall(r"^chain (\d+) length (\d+) invert (\d+) checked (\d+) errors (\d+) first (-?\d+)$",
                         output, re.M)
    if len(results) != len(lengths) or "shift done" not in output:
        raise gate_netlist.NetlistError(f"the simulation reported {len(results)} of {len(lengths)} chains")
    errors = 0
    for index, length, invert, checked, count, first in results:
        errors += int(count)
        print(f"scan_shift: chain {index} length {length} inverted {invert} "
              f"bits {checked} errors {count}" + (f" first at bit {first}" if int(count) else ""))
        if int(count):
            faults.append(f"chain {index} gave {count} wrong bits")
    intact = sum(1 for index, chain in traced.items() if chain["start"] == f"scan_in[{index}]")

    print(f"scan_chains {intact}")
    print(f"scan_flops {sum(len(chain['flops']) for chain in traced.values())}")
    print(f"scan_flops_in_netlist {scan_flops}")
    print(f"scan_shift_errors {errors}")
    print(f"scan_shift_cycles {cycles}")
    print(f"scan_shift_seconds {time.time() - start:.0f}")
    print(f"scan_shift_peak_mb {gate_netlist.peak_memory_mb():.0f}")
    for fault in faults:
        print(f"scan_shift: {fault}")
    return gate_netlist.verdict("scan_shift", faults)


if __name__ == "__main__":
    gate_netlist.run_check("scan_shift", main)
