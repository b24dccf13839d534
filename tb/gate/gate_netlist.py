"""Reading of the flat gate-level netlist and the cell models that simulate it."""
import glob
import os
import re
import resource
import subprocess
import sys
import time

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"(?:^|(?<=\s))(?://[^\n]*|/\*.*?\*/)", re.S)
PORT = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?(?:\s*\[[^\]]*\])?\s+([A-Za-z_]\w*)")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", re.S)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name + ".v")
                 for name in ("fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_128x64")]
CLOCK_GATE_MODELS = os.path.join(ROOT, "tb", "models", "icg_models.v")
MEMORY_PACKAGE = os.path.join(ROOT, "tb", "pimc_mem_pkg.sv")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, instances with their pin bits, and bit assigns."""

    def __init__(self, path):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._parse(open(path).read())

    def _parse(self, text):
        tokens = [next(group for group in match.groups() if group is not None)
                  for match in TOKEN.finditer(COMMENT.sub(" ", text))]
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            word = self._take()
            if word == "module":
                modules += 1
                self.top = self._take()
                self._skip_to(";")
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self._instance(word)
        del self.tokens
        if modules != 1:
            raise NetlistError(f"{modules} modules, a flat netlist has one")

    def _take(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _expect(self, token):
        found = self._take()
        if found != token:
            raise NetlistError(f"'{token}' expected, found '{found}' near token {self.position}")

    def _skip_to(self, token):
        while self._take() != token:
            pass

    def _range(self):
        self._expect("[")
        msb = int(self._take())
        lsb = msb
        if self._peek() == ":":
            self._take()
            lsb = int(self._take())
        self._expect("]")
        return msb, lsb

    def _declaration(self, kind):
        bits = self._range() if self._peek() == "[" else None
        while True:
            name = self._take()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)
            if self._take() == ";":
                return

    def _expression(self):
        token = self._take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self._expression())
                if self._take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "").lower()
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
            else:
                text = format(int(digits), "b")
            text = text.rjust(int(width), text[0] if text[0] in "xz" else "0")[-int(width):]
            return [f"1'b{c}" for c in text]
        if self._peek() == "[":
            msb, lsb = self._range()
        elif token in self.ranges:
            msb, lsb = self.ranges[token]
        else:
            return [token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]

    def _instance(self, cell):
        name = self._take()
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._take()
            self._expect("(")
            pins[pin] = self._expression() if self._peek() != ")" else []
            self._expect(")")
            if self._peek() == ",":
                self._take()
        self._expect(")")
        self._expect(";")
        self.instances.append((cell, name, pins))

    def port_bits(self, name):
        bits = self.ports[name][1]
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def cells_used(self):
        return sorted({cell for cell, _, _ in self.instances})

    def connect(self, directions):
        """Maps every net bit to its driver, with pin directions from the models."""
        self.driver = {}
        for name, (kind, _) in self.ports.items():
            if kind == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", bit)
        for index, (cell, name, pins) in enumerate(self.instances):
            if cell not in directions:
                raise NetlistError(f"no model gives the pins of {cell}")
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin} ({name})")
                if direction != "output":
                    continue
                for bit in bits:
                    if bit in self.driver:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.driver[bit] = ("cell", index, pin)
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)

    def trace_back(self, bit, limit=64):
        """Follows a net back through buffers, inverters and assigns.

        Returns the driver that ends the walk and the number of inversions on it."""
        inversions = 0
        for _ in range(limit):
            if bit.startswith("1'b"):
                return ("constant", bit), inversions
            source = self.driver.get(bit)
            if source is None:
                return ("undriven", bit), inversions
            if source[0] == "assign":
                bit = source[1]
                continue
            if source[0] == "port":
                return source, inversions
            cell, _, pins = self.instances[source[1]]
            if cell.startswith(BUFFERS) or cell.startswith(INVERTERS):
                if cell.startswith(INVERTERS):
                    inversions += 1
                bit = pins["A"][0]
                continue
            return source, inversions
        return ("loop", bit), inversions


def model_directions(paths):
    """Pin directions of every module in the given model files."""
    directions = {}
    for path in paths:
        for name, body in MODULE.findall(COMMENT.sub(" ", open(path).read())):
            directions[name] = {pin: kind for kind, pin in PORT.findall(body)}
    return directions


def liberty_cells(liberty_dirs, cells, path):
    """Writes one Liberty file that holds the given cells, taken from the first library that has each."""
    header = None
    groups = []
    found = set()
    files = sorted(file for folder in liberty_dirs for file in glob.glob(os.path.join(folder, "*.lib")))
    if not files:
        raise NetlistError(f"no Liberty files in {' '.join(liberty_dirs)}")
    for file in files:
        text = open(file).read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'(?m)^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)]
        if not starts:
            continue
        if header is None:
            header = text[:starts[0][0]]
        end = text.rstrip().rfind("}")
        for number, (start, name) in enumerate(starts):
            if name in cells and name not in found:
                stop = starts[number + 1][0] if number + 1 < len(starts) else end
                groups.append(text[start:stop])
                found.add(name)
    with open(path, "w") as file:
        file.write(header + "".join(groups) + "}\n")
    return found


def cell_models(netlist, liberty_dirs, work):
    """Verilog models of every cell of the netlist, built by Yosys from Liberty.

    Clock gates and memories keep the project's own models. Cells with no
    Liberty function and no pins (taps, fillers, decap cells) become empty
    modules."""
    own = model_directions(MEMORY_MODELS + [CLOCK_GATE_MODELS])
    wanted = set(netlist.cells_used()) - set(own)
    liberty = os.path.join(work, "cells.lib")
    found = liberty_cells(liberty_dirs, wanted, liberty)
    models = os.path.join(work, "cells.v")
    log = os.path.join(work, "cells.log")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {liberty}; opt_clean -purge; write_verilog -noattr {models}"],
        log=log)
    empty = []
    for cell in sorted(wanted - found):
        if any(pins for kind, _, pins in netlist.instances if kind == cell):
            raise NetlistError(f"no Liberty cell or model for {cell}")
        empty.append(f"module {cell};\nendmodule\n")
    with open(models, "a") as file:
        file.write("".join(empty))
    directions = model_directions([models])
    directions.update(own)
    missing = [cell for cell in wanted if cell not in directions]
    if missing:
        raise NetlistError(f"Yosys wrote no model for {' '.join(missing)}")
    return models, directions


def run(command, log, timeout=3600, cwd=None):
    """Runs a tool, with its output in log; a non-zero exit or a time-out raises."""
    start = time.time()
    output = open(log, "w") if log else subprocess.DEVNULL
    try:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{command[0]} timed out after {timeout} s")
    finally:
        if log:
            output.close()
    if result.returncode != 0:
        raise NetlistError(f"{os.path.basename(command[0])} exited with {result.returncode}"
                           + (f", see {log}" if log else ""))
    return time.time() - start


def peak_memory_mb():
    """Largest resident set of this process and of any tool it ran."""
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss
    tools = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    return max(own, tools) / 1024.0


def icarus_memories(work):
    """Copies of the memory models without their access counters, which Icarus cannot parse."""
    copies = []
    for path in MEMORY_MODELS:
        kept = []
        depth = 0
        for line in open(path):
            opened = len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
            if depth:
                depth += opened
                continue
            if "pimc_mem_pkg" in line or "is_taps" in line:
                depth = max(opened, 0)
                continue
            kept.append(line)
        copy = os.path.join(work, os.path.basename(path))
        with open(copy, "w") as file:
            file.write("".join(kept))
        copies.append(copy)
    return copies


def verdict(name, faults):
    """Prints the check's last line and returns its exit code."""
    if faults:
        more = f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""
        print(f"FAIL {name}: {faults[0]}{more}")
        return 1
    print(f"PASS {name}")
    return 0


def run_check(name, main):
    """Runs a check, so that a tool error or a crash ends in a FAIL line."""
    try:
        code = main()
    except NetlistError as error:
        print(f"FAIL {name}: {error}")
        code = 1
    except Exception as error:
        print(f"FAIL {name}: {error!r}")
        code = 1
    sys.exit(code)
