import cmath
import math
import random
import sys
import time
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import pimc_model as pm


class Units(unittest.TestCase):

    def test_cordic_table(self):
        table = [round(2 ** 32 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
        self.assertEqual(table, list(pm.CORDIC_ANGLES))

    def test_rot_against_exponential(self):
        rng = random.Random(1)
        gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
        for _ in range(3000):
            p = (rng.randint(-2 ** 20, 2 ** 20), rng.randint(-2 ** 20, 2 ** 20))
            phi = rng.getrandbits(32)
            expected = complex(*p) * gain * cmath.exp(2j * math.pi * phi / 2 ** 32)
            # residual angle after 16 steps, the truncated shifts and the
            # 18-bit NCO vector
            limit = 6 + abs(complex(*p)) * (gain * 2 * math.pi * pm.CORDIC_ANGLES[15] / 2 ** 32 + 2.0 ** -15)
            self.assertLess(abs(complex(*pm.rot(p, phi)) - expected), limit, (p, phi))

    def test_rot_saturates(self):
        self.assertEqual(pm.rot((2 ** 22 - 1, 2 ** 22 - 1), 0), (2 ** 22 - 1, 2 ** 22 - 1))
        self.assertEqual(pm.rot((-2 ** 22, 0), 2 ** 31)[0], 2 ** 22 - 1)

    def test_products_full_scale(self):
        terms = pm.products((-32768, -32768), (-32768, -32768), 0)
        self.assertEqual(terms["aa"], (0, 32768))
        self.assertEqual(terms["p3"], (-2 ** 20, -2 ** 20))
        self.assertEqual(terms["ea"], 65536)

    def test_carrier_select(self):
        c0 = (1000, -2000)
        c1 = (-3000, 500)
        self.assertEqual(pm.basis_products(c0, c1, 1, 12345, 0, 3),
                         pm.basis_products(c1, c0, 0, 12345, 0, 3))

    def test_fft_against_numpy(self):
        rng = random.Random(2)
        for amplitude in (2 ** 8, 2 ** 16, 2 ** 22):
            for _ in range(50):
                block = [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
                         for _ in range(64)]
                expected = np.fft.fft(np.array([complex(*x) for x in block])) / 64
                got = pm.fft64_bins(block)
                # one LSB a stage, and the 14-bit twiddles
                limit = 4 + amplitude * 2.0 ** -15
                worst = max(abs(complex(*got[k]) - expected[k]) for k in range(64))
                self.assertLess(worst, limit, amplitude)

    def test_fft_bit_reversed(self):
        block = [(1 << 20, 0)] * 64
        out = pm.fft64(block)
        self.assertEqual(out[0], (1 << 20, 0))
        self.assertTrue(all(v == (0, 0) for v in out[1:]))
        tone = [pm.rot((1 << 18, 0), (k * 5 << 26) & pm.MASK32) for k in range(64)]
        bins = pm.fft64_bins(tone)
        self.assertEqual(max(range(64), key=lambda k: abs(complex(*bins[k]))), 5)
        self.assertEqual(pm.fft64(tone)[pm.bitrev6(5)], bins[5])

    def test_mac_against_direct_sum(self):
        rng = random.Random(3)
        for _ in range(200):
            taps = [(rng.randint(-2 ** 22, 2 ** 22 - 1), rng.randint(-2 ** 22, 2 ** 22 - 1)) for _ in range(32)]
            history = [(rng.randint(-2 ** 22, 2 ** 22 - 1), rng.randint(-2 ** 22, 2 ** 22 - 1)) for _ in range(32)]
            w = np.array(taps, dtype=np.int64)
            b = np.array(history, dtype=np.int64)
            expected = (int(np.sum(w[:, 0] * b[:, 0] - w[:, 1] * b[:, 1])),
                        int(np.sum(w[:, 0] * b[:, 1] + w[:, 1] * b[:, 0])))
            self.assertEqual(pm.lane_mac(taps, history), expected)
        extreme = [(-2 ** 22, 0)] * 32
        self.assertEqual(pm.lane_mac(extreme, extreme), (2 ** 49, 0))

    def test_update_is_scaled_gradient(self):
        rng = random.Random(4)
        for _ in range(500):
            e = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            power = rng.randint(0, 2 ** 32 - 1)
            delta = rng.randint(0, 2 ** 20)
            mu = rng.randint(1024, 65535)
            m, s = pm.normalizer_scaling(e, power, mu, delta)
            exact = complex(*e) * mu / (max(1, power + delta) * 2 ** 11)
            if s == 0 or s == 47:
                continue
            got = complex(*m) / 2 ** s
            self.assertLess(abs(got - exact), abs(exact) * 2 ** -5 + 2.0 ** -s, (e, power, delta, mu))

    def test_lane_sweep_update(self):
        taps = [(0, 0)] * 32
        history = [(1000 * (i + 1), -500) for i in range(34)]
        y, new = pm.lane_sweep(taps, history, (3, -2), 1, True)
        self.assertEqual(y, (0, 0))
        p = pm.multiply_conjugate((3, -2), history[2])
        self.assertEqual(new[0], (pm.round_shift(p[0], 1), pm.round_shift(p[1], 1)))
        _, kept = pm.lane_sweep(new, history, (3, -2), 1, False)
        self.assertEqual(kept, new)

    def test_coherence(self):
        rng = random.Random(5)
        x = [(rng.randint(-2 ** 20, 2 ** 20), rng.randint(-2 ** 20, 2 ** 20)) for _ in range(64)]
        spectra = ((0, 0), 0, 0)
        for k in range(64):
            spectra = pm.spectra_update(*spectra, x[k], x[k], 4)
        self.assertGreater(pm.coherence(*spectra), 65000)
        spectra = ((0, 0), 0, 0)
        for k in range(64):
            y = (rng.randint(-2 ** 20, 2 ** 20), rng.randint(-2 ** 20, 2 ** 20))
            spectra = pm.spectra_update(*spectra, x[k], y, 2)
        self.assertLess(pm.coherence(*spectra), 30000)
        self.assertEqual(pm.coherence((5, 5), 0, 100), 0)

    def test_decision(self):
        thresholds = [4096 * i for i in range(1, 16)]
        self.assertEqual(pm.decision(0, 0, 0, thresholds, 0, 0), (0, False))
        self.assertEqual(pm.decision(4096 * 7 * 10, 5, 10, thresholds, 0, 2 ** 32 - 1), (7, False))
        self.assertEqual(pm.decision(4096 * 7 * 10 - 1, 5, 10, thresholds, 0, 2 ** 32 - 1), (6, False))
        self.assertEqual(pm.decision(1000, 5, 10, thresholds, 65536, 4), (0, True))
        self.assertEqual(pm.decision(1000, 4, 10, thresholds, 65536, 4), (0, False))

    def test_registers(self):
        registers = pm.Registers()
        self.assertTrue(registers.bypass)
        self.assertEqual((registers.step(0), registers.step(15)), (2048, 32768))
        registers.write(0x004, 0x101)
        self.assertEqual(registers.delay, 2)
        registers.write(0x004, 0xFF)
        self.assertEqual(registers.delay, 255)
        self.assertEqual((registers.ash, registers.psh, registers.bin_lo, registers.bin_hi), (4, 4, 0, 63))


class Datapath(unittest.TestCase):

    def test_workload_converges(self):
        case = gen_cases.case_workload()
        start = time.time()
        model, cleaned, flags = gen_cases.run(case)
        elapsed = time.time() - start
        other = case["parts"]["other"]
        residual = [(e[0] - o[0], e[1] - o[1]) for e, o in zip(cleaned, other)]
        before = gen_cases.level_db(case["parts"]["pim"][-500:])
        after = gen_cases.level_db(residual[-500:])
        self.assertLess(after, before - 20, (before, after))
        self.assertLess(elapsed, 30)

    def test_delay_and_restart_zeros(self):
        case = gen_cases.case_delay255()
        model, cleaned, flags = gen_cases.run(case)
        self.assertEqual(cleaned[:257], case["uplinks"][:257])
        self.assertFalse(flags[0] or flags[1])
        self.assertTrue(flags[2])

    def test_refill_restart_zeros(self):
        case = gen_cases.case_refill()
        model, cleaned, flags = gen_cases.run(case)
        entry = gen_cases.REFILL_ENTRY
        restart = gen_cases.REFILL_EXIT
        self.assertTrue(flags[entry] and flags[entry + 1])
        self.assertTrue(all(f is None for f in flags[entry + 2:restart]))
        self.assertEqual(cleaned[entry:restart], case["uplinks"][entry:restart])
        self.assertFalse(flags[restart] or flags[restart + 1])

        # the taps are kept, and the estimate stays zero up to b[u0 + 60], the first basis
        # sample formed from a pair after the restart
        self.assertNotEqual(cleaned[entry - 1], case["uplinks"][entry - 1])
        self.assertEqual(cleaned[restart:restart + 60], case["uplinks"][restart:restart + 60])
        self.assertNotEqual(cleaned[restart + 60], case["uplinks"][restart + 60])

    def test_frozen_stops_updates(self):
        case = gen_cases.case_frozen()
        model, cleaned, flags = gen_cases.run(case)
        self.assertTrue(all(flags[2:132]))
        self.assertFalse(any(flags[132:]))

    def test_idle_passes_through(self):
        case = gen_cases.case_idle()
        model, cleaned, flags = gen_cases.run(case)
        self.assertEqual(cleaned, case["uplinks"])
        self.assertTrue(all(f is None for f in flags))

    def test_nco_survives_bypass(self):
        writes = [(0x000, 0), (0x008, 0x12345678), (0x00C, 0x40000000)]
        registers = pm.Registers()
        model = pm.Pimc(3, registers)
        for address, data in writes:
            model.write(address, data)
        model.bypass = False
        pair = ((100, 200), (300, 400))
        for n in range(10):
            model.pair(*pair)
            model.sweep()
            model.uplink((0, 0))
        model.enter_bypass()
        for n in range(10, 20):
            model.uplink((0, 0))
        model.leave_bypass()
        self.assertEqual(model.next_pair, 20)
        self.assertEqual(model.phase, (0x40000000 + 19 * 0x12345678) & pm.MASK32)

    def test_last_phase_write_loads(self):
        registers = pm.Registers()
        model = pm.Pimc(4, registers)
        for address, data in [(0x008, 0x01000000), (0x010, 0x02000000), (0x00C, 0x40000000),
                              (0x00C, 0x20000000), (0x014, 0x60000000), (0x014, 0x10000000)]:
            model.write(address, data)
        model.bypass = False
        pair = ((100, 200), (300, 400))
        self.assertEqual(model.advance_nco(), (0, 0))
        self.assertEqual((model.phase, model.phase3), (0x20000000, 0x10000000))
        model.advance_nco()
        self.assertEqual((model.phase, model.phase3), (0x21000000, 0x12000000))
        model.write(0x00C, 0x50000000)
        model.write(0x00C, 0x30000000)
        model.pair(*pair)
        self.assertEqual((model.phase, model.phase3), (0x30000000, 0x14000000))

    def test_band_from_last_bin(self):
        case = gen_cases.case_band_late()
        model, cleaned, flags = gen_cases.run(case)
        self.assertEqual(model.detector.decisions[2:4], [(15, False), (0, False)])


if __name__ == "__main__":
    unittest.main()
