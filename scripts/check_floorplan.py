# openroad -python -exit scripts/check_floorplan.py PLACED_ODB [FLOORPLAN_ODB]
# The floorplan database, by default the one beside the placed one, gives the
# utilization that sized the core.
import collections
import os
import re
import sys

import odb

UTILIZATION = 0.54
ASPECT = 1.4
FROZEN_CORE_UM = {"core_width": 215.190, "core_height": 152.280}
HALO_UM = 2.0
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = {"clk": 14, "aclk": 2}
SIDES = [
    (r"s_axis_(dl0|dl1|ul)_", "west"),
    (r"m_axis_ul_", "east"),
    (r"s_axil_", "north"),
    (r"(clk|aclk|rst_n|aresetn)$", "north"),
    (r"scan_", "south"),
]
# A lane is in one piece when one set of edge-joined 5 um bins, each at least
# a tenth covered by the lane's cells, holds 95% of the lane's cell area.
# Cells in thinner bins count against it. Release 1.1's lanes 0 and 1 reach
# 97.5% and 98.8% with their ragged edges, and its split lane 2 56.4%.
LANE = re.compile(r"u_filter/g_lane\\?\[(\d+)\\?\]\.u_lane/")
FLOP = re.compile(r"(SDF|DFF|DHL|DLL)")
READ_DEPTH = 4
BIN_UM = 5.0
BIN_FILL = 0.1
ONE_PIECE = 0.95
PART = 0.01
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL")


