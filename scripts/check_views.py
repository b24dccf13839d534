# python3 scripts/check_views.py --top TOP --lef LEF --netlist V --spef SPEF --sdc FUNC SHIFT
#     --liberty SLOW TYPICAL FAST --timing SLOW TYPICAL FAST --layout LAYOUT --gds GDS --manifest MANIFEST
# The Liberty files and their timing references are given from the slowest
# corner to the fastest. LAYOUT comes from view_layout.py and each timing
# reference from view_timing.tcl, both on the final database.
import argparse
import hashlib
import os
import re
import sys

import klayout.db as kdb

NAME = "check_views"
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
OBSTRUCTED_LAYERS = SIGNAL_LAYERS + ["M8"]
MODES = ["func", "shift"]

# GDS layer numbers of the platform's layer map; pins are on datatype 251
# and their labels on datatype 2
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_DRAWING = 0
GDS_PIN = 251
GDS_LABEL = 2

# A model arc and the block's own timing come from the same engine on the
# same database, parasitics and views, so they differ only by the printed
# precision (1e-5 ps) and by the linear interpolation of the load axis,
# which is exact for a table built on the driver's own load axis. 1 ps is
# far above that and well below the smallest fault of interest: a view of
# another corner (20% and more), the port driver counted in (about 25 ps),
# the 5% derate left in (8 ps on a 160 ps hold check) or a stale database.
TOLERANCE_PS = 1.0

# what every timing model must say that it leaves out
MODEL_OMISSIONS = ["scan shift", "on-chip variation", "clock uncertainty", "earliest clock-to-output",
                   "input transition", "power"]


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


def plain(name):
    """A name without Verilog or database escapes."""
    return name.replace("\\", "")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def listed(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|[()\[\]{},.;:=]",
                   re.S)


def verilog_netlist(path, top):
    """Ports, instances with masters, pin connections and assign aliases of one module."""
    tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("/*", "//"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path} ends inside module {top}")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ViewError(f"{path}: expected '{expected}', found '{token}'")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression():
        """The nets of one connection, most significant bit first."""
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets += expression()
                if take() == "}":
                    return nets
        if peek() in (")", ","):
            return []
        name = plain(take())
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            return [f"{name}[{index}]"]
        if name in buses:
            return bits(name, *buses[name])
        return [name]

    while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
        position += 1
    if position >= len(tokens):
        raise ViewError(f"{path} has no module {top}")
    take("module")
    take()
    header = []
    take("(")
    while peek() != ")":
        token = take()
        if token != ",":
            header.append(plain(token))
    take(")")
    take(";")

    ports = {}
    buses = {}
    instances = {}
    pins = {}
    assigns = []
    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
            while True:
                name = plain(take())
                if msb is not None:
                    buses[name] = (msb, lsb)
                if keyword != "wire":
                    for bit in bits(name, msb, lsb):
                        ports[bit] = keyword
                if take() == ";":
                    break
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise ViewError(f"{path}: an assign of {len(right)} bits to {len(left)}")
            assigns += list(zip(left, right))
        else:
            master = keyword
            instance = plain(take())
            if instance in instances:
                raise ViewError(f"{path}: instance {instance} appears twice")
            instances[instance] = master
            take("(")
            while peek() != ")":
                take(".")
                term = plain(take())
                take("(")
                nets = expression()
                take(")")
                if len(nets) == 1:
                    pins[(instance, term)] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[(instance, f"{term}[{len(nets) - 1 - index}]")] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(header) != declared:
        raise ViewError(f"{path}: the port list of {top} and its declarations differ")
    return {"ports": ports, "instances": instances, "pins": pins, "assigns": assigns}


# routed database, as view_layout.py lists it

