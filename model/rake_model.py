# ============================================================================
# rake_model.py  Bit-exact chip-level model of td_rake
# ============================================================================
from collections import namedtuple

CHIP_MODULO = 32768
HALF_RANGE = 16384
HISTORY_DEPTH = 256
PILOT_PERIOD = 128
DIVERSITY_ROW = 16
FIFO_DEPTH = 4

SHORT_RESET = 0x4000
SHORT_I_TAPS = (1, 5, 6, 7, 9, 14)
SHORT_Q_TAPS = (2, 3, 4, 8, 9, 10, 11, 14)
LONG_BITS = 42
LONG_RESET = 1
LONG_TAPS = (6, 8, 10, 14, 15, 16, 19, 20, 22, 23, 24, 25, 31, 34, 35, 36,
             38, 39, 40, 41)

ID_VALUE = 0x7D4A0300
ALPHA_RESET = 0x40
CH_CFG_BITS = 0x77FF

OKAY = 0
SLVERR = 2

OTD = 0
STS = 1


# ============================================================================
# Fixed-point helpers
# ============================================================================

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def narrow(value, shift, bits):
    return sat(rnd(value, shift), bits)


def parity(value):
    return bin(value).count("1") & 1


def walsh(row, position):
    return 1 - 2 * parity(row & position)


def dist(a, b):
    return (a - b) % CHIP_MODULO


def mask_of(taps):
    value = 0
    for tap in taps:
        value |= 1 << tap
    return value


def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


SHORT_I_MASK = mask_of(SHORT_I_TAPS)
SHORT_Q_MASK = mask_of(SHORT_Q_TAPS)
LONG_TAP_MASK = mask_of(LONG_TAPS)
LONG_STATE_MASK = (1 << LONG_BITS) - 1


# ============================================================================
# Code generators
# ============================================================================

class CodeGenerator:
    """Short PN I/Q and long code, one step per chip strobe."""

    def __init__(self):
        self.short_i = SHORT_RESET
        self.short_q = SHORT_RESET
        self.long_state = LONG_RESET
        self.count = 0

    def step(self, mask):
        # The extra zero after the 14-zero run holds both short registers
        if self.count % CHIP_MODULO == CHIP_MODULO - 1:
            pni = 0
            pnq = 0
        else:
            pni = parity(self.short_i & SHORT_I_MASK)
            pnq = parity(self.short_q & SHORT_Q_MASK)
            self.short_i = ((self.short_i << 1) | pni) & 0x7FFF
            self.short_q = ((self.short_q << 1) | pnq) & 0x7FFF

        lc = parity(self.long_state & mask)
        feedback = parity(self.long_state & LONG_TAP_MASK)
        self.long_state = ((self.long_state << 1) | feedback) & LONG_STATE_MASK

        self.count += 1
        return (lc << 2) | (pnq << 1) | pni


def code_sequence(count, mask_at=lambda chip: 0):
    generator = CodeGenerator()
    return [generator.step(mask_at(chip)) for chip in range(count)]


def code_delay(offset):
    return offset >> 1 if offset % 2 == 0 else (offset + 1) >> 1


