import argparse
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pimc_model import (N_TAPS, Pimc, Registers, REGISTER_NAMES, estimate, lane_mac, pack,
                        pack46, saturate)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
N_LANES = 3


# signals

def lowpass(length=31, cutoff=0.2):
    middle = length // 2
    taps = []
    for i in range(length):
        t = i - middle
        if t == 0:
            ideal = 2 * cutoff
        else:
            ideal = math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * i / (length - 1))
        taps.append(round(ideal * window * 2 ** 15))
    return taps


def scale_to(samples, rms):
    """Scales to an rms magnitude in LSB, then saturates to 16 bits."""
    measured = math.sqrt(sum(i * i + q * q for i, q in samples) / len(samples))
    factor = round(rms * 2 ** 16 / measured)
    return [(saturate((i * factor + 2 ** 15) >> 16, 16), saturate((q * factor + 2 ** 15) >> 16, 16))
            for i, q in samples]


def qam_signal(rng, count, rms, cutoff=0.2):
    """16-QAM symbols on every other sample through a lowpass filter."""
    levels = (-3, -1, 1, 3)
    taps = lowpass(cutoff=cutoff)
    raw = []
    for n in range(count + len(taps)):
        if n % 2:
            raw.append((0, 0))
        else:
            raw.append((rng.choice(levels) << 12, rng.choice(levels) << 12))
    filtered = []
    for n in range(count):
        window = raw[n:n + len(taps)]
        filtered.append((sum(h * x[0] for h, x in zip(taps, window)),
                         sum(h * x[1] for h, x in zip(taps, window))))
    return scale_to(filtered, rms)


def noise(rng, count, rms):
    raw = [(sum(rng.randint(-4096, 4096) for _ in range(4)),
            sum(rng.randint(-4096, 4096) for _ in range(4))) for _ in range(count)]
    return scale_to(raw, rms)


def dbfs(level):
    """rms magnitude in LSB of a complex signal at a level in dBFS"""
    return 32768 * 10 ** (level / 20)


def add(*signals):
    return [(saturate(sum(s[n][0] for s in signals), 16), saturate(sum(s[n][1] for s in signals), 16))
            for n in range(len(signals[0]))]


def basis_stream(pairs, writes):
    """Basis b_l[n] of an uninterrupted run, as the block would form it."""
    registers = Registers()
    model = Pimc(N_LANES, registers)
    for address, data in writes:
        model.write(address, data)
    model.bypass = False
    for c0, c1 in pairs:
        model.pair(c0, c1)
    return [model.basis_at(n) for n in range(len(pairs))]


def pim_channel(basis, taps):
    """Uplink PIM from the basis through fixed taps (Q20), Q15 as an estimate."""
    zero = [(0, 0)] * N_LANES
    out = []
    for n in range(len(basis)):
        history = [basis[n - j] if n - j >= 0 else zero for j in range(N_TAPS)]
        out.append(estimate([lane_mac(taps[lane], [h[lane] for h in history])
                             for lane in range(N_LANES)]))
    return out


def channel_taps(rng, gains):
    """A few decaying complex taps a lane, largest magnitude gain (Q20 units)."""
    taps = []
    for gain in gains:
        lane = [(0, 0)] * N_TAPS
        start = rng.randint(0, 3)
        for j in range(start, start + 5):
            angle = rng.random() * 2 * math.pi
            magnitude = gain * 2 ** 20 * 0.55 ** (j - start)
            lane[j] = (round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle)))
        taps.append(lane)
    return taps


def register(name, value):
    return (REGISTER_NAMES[name], value)


# pim_gains holds a gain for lane 3 too, which only a four-lane build uses
def pim_case(seed, count, writes, level=-12, pim_gains=(1.2, 0.4, 0.3, 0.3), wanted=-55, floor=-70,
             muted=None):
    """Two carriers, a synthetic PIM channel into the uplink, a wanted signal and noise."""
    rng = random.Random(seed)
    c0 = qam_signal(rng, count, dbfs(level))
    c1 = qam_signal(rng, count, dbfs(level))
    if muted is not None:
        for n in range(*muted):
            c0[n] = (0, 0)
            c1[n] = (0, 0)
    pairs = list(zip(c0, c1))
    taps = channel_taps(rng, pim_gains[:N_LANES])
    pim = pim_channel(basis_stream(pairs, writes), taps)
    other = add(qam_signal(rng, count, dbfs(wanted), cutoff=0.1), noise(rng, count, dbfs(floor)))
    uplinks = add(pim, other)
    return pairs, uplinks, {"pim": pim, "other": other}


