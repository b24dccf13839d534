# openroad -python -exit scripts/cell_mix.py DATABASE
# The SLVT share is counted over the logic cells (without fill, taps and
# macros) and over every instance, and the larger of the two is judged.
import os
import re
import sys

import odb
import targets

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def fail(reason):
    print(f"FAIL cell_mix: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: cell_mix.py DATABASE")
    try:
        slvt_limit_pct = targets.value("cell_mix", "slvt_max_pct")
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

    # instances by kind and threshold voltage
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    physical_slvt = 0
    macros = 0
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += 1
            macro_area += area
            continue
        if master.getType().startswith(PHYSICAL_TYPES):
            physical += 1
            physical_slvt += master.getName().endswith("_SL")
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if not match:
            fail(f"{inst.getName()} is a {master.getName()}, of no known threshold voltage")
        counts[match.group(1)] += 1
        cell_area += area

    logic = sum(counts.values())
    if logic == 0:
        fail(f"{path} holds no standard cells")
    every = logic + physical + macros
    slvt_pct = 100.0 * counts["SL"] / logic
    slvt_all_pct = 100.0 * (counts["SL"] + physical_slvt) / every
    print(f"instances {every}")
    print(f"logic_cells {logic}")
    print(f"physical_cells {physical}")
    print(f"macros {macros}")
    print(f"lvt_pct {100.0 * counts['L'] / logic:.1f}")
    print(f"rvt_pct {100.0 * counts['R'] / logic:.1f}")
    print(f"slvt_pct {slvt_pct:.1f}")
    print(f"slvt_all_instances_pct {slvt_all_pct:.1f}")

    # utilization of the core, fill and taps left out
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    print(f"core_area_um2 {core_area:.1f}")
    print(f"utilization_pct {100.0 * (cell_area + macro_area) / core_area:.1f}")

    if max(slvt_pct, slvt_all_pct) > slvt_limit_pct:
        fail(f"SLVT is {slvt_pct:.1f}% of the logic cells and {slvt_all_pct:.1f}% of all instances, over {slvt_limit_pct:.0f}%")
    print("PASS cell_mix")


main()
