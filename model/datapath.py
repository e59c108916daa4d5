import numpy as np

WORD = 32
SLICES = 16
CODE_MID = 512

OFFSET, GAIN, SKEW, C2 = 0, 1, 2, 3
UNITY_GAIN = 16384


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def identity(order):
    coef = np.zeros((SLICES, order + 2), dtype=np.int64)
    coef[:, GAIN] = UNITY_GAIN
    return coef


def to_x(codes):
    return np.asarray(codes, dtype=np.int64) - CODE_MID


def correct_lanes(lanes, coef, order, first_position=0):
    """Correct every position of `lanes` that has two lanes on each side.

    `lanes` holds two's complement codes along its last axis, and output q
    is the position first_position + q, with lane q + 2 as its own code.
    """
    lanes = np.asarray(lanes, dtype=np.int64)
    count = lanes.shape[-1] - 4
    slices = (first_position + np.arange(count)) % SLICES
    c = np.asarray(coef, dtype=np.int64)[slices].T

    x = lanes[..., 2:-2]
    e = 64 * x - c[OFFSET]
    d = lanes[..., :-4] - 8 * lanes[..., 1:-3] + 8 * lanes[..., 3:-1] - lanes[..., 4:]
    v = sat(rnd(c[GAIN] * e + 32 * c[SKEW] * d, 15), 16)

    # coefficient cm sits at index m + 1
    if order >= 3:
        h = sat(c[order] + rnd(v * c[order + 1], 15), 16)
        for index in range(order - 1, C2 - 1, -1):
            h = sat(c[index] + rnd(v * h, 15), 16)
    else:
        h = c[C2]
    h1 = 32768 + rnd(v * h, 15)
    return sat(rnd(v * h1, 18), 12)


def correct_words(x, coef, order, valid=None):
    """Correct consecutive words; the words before and after `x` are invalid."""
    x = np.asarray(x, dtype=np.int64).reshape(-1, WORD)
    if valid is None:
        valid = np.ones(len(x), dtype=bool)
    x = np.where(valid[:, None], x, 0)

    padded = np.concatenate([np.zeros((1, WORD), np.int64), x, np.zeros((1, WORD), np.int64)])
    lanes = np.concatenate([padded[:-2, -2:], padded[1:-1], padded[2:, :2]], axis=1)
    out = correct_lanes(lanes, coef, order)
    return np.where(valid[:, None], out, 0)


def snapshot_samples(x_before, x_word, x_after, coef, order):
    """The 33 snapshot samples: outputs of word W and position 0 of W + 1."""
    lanes = np.concatenate([x_before[..., -2:], x_word, x_after[..., :3]], axis=-1)
    return correct_lanes(lanes, coef, order)
