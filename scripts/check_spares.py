# openroad -python -exit scripts/check_spares.py DATABASE
# A spare is an instance named spare_* that is still unused: a logic spare
# with every input on a tie cell and no output connected, a spare flop with
# its data input on a tie cell. Distances are Manhattan, from the centre of
# every row site to the centre of the nearest spare of each kind.
import bisect
import os
import re
import sys

import odb
import targets

KINDS = [
    ("inverter", r"INVx"),
    ("nand2", r"NAND2x"),
    ("nor2", r"NOR2x"),
    ("aoi21", r"AOI21x"),
    ("oai21", r"OAI21x"),
    ("mux", r"AO22x"),
    ("xor2", r"XOR2x"),
    ("flop", r"SDFHx"),
    ("tie_low", r"TIELOx"),
    ("tie_high", r"TIEHIx"),
]
FILL = re.compile(r"(DECAP|FILLER)")


def fail(reason):
    print(f"FAIL check_spares: {reason}")
    sys.exit(1)


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master.getName()):
            return kind
    return None


def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith(("TIELO", "TIEHI"))


def unused(inst, kind):
    """A spare that no change has taken into the logic."""
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if kind == "flop":
        return tied(inst.findITerm("D"))
    if kind in ("tie_low", "tie_high"):
        return True
    return all(tied(iterm) for iterm in inputs) and all(
        iterm.getNet() is None or len(iterm.getNet().getITerms()) == 1 for iterm in outputs)


def farthest(start, end, y, points):
    """Largest distance to the nearest point over x in [start, end] at height y.

    Each point gives |x - px| + |y - py|. Between two neighbouring points the
    nearest one on the left rises with x and the nearest on the right falls,
    so the largest value lies where the two meet, or at an end."""
    ordered = sorted((px, abs(y - py)) for px, py in points)
    xs = [px for px, _ in ordered]
    left = []
    best = float("inf")
    for px, dy in ordered:
        best = min(best, dy - px)
        left.append(best)
    right = [0.0] * len(ordered)
    best = float("inf")
    for index in range(len(ordered) - 1, -1, -1):
        px, dy = ordered[index]
        best = min(best, dy + px)
        right[index] = best

    def nearest(x):
        index = bisect.bisect_right(xs, x)
        value = float("inf")
        if index > 0:
            value = min(value, x + left[index - 1])
        if index < len(xs):
            value = min(value, right[index] - x)
        return value

    candidates = [start, end]
    for index in range(len(xs) - 1):
        meet = (right[index + 1] - left[index]) / 2
        if start < meet < end:
            candidates.append(meet)
    worst = max(candidates, key=nearest)
    return nearest(worst), worst


def main():
    if len(sys.argv) != 2:
        fail("usage: check_spares.py DATABASE")
    try:
        limit_um = targets.value("spares", "distance_max_um")
    except targets.TargetError as error:
        fail(error)
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # spares by kind, and the areas with and without them
    spares = {kind: [] for kind, _ in KINDS}
    used = 0
    instances = 0
    cell_area = 0.0
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if FILL.match(master.getName()):
            continue
        instances += 1
        cell_area += area
        if not inst.getName().startswith("spare_"):
            continue
        spare_area += area
        kind = kind_of(master)
        if kind is None:
            fail(f"{inst.getName()} is a {master.getName()}, of no spare kind")
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        if not unused(inst, kind):
            used += 1
            continue
        box = inst.getBBox()
        spares[kind].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    # a spare flop must be clocked from a clock gate, or it would draw
    # clock power in idle
    ungated = []
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and kind_of(inst.getMaster()) == "flop":
            net = inst.findITerm("CLK").getNet()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
            if not drivers or not drivers[0].getInst().getMaster().getName().startswith("ICG"):
                ungated.append(inst.getName())
    if ungated:
        fail(f"{len(ungated)} spare flops not clocked from a clock gate, first {ungated[0]}")

    total = sum(len(points) for points in spares.values())
    for kind, points in spares.items():
        print(f"spare_{kind} {len(points)}")
    print(f"spare_instances {total}")
    print(f"spare_used {used}")
    print(f"spare_share_pct {100.0 * (total + used) / instances:.2f}")

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    print(f"spare_area_um2 {spare_area:.1f}")
    print(f"utilization_pct {100.0 * cell_area / core_area:.2f}")
    print(f"utilization_without_spares_pct {100.0 * (cell_area - spare_area) / core_area:.2f}")

    # distance from every row site
    rows = list(block.getRows())
    if not rows:
        fail(f"{path} has no rows")
    faults = []
    for kind, points in spares.items():
        if not points:
            faults.append(f"no unused {kind} spare")
            continue
        worst = (0.0, 0.0, 0.0)
        for row in rows:
            site = row.getSite()
            box = row.getBBox()
            y = (box.yMin() + box.yMax()) / 2 / dbu
            start = (box.xMin() + site.getWidth() / 2) / dbu
            end = (box.xMax() - site.getWidth() / 2) / dbu
            distance, x = farthest(start, end, y, points)
            if distance > worst[0]:
                worst = (distance, x, y)
        distance, x, y = worst
        print(f"spare_distance_{kind}_um {distance:.2f} at ({x:.2f}, {y:.2f})")
        if distance > limit_um:
            faults.append(f"the site at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest {kind}")
    if faults:
        fail(f"{'; '.join(faults)}; limit {limit_um:.0f} um")
    print("PASS check_spares")


main()
