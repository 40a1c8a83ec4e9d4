#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench stimulus and expected output from the model
# ============================================================================
import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rake_model import (FIFO_DEPTH, OTD, PILOT_PERIOD, STS, RakeModel,  # noqa: E402
                        code_delay, code_sequence)
from rake_signal import DataChannel, ForwardLink, Path  # noqa: E402

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_CHIP = 0x03
OP_READY = 0x04
OP_IDLE = 0x05
OP_PLACE = 0x06

# Estimate of one AXI access in core cycles, used for the cycle count only
AXI_CYCLES = 20
END_IDLE = 2000

# Registers that hold the last write, so a read of them needs no wait
CONFIG_ADDRESSES = {0x000, 0x004, 0x008, 0x00C, 0x010, 0x020, 0x024, 0x028, 0x02C}

CTRL = 0x004
ALPHA = 0x008
MASK_LOW = 0x00C
MASK_HIGH = 0x010
CHIP_COUNT = 0x014
PHASE_ERR = 0x018


def ch_cfg(channel):
    return 0x020 + 4 * channel


def mrc_status(channel):
    return 0x040 + 4 * channel


def f_enable(finger):
    return 0x100 + 0x20 * finger


def f_offset(finger):
    return 0x104 + 0x20 * finger


def f_status(finger):
    return 0x108 + 0x20 * finger


def f_early(finger):
    return 0x10C + 0x20 * finger


def f_late(finger):
    return 0x110 + 0x20 * finger


def est(finger, antenna):
    return 0x600 + 8 * finger + 4 * antenna


def config_word(length, index, shift, enable=1):
    return enable | ((length.bit_length() - 4) << 1) | (index << 4) | (shift << 12)


# Cycles between chip strobes at the nominal chip rate of 1.2288 Mcps: 113.7 on average at
# 140 MHz. A faster grade gives its own with --chip-gaps.
CHIP_GAPS = (114, 114, 113)


def nominal_gaps():
    return itertools.cycle(CHIP_GAPS)


# ============================================================================
# Stimulus builder
# ============================================================================

class Builder:
    """Drives the model and records the same commands for the testbench."""

    def __init__(self, fingers, samples):
        self.model = RakeModel(fingers)
        self.samples = samples
        self.words = []
        self.ordinal = 0
        self.gap = None
        self.since = 0
        self.axi = 0
        self.cycles = 0
        self.phase_slip = set()
        self.placed = None
        self.ready_low = set()
        self.lengths = []

    def _axi_guard(self, settle):
        # Accesses start after the strobe's own updates, status reads after its jobs
        if self.gap is None:
            return
        needed = 16
        if settle:
            needed = max(needed, self.model.settle_cycles() + 16)
        if self.since < needed:
            self.idle(needed - self.since)

    def write(self, address, data):
        settle = address == PHASE_ERR or 0x040 <= address <= 0x04C
        self._axi_guard(settle)
        response = self.model.write(address, data)
        self.words.append((OP_WRITE << 56) | (response << 48) | (address << 32) | data)
        self.axi += AXI_CYCLES

    def read(self, address):
        self._axi_guard(address not in CONFIG_ADDRESSES)
        value = self.model.read(address)
        response = self.model.response(address)
        self.words.append((OP_READ << 56) | (response << 48) | (address << 32) | value)
        self.axi += AXI_CYCLES
        return value

    def placed_write(self, address, data, landing):
        """A write that reaches its register in cycle t<landing> of the next strobe.

        Up to t0 it is applied at that strobe and from t1 on at the one after.
        The rule is only specified for t1 and t2 where the interface document
        says so, an F_OFFSET write to a finger that the strobe switches on.
        """
        if not -3 <= landing <= 3:
            raise ValueError("a placed write lands in t-3 to t+3")
        finger = (address - 0x100) >> 5
        offset_write = 0x100 <= address < 0x100 + 0x20 * self.model.finger_count \
            and address & 0x1F == 0x04
        switching_on = offset_write and self.model.enable[finger] \
            and not self.model.fingers[finger].enabled
        if landing in (1, 2) and not switching_on:
            raise ValueError("a write in t1 or t2 has no specified outcome here")
        self._axi_guard(False)
        self.placed = (address, data, landing)
        self.words.append((OP_PLACE << 56) | ((landing & 0xFF) << 48) | (address << 32) | data)
        self.axi += AXI_CYCLES

    def idle(self, cycles):
        self.model.idle(cycles)
        self.words.append((OP_IDLE << 56) | cycles)
        self.since += cycles

    def ready(self, level):
        if not self.words or self.words[-1] >> 56 != OP_CHIP:
            raise ValueError("READY must follow a CHIP")
        self.model.set_ready(level)
        self.words.append((OP_READY << 56) | level)
        if level & 1:
            self.ready_low.discard(self.ordinal - 1)
        else:
            self.ready_low.add(self.ordinal - 1)

    def chip(self, gap=64):
        if self.gap is None:
            elapsed = None
            self.cycles += self.since + self.axi
        else:
            elapsed = max(self.gap, self.since)
            self.cycles += max(self.gap, self.since + self.axi)
        sample = self.samples[self.ordinal]
        phase = self.ordinal % 8
        if self.ordinal in self.phase_slip:
            phase = (phase + 3) % 8
        placed, self.placed = self.placed, None
        if placed and placed[2] <= 0:
            self.model.write(placed[0], placed[1])
        self.model.strobe(sample, phase, elapsed)
        if placed and placed[2] > 0:
            self.model.write(placed[0], placed[1])
        if not self.model.ready:
            self.ready_low.add(self.ordinal)
        self.lengths.append([self.model._length(channel) for channel in range(4)])
        word = (OP_CHIP << 56) | (gap << 40) | (phase << 32)
        for position, value in enumerate(sample):
            word |= (value & 0xFF) << (8 * position)
        self.words.append(word)
        self.ordinal += 1
        self.gap = gap
        self.since = 0
        self.axi = 0

    def chips(self, count, gaps=None):
        gaps = gaps or itertools.repeat(64)
        for _ in range(count):
            self.chip(next(gaps))

    def finish(self):
        self.model.settle_cycles()
        self.words.append(OP_END << 56)
        self.cycles += max(self.gap or 0, self.since + self.axi) + END_IDLE