# cases

# taps whose every value is written for cases read back during traffic
TRACED_TAPS = ((0, 0), (1, 13), (2, 31), (0, 22))


def workload_writes():
    return [register("CTRL", 0), register("DELAY", 20), register("NCO_INC", 0x0C4A5F13),
            register("NCO_PHASE", 0x40000000), register("BAND", 0x3802)]


# both carriers with their peaks at full scale, and a PIM channel that brings
# the uplink near full scale too, so that every lane's operands use most of
# their bits
def full_load_case(seed, writes):
    return pim_case(seed, 3000, writes, level=-6, pim_gains=(0.86, 0.6, 1.0, 0.5))


def case_workload():
    writes = workload_writes()
    pairs, uplinks, parts = full_load_case(11, writes)
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts, "trace": True,
            "what": f"two carriers at full scale, {N_LANES}-lane PIM channel at D = 20, wanted signal and noise"}


def case_idle():
    writes = [register("CTRL", 1)]
    rng = random.Random(12)
    count = 600
    uplinks = add(qam_signal(rng, count, dbfs(-30), cutoff=0.1), noise(rng, count, dbfs(-60)))
    pairs = [((0, 0), (0, 0))] * count
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks,
            "what": "muted downlink, bypass, uplink passes through"}


# the workload's traffic, with thresholds under which every decision freezes
def case_frozen():
    writes = workload_writes() + [register("FREEZE_COH", 0x10000), register("FREEZE_POW", 0)]
    pairs, uplinks, parts = full_load_case(11, writes)
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "what": "the workload's traffic, every decision freezes"}


def case_delay2():
    writes = [register("CTRL", 2), register("DELAY", 2), register("NCO_INC", 0x2E8BA2E9),
              register("BAND", 0x0510), (0x080, 0x6000), register("DELTA", 0x1000)]
    pairs, uplinks, parts = pim_case(14, 1200, writes)
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts, "trace": True,
            "what": "D = 2, carrier select set, empty band (step index 0 with STEP[0] raised)"}


def case_delay255():
    # from the fifth block on the band's mean coherence runs from 0xC305 to
    # 0xEB54, so a freeze threshold of 0xD800 freezes some blocks whose upper
    # halves are equal and spares some whose lower halves are below
    writes = [register("CTRL", 0), register("DELAY", 255), register("NCO_INC", 0x7123ABCD),
              register("AVG", 0x0302), register("FREEZE_COH", 0xD800), register("FREEZE_POW", 0)]
    pairs, uplinks, parts = pim_case(15, 1500, writes, level=-10)
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "what": "D = 255, carriers at -10 dBFS, PSH 3 and ASH 2, freeze threshold inside "
                    "the range of the mean coherence"}


def case_corner():
    writes = [register("CTRL", 0), register("DELAY", 0), register("NCO_INC", 0x20000000),
              register("DELTA", 0), (0x0BC, 0xFFFF)]
    rng = random.Random(16)
    full = (-32768, -32768)
    weak = (1024, 1024)

    def extreme():
        return (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))

    # a weak carrier b with a full-scale carrier a drives the lane 1 taps
    # (basis r |a|^2) towards saturation, and the full-scale basis that
    # follows makes lane 1 products of 2^42 and more
    pairs = []
    for n in range(1800):
        if 300 <= n < 600:
            pairs.append((extreme(), extreme()))
        elif 600 <= n < 900:
            pairs.append(((4096, 0), (4096, 0)))
        elif 1200 <= n < 1500:
            pairs.append((full, weak))
        else:
            pairs.append((full, full))
    basis = basis_stream(pairs, writes)

    # uplink far above what unsaturated taps reach, so the taps saturate
    uplinks = []
    for n in range(1800):
        if 300 <= n < 600:
            uplinks.append(extreme())
        elif 600 <= n < 900:
            uplinks.append((saturate(64 * basis[n][0][0], 16), saturate(64 * basis[n][0][1], 16)))
        elif 1200 <= n < 1500:
            uplinks.append((saturate(16 * basis[n][1][0], 16), saturate(16 * basis[n][1][1], 16)))
        else:
            uplinks.append(full)
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks,
            "what": "full-scale corner values, saturated taps, large lane 1 products, "
                    "DELAY written 0 (used as 2), DELTA 0, STEP[15] maximum"}