def check_outline(block, floorplan_block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    if abs(aspect / ASPECT - 1) > 0.01:
        fail(f"outline: die is {aspect:.3f}:1, target {ASPECT}:1")
    width, height = core.dx() / dbu, core.dy() / dbu
    if abs(width - FROZEN_CORE_UM["core_width"]) > 0.001 or abs(height - FROZEN_CORE_UM["core_height"]) > 0.001:
        fail(f"outline: core is {width:.3f} x {height:.3f} um, frozen at "
             f"{FROZEN_CORE_UM['core_width']:.3f} x {FROZEN_CORE_UM['core_height']:.3f} um")
    sized = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            sized += master.getWidth() * master.getHeight() / dbu / dbu
    fp_core = floorplan_block.getCoreArea()
    # The core was sized to 54% for the netlist frozen at RTL freeze and stays
    # fixed. A later RTL change that shrinks the netlist lowers the figure, so
    # only a fill above the target fails.
    utilization = sized / area(fp_core, dbu)
    if utilization - UTILIZATION > 0.005:
        fail(f"utilization: cells and macros fill {100 * utilization:.1f}% of the core at the floorplan, target {100 * UTILIZATION:.0f}%")
    if (fp_core.xMin(), fp_core.yMin(), fp_core.xMax(), fp_core.yMax()) != (core.xMin(), core.yMin(), core.xMax(), core.yMax()):
        fail("outline: the placed core differs from the floorplan's")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
    print(f"outline: die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, sized utilization {100 * utilization:.1f}%, "
          f"placed utilization {100 * placed / area(core, dbu):.1f}% (taps and repair included)")
    return core


def check_macros(block, core, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = int(HALO_UM * dbu)
    for macro in macros:
        name = macro.getName()
        orient = macro.getOrient()
        box = macro.getBBox()
        if orient not in ("R0", "MY"):
            fail(f"macro {name}: orientation {orient}, only R0 and MY keep its pins facing the logic")
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name}: placement status {macro.getPlacementStatus()}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macro {name}: outside the core")
        if box.yMin() % int(0.048 * dbu):
            fail(f"macro {name}: pins off the M4 tracks (y {box.yMin() / dbu})")
        master = macro.getMaster().getName()
        if master == "fakeram7_256x32":
            if box.xMin() != core.xMin() or (box.yMin() != core.yMin() and core.yMax() - box.yMax() >= 0.048 * dbu):
                fail(f"macro {name}: an alignment buffer belongs in a west corner")
        if master == "fakeregfile_128x64" and box.yMin() != core.yMin():
            fail(f"macro {name}: a detector macro belongs on the south edge")
        if master == "fakeregfile_32x46" and orient != "MY":
            fail(f"macro {name}: a lane macro faces east into its band")
    keepouts = []
    for macro in macros:
        box = macro.getBBox()
        keepouts.append((macro.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                if intruders <= 5:
                    fail(f"keep-out: {inst.getName()} lies within {HALO_UM} um of {name}")
    print(f"macros: {len(macros)} checked, {intruders} cells in keep-outs")


def side_of(bterm, die):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.yMax() >= die.yMax():
                return "north", box
            if box.yMin() <= die.yMin():
                return "south", box
    return None, None


def check_pins(block, dbu):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        side, box = side_of(bterm, die)
        count += 1
        if side is None:
            fail(f"pin {name}: not placed on the die edge")
            continue
        if expected and side != expected:
            fail(f"pin {name}: on the {side} edge, belongs on the {expected}")
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers - set(SIGNAL_LAYERS):
            fail(f"pin {name}: on {sorted(layers)}, signals stay on M1 to {TOP_SIGNAL_LAYER}")
        if re.match(r"(clk|aclk|rst_n|aresetn)$", name) and abs((box.xMin() + box.xMax()) / 2 - centre) > 5 * dbu:
            fail(f"pin {name}: more than 5 um from the centre of the north edge")
    print(f"pins: {count} checked")


def check_flow_settings():
    with open(os.path.join(FLOW, "place.tcl")) as handle:
        place = handle.read()
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", place)
    if not match or match.group(2) != TOP_SIGNAL_LAYER:
        fail(f"routing layers: the flow does not route signals on M1 to {TOP_SIGNAL_LAYER}")
    with open(os.path.join(FLOW, "floorplan.tcl")) as handle:
        floorplan = handle.read()
    for name, value in FROZEN_CORE_UM.items():
        match = re.search(rf"set {name} ([0-9.]+)", floorplan)
        if not match or float(match.group(1)) != value:
            fail(f"flow setting: {name} is not the frozen {value} um")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """The net and the driver behind any buffers that repair added in front of it."""
    while True:
        driver = driver_of(net)
        if driver is None:
            return net, None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return net, driver
        net = inst.findITerm("A").getNet()


def clock_port(net):
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet()
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    if plain:
        fail(f"scan: {len(plain)} registers without scan, first {plain[0].getName()}")
    scan_enable = block.findBTerm("scan_en").getNet()
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for inst in flops + gates:
        net, driver = through_buffers(inst.findITerm("SE").getNet())
        if driver is not None or net.getId() != scan_enable.getId():
            fail(f"scan: SE of {inst.getName()} is not driven from scan_en")
            break
    # walk each chain from its scan_out back to its scan_in
    seen = set()
    for chain in range(16):
        clock = "clk" if chain < CHAINS["clk"] else "aclk"
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        net, driver = through_buffers(scan_out.getNet())
        length = 0
        clocks = set()
        while driver is not None and driver.getMTerm().getName() == "QN" and driver.getInst().getMaster().getName().startswith("SDFH"):
            inst = driver.getInst()
            if inst.getId() in seen:
                fail(f"scan: chain {chain} meets {inst.getName()} twice")
                break
            seen.add(inst.getId())
            clocks.add(clock_port(inst.findITerm("CLK").getNet()))
            length += 1
            net, driver = through_buffers(inst.findITerm("SI").getNet())
        start = [bterm.getName() for bterm in net.getBTerms()]
        if start != [f"scan_in[{chain}]"]:
            fail(f"scan: chain {chain} does not start at scan_in[{chain}]")
        if clocks != {clock}:
            fail(f"scan: chain {chain} shifts on {sorted(c or 'nothing' for c in clocks)}, not {clock} alone")
        print(f"scan: chain {chain} on {clock}, {length} flops")
    if len(seen) != len(flops):
        fail(f"scan: {len(flops) - len(seen)} of {len(flops)} scan flops are in no chain")


def lane_of(name):
    match = LANE.match(name)
    return int(match.group(1)) if match else None


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def read_registers(macro, dbu):
    """Distance in um from each register that a macro output reaches to that output's pin."""
    distances = {}
    for output in macro.getITerms():
        if not output.isOutputSignal() or output.getNet() is None:
            continue
        pin_x, pin_y = centre(output.getBBox())
        nets = [output.getNet()]
        for _ in range(READ_DEPTH):
            following = []
            for net in nets:
                for sink in net.getITerms():
                    inst = sink.getInst()
                    if not sink.isInputSignal() or inst.getMaster().isBlock():
                        continue
                    if FLOP.match(inst.getMaster().getName()):
                        sink_x, sink_y = centre(sink.getBBox())
                        distance = (abs(sink_x - pin_x) + abs(sink_y - pin_y)) / dbu
                        distances[inst.getName()] = max(distance, distances.get(inst.getName(), 0.0))
                        continue
                    following += [iterm.getNet() for iterm in inst.getITerms()
                                  if iterm.isOutputSignal() and iterm.getNet() is not None]
            nets = following
    return distances


def pieces(cells, dbu):
    """Cell area of the lane and of each connected set of the bins that its cells fill."""
    size = BIN_UM * dbu
    bins = collections.Counter()
    for inst in cells:
        box = inst.getBBox()
        x, y = centre(box)
        bins[int(x // size), int(y // size)] += box.getDX() * box.getDY() / dbu / dbu
    filled = {key for key, cell_area in bins.items() if cell_area >= BIN_FILL * BIN_UM * BIN_UM}
    areas = []
    seen = set()
    for start in filled:
        if start in seen:
            continue
        seen.add(start)
        stack = [start]
        piece = 0.0
        while stack:
            column, row = stack.pop()
            piece += bins[column, row]
            for neighbour in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
                if neighbour in filled and neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        areas.append(piece)
    return sum(bins.values()), sorted(areas, reverse=True)


def check_lanes(block, dbu):
    cells = collections.defaultdict(list)
    macros = collections.defaultdict(list)
    for inst in block.getInsts():
        lane = lane_of(inst.getName())
        if lane is None or not inst.isPlaced():
            continue
        (macros if inst.getMaster().isBlock() else cells)[lane].append(inst)
    if not cells:
        fail("lanes: no cell lies under a lane")
    for lane in sorted(set(cells) | set(macros)):
        distances = {}
        for macro in macros[lane]:
            distances.update(read_registers(macro, dbu))
        if len(macros[lane]) != 2 or not distances:
            fail(f"lane {lane}: {len(macros[lane])} macros, {len(distances)} read registers found")
            continue
        worst = max(distances, key=distances.get)
        total, areas = pieces(cells[lane], dbu)
        main = areas[0] / total if areas and total else 0.0
        parts = sum(1 for piece in areas if piece >= PART * total)
        print(f"lane {lane}: {len(distances)} read registers within {distances[worst]:.1f} um of their macro pins "
              f"(mean {sum(distances.values()) / len(distances):.1f} um, farthest {worst}); {len(cells[lane])} cells, "
              f"{100 * main:.1f}% of their area in the largest piece, {parts} of {100 * PART:.0f}% or more")
        if main < ONE_PIECE:
            fail(f"lane {lane}: {100 * main:.1f}% of the lane's cell area in its largest piece, "
                 f"{parts} pieces of {100 * PART:.0f}% or more; one piece holds {100 * ONE_PIECE:.0f}% or more")


def report_vt(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        total += 1
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match:
            counts[match.group(1)] += 1
    print("vt: " + ", ".join(f"{vt}VT {100 * n / total:.1f}%" for vt, n in counts.items()) + f" of {total} instances")


def main():
    placed_path = sys.argv[1]
    floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "floorplan.odb")
    database, block = load(placed_path)
    _, floorplan_block = load(floorplan_path)
    dbu = block.getDbUnitsPerMicron()
    core = check_outline(block, floorplan_block, dbu)
    check_macros(block, core, dbu)
    check_pins(block, dbu)
    check_flow_settings()
    check_scan(block)
    check_lanes(block, dbu)
    report_vt(block)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