def program(builder, mask, alpha, mode, configs, offsets):
    builder.write(MASK_LOW, mask & 0xFFFFFFFF)
    builder.write(MASK_HIGH, mask >> 32)
    builder.write(ALPHA, alpha)
    builder.write(CTRL, mode)
    for channel, config in enumerate(configs):
        builder.write(ch_cfg(channel), config)
    for finger, offset in enumerate(offsets):
        builder.write(f_offset(finger), offset)


def enable(builder, fingers, value=1):
    for finger in fingers:
        builder.write(f_enable(finger), value)


def enable_latest_first(builder, offsets, gaps=None, period=8):
    """Enable the finger with the largest code delay one period before the rest.

    Fingers enabled together start their symbols within one period, and the
    close pointer follows the first one that runs, so the later fingers'
    first symbols would be dropped as already summed.
    """
    delays = [(offset + 1) >> 1 for offset in offsets]
    latest = delays.index(max(delays))
    enable(builder, [latest])
    builder.chips(period, gaps)
    enable(builder, [finger for finger in range(len(offsets)) if finger != latest])


def watched_chips(builder, count, fingers, gaps=None):
    """Strobes with F_STATUS read on either side of each offset change."""
    gaps = gaps or itertools.repeat(64)
    model = builder.model
    for _ in range(count):
        was_pending = [model.fingers[finger].pending for finger in fingers]
        builder.chip(next(gaps))
        for finger, pending in zip(fingers, was_pending):
            state = model.fingers[finger]
            position = (model.strobes - code_delay(state.offset)) % 128
            if pending and not state.pending:
                builder.read(f_status(finger))
            elif state.pending and position == 127:
                builder.read(f_status(finger))


def read_register_map(builder, fingers):
    """Every mapped word and a few unmapped ones, while every unit holds values."""
    addresses = [0x000, CTRL, ALPHA, MASK_LOW, MASK_HIGH, CHIP_COUNT, PHASE_ERR]
    addresses += [ch_cfg(channel) for channel in range(4)]
    addresses += [mrc_status(channel) for channel in range(4)]
    for finger in range(fingers):
        addresses += [f_enable(finger), f_offset(finger), f_status(finger), f_early(finger),
                      f_late(finger), est(finger, 0), est(finger, 1)]
    addresses += [0x01C, 0x030, 0x050, 0x0FC, f_enable(0) + 0x14, f_enable(fingers - 1) + 0x1C,
                  f_enable(fingers), est(fingers, 0), 0x7FC, 0xFFC]
    for address in addresses:
        builder.read(address)


def warm_up(builder, offsets):
    """Strobes with every finger off until the history covers the largest delay."""
    largest = max((offset + 1) >> 1 for offset in offsets)
    builder.chips((largest + 32 + 7) // 8 * 8)


def random_paths(offsets, seed, magnitude=40):
    rng = random.Random(seed)
    paths = []
    for offset in offsets:
        gains = [(rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude))
                 for _ in range(2)]
        paths.append(Path(offset, gains[0], gains[1]))
    return paths


def link_samples(count, mask_at, channels, mode_at, paths, seed, pilot=30, noise=1.5):
    codes = code_sequence(count, mask_at)
    link = ForwardLink(codes, channels, pilot=pilot, mode_at=mode_at, seed=seed)
    return link.receive(paths, count, noise=noise, seed=seed + 1)


FOUR_CHANNELS = [DataChannel(8, 1, 12), DataChannel(8, 2, 12), DataChannel(8, 3, 12),
                 DataChannel(8, 0, 12)]


def four_configs(shift):
    return [config_word(channel.length, channel.index, shift) for channel in FOUR_CHANNELS]


# ============================================================================
# Runs
# ============================================================================

def run_workload(fingers):
    # Full load from the first strobe, for the power activity. Every code delay
    # is below 128 chips, so each pilot period starts at transmit chip 0 on a
    # clean history. Data symbols begun on the cleared history are weighted
    # with zero estimates. Channel 3 takes Walsh index 0, the pilot's code.
    offsets = [23, 24, 61, 98, 137, 170, 206, 249, 120, 81][:fingers]
    mask = 0x2C3A5F0E1D7
    samples = link_samples(700, lambda chip: mask, FOUR_CHANNELS, lambda chip: STS,
                           random_paths(offsets[1:], 11), seed=12)
    builder = Builder(fingers, samples)
    program(builder, mask, 0xC0, STS, four_configs(1), offsets)
    gaps = nominal_gaps()
    enable_latest_first(builder, offsets, gaps)
    builder.chips(492, gaps)
    return builder, None


