# openroad -python -exit scripts/gated_flops.py DATABASE
# A flip-flop counts as gated when a clock gate cell lies on its clock path
# between the clock port and its clock pin.
import os
import sys

import odb
import targets


def fail(reason):
    print(f"FAIL gated_flops: {reason}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: gated_flops.py DATABASE")
try:
    minimum_pct = targets.value("gated_flops", "gated_flops_min_pct")
except targets.TargetError as error:
    fail(error)
if not os.path.isfile(sys.argv[1]):
    fail(f"no database {sys.argv[1]}")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
if database.getChip() is None:
    fail(f"{sys.argv[1]} holds no design")
block = database.getChip().getBlock()


def clock_source(iterm):
    """Walks back from a clock pin through buffers and inverters to a gate or a port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return "port"
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        master = drivers[0].getInst().getMaster().getName()
        if master.startswith("ICG"):
            return "gate"
        if not master.startswith(("BUF", "INV", "CKINV", "HB")):
            return "logic " + master
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return None


flops = 0
gated = 0
other = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getName().startswith(("DFF", "SDF")):
        continue
    clock_pins = [term for term in inst.getITerms() if term.getMTerm().getName() == "CLK"]
    if not clock_pins:
        continue
    flops += 1
    source = clock_source(clock_pins[0])
    if source == "gate":
        gated += 1
    elif source != "port":
        other[source] = other.get(source, 0) + 1

if flops == 0:
    fail("no flip-flops found")
for source, count in sorted(other.items(), key=str):
    print(f"flops_clocked_from_{str(source).replace(' ', '_')} {count}")
share = 100.0 * gated / flops
print(f"flops {flops}")
print(f"gated_flops {gated}")
print(f"gated_flops_pct {share:.1f}")
if other:
    fail(f"{sum(other.values())} clock pins not traced to a gate or a port")
if share < minimum_pct:
    fail(f"{share:.1f}% of flip-flops behind a clock gate, under {minimum_pct:.0f}%")
print("PASS gated_flops")