BYPASS_ENTRY = 720
BYPASS_EXIT = 900
BYPASS_EXIT_WINDOW = range(BYPASS_EXIT, BYPASS_EXIT + 6)
BYPASS_ENTRY_WINDOW = range(BYPASS_ENTRY - 4, BYPASS_ENTRY + 9)


def case_bypass():
    writes = [register("CTRL", 0), register("DELAY", 20), register("NCO_INC", 0x0C4A5F13),
              register("AVG", 0x0400)]
    pairs, uplinks, parts = pim_case(17, 1400, writes, muted=(240, 850))
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "events": [(BYPASS_ENTRY, 0x000, 1), (BYPASS_EXIT, 0x000, 0)],
            "what": "bypass entered in a muted stretch and left mid-traffic, ASH 0"}


def case_modes():
    writes = [register("CTRL", 0), register("DELAY", 20), register("NCO_INC", 0x0C4A5F13),
              register("FREEZE_COH", 0x10000), register("FREEZE_POW", 0xFFFFFFFF)]
    pairs, uplinks, parts = pim_case(18, 2200, writes, wanted=-10)

    # each write falls mid-block, 30 samples from the decisions on either side
    address = REGISTER_NAMES["FREEZE_POW"]
    changes = [(64 * (t + 2) + 32, address, 0 if t % 2 == 0 else 0xFFFFFFFF) for t in range(32)]
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "changes": changes,
            "what": "freeze entered and left 32 times by FREEZE_POW writes in mid-block, "
                    "strong uncorrelated uplink at -10 dBFS"}


REFILL_ENTRY = 400
REFILL_EXIT = 480


# rst_n and a bypass exit each restart with live downlink samples in every
# alignment word, since the downlink is never muted, so the words of pairs
# before the restart must read as zero for exactly D - 2 frames
def case_refill():
    writes = [register("CTRL", 0), register("DELAY", 4), register("NCO_INC", 0x0C4A5F13),
              register("AVG", 0x0302)]
    stalled = [(REFILL_ENTRY, REGISTER_NAMES["CTRL"], 1), (REFILL_EXIT, REGISTER_NAMES["DELAY"], 60),
               (REFILL_EXIT, REGISTER_NAMES["CTRL"], 0)]

    # the PIM path is as long as D, which the bypass exit lengthens
    pairs, uplinks, parts = pim_case(19, 800, writes)
    _, longer, longer_parts = pim_case(19, 800, writes + [register("DELAY", 60)])
    uplinks[REFILL_EXIT:] = longer[REFILL_EXIT:]
    parts["pim"][REFILL_EXIT:] = longer_parts["pim"][REFILL_EXIT:]
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "stalled_writes": stalled,
            "what": "D = 4 from rst_n, bypass entered and left in stalls with the downlink live, "
                    "D = 60 from the bypass exit"}


# The weak carriers give a basis too small to follow the full-scale uplink,
# so every tap saturates within about 1,700 sweeps (STEP[15] from BAND 0).
# Carriers at the corner of their range then drive lanes 1 and 2 to their
# saturated basis, and the three lane sums pass 2^51 once the new basis
# fills the history, 33 sweeps after the change.
WRAP_HOLD = 2000
WRAP_AFTER = 64


def sum_wrap_case(uplink):
    writes = [register("CTRL", 0), register("BAND", 0)]
    weak = (-3277, -3277)
    full = (-32768, -32768)
    pairs = [(weak, weak)] * WRAP_HOLD + [(full, full)] * WRAP_AFTER
    uplinks = [(uplink, 0)] * len(pairs)
    sign = "+" if uplink > 0 else "-"
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks,
            "what": f"carriers at (-3277, -3277) and the uplink at ({uplink}, 0) until every tap "
                    f"saturates, then carriers at (-32768, -32768), so the lane sums add to "
                    f"{sign}1.02 times 2^51"}


def case_sum_wrap_positive():
    return sum_wrap_case(31000)


def case_sum_wrap_negative():
    return sum_wrap_case(-31000)