def run_latency(fingers):
    delays = [5, 13, 20, 30, 37, 44, 52, 59, 66][:fingers - 1] + [87]
    offsets = [2 * delay - (index % 2) for index, delay in enumerate(delays)]
    latest = fingers - 1
    mask = 0x1F0C3A96E55
    samples = link_samples(600, lambda chip: mask, FOUR_CHANNELS, lambda chip: STS,
                           random_paths(offsets, 21), seed=22)
    builder = Builder(fingers, samples)
    program(builder, mask, 0xC0, STS, four_configs(0), offsets)
    warm_up(builder, offsets)
    enable_latest_first(builder, offsets)
    first_marked = builder.ordinal + 3 * 8 + max(delays)
    builder.chips(300, itertools.repeat(80))

    def marked(transfer):
        if not (transfer.first and transfer.direct and transfer.latest_finger == latest
                and transfer.dump_strobe >= first_marked):
            return False
        dumping, contended = builder.model.dump_log[transfer.dump_strobe]
        if dumping != [latest] or contended:
            raise AssertionError(f"latency dump at {transfer.dump_strobe} is contended")
        return True
    return builder, marked


def run_partial(fingers):
    # Started from the first strobe like the full load
    offsets = [40, 91]
    mask = 0x0A5C3E1F246
    channels = [FOUR_CHANNELS[0], None, None, None]
    samples = link_samples(700, lambda chip: mask, channels, lambda chip: STS,
                           random_paths(offsets, 31, 80), seed=32)
    builder = Builder(fingers, samples)
    configs = [config_word(8, 1, 0), 0, 0, 0]
    program(builder, mask, 0xC0, STS, configs, offsets)
    gaps = nominal_gaps()
    enable_latest_first(builder, offsets, gaps)
    builder.chips(492, gaps)
    return builder, None


def run_idle(fingers):
    # All four channels are enabled, as a modem leaves them between calls
    mask = 0x3B1E2D4C596
    samples = link_samples(320, lambda chip: mask, FOUR_CHANNELS, lambda chip: STS,
                           random_paths([30, 75], 41, 80), seed=42)
    builder = Builder(fingers, samples)

    # Reset values and the register map
    for address in (0x000, CTRL, ALPHA, MASK_LOW, MASK_HIGH, CHIP_COUNT, PHASE_ERR, 0x01C):
        builder.read(address)
    for channel in range(4):
        builder.read(ch_cfg(channel))
        builder.read(mrc_status(channel))
    for finger in range(fingers):
        for address in (f_enable(finger), f_offset(finger), f_status(finger),
                        f_early(finger), f_late(finger), est(finger, 0), est(finger, 1)):
            builder.read(address)
    builder.read(f_enable(fingers))
    builder.read(0x7FC)
    builder.read(0xFFC)

    builder.write(0x000, 0xFFFFFFFF)
    builder.write(CHIP_COUNT, 0xFFFFFFFF)
    builder.write(0x01C, 0xFFFFFFFF)
    builder.write(MASK_HIGH, 0xFFFFFFFF)
    builder.write(ch_cfg(3), 0xFFFFFFFF)
    builder.write(f_offset(0), 0xFFFFFFFF)
    builder.write(f_offset(1), 0xFFFFFE00 | 300)
    for address in (0x000, CHIP_COUNT, MASK_HIGH, ch_cfg(3), f_offset(0), f_offset(1)):
        builder.read(address)

    program(builder, mask, 0x40, STS, four_configs(0), [0] * fingers)
    builder.chips(300, nominal_gaps())
    for address in (CHIP_COUNT, PHASE_ERR, f_status(0), f_status(1)):
        builder.read(address)
    for channel in range(4):
        builder.read(mrc_status(channel))
    return builder, None


def run_otd_lengths(fingers):
    # Fingers run from chip 0: the finger at code delay 255 starts its 256-chip
    # symbols exactly at transmit chip 0, and the shorter symbols that it starts
    # on the cleared history are dropped and counted, which MRC_STATUS shows.
    offsets = [0, 1, 7, 509, 510]
    mask = 0x15A3C7E9B24
    channels = [DataChannel(8, 1, 5), DataChannel(32, 3, 5), DataChannel(128, 6, 5),
                DataChannel(256, 7, 5)]
    paths = [Path(0, (70, -20), (30, 40)), Path(7, (-40, 50), (55, 10)),
             Path(509, (30, 60), (-50, -35))]
    samples = link_samples(800, lambda chip: mask, channels, lambda chip: OTD, paths,
                           seed=52)
    builder = Builder(fingers, samples)
    builder.phase_slip = {100, 101, 102, 103, 104}
    configs = [config_word(8, 1, 0), config_word(32, 3, 1), config_word(128, 6, 2),
               config_word(256, 7, 3)]
    program(builder, mask, 0xE0, OTD, configs, offsets)
    enable(builder, range(len(offsets)))
    builder.chips(110)

    builder.read(CHIP_COUNT)
    builder.read(PHASE_ERR)
    builder.write(PHASE_ERR, 0)
    builder.read(PHASE_ERR)
    builder.chips(190)

    # Offset 511 is refused, and an enabled finger's change waits for its period end
    builder.write(f_offset(0), 511)
    builder.read(f_offset(0))
    builder.read(f_status(0))
    builder.write(f_offset(2), 8)
    builder.read(f_offset(2))
    builder.read(f_status(2))
    watched_chips(builder, 100, [2])

    for finger in range(len(offsets)):
        for address in (f_status(finger), f_early(finger), f_late(finger),
                        est(finger, 0), est(finger, 1)):
            builder.read(address)
    builder.chips(120)

    for channel in range(4):
        builder.read(mrc_status(channel))
    builder.chips(270)
    for finger in (2, 3, 4):
        for address in (f_status(finger), f_early(finger), f_late(finger)):
            builder.read(address)
    for channel in range(4):
        builder.read(mrc_status(channel))
    return builder, None


