# ============================================================================
# test_model.py  Checks of the reference model against known facts
# ============================================================================
import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import gen_config_cases  # noqa: E402
from rake_model import (OKAY, OTD, SLVERR, STS, CodeGenerator, LONG_TAPS,  # noqa: E402
                        RakeModel, TimingHazard, code_sequence, narrow, rnd, sat, walsh)
from rake_signal import DataChannel, ForwardLink, Path  # noqa: E402

# Generator polynomials of the cdma2000 physical layer, as exponents
SHORT_I_POLYNOMIAL = (15, 13, 9, 8, 7, 5, 0)
SHORT_Q_POLYNOMIAL = (15, 12, 11, 10, 6, 5, 4, 3, 0)
LONG_POLYNOMIAL = (42, 35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17, 16, 10, 7, 6, 5,
                   3, 2, 1, 0)
LONG_PERIOD_FACTORS = (3, 3, 7, 7, 43, 127, 337, 5419)


# ============================================================================
# Short PN sequences
# ============================================================================

@pytest.fixture(scope="module")
def two_periods():
    return code_sequence(2 * 32768)


@pytest.mark.parametrize("bit", [0, 1])
def test_short_pn_period_and_balance(two_periods, bit):
    sequence = [(code >> bit) & 1 for code in two_periods]
    assert sequence[:32768] == sequence[32768:]
    assert sum(sequence[:32768]) == 16384
    assert sequence[0] == 1
    assert sequence[32752] == 1
    assert sequence[32753:32768] == [0] * 15


@pytest.mark.parametrize("bit, polynomial", [(0, SHORT_I_POLYNOMIAL), (1, SHORT_Q_POLYNOMIAL)])
def test_short_pn_recurrence(two_periods, bit, polynomial):
    sequence = [(code >> bit) & 1 for code in two_periods]
    lags = [15 - exponent for exponent in polynomial[1:]]
    for chip in range(15, 32767):
        expected = 0
        for lag in lags:
            expected ^= sequence[chip - lag]
        assert sequence[chip] == expected, chip


# ============================================================================
# Long code
# ============================================================================

def polynomial_mulmod(a, b, modulus, degree):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= modulus
    return result


def polynomial_power(exponent, modulus, degree):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = polynomial_mulmod(result, base, modulus, degree)
        base = polynomial_mulmod(base, base, modulus, degree)
        exponent >>= 1
    return result


def test_long_code_taps_match_polynomial():
    lags = sorted(42 - exponent for exponent in LONG_POLYNOMIAL[1:])
    assert lags == sorted(tap + 1 for tap in LONG_TAPS)


def test_long_code_polynomial_is_primitive():
    modulus = sum(1 << exponent for exponent in LONG_POLYNOMIAL)
    period = (1 << 42) - 1
    product = 1
    for factor in LONG_PERIOD_FACTORS:
        product *= factor
    assert product == period
    assert polynomial_power(period, modulus, 42) == 1
    for factor in set(LONG_PERIOD_FACTORS):
        assert polynomial_power(period // factor, modulus, 42) != 1


def test_long_code_sequence_follows_recurrence():
    generator = CodeGenerator()
    bits = [generator.step(1 << 41) >> 2 for _ in range(4000)]
    lags = [42 - exponent for exponent in LONG_POLYNOMIAL[1:]]
    assert bits[:41] == [0] * 41 and bits[41] == 1
    for chip in range(42, len(bits)):
        expected = 0
        for lag in lags:
            expected ^= bits[chip - lag]
        assert bits[chip] == expected


def test_long_code_does_not_repeat_early():
    generator = CodeGenerator()
    start = generator.long_state
    for _ in range(100000):
        generator.step(0)
        assert generator.long_state not in (start, 0)


# ============================================================================
# Rounding and saturation
# ============================================================================

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3), (-5, 1, -2), (7, 2, 2), (-6, 2, -1), (-7, 2, -2), (6, 2, 2),
    (1023, 11, 0), (1024, 11, 1), (-1024, 11, 0), (-1025, 11, -1), (-9, 0, -9),
])
def test_round_half_up(value, shift, expected):
    assert rnd(value, shift) == expected


@pytest.mark.parametrize("value, bits, expected", [
    (256, 9, 255), (-256, 9, -256), (-257, 9, -256), (2048, 12, 2047), (-128, 8, -128),
    (128, 8, 127), (0, 8, 0),
])
def test_saturate(value, bits, expected):
    assert sat(value, bits) == expected


@pytest.mark.parametrize("value, shift, bits, expected", [
    (32760, 4, 12, 2047), (-32768, 4, 12, -2048), (-32760, 4, 12, -2047),
    (4194304, 11, 12, 2047), (-4194304, 11, 12, -2048), (300, 1, 8, 127), (-257, 1, 8, -128),
])
def test_narrow_rounds_then_saturates(value, shift, bits, expected):
    assert narrow(value, shift, bits) == expected