def channel_shape(config):
    """Walsh length, index and dump shift of a CH_CFG value."""
    step = min((config >> 1) & 7, 5)
    length = 8 << step
    index = ((config >> 4) & 0x7F) % (length // 2)
    return length, index, step


def descramble_exact(sample, code):
    ci = 1 - 2 * (code & 1)
    cq = 1 - 2 * ((code >> 1) & 1)
    return (sample[0] * ci + sample[1] * cq, sample[1] * ci - sample[0] * cq)


def descramble(sample, code):
    exact = descramble_exact(sample, code)
    return (sat(exact[0], 9), sat(exact[1], 9))


# ============================================================================
# Finger state
# ============================================================================

class ChannelSet:
    def __init__(self):
        self.run = False
        self.a = [0, 0]
        self.b = [0, 0]
        self.start = 0
        self.long_sign = 0
        self.pos = 0
        self.guard = False


class Finger:
    def __init__(self):
        self.enabled = 0
        self.offset = 0
        self.pending = False
        self.pilot_run = False
        self.pilot = [0, 0]
        self.diversity = [0, 0]
        self.early = [0, 0]
        self.late = [0, 0]
        self.early_status = (0, 0)
        self.late_status = (0, 0)
        self.channels = [ChannelSet() for _ in range(4)]

    def clear_runs(self):
        self.pilot_run = False
        for channel in self.channels:
            channel.run = False


Pair = namedtuple("Pair", "finger channel symbol a b strobe")
Weighted = namedtuple("Weighted", "finger symbol u v strobe")
Transfer = namedtuple(
    "Transfer",
    "channel data first symbol dump_strobe latest_finger close_strobe direct")


class TimingHazard(Exception):
    """A stimulus whose outcome would depend on cycle timing."""


class ChannelCombiner:
    """Deskew slots, close pointer and output FIFO of one data channel."""

    def __init__(self):
        self.pointer = 0
        self.slots = {}
        self.drops = 0
        self.fifo = 0

        # Pairs that may reach the MRC after the next strobe's restart point,
        # as [exit, counted] with exit in cycles after the last dump cycle
        self.flight = []

        # Timing estimate, only used to refuse stimuli that depend on it
        self.traversed = []
        self.last_exit = 0
        self.close_end = 0
        self.closing = False
        self.carry = 0
        self.done = 0
        self.unsettled = False


# ============================================================================
# Block model
# ============================================================================

class RakeModel:
    def __init__(self, fingers=8):
        if not 6 <= fingers <= 10:
            raise ValueError("FINGERS must be 6..10")
        self.finger_count = fingers
        self.finger_width = 3 if fingers <= 8 else 4
        self.slot_count = 256 >> self.finger_width

        # Written registers
        self.ctrl = 0
        self.alpha = ALPHA_RESET
        self.mask_low = 0
        self.mask_high = 0
        self.ch_cfg = [0] * 4
        self.ch_written = [False] * 4
        self.ch_restart = [False] * 4
        self.enable = [0] * fingers
        self.offset = [0] * fingers
        self.clear_estimate = [False] * fingers

        # Values in force
        self.td_mode = 0
        self.alpha_active = ALPHA_RESET
        self.mask_active = 0
        self.ch_active = [0] * 4
        self.mrc_config = [0] * 4

        # Code unit
        self.code = CodeGenerator()
        self.history = [0] * HISTORY_DEPTH
        self.strobes = 0
        self.chip = 0
        self.window = ((0, 0),) * 4
        self.phase_errors = 0

        self.fingers = [Finger() for _ in range(fingers)]
        self.estimates = [[(0, 0), (0, 0)] for _ in range(fingers)]
        self.combiners = [ChannelCombiner() for _ in range(4)]

        # sym_ready is taken as 1 until the first READY command
        self.ready = 1
        self.closes_due = False
        self.transfers = []
        self.dump_log = {}
        self.rewrites = 0
        self.rewritten = set()
        self.saturations = {"descramble": 0, "dump": 0, "combiner": 0,
                            "filter": 0, "soft": 0}

        # Timing estimate for hazard checks, in cycles after the dump cycle
        self.job_carry = 0
        self.job_end = 0

        # What the MRCs see at each strobe, when set to a list
        self.trace = None

    # ------------------------------------------------------------------------
    # Register bus
    # ------------------------------------------------------------------------

    def _finger_register(self, address):
        if 0x100 <= address < 0x100 + 0x20 * self.finger_count:
            finger, register = divmod(address - 0x100, 0x20)
            if register <= 0x10:
                return finger, register
        return None, None

    def mapped(self, address):
        address &= 0xFFC
        if address <= 0x018 or 0x020 <= address <= 0x02C or 0x040 <= address <= 0x04C:
            return True
        if self._finger_register(address)[0] is not None:
            return True
        return 0x600 <= address < 0x600 + 8 * self.finger_count

    def response(self, address):
        return OKAY if self.mapped(address) else SLVERR

    def write(self, address, data):
        self._settle()
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if not self.mapped(address):
            return SLVERR
        finger, register = self._finger_register(address)

        if address == 0x004:
            self.ctrl = data & 1
        elif address == 0x008:
            self.alpha = data & 0xFF
        elif address == 0x00C:
            self.mask_low = data
        elif address == 0x010:
            self.mask_high = data & 0x3FF
        elif address == 0x018:
            self.phase_errors = 0
        elif 0x020 <= address <= 0x02C:
            # Of several writes before one strobe the last is put in force,
            # and any of them with enable set restarts the channel
            channel = (address - 0x020) >> 2
            self.ch_cfg[channel] = data & CH_CFG_BITS
            self.ch_written[channel] = True
            if data & 1:
                self.ch_restart[channel] = True
        elif 0x040 <= address <= 0x04C:
            self.combiners[(address - 0x040) >> 2].drops = 0
        elif finger is not None and register == 0x00:
            # The written register, not the enable in force, decides the clear
            if data & 1 and not self.enable[finger]:
                self.clear_estimate[finger] = True
            self.enable[finger] = data & 1
        elif finger is not None and register == 0x04:
            value = data & 0x1FF
            if value != 511:
                self.offset[finger] = value
                # The enable in force decides: a disabled finger takes the
                # offset at the next strobe, an enabled one holds it pending
                if self.fingers[finger].enabled:
                    self.fingers[finger].pending = True
        return OKAY

    def read(self, address):
        self._settle()
        address &= 0xFFC
        finger, register = self._finger_register(address)

        if address == 0x000:
            return ID_VALUE | self.finger_count
        if address == 0x004:
            return self.ctrl
        if address == 0x008:
            return self.alpha
        if address == 0x00C:
            return self.mask_low
        if address == 0x010:
            return self.mask_high
        if address == 0x014:
            return self.chip
        if address == 0x018:
            return self.phase_errors
        if 0x020 <= address <= 0x02C:
            return self.ch_cfg[(address - 0x020) >> 2]
        if 0x040 <= address <= 0x04C:
            return min(self.combiners[(address - 0x040) >> 2].drops, 0xFFFF)
        if finger is not None:
            state = self.fingers[finger]
            if register == 0x00:
                return self.enable[finger]
            if register == 0x04:
                return self.offset[finger]
            if register == 0x08:
                return (state.offset | (int(state.pilot_run) << 16)
                        | (int(state.pending) << 17))
            if register == 0x0C:
                return pack_complex(state.early_status)
            return pack_complex(state.late_status)
        if 0x600 <= address < 0x600 + 8 * self.finger_count:
            finger, antenna = divmod(address - 0x600, 8)
            return pack_complex(self.estimates[finger][antenna >> 2])
        return 0

    # ------------------------------------------------------------------------
    # Output port level
    # ------------------------------------------------------------------------

    def set_ready(self, level):
        # Only called right after a strobe, before that interval's closes
        if level & 1 and not self.ready:
            for combiner in self.combiners:
                combiner.carry += 4 * combiner.fifo
        self.ready = level & 1
        self._settle()

    def idle(self, cycles):
        self._settle()

    # ------------------------------------------------------------------------
    # Chip strobe
    # ------------------------------------------------------------------------

    def strobe(self, samples, phase, elapsed=None):
        """Process one strobe; elapsed is the least cycle count since the last."""
        self._settle()
        self._start_interval(elapsed)

        self.chip = self.strobes % CHIP_MODULO
        if phase != self.chip % 8:
            self.phase_errors = min(self.phase_errors + 1, 0xFFFF)

        restart = list(self.ch_restart)
        self._apply_registers()

        # Code history and sample window
        code = self.code.step(self.mask_active)
        self.history = [code] + self.history[:-1]
        current0 = (samples[0], samples[1])
        current1 = (samples[2], samples[3])
        previous0, previous1 = self.window[0], self.window[1]
        self.window = (current0, current1, previous0, previous1)

        jobs = []
        for index, finger in enumerate(self.fingers):
            if finger.enabled:
                jobs.extend(self._finger_strobe(index, finger))
        self._check_carried_closes()

        # Combiner and pilot filter, one job per 4-cycle slot in dump order
        weighted = [[] for _ in range(4)]
        for slot, job in enumerate(jobs):
            if job[0] == "pilot":
                self._filter(job[1], job[2], job[3])
            else:
                pair = job[1]
                exit_time = self.job_carry + 4 * slot + 12
                weighted[pair.channel].append((exit_time, self._combine(pair)))
                self.combiners[pair.channel].last_exit = exit_time
        self.job_end = self.job_carry + 4 * len(jobs)
        if self.trace is not None:
            self.trace.append(self._port_state(restart, jobs, weighted))

        # Combiner exits, judged against the pointer before this interval's closes
        for channel in range(4):
            for exit_time, pair in weighted[channel]:
                counted = self._exit(channel, pair)
                self.combiners[channel].flight.append([exit_time, counted])

        dumping = sorted({job[1] if job[0] == "pilot" else job[1].finger
                          for job in jobs})
        contended = self.job_carry > 0 or any(c.carry for c in self.combiners)
        self.dump_log[self.strobes] = (dumping, contended)
        self.strobes += 1
        self.closes_due = True

    def _start_interval(self, elapsed):
        if elapsed is None or self.strobes == 0:
            elapsed = 1 << 30
        self.job_carry = max(0, self.job_end - elapsed)
        for combiner in self.combiners:
            # A pair that leaves the combiner exactly elapsed cycles after the
            # dump cycle reaches the MRC in t3 of the new strobe
            combiner.flight = [[exit_time - elapsed, counted] for exit_time, counted in combiner.flight
                               if exit_time >= elapsed]
            combiner.closing = combiner.close_end > elapsed
            combiner.unsettled = combiner.done > elapsed
            combiner.carry = max(0, combiner.done - elapsed)
            # Carried closes wait for the limit scan of the new strobe
            if combiner.carry:
                combiner.carry += self.finger_count + 2
            combiner.last_exit = 0
            if not combiner.unsettled:
                combiner.traversed = []

    def _hazard(self, text):
        raise TimingHazard(f"strobe {self.strobes}: {text}")

    def _apply_registers(self):
        if self.job_carry:
            if (self.ctrl != self.td_mode or self.alpha != self.alpha_active
                    or any(self.clear_estimate)):
                self._hazard("mode, alpha or estimate change with jobs in the combiner")
        # A restart discards the pairs still on their way, so only a close
        # that may still run at the strobe makes its outcome depend on timing
        for channel in range(4):
            combiner = self.combiners[channel]
            if self.ch_restart[channel]:
                busy = combiner.closing
            else:
                busy = self.job_carry or combiner.unsettled
            if self.ch_written[channel] and busy:
                self._hazard(f"channel {channel} written with its pairs in flight")

        self.td_mode = self.ctrl
        self.alpha_active = self.alpha
        self.mask_active = (self.mask_high << 32) | self.mask_low

        # Channel configuration, restart and stop. The MRC takes length and
        # shift only from a value with ENABLE set, so a stopped channel closes
        # its stored symbols with those in force before the stop.
        for channel in range(4):
            if not self.ch_written[channel]:
                continue
            self.ch_active[channel] = self.ch_cfg[channel]
            if self.ch_cfg[channel] & 1:
                self.mrc_config[channel] = self.ch_cfg[channel]
            for finger in self.fingers:
                finger.channels[channel].run = False
                finger.channels[channel].guard = False
            if self.ch_restart[channel]:
                length = self._length(channel)
                combiner = self.combiners[channel]
                combiner.slots = {}
                combiner.pointer = ((self.chip - 255) % CHIP_MODULO) // length * length
                # Pairs of the old configuration that reach the MRC from t3 on
                # are discarded without a count
                combiner.drops -= sum(counted for _, counted in combiner.flight)
                combiner.flight = []
                combiner.unsettled = False
                combiner.traversed = []
            self.ch_written[channel] = False
            self.ch_restart[channel] = False

        # Finger enables and offsets of disabled fingers
        for index, finger in enumerate(self.fingers):
            if not finger.enabled:
                finger.offset = self.offset[index]
                finger.pending = False
            was_enabled = finger.enabled
            finger.enabled = self.enable[index]
            if finger.enabled and not was_enabled:
                for state in finger.channels:
                    state.guard = False
            if was_enabled and not finger.enabled:
                finger.clear_runs()
                # A change still pending when the finger stops is put in use now
                finger.offset = self.offset[index]
                finger.pending = False
            if self.clear_estimate[index]:
                self.estimates[index] = [(0, 0), (0, 0)]
                self.clear_estimate[index] = False

    # ------------------------------------------------------------------------
    # Finger
    # ------------------------------------------------------------------------

    def _descramble(self, sample, code):
        result = descramble(sample, code)
        if abs(sample[0]) == 128 or abs(sample[1]) == 128:
            if result != descramble_exact(sample, code):
                self.saturations["descramble"] += 1
        return result

    def _dump12(self, value, shift):
        result = narrow(value, shift, 12)
        if result != rnd(value, shift):
            self.saturations["dump"] += 1
        return result

    def _negate12(self, value):
        if value == -2048:
            self.saturations["dump"] += 1
        return sat(-value, 12)

    def _finger_strobe(self, index, finger):
        current0, current1, previous0, previous1 = self.window
        if finger.offset % 2 == 0:
            on, early, late = current0, previous1, current1
        else:
            on, early, late = previous1, previous0, current0
        delay = code_delay(finger.offset)
        code = self.history[delay]
        chip = (self.chip - delay) % CHIP_MODULO

        y_on = self._descramble(on, code)
        y_early = self._descramble(early, code)
        y_late = self._descramble(late, code)
        jobs = []
        pilot_job = None

        # Pilot, diversity pilot, early and late
        position = chip % PILOT_PERIOD
        sign = walsh(DIVERSITY_ROW, position)
        if position == 0:
            finger.pilot_run = True
            finger.pilot = list(y_on)
            finger.diversity = [sign * y_on[0], sign * y_on[1]]
            finger.early = list(y_early)
            finger.late = list(y_late)
        elif finger.pilot_run:
            for part in range(2):
                finger.pilot[part] += y_on[part]
                finger.diversity[part] += sign * y_on[part]
                finger.early[part] += y_early[part]
                finger.late[part] += y_late[part]
        if position == PILOT_PERIOD - 1 and finger.pilot_run:
            p0 = tuple(self._dump12(value, 4) for value in finger.pilot)
            p1 = tuple(self._dump12(value, 4) for value in finger.diversity)
            finger.early_status = tuple(self._dump12(value, 4) for value in finger.early)
            finger.late_status = tuple(self._dump12(value, 4) for value in finger.late)
            pilot_job = ("pilot", index, p0, p1)

        # Data channels
        for channel in range(4):
            config = self.ch_active[channel]
            state = finger.channels[channel]
            if not config & 1:
                state.run = False
                continue
            length, walsh_index, shift = channel_shape(config)
            position = chip % length
            sign_a = walsh(walsh_index, position)
            sign_b = walsh(walsh_index + length // 2, position)
            # After a code-delay change a set restarts only at a symbol it has
            # not dumped yet, so a finger moved later never dumps a symbol twice.
            if position == 0 and state.guard and dist(chip, state.pos) >= HALF_RANGE:
                state.run = False
            elif position == 0:
                state.run = True
                state.guard = False
                state.a = [sign_a * y_on[0], sign_a * y_on[1]]
                state.b = [sign_b * y_on[0], sign_b * y_on[1]]
                state.start = chip
                state.long_sign = code >> 2
                state.pos = chip
            elif state.run:
                for part in range(2):
                    state.a[part] += sign_a * y_on[part]
                    state.b[part] += sign_b * y_on[part]
            if position == length - 1 and state.run:
                a = [self._dump12(value, shift) for value in state.a]
                b = [self._dump12(value, shift) for value in state.b]
                if state.long_sign:
                    a = [self._negate12(value) for value in a]
                    b = [self._negate12(value) for value in b]
                jobs.append(("data", Pair(index, channel, state.start, tuple(a),
                                          tuple(b), self.strobes)))
                state.pos = (state.start + length) % CHIP_MODULO

        if pilot_job:
            jobs.append(pilot_job)

        # Offset change at the end of the pilot period under the old offset.
        # A set that was running keeps its place under a guard, and one that
        # was already guarded stays so.
        if finger.pending and chip % PILOT_PERIOD == PILOT_PERIOD - 1:
            if code_delay(self.offset[index]) != delay:
                for state in finger.channels:
                    state.guard = state.guard or state.run
                finger.clear_runs()
            finger.offset = self.offset[index]
            finger.pending = False
        return jobs

    # ------------------------------------------------------------------------
    # Combiner and pilot filter
    # ------------------------------------------------------------------------

    def _combine(self, pair):
        h1, h2 = self.estimates[pair.finger]
        a, b = pair.a, pair.b

        def conj_times(h, z):
            return (h[0] * z[0] + h[1] * z[1], h[0] * z[1] - h[1] * z[0])

        def times_conj(h, z):
            return (h[0] * z[0] + h[1] * z[1], h[1] * z[0] - h[0] * z[1])

        if self.td_mode == OTD:
            u = conj_times(h1, a)
            v = conj_times(h2, b)
        else:
            first, second = conj_times(h1, a), times_conj(h2, b)
            u = (first[0] + second[0], first[1] + second[1])
            first, second = conj_times(h2, a), times_conj(h1, b)
            v = (first[0] - second[0], first[1] - second[1])

        values = []
        for value in (u[0], u[1], v[0], v[1]):
            result = narrow(value, 11, 12)
            if result != rnd(value, 11):
                self.saturations["combiner"] += 1
            values.append(result)
        return Weighted(pair.finger, pair.symbol, tuple(values[0:2]),
                        tuple(values[2:4]), pair.strobe)

    def _filter(self, finger, p0, p1):
        updated = []
        for antenna, pilot in enumerate((p0, p1)):
            estimate = self.estimates[finger][antenna]
            parts = []
            for part in range(2):
                delta = pilot[part] - estimate[part]
                value = estimate[part] + rnd(self.alpha_active * delta, 8)
                if sat(value, 12) != value:
                    self.saturations["filter"] += 1
                parts.append(sat(value, 12))
            updated.append(tuple(parts))
        self.estimates[finger] = updated

    # ------------------------------------------------------------------------
    # Deskew and MRC
    # ------------------------------------------------------------------------

    def _length(self, channel):
        return channel_shape(self.mrc_config[channel])[0]

    def _decision(self, channel, symbol, pointer):
        if 1 <= dist(pointer, symbol) < HALF_RANGE:
            return "late"
        if dist(symbol, pointer) >= self.slot_count * self._length(channel):
            return "overwrite"
        return "write"

    def _exit(self, channel, pair):
        combiner = self.combiners[channel]
        decision = self._decision(channel, pair.symbol, combiner.pointer)
        if combiner.unsettled:
            for pointer in combiner.traversed:
                if self._decision(channel, pair.symbol, pointer) != decision:
                    self._hazard(f"channel {channel} pair {pair.symbol} of finger "
                                 f"{pair.finger} depends on close timing")
        if decision == "write":
            # A finger moved to a later code delay can dump a symbol again, and
            # its second pair then replaces the first at the same address.
            slot = combiner.slots.setdefault(pair.symbol, {})
            if pair.finger in slot:
                self.rewrites += 1
                self.rewritten.add((channel, pair.symbol))
            slot[pair.finger] = pair
            return False
        # Counted here and saturated when read, so that a discard can take it back
        combiner.drops += 1
        return True

    def _limit_positions(self, channel):
        # A guarded set counts as running at its first undelivered symbol
        enabled = self.ch_active[channel] & 1
        positions = []
        for finger in self.fingers:
            state = finger.channels[channel]
            if state.run or (state.guard and finger.enabled and enabled):
                positions.append(state.pos)
        return positions

    def _close_limit(self, channel, pointer=None):
        combiner = self.combiners[channel]
        length = self._length(channel)
        if pointer is None:
            pointer = combiner.pointer
        positions = self._limit_positions(channel)
        if not positions:
            return (self.chip - 255) % CHIP_MODULO // length * length
        nearest = None
        for position in positions:
            if 1 <= dist(pointer, position) < HALF_RANGE:
                return pointer
            if nearest is None or dist(position, pointer) < nearest:
                nearest = dist(position, pointer)
        return (pointer + nearest) % CHIP_MODULO

    def _check_carried_closes(self):
        # A close still running at a strobe waits for the new limit, so
        # every pointer it may be at must still be allowed under that limit
        for channel, combiner in enumerate(self.combiners):
            if not combiner.unsettled:
                continue
            length = self._length(channel)
            for pointer in combiner.traversed:
                limit = self._close_limit(channel, pointer)
                if not length <= dist(limit, pointer) < HALF_RANGE:
                    self._hazard(f"channel {channel} close of {pointer} depends on close timing")

    def _settle(self):
        # Every close that the pointer allows is taken before the next strobe,
        # with sym_ready low only as many as the channel FIFO holds
        if not self.closes_due:
            return
        self.closes_due = False
        for channel in range(4):
            combiner = self.combiners[channel]
            start = max(combiner.carry, combiner.last_exit)
            cycles = self._close_channel(channel)
            combiner.done = start + cycles
            combiner.close_end = combiner.done if cycles else combiner.carry

    def _close_channel(self, channel):
        combiner = self.combiners[channel]
        length = self._length(channel)
        shift = (self.mrc_config[channel] >> 12) & 7
        if self.ready:
            combiner.fifo = 0
        cycles = 0

        while True:
            limit = self._close_limit(channel)
            if not length <= dist(limit, combiner.pointer) < HALF_RANGE:
                break
            if FIFO_DEPTH - combiner.fifo < 2:
                break
            combiner.traversed.append(combiner.pointer)
            slot = combiner.slots.pop(combiner.pointer, {})
            # An empty slot is passed in about two cycles
            cycles += max(len(slot) + 6, 8) if slot else 3
            if slot:
                self._push(channel, combiner.pointer, slot, shift)
                if not self.ready:
                    combiner.fifo += 2
            combiner.pointer = (combiner.pointer + length) % CHIP_MODULO
        return cycles

    def _push(self, channel, symbol, slot, shift):
        total_u = [0, 0]
        total_v = [0, 0]
        for pair in slot.values():
            for part in range(2):
                total_u[part] += pair.u[part]
                total_v[part] += pair.v[part]
        # The latest participant's dump strobe goes to the expected output
        latest = max(slot.values(), key=lambda pair: (pair.strobe, pair.finger))
        direct = latest.strobe == self.strobes - 1

        for first, total in ((True, total_u), (False, total_v)):
            soft = []
            for value in total:
                result = narrow(value, shift, 8)
                if result != rnd(value, shift):
                    self.saturations["soft"] += 1
                soft.append(result & 0xFF)
            data = (soft[1] << 8) | soft[0]
            self.transfers.append(Transfer(channel, data, first, symbol, latest.strobe,
                                           latest.finger, self.strobes - 1, direct))

    # ------------------------------------------------------------------------
    # Inspection
    # ------------------------------------------------------------------------

    def _port_state(self, restart, jobs, weighted):
        # A guarded set counts as running, as in _limit_positions
        sets = []
        for finger in self.fingers:
            row = []
            for channel, state in enumerate(finger.channels):
                enabled = self.ch_active[channel] & 1
                running = state.run or (state.guard and finger.enabled and enabled)
                row.append((bool(running), state.pos))
            sets.append(row)
        return {"chip": self.chip, "restart": restart, "config": list(self.ch_active),
                "sets": sets, "jobs": jobs, "weighted": weighted}

    def settle_cycles(self):
        """Least number of cycles after the last strobe until its work is done."""
        self._settle()
        return max([self.job_end + 12] + [c.done for c in self.combiners])