def run_reassign(fingers):
    window = (256 >> (3 if fingers <= 8 else 4)) * 8
    spread = 194 if window == 256 else 100
    latest_delay = 51 + spread
    latest_offset = 2 * latest_delay
    late_move = 180
    offsets = [20, 41, 60, 101, 31, latest_offset]
    mask = 0x2E47B1C3D09
    path_offsets = [20, 41, 60, 101, 31, latest_offset, 70, 10, late_move, 240]
    samples = link_samples(1500, lambda chip: mask, FOUR_CHANNELS, lambda chip: STS,
                           random_paths(path_offsets, 61), seed=62)
    builder = Builder(fingers, samples)
    program(builder, mask, 0xC0, STS, four_configs(0), offsets)
    warm_up(builder, offsets)
    enable_latest_first(builder, offsets[:4])
    builder.chips(64)

    # Earlier than the latest, then later than the latest
    enable(builder, [4])
    builder.chips(36)
    enable(builder, [5])
    builder.chips(40)
    enable(builder, [1], 0)
    builder.chips(10)

    # One half-chip steps, with and without a change of code delay
    builder.write(f_offset(2), 61)
    builder.write(f_offset(3), 102)
    builder.write(f_offset(0), 19)
    builder.write(f_offset(4), 30)
    for finger in (0, 2, 3, 4):
        builder.read(f_status(finger))
    watched_chips(builder, 140, [0, 2, 3, 4])
    for finger in (0, 2, 3, 4):
        builder.read(f_status(finger))
    builder.chips(40)

    # Remove the latest finger while its symbols wait in the deskew memory
    enable(builder, [5], 0)
    builder.chips(1)
    builder.idle(1200)
    builder.chips(10)
    builder.write(f_offset(1), 70)
    enable(builder, [1])
    builder.chips(10)

    # Move the latest finger earlier and an early one later than the latest
    builder.write(f_offset(3), 10)
    builder.write(f_offset(0), late_move)
    for finger in (0, 3):
        builder.read(f_status(finger))
    watched_chips(builder, 170, [0, 3])
    for channel in range(4):
        builder.read(mrc_status(channel))
    for finger in range(6):
        builder.read(f_status(finger))

    # Every finger moves at least one symbol later, finger 4 past the latest
    builder.write(f_offset(5), 100)
    enable(builder, [5])
    builder.chips(140)
    later = {0: 200, 1: 90, 2: 81, 3: 40, 4: 240, 5: 130}
    for finger, offset in later.items():
        builder.write(f_offset(finger), offset)
    watched_chips(builder, 400, list(later))
    for channel in range(4):
        builder.read(mrc_status(channel))
    for finger in range(6):
        builder.read(f_status(finger))
    for finger in (1, 2):
        builder.read(est(finger, 0))
        builder.read(est(finger, 1))

    # Finger 3 leaves and comes back later than the latest finger while its
    # pairs of the next symbols still wait. It delivers those symbols again
    # with cleared estimates, and each new pair replaces the old one, also
    # when it meets the sum of P.
    enable(builder, [3], 0)
    builder.chip()
    builder.write(f_offset(3), 260)
    enable(builder, [3])
    builder.chips(40)
    for channel in range(4):
        builder.read(mrc_status(channel))
    return builder, None


def run_backpressure(fingers):
    offsets = [14, 57, 100, 171]
    mask = 0x33C5A1E7F08
    samples = link_samples(820, lambda chip: mask, FOUR_CHANNELS, lambda chip: STS,
                           random_paths(offsets + [0, 510], 71), seed=72)
    builder = Builder(fingers, samples)
    program(builder, mask, 0xC0, STS, four_configs(0), offsets)
    warm_up(builder, offsets)
    enable_latest_first(builder, offsets)
    builder.chips(40)

    builder.chip()
    builder.ready(0)
    builder.chips(299)
    builder.chip()
    builder.ready(1)
    builder.idle(3000)
    builder.chips(40)
    for channel in range(4):
        builder.read(mrc_status(channel))
        builder.write(mrc_status(channel), 0)
        builder.read(mrc_status(channel))

    # Widest spread of code delays, reached by moving the latest finger later
    builder.write(f_offset(0), 0)
    builder.write(f_offset(3), 510)
    for finger in (0, 3):
        builder.read(f_status(finger))
    watched_chips(builder, 300, [0, 3])
    for channel in range(4):
        builder.read(mrc_status(channel))
    for finger in (0, 3):
        builder.read(f_status(finger))
    return builder, None


