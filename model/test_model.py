# ----------------------------------------------------------------------------
# test_model.py  Self-checks of the Arnprior-XAE reference model
# ----------------------------------------------------------------------------

import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xae_model as model

PRINTED_TABLE = (256, 245, 235, 225, 215, 206, 197, 189,
                 181, 173, 166, 159, 152, 146, 140, 134)


def bf16_of_fraction(value):
    if value == 0:
        return 0x0000
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    # Fraction rounds exact halves to even
    mantissa = round(value / Fraction(2) ** (exponent - 7))
    if mantissa == 256:
        mantissa = 128
        exponent += 1
    return (sign << 15) | ((exponent + 127) << 7) | (mantissa - 128)


def value_of_bf16(bits):
    if bits & 0x7FFF == 0:
        return Fraction(0)
    magnitude = Fraction(128 + (bits & 0x7F), 128) * Fraction(2) ** (((bits >> 7) & 0xFF) - 127)
    return -magnitude if bits >> 15 else magnitude


def state_with(l, o, m=0):
    return m, l, list(o) + [0] * (model.WIDTH - len(o))


class ExponentTest(unittest.TestCase):

    def test_table_matches_printed_values(self):
        self.assertEqual(tuple(model.EXP_TABLE), PRINTED_TABLE)

    def test_integer_and_fraction_parts(self):
        cases = [(0, 256), (-1, 245), (-15, 134), (-16, 128), (-17, 122),
                 (-31, 67), (-127, 1), (-128, 1), (-129, 0), (-143, 0),
                 (-144, 0), (-4095, 0)]
        for x, expected in cases:
            self.assertEqual(model.exp_fn(x), expected, "E(%d)" % x)

    def test_positive_argument_is_refused(self):
        with self.assertRaises(ValueError):
            model.exp_fn(1)


class ScoreTest(unittest.TestCase):

    def test_shift_rounds_toward_minus_infinity(self):
        for d, expected in [(-1, -1), (255, 0), (256, 1), (-256, -1), (-257, -2)]:
            k = []
            rest = d
            while rest:
                k.append(max(-128, min(127, rest)))
                rest -= k[-1]
            self.assertEqual(model.score([1] * 32, k + [0] * (32 - len(k))), expected, "d = %d" % d)

    def test_clamp_and_minimum(self):
        self.assertEqual(model.score([-128] * 32, [-128] * 32), 2047)
        self.assertEqual(model.score([127] * 32, [127] * 32), 2016)
        self.assertEqual(model.score([127] * 32, [-128] * 32), -2032)


class StateTest(unittest.TestCase):

    def test_first_key(self):
        m, l, o = model.update(model.initial_state(), -2032, [-128] + [127] * 31)
        self.assertEqual((m, l), (-2032, 256))
        self.assertEqual(o[:2], [-32768, 32512])

    def test_rescale_rounds_toward_minus_infinity(self):
        m, l, o = model.update(state_with(256, [-1, 1, -255, 255]), 16, [0] * 32)
        self.assertEqual((m, l), (16, 384))
        self.assertEqual(o[:4], [-1, 0, -128, 127])

    def test_sum_clamps_at_65535(self):
        _, l, _ = model.update(state_with(65280, []), 0, [0] * 32)
        self.assertEqual(l, 65535)
        _, l, _ = model.update(state_with(65535, []), 0, [0] * 32)
        self.assertEqual(l, 65535)
        _, l, _ = model.update(state_with(65024, []), 0, [0] * 32)
        self.assertEqual(l, 65280)

    def test_accumulators_saturate_at_24_bits(self):
        o = [-8355840, -8355841, 8355839, 8355840, 8388607, -8388608]
        v = [-128, -128, 127, 127, 127, -128]
        _, _, result = model.update(state_with(256, o), 0, v + [0] * 26)
        self.assertEqual(result[:6], [-8388608, -8388608, 8388351, 8388352, 8388607, -8388608])
        _, _, result = model.update(state_with(256, [8388607, -8388608]), 0, [-128, 127] + [0] * 30)
        self.assertEqual(result[:2], [8355839, -8356096])

    def test_equal_scores_reach_the_limits(self):
        state = model.initial_state()
        for key in range(288):
            state = model.update(state, 5, [-128, 127] + [0] * 30)
            if key == 254:
                self.assertEqual(state[1], 65280)
                self.assertEqual(state[2][:2], [-8355840, 8290560])
        self.assertEqual(state[1], 65535)
        self.assertEqual(state[2][:2], [-8388608, 8388607])