def layout_reference(path, top):
    layout = {"pins": {}, "pitch": {}, "instances": {}, "connections": {}, "physical": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "design":
            layout["design"] = words[1]
        elif kind == "dbu":
            layout["dbu"] = int(words[1])
        elif kind == "die":
            layout["die"] = tuple(int(value) for value in words[1:5])
        elif kind == "layer":
            layout["pitch"][words[1]] = int(words[2])
        elif kind == "pin":
            pin = layout["pins"].setdefault(plain(words[1]), {"direction": words[2], "shapes": set()})
            pin["shapes"].add((words[3],) + tuple(int(value) for value in words[4:8]))
        elif kind == "instance":
            layout["instances"][plain(words[1])] = words[2]
        elif kind == "connection":
            layout["connections"][(plain(words[1]), plain(words[2]))] = None if words[3] == "-" else plain(words[3])
        elif kind == "physical":
            layout["physical"][words[1]] = int(words[2])
        else:
            raise ViewError(f"{path}:{number}: unknown line {kind}")
    for key in ("design", "dbu", "die"):
        if key not in layout:
            raise ViewError(f"{path} has no {key} line")
    if layout["design"] != top:
        raise ViewError(f"{path} is for design {layout['design']}, not {top}")
    return layout


# abstract

def lef_macro(path, top):
    pins = {}
    obstructions = {}
    size = None
    origin = (0.0, 0.0)
    macro = False
    pin = None
    section = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] == top
            continue
        if not macro:
            continue
        if words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and section is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set(), "shapes": set()}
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
            layer = words[1]
            pins[pin]["layers"].add(layer)
        elif words[0] == "LAYER" and section == "obs":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and section == "pin":
            pins[pin]["shapes"].add((layer,) + tuple(float(value) for value in words[1:5]))
        elif words[0] == "RECT" and section == "obs":
            obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    if not pins:
        raise ViewError(f"{path} has no macro {top} with pins")
    if size is None:
        raise ViewError(f"{path}: the macro {top} has no SIZE")
    return {"pins": pins, "obstructions": obstructions, "size": size, "origin": origin}


def to_dbu(rect, dbu, offset):
    return tuple(round(value * dbu) + offset[index % 2] for index, value in enumerate(rect))


def region_of(rects):
    region = kdb.Region()
    for x1, y1, x2, y2 in rects:
        region.insert(kdb.Box(x1, y1, x2, y2))
    region.merge()
    return region


def at(rect, dbu):
    return "(" + " ".join(f"{value / dbu:g}" for value in rect) + ")"


