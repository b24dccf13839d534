# python3 scripts/check_views.py --top TOP --lef LEF --netlist V --spef SPEF --sdc SDC --liberty SLOW TYPICAL FAST
# The Liberty files are given from the slowest corner to the fastest.
import argparse
import os
import re
import sys

NAME = "check_views"
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class ViewError(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise ViewError(message)


def result(key, value):
    print(f"{key} {value}")


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")
    with open(path, errors="replace") as handle:
        return handle.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, top):
    text = read_text(path)
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    header = {name.strip() for name in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if header != declared:
        raise ViewError(f"{path}: the port list of {top} and its declarations differ")
    return ports


def lef_macro(path, top):
    pins = {}
    obstructions = set()
    macro = False
    pin = None
    section = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] == top
            continue
        if not macro:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            break
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and section == "pin":
            pins[pin]["layers"].add(words[1])
        elif words[0] == "LAYER" and section == "obs":
            obstructions.add(words[1])
    if not pins:
        raise ViewError(f"{path} has no macro {top} with pins")
    return pins, obstructions


# pins and clocked arcs of the one cell of a timing model
def liberty_cell(path, top):
    text = read_text(path)
    types = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        low = re.search(r"bit_from\s*:\s*(\d+)", body)
        high = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not (low and high):
            raise ViewError(f"{path}: bus type {name} has no bit range")
        types[name] = (int(low.group(1)), int(high.group(1)))
    pins = {}
    buses = {}
    arcs = []
    stack = []
    cell_found = False
    for number, line in enumerate(text.splitlines(), 1):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            stack.append({"kind": kind, "name": name, "attributes": {}})
            if kind == "cell" and name == top:
                cell_found = True
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        values = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
        if values and len(stack) >= 3 and stack[-2]["kind"] == "timing":
            numbers = [float(value) for value in values.group(1).split(",")]
            arcs.append((stack[-3]["name"], stack[-2]["attributes"].get("related_pin"),
                         stack[-2]["attributes"].get("timing_type"), stack[-1]["kind"], numbers))
        if line.strip().startswith("}"):
            if not stack:
                raise ViewError(f"{path}:{number}: unbalanced braces")
            closed = stack.pop()
            inside_cell = any(level["kind"] == "cell" and level["name"] == top for level in stack)
            if closed["kind"] == "pin" and inside_cell:
                direction = closed["attributes"].get("direction")
                if direction is None and stack and stack[-1]["kind"] == "bus":
                    direction = stack[-1]["attributes"].get("direction")
                pins[closed["name"]] = direction
            elif closed["kind"] == "bus" and inside_cell:
                buses[closed["name"]] = closed["attributes"]
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    if not cell_found:
        raise ViewError(f"{path} has no cell {top}")
    for name, attributes in buses.items():
        bus_type = attributes.get("bus_type")
        if bus_type not in types:
            raise ViewError(f"{path}: bus {name} has no known bus_type")
        for bit in bits(name, *types[bus_type]):
            pins.setdefault(bit, attributes.get("direction"))
    clocks = set(re.findall(r'pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true', text))
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    time_unit = re.search(r'time_unit\s*:\s*"?([^";]*)"?\s*;', text)
    load_unit = re.search(r'capacitive_load_unit\s*\(([^)]*)\)', text)
    units = (time_unit.group(1) if time_unit else None, load_unit.group(1).replace(" ", "").lower() if load_unit else None)
    return {"pins": pins, "arcs": arcs, "clocks": clocks, "supplies": supplies, "units": units}


def spef_summary(path, top):
    names = {}
    ports = set()
    nets = 0
    section = None
    design = None
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif not line.strip():
                continue
            elif section == "names":
                entry = re.match(r"(\*\d+)\s+(\S+)", line)
                if entry:
                    names[entry.group(1)] = entry.group(2).replace("\\", "")
                else:
                    section = None
            elif section == "ports":
                words = line.split()
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    ports.add(names.get(words[0], words[0]).replace("\\", ""))
                else:
                    section = None
    if design != top:
        raise ViewError(f"{path} is for design {design}, not {top}")
    return ports, nets


def sdc_clock_ports(path):
    text = read_text(path)
    ports = set()
    for line in text.splitlines():
        if line.startswith("create_clock"):
            for group in re.findall(r"get_ports\s+\{?([^}\]]*)\}?\]", line):
                ports.update(group.split())
    return ports


