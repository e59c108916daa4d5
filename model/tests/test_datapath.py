import unittest

import numpy as np

from model.datapath import (GAIN, OFFSET, SKEW, SLICES, WORD, correct_lanes, correct_words,
                            identity, rnd, sat, snapshot_samples, to_x)
from model.make_vectors import VECTORS, read_vectors, vector_text

ORDERS = (2, 3, 4)


def clamp(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def reference_stream(codes, valid, coef, order):
    """Position by position, in Python integers, straight from the arithmetic table."""
    x = [[(int(c) - 512) if valid[w] else 0 for c in codes[w]] for w in range(len(codes))]

    def code(w, p):
        w, p = w + p // WORD, p % WORD
        return x[w][p] if 0 <= w < len(x) else 0

    out = np.zeros((len(codes), WORD), dtype=np.int64)
    for w in range(len(codes)):
        if not valid[w]:
            continue
        for p in range(WORD):
            c = [int(value) for value in coef[p % SLICES]]
            e = 64 * code(w, p) - c[0]
            d = code(w, p - 2) - 8 * code(w, p - 1) + 8 * code(w, p + 1) - code(w, p + 2)
            v = clamp((c[1] * e + 32 * c[2] * d + (1 << 14)) >> 15, 16)
            h = c[3]
            if order >= 3:
                h = clamp(c[order] + ((v * c[order + 1] + (1 << 14)) >> 15), 16)
                for m in range(order - 2, 1, -1):
                    h = clamp(c[m + 1] + ((v * h + (1 << 14)) >> 15), 16)
            h1 = 32768 + ((v * h + (1 << 14)) >> 15)
            out[w, p] = clamp((v * h1 + (1 << 17)) >> 18, 12)
    return out


def random_coef(rng, order, spread):
    coef = identity(order)
    if spread is None:
        return rng.integers(-32768, 32768, coef.shape)
    coef[:, OFFSET] = rng.integers(-spread, spread + 1, SLICES) * 4
    coef[:, GAIN] += rng.integers(-spread, spread + 1, SLICES) * 8
    coef[:, SKEW:] = rng.integers(-spread, spread + 1, (SLICES, order)) * 4
    return coef


class Rounding(unittest.TestCase):

    def test_rnd_half_up(self):
        cases = [(1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1), (16384, 15, 1), (-16384, 15, 0),
                 (16383, 15, 0), (-16385, 15, -1), (131072, 18, 1), (-131072, 18, 0)]
        for value, shift, expected in cases:
            self.assertEqual(rnd(value, shift), expected, (value, shift))

    def test_sat(self):
        self.assertEqual(sat(40000, 16), 32767)
        self.assertEqual(sat(-40000, 16), -32768)
        self.assertEqual(sat(2048, 12), 2047)
        self.assertEqual(sat(-2049, 12), -2048)
        self.assertEqual(sat(-2048, 12), -2048)

    def test_output_rounds_half_up(self):
        # an offset of 1/8 LSB leaves half an output unit at x = 0
        for order in ORDERS:
            coef = identity(order)
            coef[:, OFFSET] = 8
            self.assertTrue((correct_words(np.zeros((1, WORD)), coef, order) == 0).all())
            coef[:, OFFSET] = -8
            self.assertTrue((correct_words(np.zeros((1, WORD)), coef, order) == 1).all())


class Datapath(unittest.TestCase):

    def test_identity_every_code(self):
        codes = np.arange(1024).reshape(32, WORD)
        for order in ORDERS:
            out = correct_words(to_x(codes), identity(order), order)
            np.testing.assert_array_equal(out, 4 * to_x(codes))

    def test_saturation(self):
        for order in ORDERS:
            coef = identity(order)
            coef[:, GAIN] = 32767
            coef[:, OFFSET] = -32768
            self.assertTrue((correct_words(np.full((1, WORD), 511), coef, order) == 2047).all())
            coef[:, OFFSET] = 32767
            self.assertTrue((correct_words(np.full((1, WORD), -512), coef, order) == -2048).all())

            # every Horner step at its rail
            coef = np.full((SLICES, order + 2), 32767)
            x = np.full((3, WORD), 511)
            valid = np.ones(3, dtype=bool)
            np.testing.assert_array_equal(correct_words(x, coef, order),
                                          reference_stream(x + 512, valid, coef, order))

    def test_halo_across_word_edges(self):
        # a skew term only on the slices at the word edges reads the neighbouring words
        rng = np.random.default_rng(7)
        codes = rng.integers(0, 1024, (6, WORD))
        valid = np.array([True, True, False, True, True, True])
        for order in ORDERS:
            coef = identity(order)
            coef[[0, 1, 14, 15], SKEW] = [3000, -2000, 1500, -3500]
            out = correct_words(to_x(codes), coef, order, valid)
            np.testing.assert_array_equal(out, reference_stream(codes, valid, coef, order))
            self.assertTrue((out[2] == 0).all())

    def test_random_coefficients_every_order(self):
        rng = np.random.default_rng(11)
        for order in ORDERS:
            for spread in (50, 400, None):
                coef = random_coef(rng, order, spread)
                codes = rng.integers(0, 1024, (12, WORD))
                valid = rng.random(12) > 0.15
                np.testing.assert_array_equal(correct_words(to_x(codes), coef, order, valid),
                                              reference_stream(codes, valid, coef, order))

    def test_tile_and_snapshot_views(self):
        rng = np.random.default_rng(5)
        codes = rng.integers(0, 1024, (3, WORD))
        for order in ORDERS:
            coef = random_coef(rng, order, 400)
            words = correct_words(to_x(codes), coef, order)
            x = to_x(codes)

            # tile k sees positions 4k-2 to 4k+5
            stream = np.concatenate([np.zeros(2, np.int64), x.ravel(), np.zeros(2, np.int64)])
            for k in range(8):
                lanes = stream[WORD + 4 * k: WORD + 4 * k + 8]
                np.testing.assert_array_equal(correct_lanes(lanes, coef, order, 4 * k),
                                              words[1, 4 * k: 4 * k + 4])

            samples = snapshot_samples(x[0], x[1], x[2], coef, order)
            np.testing.assert_array_equal(samples[:WORD], words[1])
            self.assertEqual(samples[WORD], words[2, 0])


class Vectors(unittest.TestCase):

    def test_vector_file(self):
        self.assertTrue(VECTORS.is_file(), f"{VECTORS} is missing; run python3 -m model.make_vectors")
        order, segments = read_vectors(VECTORS)
        self.assertIn(order, ORDERS)
        self.assertEqual(VECTORS.read_text(), vector_text(order),
                         "the vector file is stale; rerun python3 -m model.make_vectors")

        words = 0
        saturated = 0
        for coef, codes, outputs in segments:
            np.testing.assert_array_equal(outputs, correct_words(to_x(codes), coef, order))
            words += len(codes)
            saturated += int(np.isin(outputs, (-2048, 2047)).sum())
        self.assertGreaterEqual(words, 200)
        self.assertGreater(saturated, 100)

    def test_generator_every_order(self):
        for order in ORDERS:
            text = vector_text(order)
            self.assertIn(f"{order:04x} 0004", text)
            self.assertEqual(text.count("// word "), 256)


if __name__ == "__main__":
    unittest.main()