def check_abstract(lef, layout, problems):
    dbu = layout["dbu"]
    die = layout["die"]
    offset = (die[0], die[1])
    width, height = die[2] - die[0], die[3] - die[1]
    size = (round(lef["size"][0] * dbu), round(lef["size"][1] * dbu))
    result("lef_size_um", f"{lef['size'][0]:g}x{lef['size'][1]:g}")
    if size != (width, height):
        problems.append(f"the LEF's size {lef['size'][0]:g} by {lef['size'][1]:g} um is not the die's "
                        f"{width / dbu:g} by {height / dbu:g} um")
    if lef["origin"] != (0.0, 0.0):
        problems.append(f"the LEF's origin is {lef['origin']}, not the die's corner")

    # signal pins: layer and rectangle of every shape
    moved = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or name not in layout["pins"]:
            continue
        shapes = {(shape[0],) + to_dbu(shape[1:], dbu, offset) for shape in pin["shapes"]}
        expected = layout["pins"][name]["shapes"]
        if shapes != expected:
            lef_shape = sorted(shapes - expected)[:1] or sorted(shapes)[:1]
            database_shape = sorted(expected - shapes)[:1] or sorted(expected)[:1]
            moved.append(name)
            if len(moved) == 1:
                first = (f"{lef_shape[0][0]} {at(lef_shape[0][1:], dbu)}" if lef_shape else "no shape")
                problems.append(f"the LEF puts {name} on {first}, the database on {database_shape[0][0]} "
                                f"{at(database_shape[0][1:], dbu)} um")
    result("lef_pins_off_database", len(moved))
    if len(moved) > 1:
        problems.append(f"{len(moved)} LEF pins differ from the database in all ({listed(moved)})")

    # obstructions: each layer up to M8 covered, less one pitch around each
    # signal pin on it, and nothing over a pin
    die_region = region_of([die])
    for layer in OBSTRUCTED_LAYERS:
        rects = [to_dbu(rect, dbu, offset) for rect in lef["obstructions"].get(layer, [])]
        obstruction = region_of(rects)
        pitch = layout["pitch"].get(layer)
        if pitch is None:
            problems.append(f"the database has no routing layer {layer}")
            continue
        pin_rects = [shape[1:] for pin in layout["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        clearance = region_of([(x1 - pitch, y1 - pitch, x2 + pitch, y2 + pitch) for x1, y1, x2, y2 in pin_rects])
        expected = die_region - clearance
        difference = obstruction ^ expected
        covered = obstruction & region_of(pin_rects)
        if not covered.is_empty():
            box = covered.bbox()
            problems.append(f"the LEF obstructs a signal pin on {layer} at {at((box.left, box.bottom, box.right, box.top), dbu)} um")
        elif not difference.is_empty():
            box = difference.bbox()
            problems.append(f"the LEF's {layer} obstructions differ from the die less the pin clearances by "
                            f"{difference.area() / dbu / dbu:.4g} um2 within {at((box.left, box.bottom, box.right, box.top), dbu)} um")


def check_gds(path, lef, layout, problems):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    gds = kdb.Layout()
    gds.read(path)
    top = gds.cell(layout["design"])
    if top is None:
        raise ViewError(f"{path} has no cell {layout['design']}")
    scale = layout["dbu"] * gds.dbu
    die = layout["die"]
    offset = (die[0], die[1])

    def in_database_units(box):
        return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))

    # the layout must lie within the LEF's size
    extent = in_database_units(top.bbox())
    outline = (die[0], die[1], die[0] + round(lef["size"][0] * layout["dbu"]), die[1] + round(lef["size"][1] * layout["dbu"]))
    result("gds_extent_um", at(extent, layout["dbu"]))
    if extent[0] < outline[0] or extent[1] < outline[1] or extent[2] > outline[2] or extent[3] > outline[3]:
        problems.append(f"the GDS reaches {at(extent, layout['dbu'])} um, outside the LEF's size")

    # pins: each labelled shape against the LEF's
    gds_pins = {}
    for layer, number in GDS_LAYERS.items():
        labels = gds.find_layer(number, GDS_LABEL)
        shapes = gds.find_layer(number, GDS_PIN)
        if labels is None or shapes is None:
            continue
        pin_boxes = [shape.bbox() for shape in top.shapes(shapes).each() if not shape.is_text()]
        for text in top.shapes(labels).each():
            if not text.is_text():
                continue
            point = kdb.Point(text.text.x, text.text.y)
            for box in pin_boxes:
                if box.contains(point):
                    gds_pins.setdefault(text.text.string, set()).add((layer,) + in_database_units(box))
    moved = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = {(shape[0],) + to_dbu(shape[1:], layout["dbu"], offset) for shape in pin["shapes"]}
        found = gds_pins.get(name, set())
        if shapes != found:
            moved.append(name)
            if len(moved) == 1:
                lef_shape = sorted(shapes - found)[:1] or sorted(shapes)[:1]
                gds_shape = sorted(found - shapes)[:1]
                where = f"{gds_shape[0][0]} {at(gds_shape[0][1:], layout['dbu'])} um" if gds_shape else "no labelled pin shape"
                first = f"{lef_shape[0][0]} {at(lef_shape[0][1:], layout['dbu'])}" if lef_shape else "no shape"
                problems.append(f"the LEF puts {name} on {first}, the GDS has {where}")
    result("gds_pins", len(gds_pins))
    result("lef_pins_off_gds", len(moved))
    if len(moved) > 1:
        problems.append(f"{len(moved)} LEF pins differ from the GDS in all ({listed(moved)})")

    # metal in the pin clearances: only the pin's own shapes and the wires
    # that touch them may lie where the LEF has no obstruction
    pieces = 0
    for layer in OBSTRUCTED_LAYERS:
        rects = [to_dbu(rect, layout["dbu"], offset) for rect in lef["obstructions"].get(layer, [])]
        open_region = region_of([die]) - region_of(rects)
        if open_region.is_empty():
            continue
        drawing = gds.find_layer(GDS_LAYERS[layer], GDS_DRAWING)
        pins = gds.find_layer(GDS_LAYERS[layer], GDS_PIN)
        metal = kdb.Region()
        for polygon in open_region.each():
            box = polygon.bbox()
            search = kdb.DBox(box.left / layout["dbu"], box.bottom / layout["dbu"], box.right / layout["dbu"], box.top / layout["dbu"])
            for index in (drawing, pins):
                if index is not None:
                    metal.insert(kdb.Region(top.begin_shapes_rec_touching(index, search)))
        metal.merge()
        open_gds = kdb.Region()
        for polygon in open_region.each():
            box = polygon.bbox()
            open_gds.insert(kdb.Box(round(box.left / scale), round(box.bottom / scale), round(box.right / scale), round(box.top / scale)))
        exposed = metal & open_gds
        pin_region = kdb.Region(top.begin_shapes_rec(pins)) if pins is not None else kdb.Region()
        foreign = exposed.not_interacting(pin_region)
        pieces += exposed.count()
        if not foreign.is_empty():
            box = foreign.bbox()
            count = foreign.count()
            problems.append(f"the GDS has {count} {'piece' if count == 1 else 'pieces'} of {layer} metal in pin "
                            f"clearances that {'touches' if count == 1 else 'touch'} no pin, first within "
                            f"{at(in_database_units(box), layout['dbu'])} um")
    result("gds_clearance_metal_pieces", pieces)


