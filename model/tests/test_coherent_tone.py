import unittest

import numpy as np

from model.converter import Converter, Tone
from model.datapath import OFFSET, SLICES
from model.loop import Loop

EPOCHS = 64


def offset_residual(history):
    """Mismatch left on each slice in LSB, against the +2 LSB on slice 5."""
    offsets = history[:, :, OFFSET] / 64.0
    injected = np.where(np.arange(SLICES) == 5, 2.0, 0.0)
    left = injected - offsets
    return left - left.mean(axis=1, keepdims=True)


class CoherentTone(unittest.TestCase):

    def run_tone(self, fixed_interval=None):
        # the tone repeats every four words; at 50 LSB and E = 4 the offset of slice 5 still
        # moves by about 0.2 LSB rms from epoch to epoch, and that spread grows with the amplitude
        converter = Converter(offset_lsb=np.where(np.arange(SLICES) == 5, 2.0, 0.0), noise_lsb=0.5)
        loop = Loop(converter, Tone(0.25, 50.0, 0.7), epoch_log2=4, fixed_interval=fixed_interval)
        return offset_residual(loop.run(EPOCHS)), loop

    def test_converges_within_half_lsb(self):
        residual, loop = self.run_tone()
        self.assertAlmostEqual(residual[0, 5], 1.875)
        self.assertLess(abs(residual[EPOCHS - 16:, 5]).max(), 0.5)
        self.assertLess(abs(residual[EPOCHS - 16:]).max(), 1.0)
        self.assertFalse(loop.lms.limit)

    def test_quarter_scale_tone_at_epoch_log2_8(self):
        converter = Converter(offset_lsb=np.where(np.arange(SLICES) == 5, 2.0, 0.0), noise_lsb=0.5)
        loop = Loop(converter, Tone(0.25, 250.0, 0.7), epoch_log2=8)
        residual = offset_residual(loop.run(EPOCHS))
        self.assertLess(abs(residual[EPOCHS - 16:, 5]).max(), 0.5)
        self.assertFalse(loop.lms.limit)

    def test_quarter_scale_tone_at_epoch_log2_4(self):
        converter = Converter(offset_lsb=np.where(np.arange(SLICES) == 5, 2.0, 0.0), noise_lsb=0.5)
        loop = Loop(converter, Tone(0.25, 250.0, 0.7), epoch_log2=4)
        residual = offset_residual(loop.run(EPOCHS))
        self.assertLess(abs(residual[EPOCHS - 16:, 5]).max(), 0.5)

    def test_region_reset_inside_a_block(self):
        # the first epoch waits for the next block, so later epochs still hold whole blocks
        converter = Converter(offset_lsb=np.where(np.arange(SLICES) == 5, 2.0, 0.0), noise_lsb=0.5)
        loop = Loop(converter, Tone(0.25, 250.0, 0.7), epoch_log2=4)
        loop.schedule.take(5)
        residual = offset_residual(loop.run(EPOCHS))
        self.assertLess(abs(residual[EPOCHS - 16:, 5]).max(), 0.5)
        self.assertEqual(loop.schedule.captured, 5 + 11 + EPOCHS * 16)

    def test_frame_locked_snapshots_fit_the_tone(self):
        # snapshots every 512 cycles see one phase of the tone, and the offsets follow it
        residual, _ = self.run_tone(fixed_interval=512)
        self.assertGreater(abs(residual[-1]).max(), 5.0)


if __name__ == "__main__":
    unittest.main()
