# ============================================================================
# rake_signal.py  Transmit-diversity forward link at half-chip sampling
# ============================================================================
import random
from collections import namedtuple

from rake_model import DIVERSITY_ROW, PILOT_PERIOD, OTD, rnd, sat, walsh

# Offset in half chips, complex gains per antenna in units of 1/128
Path = namedtuple("Path", "offset gain1 gain2")
DataChannel = namedtuple("DataChannel", "length index amplitude")

GAIN_SHIFT = 8


def complex_times(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conjugate(x):
    return (x[0], -x[1])


class ForwardLink:
    """Pilot, diversity pilot and up to four QPSK data channels on two antennas.

    codes holds {lc, pnq, pni} of every transmit chip from chip 0 on, as the
    receiver's code unit produces them. mode_at maps a symbol start chip to
    OTD or STS.
    """

    def __init__(self, codes, channels, pilot=16, mode_at=lambda chip: OTD, seed=1):
        self.codes = codes
        self.channels = channels
        self.pilot = pilot
        self.mode_at = mode_at
        rng = random.Random(seed)

        # Symbol pairs of every channel, drawn in symbol order
        self.symbols = []
        for channel in channels:
            table = []
            if channel is not None:
                for _ in range(len(codes) // channel.length + 1):
                    pair = []
                    for _ in range(2):
                        re = channel.amplitude * (1 if rng.random() < 0.5 else -1)
                        im = channel.amplitude * (1 if rng.random() < 0.5 else -1)
                        pair.append((re, im))
                    table.append(tuple(pair))
            self.symbols.append(table)

        self.chips = [self._chip(n) for n in range(len(codes))]

    def _chip(self, n):
        antenna1 = [self.pilot, 0]
        antenna2 = [self.pilot * walsh(DIVERSITY_ROW, n % PILOT_PERIOD), 0]

        for channel, table in zip(self.channels, self.symbols):
            if channel is None:
                continue
            length = channel.length
            index = channel.index % (length // 2)
            start = n - n % length
            first, second = table[n // length]
            sign = 1 - 2 * (self.codes[start] >> 2)
            wa = walsh(index, n % length) * sign
            wb = walsh(index + length // 2, n % length) * sign
            if self.mode_at(start) == OTD:
                terms1 = ((first, wa),)
                terms2 = ((second, wb),)
            else:
                terms1 = ((first, wa), (conjugate(second), -wb))
                terms2 = ((second, wa), (conjugate(first), wb))
            for symbol, weight in terms1:
                antenna1[0] += symbol[0] * weight
                antenna1[1] += symbol[1] * weight
            for symbol, weight in terms2:
                antenna2[0] += symbol[0] * weight
                antenna2[1] += symbol[1] * weight

        # Complex spreading by (ci + j cq)
        code = self.codes[n]
        spread = (1 - 2 * (code & 1), 1 - 2 * ((code >> 1) & 1))
        return (complex_times(tuple(antenna1), spread),
                complex_times(tuple(antenna2), spread))

    def half_chip(self, antenna, index):
        """Twice the transmitted waveform at half-chip index (triangular pulse)."""
        n, odd = divmod(index, 2)
        if n < 0 or n >= len(self.chips):
            return (0, 0)
        value = self.chips[n][antenna]
        if not odd:
            return (2 * value[0], 2 * value[1])
        after = self.chips[n + 1][antenna] if n + 1 < len(self.chips) else (0, 0)
        return (value[0] + after[0], value[1] + after[1])

    def receive(self, paths, chip_count, noise=0.0, seed=2):
        """Received 8-bit samples (s0i, s0q, s1i, s1q) of chip_count chips."""
        rng = random.Random(seed)
        samples = []
        for k in range(chip_count):
            chip = []
            for half in range(2):
                index = 2 * k + half
                total = [0, 0]
                for path in paths:
                    for antenna, gain in ((0, path.gain1), (1, path.gain2)):
                        term = complex_times(gain, self.half_chip(antenna, index - path.offset))
                        total[0] += term[0]
                        total[1] += term[1]
                for part in range(2):
                    if noise:
                        # Sum of twelve uniforms, so the stream is the same on every host
                        normal = sum(rng.random() for _ in range(12)) - 6.0
                        total[part] += int(round(noise * (1 << GAIN_SHIFT) * normal))
                    chip.append(sat(rnd(total[part], GAIN_SHIFT), 8))
            samples.append(tuple(chip))
        return samples