def check_netlist(netlist, layout, problems):
    physical = set(layout["physical"])
    instances = netlist["instances"]
    expected = layout["instances"]
    result("netlist_instances", len(instances))
    result("database_instances", len(expected))
    missing = sorted(set(expected) - set(instances))
    extra = sorted(set(instances) - set(expected))
    for name in missing[:1]:
        problems.append(f"the netlist lacks instance {name} ({expected[name]}) of the database"
                        + (f", and {len(missing) - 1} more" if len(missing) > 1 else ""))
    for name in extra[:1]:
        problems.append(f"the netlist has instance {name} ({instances[name]}) that the database lacks"
                        + (f", and {len(extra) - 1} more" if len(extra) > 1 else ""))
    fill = sorted(name for name, master in instances.items() if master in physical)
    if fill:
        problems.append(f"the netlist has {len(fill)} physical-only instances ({listed(fill)})")
    masters = [name for name in sorted(set(expected) & set(instances)) if expected[name] != instances[name]]
    if masters:
        name = masters[0]
        problems.append(f"the netlist gives {name} as {instances[name]}, the database as {expected[name]}"
                        + (f", and {len(masters) - 1} more" if len(masters) > 1 else ""))

    # connections, with assign aliases joined
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in netlist["assigns"]:
        alias[root(left)] = root(right)
    wrong = []
    for (instance, term), net in sorted(layout["connections"].items()):
        if instance not in instances:
            continue
        found = netlist["pins"].get((instance, term))
        same = (found is None and net is None) or (found is not None and net is not None and root(found) == root(net))
        if not same:
            wrong.append((instance, term, found, net))
    for (instance, term), net in netlist["pins"].items():
        if instance in expected and (instance, term) not in layout["connections"] and net is not None:
            wrong.append((instance, term, net, None))
    result("netlist_connections_off_database", len(wrong))
    if wrong:
        instance, term, found, net = wrong[0]
        problems.append(f"the netlist connects {instance}/{term} to {found or 'nothing'}, the database to {net or 'nothing'}"
                        + (f", and {len(wrong) - 1} more" if len(wrong) > 1 else ""))


