import numpy as np

from .datapath import OFFSET, GAIN, SKEW, C2, SLICES, WORD, rnd

LFSR_MASK = 0xB400
LFSR_RESET = 0xACE1
INTERVAL_BASE = 448
BLOCK = 16
ROTATION_SHIFT = 9
HIGH_MASK = 0x1F0

ADAPTED = (OFFSET, GAIN, SKEW, C2)
STATISTIC = {OFFSET: 0, GAIN: 1, SKEW: 3, C2: 2}
SIGN = {OFFSET: 1, GAIN: -1, SKEW: -1, C2: -1}
LEGAL = {OFFSET: (-4096, 4095), GAIN: (8192, 24575), SKEW: (-8192, 8191), C2: (-8192, 8191)}
STEP_FIELD = {OFFSET: 0, GAIN: 8, SKEW: 16, C2: 24}
DELTA_WIDTH = 21

# gain, skew and c2 reach a loop gain of 1 only with full-scale inputs, so no loop overshoots
DEFAULT_STEPS = {OFFSET: 4, GAIN: 13, SKEW: 16, C2: 23}


def step_register(steps):
    return sum(steps[name] << STEP_FIELD[name] for name in ADAPTED)


STEP_RESET = step_register(DEFAULT_STEPS)


def lfsr_next(state):
    low = state & 1
    state >>= 1
    if low:
        state ^= LFSR_MASK
    return state


class Schedule:
    """Candidate words, counted in cycles at the output register from the end of rst_n.

    Candidates come in blocks of 16 whose words differ modulo 16, so a tone whose
    period divides 16 words is seen at every phase equally often in a whole block.
    """

    def __init__(self, fixed_interval=None):
        self.state = LFSR_RESET
        self.candidate = 0
        self.fixed_interval = fixed_interval
        self.used = 0
        self.opens_block = True
        self.captured = 0
        self.skipped = 0

    def next_candidate(self):
        if self.fixed_interval is not None:
            self.candidate += self.fixed_interval
            return self.candidate

        self.state = lfsr_next(self.state)
        if self.used == (1 << BLOCK) - 1:
            self.used = 0
        self.opens_block = self.used == 0

        # first residue still free in the block, searched upward from the draw
        start = (self.state >> ROTATION_SHIFT) % BLOCK
        residue = next(r % BLOCK for r in range(start, start + BLOCK) if not self.used >> (r % BLOCK) & 1)
        self.used |= 1 << residue
        self.candidate += INTERVAL_BASE + (residue - self.candidate) % BLOCK + (self.state & HIGH_MASK)
        return self.candidate

    def take(self, count, valid=None, aligned=False):
        """Words of the next `count` captures; `valid` maps word indices to booleans.

        With `aligned`, captures are dropped until one whose candidate opens a block.
        """
        words = []
        while len(words) < count:
            word = self.next_candidate()
            opens = self.opens_block or self.fixed_interval is not None
            keep = valid is None or bool(np.all(valid(np.array([word - 1, word, word + 1]))))
            if keep:
                self.captured += 1
                if words or opens or not aligned:
                    words.append(word)
            else:
                self.skipped += 1
        return np.array(words, dtype=np.int64)


def epoch_sums(samples):
    """Accumulators A[j][p] of one epoch from its snapshots, shape (snapshots, 33)."""
    x = np.asarray(samples, dtype=np.int64).reshape(-1, WORD + 1)
    word = x[:, :WORD]
    return np.stack([
        word.sum(axis=0),
        (word * word).sum(axis=0),
        (word * word * word).sum(axis=0),
        (word * x[:, 1:]).sum(axis=0),
    ])


def slice_sums(accumulators):
    a = [[int(value) for value in row] for row in accumulators]
    sums = [[a[j][s] + a[j][s + SLICES] for s in range(SLICES)] for j in range(3)]
    sums.append([a[3][s] + a[3][s + SLICES] - a[3][(s - 1) % WORD] - a[3][(s + 15) % WORD]
                 for s in range(SLICES)])
    return sums


def slice_errors(sums):
    total = sum(sums)
    return [SLICES * value - total for value in sums]


def lms_deltas(errors, shift, rotation):
    """Rounded and saturated updates with their sum taken from slice `rotation`, and that sum."""
    if shift >= 64:
        deltas = [0] * SLICES
    else:
        low = -(1 << (DELTA_WIDTH - 1))
        high = (1 << (DELTA_WIDTH - 1)) - 1
        deltas = [min(max(rnd(error, shift), low), high) for error in errors]
    remainder = sum(deltas)
    deltas[rotation] -= remainder
    return deltas, remainder


class Lms:
    """LMS engine state from the region's reset."""

    def __init__(self):
        self.rotation = 0
        self.limit = False
        self.update_count = 0
        self.epoch_count = 0

    def update(self, coef, accumulators, epoch_log2, steps, freeze=False):
        """Return the coefficients after one epoch and a record of the update."""
        self.epoch_count += 1
        coef = np.array(coef, dtype=np.int64)
        record = {"rotation": self.rotation, "errors": {}, "deltas": {}, "remainders": {},
                  "written": [], "skipped": []}
        if freeze:
            return coef, record

        sums = slice_sums(accumulators)
        for name in ADAPTED:
            errors = slice_errors(sums[STATISTIC[name]])
            deltas, remainder = lms_deltas(errors, epoch_log2 + 1 + steps[name], self.rotation)
            proposed = [int(coef[s, name]) + SIGN[name] * deltas[s] for s in range(SLICES)]
            record["errors"][name] = errors
            record["deltas"][name] = deltas
            record["remainders"][name] = remainder

            low, high = LEGAL[name]
            if all(low <= value <= high for value in proposed):
                coef[:, name] = proposed
                record["written"].append(name)
            else:
                self.limit = True
                record["skipped"].append(name)

        if record["written"]:
            self.update_count += 1
        self.rotation = (self.rotation + 1) % SLICES
        return coef, record