def compare(kind, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    problems = []
    if missing:
        problems.append(f"{kind} lacks {', '.join(missing[:8])}" + (" ..." if len(missing) > 8 else ""))
    if extra:
        problems.append(f"{kind} has extra {', '.join(extra[:8])}" + (" ..." if len(extra) > 8 else ""))
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            problems.append(f"{kind} gives {name} as {found[name]}, the netlist as {expected[name]}")
            break
    return problems


def main():
    parser = Arguments()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True, nargs=3)
    arguments = parser.parse_args()
    top = arguments.top
    problems = []

    ports = netlist_ports(arguments.netlist, top)
    result("netlist_ports", len(ports))

    # abstract
    pins, obstructions = lef_macro(arguments.lef, top)
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    result("lef_signal_pins", len(signals))
    result("lef_supply_pins", " ".join(sorted(supplies)) or "none")
    result("lef_obstruction_layers", " ".join(sorted(obstructions)) or "none")
    problems += compare("the LEF", ports, signals)
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            problems.append(f"the LEF has no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        if pin["layers"] != {SUPPLY_LAYER}:
            problems.append(f"the LEF's supply pin {name} is on {' '.join(sorted(pin['layers'])) or 'no layer'}, not {SUPPLY_LAYER}")
    unblocked = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    if unblocked:
        problems.append(f"the LEF leaves {' '.join(unblocked)} unobstructed")

    # timing models, slowest corner first
    models = []
    for path in arguments.liberty:
        model = liberty_cell(path, top)
        model["label"] = os.path.splitext(os.path.basename(path))[0]
        models.append(model)
        label = model["label"]
        result(f"liberty_pins_{label}", len(model["pins"]))
        result(f"liberty_arcs_{label}", len(model["arcs"]))
        result(f"liberty_units_{label}", " ".join(str(unit) for unit in model["units"]))
        problems += compare(f"the Liberty {label}", ports, model["pins"])
        if not model["arcs"]:
            problems.append(f"the Liberty {label} has no timing arcs")
        if model["supplies"] != set(supplies):
            problems.append(f"the Liberty {label} has supply pins {' '.join(sorted(model['supplies'])) or 'none'}, "
                            f"the LEF {' '.join(sorted(supplies)) or 'none'}")
    first = models[0]
    for model in models[1:]:
        if model["pins"] != first["pins"]:
            problems.append(f"the Liberty {model['label']} and {first['label']} have different pins")
        if model["units"] != first["units"]:
            problems.append(f"the Liberty {model['label']} and {first['label']} have different units")

    # clock to output must shrink from each corner to the next faster one
    def clock_to_output(arcs):
        found = {}
        for pin, related, timing_type, table, numbers in arcs:
            if timing_type in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
                found[(pin, related, table)] = numbers[0]
        return found

    for model in models:
        model["clock_to_output"] = clock_to_output(model["arcs"])
        if model["clock_to_output"]:
            result(f"clock_to_output_max_{model['label']}", f"{max(model['clock_to_output'].values()):g}")
    for slower, faster in zip(models, models[1:]):
        slow = slower["clock_to_output"]
        fast = faster["clock_to_output"]
        common = sorted(set(slow) & set(fast))
        if not common:
            problems.append(f"the Liberty {slower['label']} and {faster['label']} share no clock-to-output arc")
            continue
        not_faster = [key for key in common if fast[key] >= slow[key]]
        if not_faster:
            pin, related, table = not_faster[0]
            problems.append(f"{len(not_faster)} clock-to-output arcs of {faster['label']} are not faster than "
                            f"{slower['label']}'s (first {related} to {pin}, {table} {fast[not_faster[0]]:g} "
                            f"against {slow[not_faster[0]]:g})")

    # parasitics
    spef_ports, spef_nets = spef_summary(arguments.spef, top)
    result("spef_ports", len(spef_ports))
    result("spef_nets", spef_nets)
    if not spef_nets:
        problems.append("the SPEF has no net")
    if spef_ports != set(ports):
        problems += compare("the SPEF", ports, {name: ports.get(name) for name in spef_ports})

    # constraints
    clock_ports = sdc_clock_ports(arguments.sdc)
    result("sdc_clock_ports", " ".join(sorted(clock_ports)) or "none")
    model_clocks = models[0]["clocks"]
    if not clock_ports:
        problems.append("the SDC creates no clock")
    if model_clocks != clock_ports:
        problems.append(f"the SDC clocks {' '.join(sorted(clock_ports))}, the Liberty {' '.join(sorted(model_clocks))}")

    return problems


if __name__ == "__main__":
    try:
        failures = main()
    except ViewError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{type(error).__name__}: {error}"]
    if failures:
        for failure in failures:
            print(f"problem {failure}")
        print(f"FAIL {NAME}: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        sys.exit(1)
    print(f"PASS {NAME}")