def run_saturation(fingers):
    # The finger at code delay 150 integrates 128 chips of -128 samples on the
    # cleared history, so its first pilot dump is -2048 exactly.
    offsets = [300, 4, 9]
    mask = 0x3FFFFFFFFFF
    # Walsh index 0 on channel 0 shares the pilot's code and gives the largest
    # combiner products. These stay below the clamp, because an estimate and a
    # dumped value each reach at most 2048 in magnitude, so here the descrambler
    # and the soft symbols saturate.
    channels = [DataChannel(8, 0, 40), DataChannel(16, 3, 40), DataChannel(8, 2, 40),
                DataChannel(32, 5, 40)]
    paths = [Path(4, (127, 0), (0, 127)), Path(9, (90, 90), (-90, 90)),
             Path(21, (-100, 60), (60, 100))]
    switch = 350

    def mode_at(chip):
        return OTD if chip < switch - 10 else STS
    samples = link_samples(620, lambda chip: mask, channels, mode_at, paths, seed=82,
                           pilot=100, noise=0.0)
    samples[:150] = [(-128, -128, -128, -128)] * 150
    samples[150:160] = [(127, -128, -128, 127), (-128, 127, 127, -128)] * 5
    builder = Builder(fingers, samples)
    configs = [config_word(8, 0, 0), config_word(16, 3, 0), config_word(8, 2, 0),
               config_word(32, 5, 0)]
    program(builder, mask, 0xFF, OTD, configs, offsets)
    enable(builder, range(3))
    builder.chips(152)

    for address in (f_early(0), f_late(0), est(0, 0), est(0, 1), f_status(0)):
        builder.read(address)
    enable(builder, [0], 0)
    builder.chip()
    builder.idle(600)
    builder.write(f_offset(0), 21)
    enable(builder, [0])
    builder.chips(switch - 153)

    builder.write(CTRL, STS)
    builder.chips(270)
    for finger in range(3):
        for address in (f_early(finger), f_late(finger), est(finger, 0), est(finger, 1)):
            builder.read(address)
    for channel in range(4):
        builder.read(mrc_status(channel))

    def link(count):
        return link_samples(count, lambda chip: mask, channels, mode_at, paths, seed=84,
                            pilot=100, noise=0.0)
    move_by_whole_periods(builder, link)
    return builder, None


def move_by_whole_periods(builder, link):
    """Move two running fingers by whole periods of their sets.

    Finger 0 moves 8 chips earlier, so its 8-chip channels start again on the
    first chip under the new code delay. Finger 1 moves 128 chips later, so
    its pilot set starts on that chip, and its early and late sums and
    estimates are read right after that pilot period. Both results change if
    the chip is descrambled with the code of the old delay, which here
    differs from the code of the new one.
    """
    start = builder.ordinal
    builder.samples = builder.samples[:start] + link(start + 166)[start:]
    builder.write(f_offset(0), 6)
    builder.write(f_offset(1), 260)
    watched_chips(builder, 150, [0, 1])
    for address in (f_early(1), f_late(1), est(1, 0), est(1, 1)):
        builder.read(address)

    # Finger 1 is now the latest, so the first symbol of finger 0 waits for it
    builder.chips(16)


def run_collide(fingers):
    extra = [77, 130, 200, 251][:fingers - 6]
    offsets = [3, 4, 40, 40, 40, 40] + extra
    first_mask = 0x1D2C3B4A596
    second_mask = 0x2A1B3C4D5E6
    switch = 330

    def mask_at(chip):
        return first_mask if chip < switch else second_mask
    samples = link_samples(600, mask_at, FOUR_CHANNELS, lambda chip: STS,
                           random_paths([4, 40] + extra, 91), seed=92)
    builder = Builder(fingers, samples)
    program(builder, first_mask, 0xA0, STS, four_configs(0), offsets)
    warm_up(builder, offsets)
    enable_latest_first(builder, offsets)
    builder.chips(switch - builder.ordinal - 1)

    # Both mask words apply together at the next strobe
    builder.chip()
    builder.write(MASK_LOW, second_mask & 0xFFFFFFFF)
    builder.write(MASK_HIGH, second_mask >> 32)
    builder.chips(140)
    for finger in range(6):
        for address in (est(finger, 0), est(finger, 1), f_early(finger), f_late(finger)):
            builder.read(address)
    builder.chips(130)
    for channel in range(4):
        builder.read(mrc_status(channel))
    for finger in (2, 5):
        builder.read(est(finger, 0))
        builder.read(est(finger, 1))
    read_register_map(builder, fingers)
    paths = random_paths([4, 40] + extra, 91)
    lengthen_channel(builder, mask_at, paths)
    restart_behind_last_pair(builder, mask_at, paths)
    restart_with_pairs_in_flight(builder, mask_at, paths)
    return builder, None