def test_walsh_rows_orthogonal():
    for length in (8, 32, 128):
        for first in range(length):
            for second in range(length):
                total = sum(walsh(first, j) * walsh(second, j) for j in range(length))
                assert total == (length if first == second else 0)


# ============================================================================
# Noiseless single path
# ============================================================================

def signed8(value):
    return value - 256 if value & 0x80 else value


def programmed_model(fingers, mask, mode):
    """A model with the long-code mask, alpha, mode and channel 0 at L = 8."""
    model = RakeModel(fingers)
    model.write(0x00C, mask & 0xFFFFFFFF)
    model.write(0x010, mask >> 32)
    model.write(0x008, 0xC0)
    model.write(0x004, mode)
    model.write(0x020, 0x0011)
    return model


@pytest.mark.parametrize("mode", [OTD, STS])
@pytest.mark.parametrize("offset", [14, 27])
def test_single_path_recovers_symbol_signs(mode, offset):
    mask = 0x2A55A5A5A5A
    chips = 900
    channels = [DataChannel(8, 1, 20), DataChannel(32, 3, 20), None, None]
    codes = code_sequence(chips, lambda chip: mask)
    link = ForwardLink(codes, channels, pilot=40, mode_at=lambda chip: mode, seed=5)
    samples = link.receive([Path(offset, (100, 30), (-40, 90))], chips)

    model = programmed_model(8, mask, mode)
    model.write(0x024, 0x0035)
    model.write(0x104, offset)
    model.write(0x100, 1)
    for chip, sample in enumerate(samples):
        model.strobe(sample, chip % 8)
    model.idle(0)

    checked = 0
    for transfer in model.transfers:
        if transfer.dump_strobe < 400:
            continue
        length = channels[transfer.channel].length
        first, second = link.symbols[transfer.channel][transfer.symbol // length]
        symbol = first if transfer.first else second
        soft = (signed8(transfer.data & 0xFF), signed8(transfer.data >> 8))
        for part in range(2):
            assert soft[part] != 0
            assert (soft[part] > 0) == (symbol[part] > 0)
        checked += 1
    assert checked > 80


# ============================================================================
# Offset changes and the close limit
# ============================================================================

MOVE_MASK = 0x1C3A5E7F902
MOVE_OFFSETS = (20, 80, 200)
MOVE_STROBE = 300


def moved_latest(new_offset, chips=700):
    """Channel 0 at L = 8 on three fingers, the latest moved while it runs."""
    codes = code_sequence(chips, lambda chip: MOVE_MASK)
    channels = [DataChannel(8, 1, 20), None, None, None]
    link = ForwardLink(codes, channels, pilot=40, mode_at=lambda chip: STS, seed=9)
    paths = [Path(offset, (60, 20), (-30, 50)) for offset in MOVE_OFFSETS]
    samples = link.receive(paths, chips, noise=1.0, seed=10)

    model = programmed_model(6, MOVE_MASK, STS)
    for finger, offset in enumerate(MOVE_OFFSETS):
        model.write(0x104 + 0x20 * finger, offset)
    for chip, sample in enumerate(samples):
        if chip == 256:
            model.write(0x140, 1)
        if chip == 264:
            model.write(0x100, 1)
            model.write(0x120, 1)
        if chip == MOVE_STROBE:
            model.write(0x144, new_offset)
        model.strobe(sample, chip % 8)
    model.idle(0)
    return model


# A move to an earlier code delay skips the chip of one period start
@pytest.mark.parametrize("new_offset, skipped", [(202, 0), (198, 1), (400, 0)])
def test_moved_latest_finger_keeps_the_close_pointer(new_offset, skipped):
    model = moved_latest(new_offset)
    assert model.combiners[0].drops == 0
    after = [t for t in model.transfers if t.first and t.dump_strobe > 280]
    symbols = [t.symbol for t in after]
    assert symbols == list(range(symbols[0], symbols[-1] + 8, 8))
    assert sum(1 for t in after if t.latest_finger != 2) == skipped


def test_guard_only_on_a_running_set():
    model = RakeModel(6)
    model.write(0x020, 0x000B)
    model.write(0x104, 20)
    for chip in range(40):
        model.strobe((0, 0, 0, 0), chip % 8)
    model.write(0x100, 1)
    for chip in range(40, 50):
        model.strobe((0, 0, 0, 0), chip % 8)
    model.write(0x104, 40)
    assert model.fingers[0].pending
    # The L = 256 set has not started when the offset change lands at chip 127
    for chip in range(50, 140):
        model.strobe((0, 0, 0, 0), chip % 8)
    state = model.fingers[0].channels[0]
    assert model.fingers[0].offset == 40
    assert not state.run and not state.guard


def test_close_carried_over_a_lower_limit_is_refused():
    # The restart at chip 0 leaves 32 empty slots to close once finger 1 runs
    # at chip 2. Finger 0 starts in the middle of them one strobe later.
    model = RakeModel(6)
    model.write(0x020, 0x0011)
    model.write(0x104, 294)
    model.write(0x124, 4)
    model.write(0x100, 1)
    model.write(0x120, 1)
    with pytest.raises(TimingHazard):
        for chip in range(8):
            model.strobe((0, 0, 0, 0), chip % 8, 64)


# ============================================================================
# Channel restart
# ============================================================================

RESTART_DELAY = 20


def restart_in_flight(length_field, arrival):
    """Restart channel 2 as the pair of finger 5 reaches the MRC in t<arrival>.

    Six fingers at one code delay give 24 jobs on every 8-chip symbol end, and
    the channel 2 pair of finger 5 leaves the combiner last but one. sym_ready
    is low, and an earlier restart has left the close pointer so far behind that
    the channel drops every pair as an overwrite. Returns PAIR_DROP of channel 2,
    the strobe of the second restart and the model.
    """
    model = RakeModel(6)
    for channel in range(4):
        model.write(0x020 + 4 * channel, 0x0001 | ((channel + 1) << 4))
    for finger in range(6):
        model.write(0x104 + 0x20 * finger, 2 * RESTART_DELAY)
        model.write(0x100 + 0x20 * finger, 1)

    def strobes(count, elapsed=114):
        for _ in range(count):
            model.strobe((0, 0, 0, 0), model.strobes % 8, elapsed)

    strobes(40)
    model.set_ready(0)
    strobes(24)
    model.write(0x028, 0x0031)
    strobes(1)
    while (model.strobes - RESTART_DELAY) % 8 != 7 or model.strobes < 100:
        strobes(1)
    strobes(1)

    # A pair that leaves exactly at the next strobe reaches the MRC in t3
    leave = model.combiners[2].last_exit
    assert leave == 4 * 22 + 12
    model.write(0x028, 0x0031 | (length_field << 1))
    restart = model.strobes
    strobes(1, leave + 3 - arrival)
    return model.read(0x048), restart, model


@pytest.mark.parametrize("length_field", [0, 2])
def test_restart_discards_later_pairs_without_a_count(length_field):
    counted, _, _ = restart_in_flight(length_field, -1)
    assert counted > 0
    assert restart_in_flight(length_field, 2)[0] == counted
    assert restart_in_flight(length_field, 3)[0] == counted - 1
    assert restart_in_flight(length_field, 15)[0] == counted - 1


def test_pair_discarded_by_a_restart_is_never_summed():
    _, restart, model = restart_in_flight(2, 15)
    model.set_ready(1)
    for _ in range(80):
        model.strobe((0, 0, 0, 0), model.strobes % 8, 114)
    model.idle(0)
    later = [t for t in model.transfers if t.channel == 2 and t.close_strobe >= restart]
    assert later
    assert all(t.dump_strobe >= restart for t in later)


def stopped_closes(stop_value):
    builder, _ = gen_config_cases.run_stop(6, stop_value)
    return [(t.symbol, t.first, t.data, t.close_strobe) for t in builder.model.transfers
            if t.channel == gen_config_cases.CHANNEL
            and t.close_strobe < gen_config_cases.RESTART_CHIP]


@pytest.mark.parametrize("stop_value", [0x00002110, 0x00000000])
def test_stop_closes_stored_symbols_as_stored(stop_value):
    """A stop that writes another LENGTH and SHIFT closes like one that keeps them."""
    kept = stopped_closes(gen_config_cases.RUNNING & ~1)
    closed = [symbol for symbol, first, _, _ in kept if first]
    assert closed[-5:] == gen_config_cases.STOPPED_SYMBOLS
    assert stopped_closes(stop_value) == kept


# ============================================================================
# Register map
# ============================================================================

def mapped_words(fingers):
    words = set(range(0x000, 0x01C, 4)) | set(range(0x020, 0x030, 4)) | set(range(0x040, 0x050, 4))
    for finger in range(fingers):
        words |= set(range(0x100 + 0x20 * finger, 0x114 + 0x20 * finger, 4))
    return words | set(range(0x600, 0x600 + 8 * fingers, 4))


@pytest.mark.parametrize("fingers", [6, 8, 10])
def test_mapped_words_follow_the_finger_count(fingers):
    model = RakeModel(fingers)
    mapped = {address for address in range(0, 0x1000, 4) if model.mapped(address)}
    assert mapped == mapped_words(fingers)
    assert all(model.response(address) == (OKAY if address in mapped else SLVERR)
               for address in range(0, 0x1000, 4))


def test_six_fingers_map_57_words_and_identify_revision_3():
    model = RakeModel(6)
    assert len(mapped_words(6)) == 57
    assert model.read(0x000) == 0x7D4A0306


def test_unmapped_access_changes_nothing():
    model = RakeModel(6)
    for address in sorted(mapped_words(6)):
        model.write(address, 0x5A5A5A5A)
    model.strobe((0, 0, 0, 0), 0, None)
    before = {address: model.read(address) for address in mapped_words(6)}
    for address in range(0, 0x1000, 4):
        if address not in before:
            assert model.write(address, 0xFFFFFFFF) == SLVERR
            assert model.write(address, 0x00000000) == SLVERR
            assert model.read(address) == 0
    model.strobe((0, 0, 0, 0), 1, 114)
    model.strobe((0, 0, 0, 0), 2, 114)
    after = {address: model.read(address) for address in mapped_words(6)}
    assert {address: value for address, value in after.items() if address != 0x014} \
        == {address: value for address, value in before.items() if address != 0x014}


# ============================================================================
# Generated vectors
# ============================================================================

def case_folders(root):
    """Every folder below root that holds a run, continued runs included."""
    folders = []
    for path, _, files in os.walk(root):
        if "stim.hex" in files:
            folders.append(os.path.relpath(path, root))
    return sorted(folders)


CASES = os.path.join(ROOT, "tests", "cases")


def test_cases_up_to_date(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--quiet",
                    "--out", str(tmp_path)], check=True)
    committed = os.path.join(ROOT, "tests", "cases")
    runs = case_folders(tmp_path)
    assert runs == case_folders(committed)
    for run in runs:
        for name in ("stim.hex", "expect.hex"):
            fresh = os.path.join(tmp_path, run, name)
            stored = os.path.join(committed, run, name)
            assert filecmp.cmp(fresh, stored, shallow=False), f"{run}/{name} is stale"


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