# timing models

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
            stack.append({"kind": kind, "name": name, "attributes": {}, "index": None})
            if kind == "cell" and name == top:
                cell_found = True
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        index = re.match(r'\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if index and stack:
            stack[-1]["index"] = [float(value) for value in index.group(1).split(",")]
        values = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
        if values and len(stack) >= 3 and stack[-2]["kind"] == "timing":
            if not re.match(r'\s*values\s*\(\s*"[^"]*"\s*\)\s*;', line):
                raise ViewError(f"{path}:{number}: a table of more than one row")
            numbers = [float(value) for value in values.group(1).split(",")]
            timing = stack[-2]["attributes"]
            arcs.append({"pin": stack[-3]["name"], "related": timing.get("related_pin"),
                         "type": timing.get("timing_type", "combinational"), "table": stack[-1]["kind"],
                         "template": stack[-1]["name"], "index": stack[-1]["index"], "values": numbers})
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
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    groups = set(re.findall(r"^\s*(\w+)\s*\(", text, re.M))
    return {"pins": pins, "arcs": arcs, "clocks": clocks, "supplies": supplies, "units": units,
            "header": header.group(1) if header else "", "groups": groups}


def timing_reference(path):
    reference = {}
    corner = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "corner":
                corner = words[1]
            elif words[0] == "clock_tree":
                reference[("clock_tree", words[1], words[2], words[3])] = (float(words[4]), None)
            elif words[0] == "output":
                reference[("output", plain(words[1]), words[2], words[3], words[4])] = (float(words[5]), float(words[6]))
            elif words[0] == "combinational":
                reference[("combinational", plain(words[1]), plain(words[2]), words[3])] = (float(words[4]), float(words[5]))
            elif words[0] in ("setup", "hold"):
                reference[(words[0], plain(words[1]), words[2], words[3], words[4])] = (float(words[5]), None)
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            raise ViewError(f"{path}:{number}: unreadable line '{line}'")
    if corner is None or not reference:
        raise ViewError(f"{path} holds no timing")
    return corner, reference


def model_arcs(model, label):
    """The model's arcs under the keys of the timing reference."""
    arcs = {}
    edges = {"rising": "rise", "falling": "fall"}
    for arc in model["arcs"]:
        table = arc["table"]
        kind = arc["type"]
        if table in ("rise_transition", "fall_transition"):
            continue
        rf = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}.get(table)
        if rf is None:
            raise ViewError(f"the Liberty {label} has a {table} table, which the check does not read")
        pin = arc["pin"]
        match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            key = ("clock_tree", pin, kind[:3], rf)
        elif match:
            key = (match.group(1), pin, arc["related"], edges[match.group(2)], rf)
        elif kind in ("rising_edge", "falling_edge"):
            key = ("output", pin, arc["related"], "rise" if kind == "rising_edge" else "fall", rf)
        elif kind == "combinational":
            key = ("combinational", arc["related"], pin, rf)
        else:
            raise ViewError(f"the Liberty {label} has a {kind} arc, which the check does not read")
        if key in arcs:
            raise ViewError(f"the Liberty {label} has two {' '.join(key)} tables")
        arcs[key] = arc
    return arcs


def interpolate(index, values, x):
    if index is None or len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ViewError("a table whose index and values differ in length")
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x1, x2 = index[segment], index[segment + 1]
    y1, y2 = values[segment], values[segment + 1]
    return y1 + (y2 - y1) * (x - x1) / (x2 - x1)


def describe(key):
    kind = key[0]
    if kind == "clock_tree":
        return f"the {key[2]} clock tree path of {key[1]} ({key[3]})"
    if kind in ("setup", "hold"):
        return f"{kind} of {key[1]} to {key[2]} ({key[4]} data)"
    if kind == "output":
        return f"clock-to-output {key[2]} to {key[1]} ({key[4]})"
    return f"the delay {key[1]} to {key[2]} ({key[3]})"


