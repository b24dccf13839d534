# python3 tests/cases/break_views.py CASE VIEWS OUTPUT
# Writes one broken view to OUTPUT with a copy of the manifest whose
# checksum matches it, so that check_views.py refuses the view for its own
# fault alone.
import hashlib
import os
import re
import sys

TOP = "pimc"
PITCH_UM = 0.048


def fail(reason):
    print(f"break_views: {reason}")
    sys.exit(1)


# the LEF without one pin
def drop_pin(lines, pin="s_axis_ul_tvalid"):
    start = lines.index(f"  PIN {pin}")
    end = lines.index(f"  END {pin}", start)
    return lines[:start] + lines[end + 1:]


# one LEF pin a pitch higher
def move_pin(lines, pin="s_axis_ul_tdata[0]"):
    start = lines.index(f"  PIN {pin}")
    end = lines.index(f"  END {pin}", start)
    moved = 0
    for number in range(start, end):
        words = lines[number].replace(";", " ").split()
        if words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            lines[number] = f"{indent}RECT {x1:g} {y1 + PITCH_UM:g} {x2:g} {y2 + PITCH_UM:g} ;"
            moved += 1
    if not moved:
        fail(f"the LEF pin {pin} has no rectangle")
    return lines


# the netlist without its first flip-flop
def drop_instance(lines):
    for number, line in enumerate(lines):
        if re.match(r"^ (SDFH|DFFH)\w* ", line):
            end = number
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return lines[:number] + lines[end + 1:]
    fail("the netlist has no flip-flop")


# one clock-to-output table 10% longer
def scale_arc(lines, pin="m_axis_ul_tdata[0]", factor=1.1):
    start = lines.index(f'    pin("{pin}") {{')
    for number in range(start, len(lines)):
        if lines[number].strip().startswith("cell_rise("):
            for values in range(number, number + 4):
                found = re.match(r'(\s*values\(")([^"]*)("\);.*)', lines[values])
                if found:
                    scaled = ",".join(f"{float(value) * factor:.5f}" for value in found.group(2).split(","))
                    lines[values] = found.group(1) + scaled + found.group(3)
                    return lines
    fail(f"the Liberty pin {pin} has no cell_rise table")


CASES = {
    "drop-pin": (f"{TOP}.lef", drop_pin),
    "move-pin": (f"{TOP}.lef", move_pin),
    "drop-instance": (f"{TOP}.v", drop_instance),
    "scale-arc": (f"{TOP}_typical.lib", scale_arc),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        fail(f"usage: break_views.py {'|'.join(CASES)} VIEWS OUTPUT")
    case, views, output = sys.argv[1:]
    name, breaker = CASES[case]
    with open(os.path.join(views, name)) as handle:
        lines = handle.read().split("\n")
    os.makedirs(output, exist_ok=True)
    broken = "\n".join(breaker(lines))
    with open(os.path.join(output, name), "w") as handle:
        handle.write(broken)

    digest = hashlib.sha256(broken.encode()).hexdigest()
    with open(os.path.join(views, f"{TOP}.manifest")) as handle:
        manifest = handle.read().split("\n")
    manifest = [f"{digest}  {name}" if line.endswith(f"  {name}") else line for line in manifest]
    with open(os.path.join(output, f"{TOP}.manifest"), "w") as handle:
        handle.write("\n".join(manifest))


main()