def lengthen_channel(builder, mask_at, paths, chips=160):
    """Restart channel 0 at 32 chips from 8 while every finger runs.

    The restart strobe carries chip 600, for which the idle rule gives a close
    pointer at chip 320 under the new length and at chip 344, where no 32-chip
    symbol starts, under the old one. A restart that took the old length would
    close every symbol one symbol late and leave the last one unread.
    """
    start = builder.ordinal
    channels = [DataChannel(32, 1, 12)] + FOUR_CHANNELS[1:]
    samples = link_samples(start + chips, mask_at, channels, lambda chip: STS, paths, seed=94)
    builder.samples = builder.samples[:start] + samples[start:]
    builder.write(ch_cfg(0), config_word(32, 1, 0))
    builder.chips(chips)
    builder.read(mrc_status(0))


def restart_behind_last_pair(builder, mask_at, paths):
    """Restart channel 2 while a pair of its old configuration is in the combiner.

    Fingers 2 to 5 share one code delay, so the strobe that ends their pilot
    period and a 32-chip symbol of channel 0 gives them 20 jobs. The next
    strobe follows 80 cycles later and restarts channel 2 while the pair of
    finger 5 on that channel is still in the combiner. sym_ready is held low,
    so no close follows the dump. The pair leaves the combiner as the restart
    is put in force and is discarded, without a count, with the stored pairs
    of the channel. A pair that left any later would make the outcome depend
    on the cycle, and the model refuses such a stimulus.
    """
    model = builder.model
    start = builder.ordinal
    channels = [DataChannel(32, 1, 12)] + FOUR_CHANNELS[1:]
    samples = link_samples(start + 40, mask_at, channels, lambda chip: STS, paths, seed=96)
    builder.samples = builder.samples[:start] + samples[start:]
    delay = code_delay(model.fingers[5].offset)
    builder.chip()
    builder.ready(0)
    while (model.strobes - delay) % PILOT_PERIOD != PILOT_PERIOD - 1:
        builder.chip()

    builder.chip(80)
    builder.write(ch_cfg(2), config_word(8, 3, 0))
    builder.chip()
    builder.ready(1)
    builder.read(mrc_status(2))


def restart_with_pairs_in_flight(builder, mask_at, paths):
    """Restart channel 2 as pairs of its old configuration reach the MRC.

    sym_ready is held low, so the full FIFO holds the close pointer where each
    restart puts it, 255 chips behind the chip number. After a first restart
    the pairs of the channel move ahead of that pointer. On the strobe that
    ends a 32-chip symbol of channel 0, fingers 2 to 5 give 16 jobs, and the
    channel 2 pair of finger 5 leaves the combiner 68 cycles after the dump.
    With the next strobe 68 cycles later that pair reaches the MRC in t3.

    * From 8 to 32 chips, with the pair 256 chips or more ahead of the pointer.
      Under the old length it is an overwrite, under the new one it fits.
    * From 32 back to 8 chips, with the pair exactly 256 chips ahead. It fits
      under the old length and is an overwrite under the new one.
    * Once more at 8 chips, on the strobe after the end of the pilot period.
      There are 20 jobs and the next strobe follows after 64 cycles, so the
      pair reaches the MRC in t19, after the new pointer is in force. There it
      would fit, and its symbol would be summed after sym_ready rises.

    Each of these pairs is discarded without a count.
    """
    model = builder.model
    start = builder.ordinal
    channels = [DataChannel(32, 1, 12)] + FOUR_CHANNELS[1:]
    samples = link_samples(start + 200, mask_at, channels, lambda chip: STS, paths, seed=98)
    builder.samples = builder.samples[:start] + samples[start:]
    delay = code_delay(model.fingers[5].offset)

    builder.chip()
    builder.ready(0)
    builder.chips(24)
    assert model.combiners[2].fifo == FIFO_DEPTH
    builder.write(ch_cfg(2), config_word(8, 3, 0))
    builder.chip()
    first = model.strobes

    for config in (config_word(32, 5, 0), config_word(8, 3, 0)):
        while (model.strobes - delay) % 32 != 31 or model.strobes - first < 32:
            builder.chip()
        builder.chip(68)
        assert model.combiners[2].last_exit == 68
        builder.write(ch_cfg(2), config)
        builder.chip()
        builder.read(mrc_status(2))

    while (model.strobes - delay) % PILOT_PERIOD != PILOT_PERIOD - 1:
        builder.chip()
    builder.chip(64)
    assert model.combiners[2].last_exit == 80
    builder.write(ch_cfg(2), config_word(8, 3, 0))
    builder.chip()
    builder.ready(1)
    builder.chips(40)
    builder.read(mrc_status(2))


