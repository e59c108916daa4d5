import unittest

import numpy as np

from model.calibration import LEGAL
from model.converter import Converter, RandomLevels, Tone
from model.datapath import GAIN, UNITY_GAIN
from model.loop import Loop

TONE_EPOCHS = 16
RANDOM_EPOCHS = 40


class Limits(unittest.TestCase):

    def test_gain_limit_and_recovery(self):
        # a 1 GHz cosine is locked to the word, and positions 8 and 24 (slice 8) sample
        # it at its zero crossings, so no gain of slice 8 can match the other slices
        loop = Loop(Converter(noise_lsb=0.5), Tone(1.0, 400.0, 0.0), epoch_log2=4)
        gain_sum = loop.coef[:, GAIN].sum()
        low, high = LEGAL[GAIN]

        skipped = []
        for epoch in range(TONE_EPOCHS):
            before = loop.coef.copy()
            record = loop.epoch()
            proposed = before[:, GAIN] - np.array(record["deltas"][GAIN])
            leaves = bool(((proposed < low) | (proposed > high)).any())

            self.assertEqual(GAIN in record["skipped"], leaves, f"epoch {epoch}")
            if leaves:
                np.testing.assert_array_equal(loop.coef[:, GAIN], before[:, GAIN])
                skipped.append(epoch)
            self.assertEqual(record["limit"], bool(skipped), f"epoch {epoch}")
            self.assertEqual(loop.coef[:, GAIN].sum(), gain_sum)

        self.assertGreaterEqual(len(skipped), TONE_EPOCHS // 2)
        self.assertGreater(loop.coef[8, GAIN], UNITY_GAIN + 6000)

        # random input at a longer epoch brings every gain back to unity
        loop.stimulus = RandomLevels(480.0, seed=5)
        loop.epoch_log2 = 8
        for _ in range(RANDOM_EPOCHS):
            record = loop.epoch()
            self.assertIn(GAIN, record["written"])
            self.assertEqual(loop.coef[:, GAIN].sum(), gain_sum)
        self.assertLess(abs(loop.coef[:, GAIN] - UNITY_GAIN).max(), 600)
        self.assertTrue(loop.lms.limit)


if __name__ == "__main__":
    unittest.main()