# Two NCO_PHASE writes complete before the first pair, and two more complete
# inside one pair period at the carrier rate, after pair NCO_WRITE_PAIR - 1
# has moved at both carrier inputs. Only the value written last is loaded,
# by the next pair or the one after it, and NCO_INC 0 holds each loaded
# phase, so the cleaned samples show which phase every frame used.
NCO_WRITE_PAIR = 300
NCO_LOAD_WINDOW = range(NCO_WRITE_PAIR, NCO_WRITE_PAIR + 2)


def case_nco_loads():
    writes = [register("NCO_INC", 0), register("NCO_PHASE", 0x40000000), register("NCO_PHASE", 0x20000000),
              register("CTRL", 0), register("DELAY", 20), register("BAND", 0x3802)]
    pairs, uplinks, parts = pim_case(20, 420, writes)
    late = [(NCO_WRITE_PAIR, REGISTER_NAMES["NCO_PHASE"], 0x60000000),
            (NCO_WRITE_PAIR, REGISTER_NAMES["NCO_PHASE"], 0x10000000)]
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "late_writes": late, "load_window": NCO_LOAD_WINDOW,
            "what": "NCO_INC 0, NCO_PHASE written 0x40000000 then 0x20000000 before the first pair, "
                    "and 0x60000000 then 0x10000000 inside one pair period"}


# The same writes to the phase of lane 3, whose own NCO a four-lane build
# alone has. Lanes 0 to 2 keep a running NCO, and lane 3 carries a channel
# as strong as lane 2, so that its phase shows in the cleaned samples.
def case_nco3_loads():
    writes = [register("NCO_INC", 0x0C4A5F13), register("NCO3_INC", 0), register("NCO3_PHASE", 0x40000000),
              register("NCO3_PHASE", 0x20000000), register("CTRL", 0), register("DELAY", 20),
              register("BAND", 0x3802)]
    pairs, uplinks, parts = pim_case(22, 420, writes, level=-6, pim_gains=(0.86, 0.6, 1.0, 1.0))
    late = [(NCO_WRITE_PAIR, REGISTER_NAMES["NCO3_PHASE"], 0x60000000),
            (NCO_WRITE_PAIR, REGISTER_NAMES["NCO3_PHASE"], 0x10000000)]
    return {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "late_writes": late, "load_window": NCO_LOAD_WINDOW,
            "what": "four lanes, NCO3_INC 0, NCO3_PHASE written 0x40000000 then 0x20000000 before the "
                    "first pair, and 0x60000000 then 0x10000000 inside one pair period"}


# With u0 = 0, uplink sample 254 carries bin 63, the last bin of block 2. The
# streams stop after it and BAND is written empty in the stall, so block 2
# keeps the full band (step index 15 under COH_THR[i] = 100 i) and block 3
# takes the empty band (step index 0).
BAND_LAST_BIN = 254


def case_band_late():
    writes = ([register("CTRL", 0), register("DELAY", 20), register("NCO_INC", 0x0C4A5F13),
               register("BAND", 0x3F00)]
              + [(0x040 + 4 * i, 100 * i) for i in range(1, 16)])
    pairs, uplinks, parts = pim_case(21, 420, writes)
    stalled = [(BAND_LAST_BIN + 1, REGISTER_NAMES["BAND"], 0x003F)]
    case = {"writes": writes, "pairs": pairs, "uplinks": uplinks, "parts": parts,
            "stalled_writes": stalled,
            "what": "COH_THR[i] = 100 i, full band, BAND written empty in a stall after "
                    "uplink sample 254, which carries the last bin of block 2"}
    model, _, _ = run(case)
    decisions = model.detector.decisions
    if decisions[2] != (15, False) or decisions[3] != (0, False):
        raise SystemExit(f"band_late: blocks 2 and 3 decide {decisions[2]} and {decisions[3]}, "
                         "not (15, no freeze) and (0, no freeze)")
    return case


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "frozen": case_frozen,
    "delay2": case_delay2,
    "delay255": case_delay255,
    "corner": case_corner,
    "bypass": case_bypass,
    "modes": case_modes,
    "refill": case_refill,
    "sum_wrap_positive": case_sum_wrap_positive,
    "sum_wrap_negative": case_sum_wrap_negative,
    "nco_loads": case_nco_loads,
    "band_late": case_band_late,
}

# cases that need lane 3, written only with --lanes 4
FOUR_LANE_CASES = {
    "nco3_loads": case_nco3_loads,
}


# model runs