def run_offset_landing(fingers):
    """F_OFFSET writes that land around the strobe that switches a finger on.

    Each finger is enabled for a strobe k at which its new offset gives a chip
    n = 0 mod 128, and its old offset reaches past the chips sent into the
    cleared history. The write lands in cycle t-3 to t+3 of strobe k. Up to t0
    the finger starts its pilot period at k with the new offset. From t1 on
    the change is pending, and the finger runs on the old offset until its
    pilot period there ends: in the first round it integrates the cleared code
    from chip -128 at strobe k, and in the second it passes chip -1 at k and
    must still wait for the next period end. A strobe that took the chip of
    one offset and the code of the other would start the pilot period on the
    cleared code, a sum that neither offset gives. Odd fingers take odd new
    offsets, so the on-time sample also changes with the offset.
    """
    mask = 0x1B7C2E5A3D9
    rounds = [([-3, -2, -1, 0, 1, 2], PILOT_PERIOD), ([3, 0, 1], 1)]
    paths = [Path(6, (50, -30), (20, 45)), Path(31, (-35, 40), (40, 15))]
    samples = link_samples(320, lambda chip: mask, [None] * 4, lambda chip: STS, paths,
                           seed=102, pilot=40, noise=3.0)
    builder = Builder(fingers, samples)
    program(builder, mask, 0x80, STS, [0] * 4, [0] * fingers)
    builder.chips(4)

    for landings, reach in rounds:
        first = builder.ordinal + 1
        for finger in range(len(landings)):
            old_delay = first + finger + reach
            builder.write(f_offset(finger), 2 * old_delay - (finger + 1) % 2)
        builder.chip()

        for finger, landing in enumerate(landings):
            new_delay = builder.ordinal % PILOT_PERIOD
            enable(builder, [finger])
            builder.placed_write(f_offset(finger), 2 * new_delay - finger % 2, landing)
            builder.chip()
            builder.read(f_status(finger))
        builder.chips(first + len(landings) + PILOT_PERIOD + 2 - builder.ordinal)
        for finger in range(len(landings)):
            for address in (f_status(finger), f_early(finger), f_late(finger),
                            est(finger, 0), est(finger, 1)):
                builder.read(address)
        enable(builder, range(len(landings)), 0)
        builder.chip()
    return builder, None


# ============================================================================
# Continued runs
# ============================================================================

def collide_samples(builder, chips, seed):
    """Samples of the collide run's link for the next chips."""
    extra = [77, 130, 200, 251][:builder.model.finger_count - 6]

    def mask_at(chip):
        return 0x1D2C3B4A596 if chip < 330 else 0x2A1B3C4D5E6
    start = builder.ordinal
    channels = [DataChannel(32, 1, 12)] + FOUR_CHANNELS[1:]
    samples = link_samples(start + chips, mask_at, channels, lambda chip: STS,
                           random_paths([4, 40] + extra, 91), seed=seed)
    builder.samples = builder.samples[:start] + samples[start:]


def replace_meets_reads(builder):
    """Channel 3 alone, where a replacing pair starts reads that a new pair meets.

    Fingers 2 to 5 share code delay 20, so they dump each symbol of channel 3
    on one strobe, four cycles apart in finger order. Finger 3 first runs at
    code delay 2, dumping the next symbols ahead of the others, and then comes
    back at delay 20. Its pair of P replaces the stored one, and the sum of P
    is taken again from the SRAM. The pair of finger 4 is added directly before
    the first read returns, and that of finger 5 meets the reads, so it must be
    stored and read back as the pair of finger 5.
    """
    collide_samples(builder, 80, seed=110)
    for channel in range(3):
        builder.write(ch_cfg(channel), 0)
    builder.chips(8)

    enable(builder, [3], 0)
    builder.chip()
    builder.write(f_offset(3), 4)
    enable(builder, [3])
    builder.chips(24)

    enable(builder, [3], 0)
    builder.chip()
    builder.write(f_offset(3), 40)
    enable(builder, [3])
    builder.chips(40)
    builder.read(mrc_status(3))


def restart_after_reads(builder, gap=68):
    """Restart channel 1 while its MRC reads the stored pairs of the next symbol.

    Fingers 0, 1, 2 and 4 start every channel at the symbol S, finger 3 at code
    delay 93 holds the close limit at S, and finger 5 at delay 100, the only
    one to deliver the symbols before S, is stopped on the strobe at which it
    would dump S - 8. The empty slot S - 8 closes there once the last pair of
    channel 1 has passed, and the MRC then reads the four stored pairs of S.
    The restart comes on the next strobe, so that the reads start before the
    restart is taken and end after the limit scan of the restart strobe, and
    the restart is put in force only then. On the RTL that holds for a gap of
    68 or 69 cycles, and the model accepts 67 or more. Fingers 0, 1, 2 and 4
    start again at once, and the scan that follows the restart must still
    hold the close pointer behind finger 4.
    """
    delays = [4, 28, 52, 93, 60, 100]
    mask = 0x1B7C2E5A3D9
    start = builder.ordinal
    first = (start + 16 + 127) // 128 * 128 + 8
    offsets = [2 * delay for delay in delays]
    samples = link_samples(first + 170, lambda chip: mask, FOUR_CHANNELS, lambda chip: STS,
                           random_paths(offsets, 111), seed=112)
    builder.samples = builder.samples[:start] + samples[start:]
    for channel, data in enumerate(FOUR_CHANNELS):
        builder.write(ch_cfg(channel), config_word(8, data.index, 0))
    for finger, offset in enumerate(offsets):
        builder.write(f_offset(finger), offset)
    enable(builder, [5])

    # Each finger is switched on for the strobe at which it reaches S
    gaps = nominal_gaps()
    for finger in sorted(range(5), key=lambda finger: delays[finger]):
        while builder.ordinal < first + delays[finger]:
            builder.chip(next(gaps))
        enable(builder, [finger])
    while builder.ordinal < first + delays[5] - 1:
        builder.chip(next(gaps))

    enable(builder, [5], 0)
    builder.chip(gap)
    builder.write(ch_cfg(1), config_word(8, FOUR_CHANNELS[1].index, 0))
    builder.chips(40, gaps)
    builder.read(mrc_status(1))