def check_model_timing(model, corner, reference, problems):
    label = model["label"]
    if not label.endswith("_" + corner):
        problems.append(f"the timing reference of corner {corner} is given for the Liberty {label}")
        return
    arcs = model_arcs(model, label)
    missing = sorted(set(reference) - set(arcs))
    extra = sorted(set(arcs) - set(reference))
    if missing:
        problems.append(f"the Liberty {label} lacks {describe(missing[0])}, which the layout's timing has"
                        + (f", and {len(missing) - 1} more" if len(missing) > 1 else ""))
    if extra:
        problems.append(f"the Liberty {label} has {describe(extra[0])}, which the layout's timing lacks"
                        + (f", and {len(extra) - 1} more" if len(extra) > 1 else ""))
    worst = (0.0, None)
    off = []
    for key in sorted(set(reference) & set(arcs)):
        value, load = reference[key]
        arc = arcs[key]
        model_value = interpolate(arc["index"], arc["values"], load if load is not None else 0.0)
        difference = model_value - value
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            off.append((key, model_value, value))
    result(f"liberty_arcs_compared_{label}", len(set(reference) & set(arcs)))
    result(f"liberty_worst_difference_ps_{label}", f"{worst[0]:.4f}")
    if off:
        key, model_value, value = off[0]
        problems.append(f"the Liberty {label} gives {describe(key)} as {model_value:.2f} ps, the layout's timing "
                        f"as {value:.2f} ps (tolerance {TOLERANCE_PS:g} ps)"
                        + (f", and {len(off) - 1} more arcs" if len(off) > 1 else ""))


def check_model_omissions(model, problems):
    """What the header says the model leaves out must be so."""
    label = model["label"]
    header = " ".join(model["header"].split()).lower()
    absent = [item for item in MODEL_OMISSIONS if item not in header]
    if absent:
        problems.append(f"the Liberty {label} does not say that it leaves out {', '.join(absent)}")
    if any(arc["pin"] == "scan_en" or arc["related"] == "scan_en" for arc in model["arcs"]):
        problems.append(f"the Liberty {label} has scan_en arcs, though it leaves out scan shift")
    power = {"internal_power", "leakage_power", "switching_power"} & model["groups"]
    if power:
        problems.append(f"the Liberty {label} has {' '.join(sorted(power))}, though it leaves out power")
    variation = {group for group in model["groups"] if group.startswith(("ocv_", "lvf_")) or "sigma" in group}
    if variation:
        problems.append(f"the Liberty {label} has {' '.join(sorted(variation))}, though it leaves out on-chip variation")
    tables = [arc for arc in model["arcs"] if arc["type"].startswith(("setup", "hold")) and arc["index"] is not None]
    if tables:
        problems.append(f"the Liberty {label} gives a check of {tables[0]['pin']} by input transition, though it "
                        "leaves the input transition out")
    retained = {group for group in model["groups"] if group.startswith("retaining")}
    if retained:
        problems.append(f"the Liberty {label} has {' '.join(sorted(retained))}, though it leaves out the earliest "
                        "clock-to-output")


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


def sdc_summary(path):
    text = read_text(path)
    ports = set()
    periods = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            for group in re.findall(r"get_ports\s+\{?([^}\]]*)\}?\]", line):
                ports.update(group.split())
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
    case = re.search(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text, re.M)
    return ports, periods, case.group(1) if case else None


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


def check_manifest(path, files, problems):
    listed_files = {}
    commit = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "commit":
            commit = words[1]
        elif len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            listed_files[words[1]] = words[0]
        else:
            raise ViewError(f"{path}:{number}: unreadable line '{line}'")
    result("manifest_commit", commit or "none")
    if not commit or not re.fullmatch(r"[0-9a-f]{40}(-modified)?", commit):
        problems.append(f"the manifest names no source commit")
    for file in files:
        name = os.path.basename(file)
        if name not in listed_files:
            problems.append(f"the manifest lacks {name}")
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        if digest.hexdigest() != listed_files[name]:
            problems.append(f"the manifest's checksum of {name} is not the file's")
    unknown = sorted(set(listed_files) - {os.path.basename(file) for file in files})
    if unknown:
        problems.append(f"the manifest lists {', '.join(unknown)}, which are no views")