def stalled_bypass(case):
    """Bypass periods of the CTRL writes made in stalls, as (entry, last sweep, restart).

    In a stall before uplink n every sweep that the accepted samples allow
    has ended, up to sweep n + 1, and a restart there is at n itself.
    """
    periods = []
    entry = None
    for n, address, data in case.get("stalled_writes", ()):
        if address != REGISTER_NAMES["CTRL"]:
            continue
        if data & 1 and entry is None:
            entry = n
        elif not data & 1 and entry is not None:
            periods.append((entry, entry + 1, n))
            entry = None
    assert entry is None, "a case ends in bypass"
    return periods


def run(case, bypass_events=(), trace=None, more_writes=()):
    """trace, if given, gets the TRACED_TAPS as each sweep reads them."""
    bypass_events = list(bypass_events) + stalled_bypass(case)
    writes = (list(case.get("changes", ())) + list(case.get("stalled_writes", ()))
              + list(more_writes))
    registers = Registers()
    model = Pimc(N_LANES, registers)
    for address, data in case["writes"]:
        model.write(address, data)
    model.bypass = registers.bypass
    if trace is not None:
        sweep = model.sweep

        def traced_sweep():
            trace.append([model.taps[lane][tap] for lane, tap in TRACED_TAPS])
            sweep()

        model.sweep = traced_sweep
    cleaned, flags = model.run(case["pairs"], case["uplinks"], bypass_events, writes)
    return model, cleaned, flags


def quiet_from(case):
    """First sweep from which the history and the running power stay zero up to the entry."""
    registers = Registers()
    model = Pimc(N_LANES, registers)
    for address, data in case["writes"]:
        model.write(address, data)
    model.bypass = False
    quiet = None
    for n in range(BYPASS_ENTRY_WINDOW.stop + 1):
        model.pair(*case["pairs"][n])
        model.sweep()
        model.uplink(case["uplinks"][n])
        zero = model.power == 0 and all(b == (0, 0) for m in range(n - N_TAPS - 1, n + 1)
                                        for b in model.basis_at(m))
        if not zero:
            quiet = None
        elif quiet is None:
            quiet = n
    return quiet


def run_bypass(case):
    """One run per restart point, after checking that the entry point changes nothing.

    Short bypass periods anywhere between the quiet sweep and the entry must
    change nothing either, since the basis and the running power are zero there.
    """
    quiet = quiet_from(case)
    assert quiet is not None and quiet + 3 < BYPASS_ENTRY_WINDOW.start
    toggles = [[]] + [[(first, first + 1, first + 3)]
                      for first in range(quiet + 3, BYPASS_ENTRY_WINDOW.start - 4, 37)]
    variants = [(toggle, first, last_sweep) for first in BYPASS_ENTRY_WINDOW
                for last_sweep in (first - 1, first, first + 1) for toggle in toggles[:1]]
    variants += [(toggle, BYPASS_ENTRY, BYPASS_ENTRY) for toggle in toggles[1:]]
    reference = None
    ambiguous = set()
    for toggle, first, last_sweep in variants:
        model, cleaned, flags = run(case, toggle + [(first, last_sweep, BYPASS_EXIT)])
        outcome = (cleaned[BYPASS_ENTRY_WINDOW.start:], model.taps, model.power, model.detector.sxy)
        if reference is None:
            reference = (outcome, flags)
        elif outcome != reference[0]:
            raise SystemExit(f"bypass: entry at {first} (last sweep {last_sweep}, "
                             f"earlier bypass {toggle}) changes the outcome")
        if not toggle:
            ambiguous.update(n for n, (a, b) in enumerate(zip(flags, reference[1])) if a != b)

    first = BYPASS_ENTRY_WINDOW.start
    results = {}
    for restart in BYPASS_EXIT_WINDOW:
        model, cleaned, flags = run(case, [(first, first - 1, restart)])
        flags = [3 if n in ambiguous else (2 if f is None else int(f)) for n, f in enumerate(flags)]
        results[restart] = (model, cleaned, flags)
    return quiet, results


# files

def header(name, kind, what):
    return f"// made by model/gen_cases.py from case {name} ({what}): {kind}\n"


def write_cfg(path, name, case):
    lines = [header(name, "register writes before traffic, address and data", case["what"])]
    lines += [f"{address:03X} {data:08X}\n" for address, data in case["writes"]]
    path.write_text("".join(lines))