# A continued run is one of the runs above with more stimulus after its end. It
# is written under the name of that run, in a folder of its own, so that the
# testbench runs it as that run with +cases=FOLDER. The files of the run itself
# stay a prefix of those of the continued run.
CONTINUED = {
    "continued/collide": ("collide", [replace_meets_reads]),
    "continued/offset_landing": ("offset_landing", [restart_after_reads]),
}


def run_continued(name, fingers):
    run, parts = CONTINUED[name]
    builder, marked = RUNS[run](fingers)
    for part in parts:
        part(builder)
    return builder, marked


RUNS = {
    "partial": run_partial,
    "latency": run_latency,
    "workload": run_workload,
    "idle": run_idle,
    "otd_lengths": run_otd_lengths,
    "reassign": run_reassign,
    "backpressure": run_backpressure,
    "saturation": run_saturation,
    "collide": run_collide,
    "offset_landing": run_offset_landing,
}


# ============================================================================
# Output files
# ============================================================================

def uncontended(builder, transfer, previous):
    """Whether the latency limit applies to the first transfer of a symbol.

    The symbol is closed in the interval of its latest pair's dump, that
    finger dumps alone with no work carried over, and sym_ready is high in
    that interval and the one before. The close before it on the channel
    ended at an earlier strobe one symbol back, so no backlog of closes or
    empty slots is passed first, and no pair of the symbol replaced an
    earlier one, which takes the sum again.
    """
    if not (transfer.first and transfer.direct and previous):
        return False
    if previous.close_strobe >= transfer.close_strobe:
        return False
    length = builder.lengths[transfer.close_strobe][transfer.channel]
    if (transfer.symbol - previous.symbol) % 32768 != length:
        return False
    if (transfer.channel, transfer.symbol) in builder.model.rewritten:
        return False
    dumping, contended = builder.model.dump_log[transfer.dump_strobe]
    if dumping != [transfer.latest_finger] or contended:
        return False
    return not {transfer.dump_strobe - 1, transfer.dump_strobe} & builder.ready_low


def expect_words(builder, marked):
    words = []
    previous = [None] * 4
    for transfer in builder.model.transfers:
        word = transfer.data | (transfer.channel << 16) | (int(transfer.first) << 20)
        if marked:
            mark = marked(transfer)
        else:
            mark = uncontended(builder, transfer, previous[transfer.channel])
        if transfer.first:
            previous[transfer.channel] = transfer
        if mark:
            word |= 1 << 21
        word |= transfer.dump_strobe << 32
        words.append(word)
    return words


def write_hex(path, title, words):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word:016x}\n")


def generate(name, fingers, directory):
    if name in CONTINUED:
        builder, marked = run_continued(name, fingers)
    else:
        builder, marked = RUNS[name](fingers)
    builder.finish()
    expected = expect_words(builder, marked)
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    origin = f"generated by model/gen_cases.py, run {name}, FINGERS {fingers}"
    write_hex(os.path.join(folder, "stim.hex"), f"stim.hex {origin}", builder.words)
    write_hex(os.path.join(folder, "expect.hex"), f"expect.hex {origin}", expected)
    latency_marks = sum(1 for word in expected if word >> 21 & 1)
    soft = [abs(((word >> shift) & 0xFF) - (((word >> shift) & 0x80) << 1))
            for word in expected for shift in (0, 8)]
    return {
        "run": name,
        "chips": builder.ordinal,
        "commands": len(builder.words),
        "transfers": len(expected),
        "latency_marks": latency_marks,
        "cycles": builder.cycles,
        "drops": [combiner.drops for combiner in builder.model.combiners],
        "rewrites": builder.model.rewrites,
        "saturations": dict(builder.model.saturations),
        "soft_mean": sum(soft) / len(soft) if soft else 0.0,
    }


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Write tests/cases from the model")
    parser.add_argument("--fingers", type=int, default=6)
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--chip-gaps", help="cycles between chip strobes, a comma list repeated")
    parser.add_argument("runs", nargs="*", default=list(RUNS) + list(CONTINUED))
    arguments = parser.parse_args()
    if arguments.chip_gaps:
        global CHIP_GAPS
        CHIP_GAPS = tuple(int(gap) for gap in arguments.chip_gaps.split(","))
        if min(CHIP_GAPS) < 64:
            parser.error("a chip strobe needs at least 64 cycles")

    for name in arguments.runs:
        summary = generate(name, arguments.fingers, arguments.out)
        if not arguments.quiet:
            print(f"{summary['run']:13s} chips {summary['chips']:4d}  commands "
                  f"{summary['commands']:4d}  transfers {summary['transfers']:4d}  "
                  f"marks {summary['latency_marks']:3d}  cycles {summary['cycles']:6d}  "
                  f"drops {summary['drops']}  rewrites {summary['rewrites']}  "
                  f"soft {summary['soft_mean']:5.1f}  saturations {summary['saturations']}")


if __name__ == "__main__":
    main()
