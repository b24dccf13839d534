# openroad -python -exit scripts/view_layout.py DATABASE OUTPUT
# What the views are checked against in the routed database: the die, the
# routing layers' pitches, every signal pin's shapes, and every instance with
# its master and connections. Masters without signal pins (taps and fill)
# are counted but not listed, as the netlist view leaves them out.
import os
import sys

import odb


def fail(reason):
    print(f"FAIL view_layout: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: view_layout.py DATABASE OUTPUT")
    path, output = sys.argv[1:]
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()
    tech = database.getTech()
    lines = [f"design {block.getName()}", f"dbu {block.getDbUnitsPerMicron()}"]
    die = block.getDieArea()
    lines.append(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            lines.append(f"layer {layer.getName()} {layer.getPitch()}")

    # signal pins
    pins = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = 0
        for pin in term.getBPins():
            for box in pin.getBoxes():
                lines.append(f"pin {term.getName()} {term.getIoType().lower()} {box.getTechLayer().getName()} "
                             f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
                shapes += 1
        if not shapes:
            fail(f"the signal pin {term.getName()} has no shape")
        pins += 1

    # instances and connections
    physical = {}
    instances = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        signal_terms = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        if not signal_terms:
            physical[master.getName()] = physical.get(master.getName(), 0) + 1
            continue
        lines.append(f"instance {inst.getName()} {master.getName()}")
        instances += 1
        for iterm in inst.getITerms():
            term = iterm.getMTerm()
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            lines.append(f"connection {inst.getName()} {term.getName()} {net.getName() if net else '-'}")
    for name, count in sorted(physical.items()):
        lines.append(f"physical {name} {count}")

    with open(output + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(output + ".new", output)
    print(f"view_layout: {pins} signal pins, {instances} instances, "
          f"{sum(physical.values())} physical-only instances in {output}")


main()