def write_in(path, name, case):
    lines = [header(name, "per uplink sample n, downlink pair n (DL0 DL1) and uplink n", case["what"])]
    lines += [f"{pack(c0):08X} {pack(c1):08X} {pack(u):08X}\n"
              for (c0, c1), u in zip(case["pairs"], case["uplinks"])]
    path.write_text("".join(lines))


def write_out(path, name, case, cleaned, note=""):
    lines = [header(name, "per uplink sample the expected cleaned sample" + note, case["what"])]
    lines += [f"{pack(e):08X}\n" for e in cleaned]
    path.write_text("".join(lines))


def write_upd(path, name, case, flags, note=""):
    text = ("per sweep n from 0 to the sample count plus 1, 1 if it writes taps, 0 if not"
            ", 2 if no sweep n runs (bypass)" + note)
    lines = [header(name, text, case["what"])]
    lines += [f"{int(f)}\n" for f in flags]
    path.write_text("".join(lines))


def write_taps(path, name, case, model, note=""):
    lines = [header(name, "lane, tap, I, Q after every sweep that the inputs allow, "
                    "the last two sweeps after the last sample included" + note, case["what"])]
    for lane, taps in enumerate(model.taps):
        for j, tap in enumerate(taps):
            word = pack46(tap)
            lines.append(f"{lane:X} {j:02X} {word & 0x7FFFFF:06X} {word >> 23:06X}\n")
    path.write_text("".join(lines))


def write_trace(path, name, case, trace):
    lines = [header(name, "the lane and tap numbers of the traced taps, then per sweep n from 0 on "
                    "each traced tap as sweep n reads it, I and Q", case["what"])]
    lines.append(" ".join(f"{lane:06X} {tap:06X}" for lane, tap in TRACED_TAPS) + "\n")
    for taps in trace:
        lines.append(" ".join(f"{tap[0] & 0x7FFFFF:06X} {tap[1] & 0x7FFFFF:06X}" for tap in taps) + "\n")
    path.write_text("".join(lines))


def write_events(path, name, case, quiet):
    lines = [header(name, "writes during traffic: uplink sample number at whose first "
                    "presentation the write is issued, address, data", case["what"])]
    lines.append(f"// from sweep {quiet} to the entry the history and the running power are zero, "
                 "so bypass periods there change only which samples pass through\n")
    lines.append(f"// restart files NAME.out.K, NAME.upd.K and NAME.taps.K for K = "
                 f"{BYPASS_EXIT_WINDOW.start} to {BYPASS_EXIT_WINDOW.stop - 1}, "
                 f"for bypass first in effect from uplink sample {BYPASS_ENTRY_WINDOW.start} "
                 f"to {BYPASS_ENTRY_WINDOW.stop - 1}\n")
    lines += [f"{n:08X} {address:03X} {data:08X}\n" for n, address, data in case["events"]]
    path.write_text("".join(lines))


