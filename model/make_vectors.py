import argparse
from pathlib import Path

import numpy as np

from .calibration import ADAPTED, LEGAL
from .datapath import C2, CODE_MID, GAIN, OFFSET, SKEW, SLICES, WORD, correct_words, identity, to_x

ROOT = Path(__file__).resolve().parent.parent
VECTORS = ROOT / "tests" / "cases" / "model" / "datapath_vectors.txt"
SEED = 20480

HEADER = """\
// Corrector data path vectors, written by python3 -m model.make_vectors from the
// reference model. Do not edit: rerun the generator after a change of the arithmetic.
//
// All values are hexadecimal and can be read in order with $readmemh into 16-bit words:
//   POLY_ORDER N, number of segments
//   for every segment: number of words M, then the 16 x (N + 2) coefficients of the
//   segment (slice 0 indices 0 to N + 1 first, 16-bit two's complement), then M records
//   of 32 codes (10-bit offset binary, position 0 first) followed by the 32 expected
//   outputs (12-bit two's complement, position 0 first)
// The words of a segment are valid and consecutive. The words before and after a segment
// must be invalid, because the expected outputs of its first and last words take zero
// codes from them.
"""


def segments(order, rng):
    count = order + 2

    yield "identity coefficients, every code once", identity(order), rng.permutation(1024).reshape(32, WORD)

    coef = identity(order)
    coef[:, OFFSET] = rng.integers(-640, 641, SLICES)
    coef[:, GAIN] += rng.integers(-1640, 1641, SLICES)
    coef[:, SKEW] = rng.integers(-1000, 1001, SLICES)
    coef[:, C2:] = rng.integers(-1500, 1501, (SLICES, count - C2))
    yield "mismatch of a few percent, random codes", coef, rng.integers(0, 1024, (96, WORD))

    coef = rng.integers(-32768, 32768, (SLICES, count))
    yield "any 16-bit coefficients, random codes", coef, rng.integers(0, 1024, (64, WORD))

    limits = np.array([LEGAL[name] for name in ADAPTED])
    coef = rng.integers(-32768, 32768, (SLICES, count))
    coef[:, OFFSET:C2 + 1] = limits[np.arange(4), rng.integers(0, 2, (SLICES, 4))]
    codes = rng.choice([0, 1, 2, CODE_MID - 1, CODE_MID, CODE_MID + 1, 1021, 1022, 1023], (64, WORD))
    yield "coefficients at the LMS range limits, extreme codes", coef, codes


def hex_word(values, width):
    mask = (1 << width) - 1
    digits = (width + 3) // 4
    return " ".join(f"{int(value) & mask:0{digits}x}" for value in values)


def vector_text(order=2, seed=SEED):
    rng = np.random.default_rng(seed)
    blocks = list(segments(order, rng))
    lines = [HEADER, f"{order:04x} {len(blocks):04x}"]

    for number, (title, coef, codes) in enumerate(blocks):
        out = correct_words(to_x(codes), coef, order)
        lines.append(f"\n// segment {number}: {title}")
        lines.append(f"{len(codes):04x}")
        for slice_number in range(SLICES):
            lines.append(f"{hex_word(coef[slice_number], 16)}  // slice {slice_number}")
        for word_number in range(len(codes)):
            lines.append(f"// word {word_number}")
            lines.append(hex_word(codes[word_number], 10))
            lines.append(hex_word(out[word_number], 12))
    return "\n".join(lines) + "\n"


def read_vectors(path=VECTORS):
    """Parse a vector file into (order, [(coef, codes, outputs), ...])."""
    tokens = []
    for line in Path(path).read_text().splitlines():
        tokens.extend(line.split("//")[0].split())
    values = iter(int(token, 16) for token in tokens)

    def signed(value, width):
        return value - (1 << width) if value >> (width - 1) else value

    order = next(values)
    result = []
    for _ in range(next(values)):
        words = next(values)
        coef = np.array([[signed(next(values), 16) for _ in range(order + 2)] for _ in range(SLICES)])
        codes = np.zeros((words, WORD), dtype=np.int64)
        outputs = np.zeros((words, WORD), dtype=np.int64)
        for word in range(words):
            codes[word] = [next(values) for _ in range(WORD)]
            outputs[word] = [signed(next(values), 12) for _ in range(WORD)]
        result.append((coef, codes, outputs))
    if next(values, None) is not None:
        raise ValueError(f"{path}: values left after the last segment")
    return order, result


def main():
    parser = argparse.ArgumentParser(description="Write the data path vectors for the testbench.")
    parser.add_argument("--order", type=int, default=2, choices=(2, 3, 4))
    parser.add_argument("--output", type=Path, default=VECTORS)
    arguments = parser.parse_args()
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(vector_text(arguments.order))


if __name__ == "__main__":
    main()