class NormalizeTest(unittest.TestCase):

    def test_ties_round_to_even(self):
        ks, r = model.reciprocal(260)
        self.assertEqual(model.bf16_quotient(160, ks, r), 0x3F1E)
        self.assertEqual(model.bf16_quotient(-5, ks, r), 0xBC9E)
        ks, r = model.reciprocal(258)
        self.assertEqual(model.bf16_quotient(192, ks, r), 0x3F3E)
        ks, r = model.reciprocal(452)
        self.assertEqual(model.bf16_quotient(-54527, ks, r), 0xC2EE)

    def test_carry_out_of_mantissa(self):
        ks, r = model.reciprocal(292)
        self.assertEqual(model.bf16_quotient(146, ks, r), 0x3F00)
        ks, r = model.reciprocal(258)
        self.assertEqual(model.bf16_quotient(129, ks, r), 0x3F00)

    def test_zero_and_range_ends(self):
        row = model.normalize(state_with(256, [0, 1, -1, -8388608, 8388607]))
        self.assertEqual(row[:5], [0x0000, 0x3B80, 0xBB80, 0xC700, 0x46FF])
        row = model.normalize(state_with(65535, [1, -8388608]))
        self.assertEqual(row[:2], [0x3780, 0xC300])

    def test_rounding_of_the_truncated_product(self):
        rng = random.Random(5)
        for l in list(range(256, 512)) + [65535, 40000, 1023]:
            ks, r = model.reciprocal(l)
            for ma in range(128, 256):
                for ka in (0, 3, 7, 12, 23):
                    if ka < 7:
                        a = ma >> (7 - ka)
                        truncated = a << (7 - ka)
                    else:
                        a = (ma << (ka - 7)) | rng.getrandbits(ka - 7)
                        truncated = ma
                    product = Fraction(truncated * r, 1 << 15) * Fraction(2) ** (ka - ks)
                    for sign in (1, -1):
                        expected = bf16_of_fraction(sign * product)
                        self.assertEqual(model.bf16_quotient(sign * a, ks, r), expected,
                                         "o = %d, l = %d" % (sign * a, l))

    # The mantissa of l, the reciprocal and the mantissa of |o| are each
    # truncated, so the result can be about 3 ulp from o / l. The bound is 1/64
    # of the quotient plus the final rounding.
    def test_error_against_exact_quotient(self):
        rng = random.Random(7)
        pairs = [(rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(256, 65535)) for _ in range(20000)]
        pairs += [(-54527, 452), (1, 65535), (8388607, 256), (-8388608, 65535)]
        for acc, l in pairs:
            if acc == 0:
                continue
            exact = Fraction(acc, l)
            result = value_of_bf16(model.normalize(state_with(l, [acc]))[0])
            half_ulp = abs(result) / 256
            self.assertLessEqual(abs(result - exact), abs(exact) / 64 + half_ulp,
                                 "o = %d, l = %d" % (acc, l))

    def test_small_sum_is_refused(self):
        with self.assertRaises(ValueError):
            model.normalize(state_with(255, [1]))


class EncoderTest(unittest.TestCase):

    def test_hand_worked_key(self):
        params = [0] * 256
        params[0] = 0x10
        params[2] = 0x01 << 16
        params[4] = 0x05 << 8
        params[7] = 0x02 << 24
        params[63] = 0x04 << 8
        params[64] = 0x03
        params[68] = 0x9C << 8
        params[72] = 0x7F << 8
        params[84] = 0x01 << 24
        params[95] = 0x02 << 56
        params[192] = 0x0190 << 16
        params[200] = 0xFFFF << 48
        params[201] = 0x0007
        params[236] = 0x0040
        params[237] = 0xFFC0 << 16
        params[238] = 0x7FFF << 48
        ctrl = 0x0302
        tuser = 2047 | (1000 << 11) | (3 << 22) | (1 << 25)

        trace = model.trace_key(params, ctrl, tuser, [5, -1, 100, 0, 0, 0, 0, 126] + [-128] * 24)
        self.assertEqual(trace["x"], [1, -1, 127, 3, -2, 127, 7, -4, 127, 15, -8, 127])
        self.assertEqual(trace["h"][:4], [4, 127, 0, 63])
        self.assertEqual(trace["h"][31], 15)
        self.assertEqual(sum(trace["h"][4:31]), 0)
        self.assertEqual(trace["e"][:8], [1, -128, 127, -1, 0, 7, 0, 3])
        self.assertEqual(trace["key"][:8], [6, -128, 127, -1, 0, 7, 0, 127])
        self.assertEqual(trace["key"][8:], [-128] * 24)


class FrameTest(unittest.TestCase):

    def test_mean_of_values_with_zero_queries(self):
        values = [j - 16 for j in range(32)]
        tile = [(n, model.pack([n] * 32, 8)) for n in range(32)]
        tile += [(0, model.pack(values, 8))] * 32
        rows = model.run_frame([0] * 256, 0x0707, [0] * model.QUERIES, [tile])
        self.assertEqual(len(rows), model.QUERIES)
        expected = model.pack([bf16_of_fraction(Fraction(value)) for value in values], 16)
        self.assertEqual(rows[0], expected)
        self.assertEqual(rows[0] & 0xFFFF, 0xC180)
        self.assertEqual(rows[0] >> 496, 0x4170)
        self.assertEqual(set(rows), {expected})


if __name__ == "__main__":
    unittest.main()