def summary(name, case, model, cleaned, flags):
    count = len(cleaned)
    tail = slice(count - count // 4, count)
    text = f"{name}: {count} samples, {sum(1 for f in flags if f == 1)} updating sweeps"
    parts = case.get("parts")
    if parts:
        residual = [(e[0] - o[0], e[1] - o[1]) for e, o in zip(cleaned[tail], parts["other"][tail])]
        pim = parts["pim"][tail]
        text += (f", PIM {level_db(pim):.1f} dBFS, residual PIM {level_db(residual):.1f} dBFS "
                 f"over the last quarter")
    text += f", largest lane sum 2^{model.max_lane_sum.bit_length()}"
    return text


def level_db(samples):
    total = sum(i * i + q * q for i, q in samples) / len(samples)
    if total == 0:
        return float("-inf")
    return 10 * math.log10(total / 2 ** 30)


def generate(name, folder):
    case = {**CASES, **FOUR_LANE_CASES}[name]()
    write_cfg(folder / f"{name}.cfg", name, case)
    write_in(folder / f"{name}.in", name, case)
    if "changes" in case:
        lines = [header(name, "writes during traffic: uplink sample number at whose first "
                        "presentation the write is issued, address, data", case["what"])]
        lines += [f"{n:08X} {address:03X} {data:08X}\n" for n, address, data in case["changes"]]
        (folder / f"{name}.evt").write_text("".join(lines))
    if "stalled_writes" in case:
        lines = [header(name, "writes in stalls of every stream: uplink sample number before which "
                        "the streams stop, with every earlier sample accepted and cleaned, address, data",
                        case["what"])]
        lines += [f"{n:08X} {address:03X} {data:08X}\n" for n, address, data in case["stalled_writes"]]
        (folder / f"{name}.evt").write_text("".join(lines))
    if "load_window" in case:
        return generate_load_window(name, folder, case)
    if "events" not in case:
        trace = [] if case.get("trace") else None
        model, cleaned, flags = run(case, trace=trace)
        write_out(folder / f"{name}.out", name, case, cleaned)
        write_upd(folder / f"{name}.upd", name, case, [2 if f is None else int(f) for f in flags])
        write_taps(folder / f"{name}.taps", name, case, model)
        if trace is not None:
            write_trace(folder / f"{name}.trace", name, case, trace)
        return [summary(name, case, model, cleaned, flags)]

    quiet, results = run_bypass(case)
    write_events(folder / f"{name}.evt", name, case, quiet)
    lines = []
    for restart, (model, cleaned, flags) in results.items():
        note = (f", for bypass first taking effect at any uplink sample from {BYPASS_ENTRY_WINDOW.start}"
                f" to {BYPASS_ENTRY_WINDOW.stop - 1} and a restart at uplink sample {restart}"
                f" (3: this sweep may run or not)")
        write_out(folder / f"{name}.out.{restart}", name, case, cleaned, note)
        write_upd(folder / f"{name}.upd.{restart}", name, case, flags, note)
        write_taps(folder / f"{name}.taps.{restart}", name, case, model, note)
        lines.append(summary(f"{name} (restart at {restart})", case, model, cleaned, flags))
    return lines


def generate_load_window(name, folder, case):
    """One file set for each pair that can take the writes made during traffic."""
    window = case["load_window"]
    lines = [header(name, "writes during traffic at the carrier rate: downlink pair number before "
                    "whose transfer at both carrier inputs every write of the group completes, "
                    "address, data", case["what"])]
    lines.append(f"// outcome files NAME.out.K, NAME.upd.K and NAME.taps.K for the writes taking "
                 f"effect at pair K = {window.start} to {window.stop - 1}\n")
    lines += [f"{n:08X} {address:03X} {data:08X}\n" for n, address, data in case["late_writes"]]
    (folder / f"{name}.evt").write_text("".join(lines))
    summaries = []
    for pair in window:
        writes = [(pair, address, data) for _, address, data in case["late_writes"]]
        model, cleaned, flags = run(case, more_writes=writes)
        note = f", for the writes during traffic taking effect at pair {pair}"
        write_out(folder / f"{name}.out.{pair}", name, case, cleaned, note)
        write_upd(folder / f"{name}.upd.{pair}", name, case, [2 if f is None else int(f) for f in flags], note)
        write_taps(folder / f"{name}.taps.{pair}", name, case, model, note)
        summaries.append(summary(f"{name} (writes at pair {pair})", case, model, cleaned, flags))
    return summaries


def main(argv=None):
    global N_LANES
    parser = argparse.ArgumentParser(description="write the test vectors")
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--folder", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --folder")
    parser.add_argument("--lanes", type=int, choices=(3, 4), default=3,
                        help="lane count of the build that the cases are for")
    args = parser.parse_args(argv)

    # the committed cases are those of the three-lane build
    N_LANES = args.lanes
    if N_LANES != 3 and args.folder.resolve() == CASES_DIR.resolve():
        parser.error(f"{N_LANES}-lane cases go to a folder of their own, not {CASES_DIR}")
    unknown = [name for name in args.names if name not in CASES
               and not (name in FOUR_LANE_CASES and N_LANES == 4)]
    if unknown:
        parser.error(f"no case {' '.join(unknown)} for {N_LANES} lanes")

    target = args.folder
    if args.check:
        scratch = tempfile.TemporaryDirectory()
        target = Path(scratch.name)
    target.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        for line in generate(name, target):
            print(line)
    if not args.check:
        return 0

    stale = []
    for path in sorted(target.iterdir()):
        kept = args.folder / path.name
        if not kept.exists() or kept.read_bytes() != path.read_bytes():
            stale.append(path.name)
    print(f"{len(stale)} of {len(list(target.iterdir()))} files differ" + (": " + " ".join(stale) if stale else ""))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