def main():
    parser = Arguments()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, nargs=2)
    parser.add_argument("--liberty", required=True, nargs=3)
    parser.add_argument("--timing", required=True, nargs=3)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--manifest", required=True)
    arguments = parser.parse_args()
    top = arguments.top
    problems = []

    netlist = verilog_netlist(arguments.netlist, top)
    ports = netlist["ports"]
    result("netlist_ports", len(ports))
    layout = layout_reference(arguments.layout, top)

    # abstract
    lef = lef_macro(arguments.lef, top)
    pins = lef["pins"]
    obstructions = lef["obstructions"]
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    result("lef_signal_pins", len(signals))
    result("lef_supply_pins", " ".join(sorted(supplies)) or "none")
    result("lef_obstruction_layers", " ".join(sorted(obstructions)) or "none")
    problems += compare("the LEF", ports, signals)
    problems += compare("the database", ports, {name: pin["direction"] for name, pin in layout["pins"].items()})
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            problems.append(f"the LEF has no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        if pin["layers"] != {SUPPLY_LAYER}:
            problems.append(f"the LEF's supply pin {name} is on {' '.join(sorted(pin['layers'])) or 'no layer'}, not {SUPPLY_LAYER}")
    unblocked = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    if unblocked:
        problems.append(f"the LEF leaves {' '.join(unblocked)} unobstructed")
    check_abstract(lef, layout, problems)
    check_gds(arguments.gds, lef, layout, problems)

    # netlist against the routed database
    check_netlist(netlist, layout, problems)

    # timing models, slowest corner first
    models = []
    for path, timing in zip(arguments.liberty, arguments.timing):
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
        check_model_omissions(model, problems)
        corner, reference = timing_reference(timing)
        check_model_timing(model, corner, reference, problems)
    first = models[0]
    for model in models[1:]:
        if model["pins"] != first["pins"]:
            problems.append(f"the Liberty {model['label']} and {first['label']} have different pins")
        if model["units"] != first["units"]:
            problems.append(f"the Liberty {model['label']} and {first['label']} have different units")

    # clock to output must shrink from each corner to the next faster one
    def clock_to_output(arcs):
        found = {}
        for arc in arcs:
            if arc["type"] in ("rising_edge", "falling_edge") and arc["table"] in ("cell_rise", "cell_fall"):
                found[(arc["pin"], arc["related"], arc["table"])] = arc["values"][0]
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

    # constraints of each mode
    model_clocks = models[0]["clocks"]
    mode_periods = {}
    for mode, path in zip(MODES, arguments.sdc):
        if not os.path.basename(path).endswith(f"_{mode}.sdc"):
            problems.append(f"the SDC {path} is not named for the {mode} mode")
        clock_ports, periods, scan_enable = sdc_summary(path)
        mode_periods[mode] = periods
        result(f"sdc_clock_ports_{mode}", " ".join(sorted(clock_ports)) or "none")
        result(f"sdc_clock_periods_{mode}", " ".join(f"{name}={period:g}" for name, period in sorted(periods.items())))
        if not clock_ports:
            problems.append(f"the {mode} SDC creates no clock")
        if model_clocks != clock_ports:
            problems.append(f"the {mode} SDC clocks {' '.join(sorted(clock_ports))}, the Liberty {' '.join(sorted(model_clocks))}")
        expected_case = "0" if mode == "func" else "1"
        if scan_enable != expected_case:
            problems.append(f"the {mode} SDC holds scan_en at {scan_enable}, not {expected_case}")
    if mode_periods["func"] == mode_periods["shift"]:
        problems.append("the func and shift SDCs give the clocks the same periods")

    check_manifest(arguments.manifest, [arguments.gds, arguments.lef, arguments.netlist, arguments.spef]
                   + arguments.sdc + arguments.liberty, problems)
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
