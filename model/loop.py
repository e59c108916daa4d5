import numpy as np

from .datapath import CODE_MID, WORD, identity, snapshot_samples
from .calibration import DEFAULT_STEPS, Lms, Schedule, epoch_sums


class Loop:
    """Background calibration closed around the converter, one epoch at a time.

    Only the words W - 1, W and W + 1 around each capture are converted and
    corrected. New coefficients reach the data path `update_delay` cycles after
    the last capture of the epoch that produced them.
    """

    def __init__(self, converter, stimulus, order=3, epoch_log2=4, steps=None, coef=None,
                 valid=None, update_delay=0, fixed_interval=None):
        self.converter = converter
        self.stimulus = stimulus
        self.order = order
        self.epoch_log2 = epoch_log2
        self.steps = dict(DEFAULT_STEPS if steps is None else steps)
        self.coef = identity(order) if coef is None else np.array(coef, dtype=np.int64)
        self.valid = valid
        self.update_delay = update_delay
        self.freeze = False
        self.schedule = Schedule(fixed_interval)
        self.lms = Lms()
        self.previous_coef = self.coef
        self.switch_word = 0
        self.history = [self.coef.copy()]
        self.records = []

    def _samples(self, words):
        codes = self.converter.codes(self.stimulus, words[:, None] + np.arange(-1, 2))
        x = codes - CODE_MID
        samples = snapshot_samples(x[:, 0], x[:, 1], x[:, 2], self.coef, self.order)

        # words still corrected by the old bank
        old = np.concatenate([np.repeat(words[:, None], WORD, axis=1), words[:, None] + 1], axis=1)
        old = old < self.switch_word
        if old.any():
            before = snapshot_samples(x[:, 0], x[:, 1], x[:, 2], self.previous_coef, self.order)
            samples = np.where(old, before, samples)
        return samples

    def epoch(self):
        epoch_log2 = self.epoch_log2
        # an epoch of a whole number of blocks starts with a block
        words = self.schedule.take(1 << epoch_log2, self.valid, aligned=epoch_log2 >= 4)
        accumulators = epoch_sums(self._samples(words))

        coef, record = self.lms.update(self.coef, accumulators, epoch_log2, self.steps, self.freeze)
        record["accumulators"] = accumulators
        record["limit"] = self.lms.limit
        self.previous_coef = self.coef
        self.coef = coef
        self.switch_word = int(words[-1]) + self.update_delay
        self.history.append(coef.copy())
        self.records.append(record)
        return record

    def run(self, epochs):
        for _ in range(epochs):
            self.epoch()
        return np.array(self.history)
