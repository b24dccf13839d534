import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from pimc_model import N_TAPS, estimate, lane_mac, round_shift, saturate

# uplink noise of each case as the generator draws it, in dBFS; the corner
# case has none, and idle runs no sweep
NOISE_FLOOR_DBFS = {
    "workload": -70, "frozen": -70, "delay2": -70, "delay255": -70,
    "bypass": -70, "modes": -70, "refill": -70,
}
FLOOR_MARGIN_DB = 20.0
MEAN_LIMIT_LSB = 0.1


def round_even(x, drop):
    """x / 2^drop rounded to the nearest integer, ties to even"""
    if drop <= 0:
        return x
    return (x + (1 << (drop - 1)) - 1 + ((x >> drop) & 1)) >> drop


def round_operand(x, drop, ties="up"):
    if ties == "even":
        return saturate(round_even(x, drop), 23 - drop)
    return saturate(round_shift(x, drop), 23 - drop)


def rounded_estimate(taps, history, tap_drop, basis_drop, ties, offset=0):
    """Estimate from rounded operands, the bound on its error, and whether every exact product is zero."""
    total = [0, 0]
    spread = 0
    zero = True
    for lane_taps, lane_history in zip(taps, history):
        for w, b in zip(lane_taps, lane_history):
            wr = (round_operand(w[0], tap_drop, ties), round_operand(w[1], tap_drop, ties))
            br = (round_operand(b[0], basis_drop, ties), round_operand(b[1], basis_drop, ties))
            total[0] += wr[0] * br[0] - wr[1] * br[1]
            total[1] += wr[0] * br[1] + wr[1] * br[0]
            zero = zero and not (w[0] * b[0] or w[1] * b[1] or w[0] * b[1] or w[1] * b[0])

            # each rounded operand is within 2^drop of its exact value, saturation included
            spread += ((abs(w[0]) + abs(w[1])) << basis_drop) + ((abs(b[0]) + abs(b[1])) << tap_drop)
            spread += 2 << (tap_drop + basis_drop)
    guard = 24 - tap_drop - basis_drop
    total = [total[0] + offset, total[1] + offset]
    rounded = (saturate(round_shift(total[0], guard), 18), saturate(round_shift(total[1], guard), 18))
    return rounded, 1 + spread / 2 ** 24, zero


def check_case(name, tap_drop, basis_drop, ties, offset=0):
    case = gen_cases.CASES[name]()
    events = []
    if "events" in case:
        first = gen_cases.BYPASS_ENTRY_WINDOW.start
        events = [(first, first - 1, gen_cases.BYPASS_EXIT)]
    errors = []
    over_bound = []
    zero = {"sweeps": 0, "misses": 0}

    original = gen_cases.Pimc.sweep

    def sweep(model):
        n = model.next_sweep
        history = [model.basis_at(n - i) for i in range(N_TAPS)]
        lanes = [[h[lane] for h in history] for lane in range(model.n_lanes)]
        exact = estimate([lane_mac(taps, history) for taps, history in zip(model.taps, lanes)])
        rounded, bound, all_zero = rounded_estimate(model.taps, lanes, tap_drop, basis_drop, ties, offset)
        error = (rounded[0] - exact[0], rounded[1] - exact[1])
        errors.append(error)
        if max(abs(error[0]), abs(error[1])) > bound:
            over_bound.append((n, error, bound))
        if all_zero:
            zero["sweeps"] += 1
            if rounded != (0, 0):
                zero["misses"] += 1
        original(model)

    gen_cases.Pimc.sweep = sweep
    try:
        gen_cases.run(case, events)
    finally:
        gen_cases.Pimc.sweep = original
    result = {"name": name, "sweeps": len(errors), "zero_sweeps": zero["sweeps"], "failures": []}
    if not errors:
        result["failures"] = [] if name == "idle" else ["no sweep ran"]
        return result
    count = len(errors)
    mean = (sum(e[0] for e in errors) / count, sum(e[1] for e in errors) / count)
    power = sum(e[0] ** 2 + e[1] ** 2 for e in errors) / count
    result.update(mean=mean, power_lsb2=power, largest=max(max(abs(e[0]), abs(e[1])) for e in errors),
                  power_dbfs=10 * math.log10(power / 2 ** 30) if power else float("-inf"))
    if over_bound:
        n, error, bound = over_bound[0]
        result["failures"].append(f"{len(over_bound)} sweeps over the bound, first sweep {n}: "
                                  f"error {error}, bound {bound:.1f}")
    if max(abs(mean[0]), abs(mean[1])) > MEAN_LIMIT_LSB:
        result["failures"].append(f"mean {mean[0]:+.3f}, {mean[1]:+.3f} LSB")
    floor = NOISE_FLOOR_DBFS.get(name)
    if floor is not None and result["power_dbfs"] > floor - FLOOR_MARGIN_DB:
        result["failures"].append(f"error power {result['power_dbfs']:.1f} dBFS against "
                                  f"{floor - FLOOR_MARGIN_DB:.1f} dBFS")
    if zero["misses"]:
        result["failures"].append(f"{zero['misses']} sweeps of zero exact products with a nonzero estimate")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="estimate from filter operands rounded by TAP_DROP and BASIS_DROP bits against the "
                    "exact arithmetic, at every sweep of every case, in LSBs of the estimate")
    parser.add_argument("tap_drop", type=int)
    parser.add_argument("basis_drop", type=int)
    parser.add_argument("cases", nargs="*", default=list(gen_cases.CASES))
    parser.add_argument("--ties", choices=("up", "even"), default="up",
                        help="rounding of a tie: half up, or to even")
    # a constant for the mean of the dropped bits, which the specification
    # refuses since it breaks the zero estimate of zero products
    parser.add_argument("--offset", type=int, default=0,
                        help="constant added to each rounded sum, in its own LSBs")
    args = parser.parse_args(argv)

    failed = 0
    for name in args.cases:
        result = check_case(name, args.tap_drop, args.basis_drop, args.ties, args.offset)
        line = f"{name}: {result['sweeps']} sweeps, {result['zero_sweeps']} of zero products"
        if "mean" in result:
            floor = NOISE_FLOOR_DBFS.get(name)
            line += (f", mean {result['mean'][0]:+.3f} {result['mean'][1]:+.3f} LSB, "
                     f"power {result['power_lsb2']:.3f} LSB^2 ({result['power_dbfs']:.1f} dBFS, "
                     + (f"floor {floor} dBFS" if floor is not None else "no noise floor")
                     + f"), largest {result['largest']} LSB")
        if result["failures"]:
            failed += 1
            line += ": FAIL " + "; ".join(result["failures"])
        print(line)
    print(f"tap {23 - args.tap_drop} bits, basis {23 - args.basis_drop} bits, "
          f"{24 - args.tap_drop - args.basis_drop} guard bits, ties {args.ties}: "
          + ("PASS" if not failed else f"FAIL in {failed} cases"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
