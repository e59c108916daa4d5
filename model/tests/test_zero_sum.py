import unittest

import numpy as np

from model.calibration import ADAPTED, SIGN, STATISTIC, Lms, lms_deltas
from model.converter import Converter, Noise
from model.datapath import SKEW, SLICES, identity
from model.loop import Loop

ORDER = 3


class ZeroSum(unittest.TestCase):

    def test_ten_thousand_epochs(self):
        # one snapshot an epoch keeps the updates large and their remainders mostly nonzero
        loop = Loop(Converter(noise_lsb=0.5, seed=3), Noise(150.0, seed=4), order=ORDER, epoch_log2=0)
        start = loop.coef[:, :4].sum(axis=0)

        remainders = {name: 0 for name in ADAPTED}
        for _ in range(10000):
            record = loop.epoch()
            np.testing.assert_array_equal(loop.coef[:, :4].sum(axis=0), start)
            for name in record["written"]:
                remainders[name] += record["remainders"][name] != 0

        self.assertEqual(loop.lms.rotation, 10000 % SLICES)
        for name in ADAPTED:
            self.assertGreater(remainders[name], 1000, name)

    def test_directed_epoch(self):
        # slice sums of +3, -3, ... at a step of 2^-4: truncation gave (0, -1, ...), summing to -8
        pattern = [3 if s % 2 == 0 else -3 for s in range(SLICES)]
        accumulators = np.zeros((4, 32), dtype=np.int64)
        accumulators[0:3, :SLICES] = pattern
        accumulators[3, 0:SLICES:2] = 3

        self.assertEqual(sum(value >> 4 for value in pattern), -8)
        errors = [16 * value for value in pattern]

        lms = Lms()
        coef = identity(ORDER)
        steps = {name: 4 for name in ADAPTED}
        for epoch in range(2 * SLICES):
            rotation = epoch % SLICES
            expected = [2 if s % 2 == 0 else -1 for s in range(SLICES)]
            expected[rotation] -= 8
            self.assertEqual(lms_deltas(errors, 5, rotation), (expected, 8))

            new, record = lms.update(coef, accumulators, 0, steps)
            for name in ADAPTED:
                self.assertEqual(record["errors"][name], errors, name)
                np.testing.assert_array_equal(new[:, name] - coef[:, name],
                                              SIGN[name] * np.array(expected), name)
            np.testing.assert_array_equal(new.sum(axis=0), coef.sum(axis=0))
            coef = new
        self.assertEqual(lms.update_count, 2 * SLICES)

    def test_each_statistic_moves_its_own_coefficient(self):
        steps = {name: 0 for name in ADAPTED}
        for name in ADAPTED:
            accumulators = np.zeros((4, 32), dtype=np.int64)
            accumulators[STATISTIC[name], 6] = 256
            new, _ = Lms().update(identity(ORDER), accumulators, 0, steps)
            change = new - identity(ORDER)

            others = [other for other in ADAPTED if other != name]
            self.assertTrue((change[:, others] == 0).all(), name)
            if name == SKEW:
                # the correlation of positions 6 and 7 counts for slice 6 and against slice 7
                self.assertLess(change[6, name], 0)
                self.assertGreater(change[7, name], 0)
            else:
                self.assertEqual(np.sign(change[6, name]), SIGN[name], name)

if __name__ == "__main__":
    unittest.main()
