# ----------------------------------------------------------------------------
# channel.py  PAM4 channel and record generator
# ----------------------------------------------------------------------------

import math

from mlse_model import level, pattern_symbols, saturate


class Random:
    """xorshift64* source, so that records repeat on every Python version."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & self.MASK

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & self.MASK
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & self.MASK

    def uniform(self):
        return (self.next() >> 11) / float(1 << 53)

    def below(self, limit):
        return self.next() % limit

    def gaussian(self):
        # Irwin-Hall sum of twelve uniforms, to avoid library transcendentals
        return sum(self.uniform() for _ in range(12)) - 6.0


class Channel:
    """Symbol-spaced channel with taps[main] as the main cursor.

    Taps before main are pre-cursors, taps after it post-cursors. The output of
    symbol i is gain * sum(taps[j] * A(symbol[i + main - j])) in sample units.
    """

    def __init__(self, taps, main, gain):
        self.taps = list(taps)
        self.main = main
        self.gain = gain

    def offsets(self):
        return [(j - self.main, self.gain * tap) for j, tap in enumerate(self.taps)]

    def response(self, coef):
        # Combined response of channel and FFE at each symbol delay d
        combined = {}
        for k, c in enumerate(coef):
            for offset, tap in self.offsets():
                d = k + offset - 1
                combined[d] = combined.get(d, 0.0) + c / 64.0 * tap
        return dict(sorted(combined.items()))

    def equalizer(self, alpha):
        """Least-squares FFE towards 1 + alpha*D, rounded to Q1.6."""
        offsets = self.offsets()
        low = min(o for o, _ in offsets) - 1
        high = max(o for o, _ in offsets) + 3
        rows = []
        target = []
        for d in range(low, high + 1):
            row = [0.0] * 5
            for k in range(5):
                for offset, tap in offsets:
                    if k + offset - 1 == d:
                        row[k] += tap
            rows.append(row)
            target.append(1.0 if d == 0 else alpha if d == 1 else 0.0)

        # Normal equations
        matrix = [[sum(r[i] * r[j] for r in rows) for j in range(5)] for i in range(5)]
        vector = [sum(r[i] * t for r, t in zip(rows, target)) for i in range(5)]
        solution = solve(matrix, vector)
        return [saturate(math.floor(64.0 * c + 0.5), -128, 127) for c in solution]

    def transmit(self, symbols, count, sigma=0.0, random=None):
        samples = []
        for i in range(count):
            value = 0.0
            for offset, tap in self.offsets():
                index = saturate(i - offset, 0, len(symbols) - 1)
                value += tap * level(symbols[index])
            if sigma:
                value += sigma * random.gaussian()
            samples.append(saturate(math.floor(value + 0.5), -128, 127))
        return samples


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for c in range(column, size + 1):
                    rows[r][c] -= factor * rows[column][c]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def add_outliers(samples, bursts, longest, random, first=0):
    """Overwrite bursts of samples with full-scale values of random sign."""
    positions = []
    for _ in range(bursts):
        start = first + random.below(len(samples) - first - longest)
        length = 1 + random.below(longest)
        for i in range(start, start + length):
            samples[i] = 127 if random.below(2) else -128
        positions.append((start, length))
    return positions


def make_record(channel, pattern, seed, count, sigma=0.0, noise_seed=1):
    # Extra symbols give the pre-cursors of the last samples
    symbols = pattern_symbols(pattern, seed, count + len(channel.taps))
    random = Random(noise_seed)
    return symbols[:count], channel.transmit(symbols, count, sigma, random)
