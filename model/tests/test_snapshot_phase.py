import unittest

import numpy as np

from model.calibration import ADAPTED, BLOCK, INTERVAL_BASE, LFSR_RESET, Schedule, lfsr_next
from model.converter import Converter, Tone
from model.datapath import OFFSET, WORD, identity, snapshot_samples
from model.loop import Loop

AMPLITUDE = 100.0
EPOCHS = 64


class Schedules(unittest.TestCase):

    def test_lfsr_draws(self):
        state = LFSR_RESET
        states = []
        for _ in range(65535):
            state = lfsr_next(state)
            states.append(state)
        self.assertEqual(states[0], 0xE270)
        self.assertEqual(state, LFSR_RESET)
        self.assertEqual(len(set(states)), 65535)

        # the first residue is bits 12 to 9 of the first draw, and the rest of the block avoids it
        schedule = Schedule()
        words = [schedule.next_candidate() for _ in range(4)]
        self.assertEqual(words[0], INTERVAL_BASE + (0xE270 >> 9) % BLOCK + (0xE270 & 0x1F0))
        self.assertEqual(len({w % BLOCK for w in words}), 4)

    def test_intervals_visit_every_phase(self):
        schedule = Schedule()
        words = np.array([schedule.next_candidate() for _ in range(20000)])
        intervals = np.diff(words)
        self.assertEqual((intervals.min(), intervals.max()), (448, 959))
        self.assertEqual(len(np.unique(words % 512)), 512)

    def test_blocks_cover_every_residue(self):
        schedule = Schedule()
        words = []
        for _ in range(4096):
            words.append(schedule.next_candidate())
            self.assertEqual(schedule.opens_block, len(words) % BLOCK == 1)
        residues = np.array(words).reshape(-1, BLOCK) % BLOCK
        self.assertTrue((np.sort(residues, axis=1) == np.arange(BLOCK)).all())

    def test_valid_neighbours(self):
        # one invalid word in every 16
        def valid(words):
            return words % 16 != 7

        schedule = Schedule()
        words = schedule.take(2000, valid)
        reference = Schedule()
        candidates = [reference.next_candidate() for _ in range(schedule.captured + schedule.skipped)]
        kept = [w for w in candidates if all((w + i) % 16 != 7 for i in (-1, 0, 1))]
        self.assertEqual(words.tolist(), kept)
        self.assertEqual(schedule.skipped, len(candidates) - len(kept))
        self.assertGreater(schedule.skipped, 200)

    def test_snapshot_is_33_samples(self):
        x = np.arange(3 * WORD).reshape(3, WORD) - 48
        samples = snapshot_samples(x[0], x[1], x[2], identity(3), 3)
        np.testing.assert_array_equal(samples, 4 * np.append(x[1], x[2, 0]))


class SnapshotPhase(unittest.TestCase):

    def run_tone(self, fixed_interval=None):
        # 2.001953125 GHz advances 1/512 of a cycle per word, so its phase repeats every 512 words
        loop = Loop(Converter(noise_lsb=0.5), Tone(2.001953125, AMPLITUDE, 0.4), epoch_log2=8,
                    fixed_interval=fixed_interval)
        history = loop.run(EPOCHS)
        return abs(history - history[0]).max(axis=(0, 1)), loop

    def test_coefficients_stay_near_start(self):
        # Frame-locked captures see one phase of the tone, so the offsets fit it and run to the
        # range limit. Each interval draws its length modulo 512 uniformly, so every capture
        # sees an independent phase. What is left is the estimation error of each epoch, which
        # E = 8 keeps small, so the offsets must stay within
        # an eighth of the amplitude and every coefficient within a quarter of its excursion
        # with locked captures.
        excursion, loop = self.run_tone()
        locked, locked_loop = self.run_tone(fixed_interval=512)

        self.assertTrue(locked_loop.lms.limit)
        self.assertFalse(loop.lms.limit)
        self.assertLess(excursion[OFFSET] / 64, AMPLITUDE / 8)
        for name in ADAPTED:
            self.assertLess(excursion[name], locked[name] / 4, name)


if __name__ == "__main__":
    unittest.main()
