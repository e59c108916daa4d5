import unittest
from unittest import mock

import numpy as np

from model import calibration
from model.calibration import ADAPTED, DEFAULT_STEPS
from model.converter import Converter, RandomLevels, Tone
from model.datapath import C2, GAIN, OFFSET, SKEW, SLICES, identity
from model.loop import Loop

# with a step of 63 every update shifts out to zero
OFF = 63
EPOCHS = 64


def only(name):
    return {other: DEFAULT_STEPS[other] if other == name else OFF for other in ADAPTED}


def mismatch(slice_number, value):
    return np.where(np.arange(SLICES) == slice_number, value, 0.0)


def relative(history, name, slice_number):
    column = history[:, :, name].astype(float)
    return column[:, slice_number] - (column.sum(axis=1) - column[:, slice_number]) / (SLICES - 1)


def skew_target(freq_ghz, skew_ps):
    # k scales the five-tap difference, which falls short of 12 times the derivative here
    omega = 2 * np.pi * freq_ghz / 32
    response = 16 * np.sin(omega) - 2 * np.sin(2 * omega)
    return -skew_ps * 32 / 1000 * omega / response * 32768


def levels():
    # held levels give every slice the same values in a snapshot
    return RandomLevels(480.0, per_word=True, seed=2)


def skew_tone():
    return Tone(7.5, 500.0, 0.3)


CASES = {
    # coefficient: converter, stimulus, slice, target of the slice against the others, band
    OFFSET: (dict(offset_lsb=mismatch(5, 4.0)), levels, 5, 256.0, 8.0),
    GAIN: (dict(gain_error=mismatch(3, 0.02)), levels, 3, None, 12.0),
    SKEW: (dict(skew_ps=mismatch(10, 2.0)), skew_tone, 10, skew_target(7.5, 2.0), 16.0),
    C2: (dict(second_order=mismatch(7, 0.02)), levels, 7, -0.02 * 32768, 32.0),
}


def error_of(history, name, slice_number, target):
    if name == GAIN:
        # the slice against the others' gain over 1.02
        others = (history[:, :, GAIN].sum(axis=1) - history[:, slice_number, GAIN]) / (SLICES - 1)
        return history[:, slice_number, GAIN] - others / 1.02
    return relative(history, name, slice_number) - target


class Loops(unittest.TestCase):

    def run_loop(self, name, epochs=EPOCHS):
        converter, stimulus, slice_number, target, band = CASES[name]
        loop = Loop(Converter(**converter), stimulus(), epoch_log2=4, steps=only(name))
        return error_of(loop.run(epochs), name, slice_number, target), band, loop

    def check_convergence(self, name, settled):
        error, band, loop = self.run_loop(name)
        start_sign = np.sign(error[0])

        # an update can cancel when the rotation lands on the mismatched slice, so the error
        # may stand still for one epoch
        for epoch in range(EPOCHS - 1):
            if abs(error[epoch]) > band:
                self.assertLessEqual(abs(error[epoch + 1]), abs(error[epoch]), f"epoch {epoch}")
                self.assertLess(abs(error[epoch + 2]), abs(error[epoch]), f"epoch {epoch}")
        self.assertTrue((error * start_sign > -band).all(), "overshoot")
        self.assertLess(abs(error[settled:]).max(), band)
        self.assertFalse(loop.lms.limit)

        # the opposite sign drives the error away
        flipped = dict(calibration.SIGN)
        flipped[name] = -flipped[name]
        with mock.patch.dict(calibration.SIGN, flipped):
            wrong, _, _ = self.run_loop(name, 8)
        self.assertGreater(abs(wrong[-1]), abs(error[0]))
        return loop

    def test_offset(self):
        loop = self.check_convergence(OFFSET, 56)
        # the sum over the slices stays zero, so the slice takes 15/16 of the correction
        self.assertAlmostEqual(loop.coef[5, OFFSET], 240, delta=8)

    def test_gain(self):
        self.check_convergence(GAIN, 16)

    def test_skew(self):
        self.check_convergence(SKEW, 32)

    def test_c2(self):
        self.check_convergence(C2, 40)

    def test_together(self):
        # offset, gain and c2 at once, and every epoch's first capture still sees the old bank
        converter = Converter(offset_lsb=mismatch(5, 4.0), gain_error=mismatch(3, 0.02),
                              second_order=mismatch(7, 0.02), noise_lsb=0.3)
        steps = dict(DEFAULT_STEPS)
        steps[SKEW] = OFF
        history = Loop(converter, levels(), epoch_log2=4, steps=steps, update_delay=600).run(3 * EPOCHS)

        self.assertAlmostEqual(relative(history, OFFSET, 5)[-1], 256, delta=20)
        self.assertAlmostEqual(error_of(history, GAIN, 3, None)[-1], 0, delta=16)
        self.assertAlmostEqual(relative(history, C2, 7)[-1], -655, delta=40)
        rest = np.delete(history[-1] - identity(3), [3, 5, 7], axis=0)
        self.assertLess(abs(rest[:, OFFSET]).max(), 32)
        self.assertLess(abs(rest[:, GAIN]).max(), 40)
        self.assertLess(abs(rest[:, C2]).max(), 80)


if __name__ == "__main__":
    unittest.main()