@pytest.mark.parametrize("run", case_folders(CASES))
def test_expected_pairs_alternate(run):
    words = read_words(os.path.join(ROOT, "tests", "cases", run, "expect.hex"))
    for channel in range(4):
        firsts = [word >> 20 & 1 for word in words if word >> 16 & 3 == channel]
        assert firsts == [1, 0] * (len(firsts) // 2)


def test_latency_marks_every_channel():
    words = read_words(os.path.join(ROOT, "tests", "cases", "latency", "expect.hex"))
    marked = [word for word in words if word >> 21 & 1]
    assert {word >> 16 & 3 for word in marked} == {0, 1, 2, 3}


@pytest.mark.parametrize("run", case_folders(CASES))
def test_latency_marks_first_transfers(run):
    words = read_words(os.path.join(ROOT, "tests", "cases", run, "expect.hex"))
    assert all(word >> 20 & 1 for word in words if word >> 21 & 1)


def test_latency_marks_skip_replaced_pairs():
    # The last phase of the reassign run takes sums again on every channel
    builder, marked = gen_cases.run_reassign(6)
    builder.finish()
    model = builder.model
    assert model.rewritten
    words = gen_cases.expect_words(builder, marked)
    for transfer, word in zip(model.transfers, words):
        if (transfer.channel, transfer.symbol) in model.rewritten:
            assert not word >> 21 & 1


@pytest.mark.parametrize("name", sorted(gen_cases.CONTINUED))
def test_continued_run_extends_its_run(name):
    # The stimulus and expected transfers of the run itself are a prefix, so
    # that the continued run still tests all that the run tests
    run = gen_cases.CONTINUED[name][0]
    for file_name in ("stim.hex", "expect.hex"):
        own = read_words(os.path.join(CASES, run, file_name))
        continued = read_words(os.path.join(CASES, name, file_name))
        if file_name == "stim.hex":
            assert own[-1] == 0 and continued[-1] == 0
            own = own[:-1]
        assert len(continued) > len(own)
        assert continued[:len(own)] == own


def test_continued_collide_setup():
    # Finger 3 replaces a pair of channel 3, with fingers 2 to 5 back on one code delay
    builder, _ = gen_cases.run_continued("continued/collide", 6)
    builder.finish()
    model = builder.model
    assert any(channel == 3 for channel, _ in model.rewritten)
    delays = [gen_cases.code_delay(model.fingers[finger].offset) for finger in range(6)]
    assert delays[2:] == [20, 20, 20, 20]
    assert model.combiners[3].drops == 0


def test_continued_offset_landing_gap():
    # The restart gap lies one cycle above the shortest that the model accepts
    with pytest.raises(TimingHazard):
        builder, _ = gen_cases.run_offset_landing(6)
        gen_cases.restart_after_reads(builder, gap=66)
        builder.finish()
    builder, _ = gen_cases.run_continued("continued/offset_landing", 6)
    builder.finish()
    assert [combiner.drops for combiner in builder.model.combiners] == [0, 4, 0, 0]
