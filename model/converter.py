import numpy as np

from .datapath import SLICES, WORD, CODE_MID

SAMPLE_NS = 1.0 / WORD


class Converter:
    """Sixteen interleaved slices with offset, gain, timing skew and a second-order term.

    Slice s returns y = v + second_order[s] v^2 / 1024 + offset[s] (in LSB), with
    v = (1 + gain_error[s]) times the input at its sampling instant delayed by
    skew_ps[s]. The 1024 matches the normalization of c2, so c2 = -32768
    second_order cancels the term.
    """

    def __init__(self, offset_lsb=None, gain_error=None, skew_ps=None, second_order=None,
                 noise_lsb=0.0, seed=1):
        self.offset_lsb = self._per_slice(offset_lsb)
        self.gain_error = self._per_slice(gain_error)
        self.skew_ps = self._per_slice(skew_ps)
        self.second_order = self._per_slice(second_order)
        self.noise_lsb = noise_lsb
        self.rng = np.random.default_rng(seed)

    @staticmethod
    def _per_slice(values):
        if values is None:
            return np.zeros(SLICES)
        return np.broadcast_to(np.asarray(values, dtype=float), (SLICES,)).copy()

    def codes(self, stimulus, words):
        """10-bit offset-binary codes of the given words, shape words.shape + (32,)."""
        words = np.asarray(words, dtype=np.int64)
        positions = np.arange(WORD)
        slices = positions % SLICES
        times = words[..., None] + positions * SAMPLE_NS + self.skew_ps[slices] * 1e-3

        v = (1.0 + self.gain_error[slices]) * stimulus.value(times, words)
        y = v + self.second_order[slices] * v * v / 1024.0 + self.offset_lsb[slices]
        if self.noise_lsb:
            y = y + self.rng.normal(0.0, self.noise_lsb, y.shape)
        return np.clip(np.floor(y + CODE_MID + 0.5), 0, 2 * CODE_MID - 1).astype(np.int64)


class Tone:
    """A cos(2 pi f t + phase), with f in GHz and t in ns."""

    def __init__(self, freq_ghz, amplitude_lsb, phase=0.0):
        self.freq_ghz = freq_ghz
        self.amplitude_lsb = amplitude_lsb
        self.phase = phase

    def value(self, times, words):
        # reduce the phase per word first to keep precision over long runs
        cycles = np.mod(np.asarray(words, dtype=np.float64) * self.freq_ghz, 1.0)[..., None]
        cycles = cycles + (times - np.asarray(words)[..., None]) * self.freq_ghz
        return self.amplitude_lsb * np.cos(2 * np.pi * cycles + self.phase)


class Tones:
    """Sum of tones; band_noise() draws many of them as band-limited noise."""

    def __init__(self, tones):
        self.tones = list(tones)

    def value(self, times, words):
        return sum(tone.value(times, words) for tone in self.tones)


def band_noise(rms_lsb, max_ghz, count=32, seed=1):
    rng = np.random.default_rng(seed)
    amplitude = rms_lsb * np.sqrt(2.0 / count)
    return Tones(Tone(f, amplitude, p) for f, p in
                 zip(rng.uniform(0.0, max_ghz, count), rng.uniform(0.0, 2 * np.pi, count)))


class RandomLevels:
    """Uniform random levels in [-amplitude, amplitude], new at every sample or every word.

    Held levels show every slice the same values within a snapshot, which makes the
    slice statistics differ only by the converter's mismatch. Timing skew has no
    effect on either kind.
    """

    def __init__(self, amplitude_lsb, per_word=False, seed=1):
        self.amplitude_lsb = amplitude_lsb
        self.per_word = per_word
        self.rng = np.random.default_rng(seed)

    def value(self, times, words):
        if self.per_word:
            levels = self.rng.uniform(-1.0, 1.0, np.shape(words))[..., None]
            return self.amplitude_lsb * np.broadcast_to(levels, np.shape(times))
        return self.amplitude_lsb * self.rng.uniform(-1.0, 1.0, np.shape(times))


class Noise:
    """White Gaussian input."""

    def __init__(self, rms_lsb, seed=1):
        self.rms_lsb = rms_lsb
        self.rng = np.random.default_rng(seed)

    def value(self, times, words):
        return self.rng.normal(0.0, self.rms_lsb, np.shape(times))
