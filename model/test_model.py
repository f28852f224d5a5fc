import filecmp
import itertools
import math
import random
import shutil
from pathlib import Path

import pytest

import gen_cases
import hpd_model as model

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "model"
CASES = ROOT / "tests" / "cases"
TIME_ONE = 1 << 24


def time_value(raw):
    return model.wrap40(raw) / TIME_ONE


def case(name):
    return next(c for c in gen_cases.all_cases() if c.name == name)


@pytest.fixture(scope="module")
def workload():
    return gen_cases.simulate(case("workload"))


@pytest.fixture(scope="module")
def long32():
    return gen_cases.simulate(case("long32"))


# NCO table

def test_quarter_wave_values():
    table = model.QUARTER_WAVE
    assert len(table) == 65
    assert (table[0], table[1], table[16], table[32], table[48], table[63], table[64]) == (
        0, 50, 783, 1447, 1891, 2046, 2047)
    assert all(a < b for a, b in zip(table, table[1:]))


def test_sin_cos_quadrants():
    assert model.nco_sin_cos(0) == (0, 2047)
    assert model.nco_sin_cos(64 << 24) == (2047, 0)
    assert model.nco_sin_cos(128 << 24) == (0, -2047)
    assert model.nco_sin_cos(192 << 24) == (-2047, 0)
    for p in range(256):
        sin, cos = model.nco_sin_cos(p << 24 | 0xABCDEF)
        angle = 2 * math.pi * p / 256
        assert abs(sin - 2047 * math.sin(angle)) <= 0.5
        assert abs(cos - 2047 * math.cos(angle)) <= 0.5


def test_mixer_sums_are_exact_in_30_bits():
    samples = [2047 if s % 2 else -2048 for s in range(64)]
    i_sum, q_sum, accumulator = model.mix_epoch(samples, 0, 0, 0)
    assert i_sum == 32 * 2047 * (2047 - 2048)
    assert q_sum == 0
    worst = [-2048] * 64
    i_sum, _, _ = model.mix_epoch(worst, 0, 0, 0)
    assert -(1 << 29) <= i_sum < 1 << 29
    i_word, q_word = model.dump_words(i_sum, -1, restart=True, lost=False, overrange=True)
    assert model.section_input(i_word, q_word) == (i_sum >> 10, -1)
    assert i_word >> 30 == 0b10 and q_word >> 30 == 0b11


# SECDED

def secded_data_words():
    rng = random.Random(5)
    return [0, (1 << 40) - 1, 0x5555555555, 0xAAAAAAAAAA] + [rng.getrandbits(40) for _ in range(12)]


def test_secded_layout():
    assert model.secded_encode(0) == 0
    assert model.secded_encode(1) == 0xF
    assert model.secded_encode(1 << 39) == 1 << 46 | 1 << 32 | 1 << 8 | 1 << 4 | 1 << 2 | 1
    for data in secded_data_words():
        word = model.secded_encode(data)
        assert word >> 47 == 0
        assert bin(word).count("1") % 2 == 0
        assert model.secded_extract(word) == data
        assert model.secded_decode(word) == (model.NO_ERROR, word)


@pytest.mark.parametrize("data", secded_data_words())
def test_secded_every_single_flip(data):
    word = model.secded_encode(data)
    for position in range(47):
        status, corrected = model.secded_decode(word ^ 1 << position)
        assert status == model.SINGLE_ERROR, position
        assert corrected == word
    assert model.secded_decode(word | 1 << 47) == (model.NO_ERROR, word)


@pytest.mark.parametrize("data", secded_data_words()[:4])
def test_secded_every_double_flip(data):
    word = model.secded_encode(data)
    for a, b in itertools.combinations(range(47), 2):
        status, _ = model.secded_decode(word ^ 1 << a ^ 1 << b)
        assert status == model.DOUBLE_ERROR, (a, b)
    for position in range(47):
        status, corrected = model.secded_decode(word ^ 1 << 47 ^ 1 << position)
        assert (status, corrected) == (model.SINGLE_ERROR, word)


def test_secded_odd_parity_beyond_last_position():
    word = model.secded_encode(0x123456789A)
    for flips in ((1, 2, 44), (15, 16, 32), (0, 31, 32, 33, 45)):
        bad = word
        for position in flips:
            bad ^= 1 << position
        assert model.secded_decode(bad)[0] == model.DOUBLE_ERROR, flips


# CORDIC

def cordic_error(y_i, y_q):
    expected = (math.atan2(-y_q, y_i) / (2 * math.pi)) % 1 * (1 << 20)
    return (model.cordic_phase(y_i, y_q) - expected + (1 << 19)) % (1 << 20) - (1 << 19)


def test_cordic_axes():
    assert abs(cordic_error(100000, 0)) <= 2
    assert abs(model.cordic_phase(0, -100000) - (1 << 18)) <= 2
    assert abs(model.cordic_phase(-100000, 0) - (1 << 19)) <= 2
    assert abs(model.cordic_phase(0, 100000) - 3 * (1 << 18)) <= 2


def test_cordic_against_atan2():
    # Each of the 18 steps truncates x and y of a vector at least 8|y| long by up to one LSB,
    # so the error bound grows as 1/|y| on top of the angle table's rounding.
    rng = random.Random(7)
    for _ in range(20000):
        magnitude = math.exp(rng.uniform(math.log(16), math.log(2 ** 19 - 1)))
        angle = rng.uniform(0, 2 * math.pi)
        y_i = round(magnitude * math.cos(angle))
        y_q = round(magnitude * math.sin(angle))
        if max(abs(y_i), abs(y_q)) >= 1 << 19:
            continue
        bound = 8 + 18 / (8 * magnitude) / (2 * math.pi) * (1 << 20)
        assert abs(cordic_error(y_i, y_q)) <= bound, (y_i, y_q)


def test_cordic_extremes_stay_in_range():
    for y_i, y_q in itertools.product((-(1 << 19), (1 << 19) - 1, 0), repeat=2):
        assert abs(cordic_error(y_i, y_q)) <= 8 or (y_i, y_q) == (0, 0)


# Moving-average sections

def test_fill_then_running_sum():
    length = 5
    section = model.Section(lanes=1, length=length, holds=False)
    inputs = [(100 * n + 3, -7 * n) for n in range(1, 20)]
    for n, x in enumerate(inputs):
        out = section.step(0, x)
        window = inputs[max(0, n - length + 1):n + 1]
        total = (sum(v[0] for v in window), sum(v[1] for v in window))
        assert out.y == (total[0] >> 5, total[1] >> 5)
        assert out.filling == (n < length - 1)
        assert out.read == (n >= length)
        section.advance()


def test_restart_rules():
    section = model.Section(lanes=2, length=3, holds=False)
    for _ in range(4):
        section.step(0, (64, 64))
        section.step(1, (64, 64))
        section.advance()
    assert section.sums == [(192, 192), (192, 192)]

    out = section.step(0, (32, 0), restart=True)
    assert (out.y, out.filling, out.restart, section.fill[0]) == ((1, 0), True, True, 1)
    out = section.step(1, (32, 0))
    assert not out.filling and section.sums[1] == (160, 128)
    section.advance()

    section.write_length(2)
    for lane in (0, 1):
        out = section.step(lane, (32, 32))
        assert section.sums[lane] == (32, 32) and out.filling and not out.read


def test_section_two_holds_while_section_one_fills():
    first = model.Section(lanes=1, length=4, holds=False)
    second = model.Section(lanes=1, length=2, holds=True)
    marks = []
    for n in range(8):
        a = first.step(0, (320, 320), restart=(n == 0))
        b = second.step(0, a.y, restart=a.restart, input_filling=a.filling)
        marks.append((a.filling, b.filling, b.y, b.read))
        first.advance()
        second.advance()
    assert [m[0] for m in marks] == [True, True, True, False, False, False, False, False]
    assert [m[1] for m in marks] == [True, True, True, True, False, False, False, False]
    assert marks[2][2] == (0, 0)
    assert [m[3] for m in marks] == [False] * 5 + [True] * 3


def test_restart_mark_reaches_section_two_with_length_one():
    first = model.Section(lanes=1, length=1, holds=False)
    second = model.Section(lanes=1, length=4, holds=True)
    for n in range(6):
        a = first.step(0, (64, 64))
        b = second.step(0, a.y, restart=a.restart, input_filling=a.filling)
        first.advance()
        second.advance()
    assert not b.filling
    a = first.step(0, (64, 64), restart=True)
    assert not a.filling and a.restart
    b = second.step(0, a.y, restart=a.restart, input_filling=a.filling)
    assert b.filling and second.fill[0] == 1


def test_errors_on_read():
    section = model.Section(lanes=1, length=2, holds=False)
    section.step(0, (10, 20), flip_mask=1 << 9)
    section.advance()
    section.step(0, (30, 40), flip_mask=1 << 3 | 1 << 40)
    section.advance()
    out = section.step(0, (50, 60))
    assert out.error == model.SINGLE_ERROR and section.sums[0] == (80, 100)
    assert section.memory[0][0] == model.secded_encode(model.pack_pair((10, 20)))
    section.advance()
    out = section.step(0, (70, 80))
    assert out.error == model.DOUBLE_ERROR and out.filling
    assert section.sums[0] == (70, 80) and section.fill[0] == 1
    assert (section.single_count, section.double_count) == (1, 1)


# Combiner

def lane_phases(tau, harmonics):
    return [round((m * tau) % 1 * (1 << 20)) % (1 << 20) for m in harmonics]


def acquire_settings():
    return case("acquire").settings()


def test_acquisition_resolves_cycle_counts():
    settings = acquire_settings()
    phases = lane_phases(0.3, settings.harmonics)
    combiner = model.Combiner()
    acquire, lanes = combiner.step(phases, [False] * settings.lanes, settings)
    assert acquire
    assert [lane.count for lane in lanes] == [math.floor(m * 0.3 + 0.5 - (m * 0.3) % 1)
                                             for m in settings.harmonics]
    assert abs(time_value(combiner.tau) - 0.3) < 1e-5
    assert combiner.rho == 0 and combiner.locked


def test_without_acquisition_a_wrong_count_is_picked():
    settings = acquire_settings()
    phases = lane_phases(0.3, settings.harmonics)
    combiner = model.Combiner()
    combiner.locked = True
    acquire, lanes = combiner.step(phases, [False] * settings.lanes, settings)
    assert not acquire
    assert lanes[1].count != 6
    assert abs(time_value(combiner.tau) - 0.3) > 0.1


def test_filling_keeps_combiner_acquiring():
    settings = acquire_settings()
    combiner = model.Combiner()
    phases = lane_phases(0.3, settings.harmonics)
    combiner.step(phases, [True] + [False] * (settings.lanes - 1), settings)
    assert not combiner.locked
    acquire, _ = combiner.step(phases, [False] * settings.lanes, settings)
    assert acquire and combiner.locked


def test_filling_first_lane_restarts_a_locked_combiner():
    settings = acquire_settings()
    phases = lane_phases(0.3, settings.harmonics)
    fresh = model.Combiner()
    _, fresh_lanes = fresh.step(phases, [True] + [False] * (settings.lanes - 1), settings)
    combiner = model.Combiner()
    combiner.locked = True
    combiner.tau = 0x1234567
    combiner.rho = 0x89
    acquire, lanes = combiner.step(phases, [True] + [False] * (settings.lanes - 1), settings)
    assert acquire
    assert lanes == fresh_lanes
    assert combiner.tau == fresh.tau and combiner.rho == 0 and not combiner.locked


def test_restart_mark_restarts_a_locked_combiner():
    settings = acquire_settings()
    phases = lane_phases(0.2, settings.harmonics)
    fresh = model.Combiner()
    _, fresh_lanes = fresh.step(phases, [False] * settings.lanes, settings)
    combiner = model.Combiner()
    combiner.step(lane_phases(0.3, settings.harmonics), [False] * settings.lanes, settings)
    assert combiner.locked
    acquire, lanes = combiner.step(phases, [False] * settings.lanes, settings, restart=True)
    assert acquire
    assert lanes == fresh_lanes
    assert abs(time_value(combiner.tau) - 0.2) < 1e-5
    assert combiner.rho == 0 and combiner.locked


def test_filling_later_lane_waits_for_the_next_epoch():
    settings = acquire_settings()
    phases = lane_phases(0.3, settings.harmonics)
    combiner = model.Combiner()
    combiner.locked = True
    acquire, _ = combiner.step(phases, [False, False, True] + [False] * (settings.lanes - 3), settings)
    assert not acquire and not combiner.locked
    acquire, _ = combiner.step(phases, [False] * settings.lanes, settings)
    assert acquire and combiner.locked


def test_acquire_case_records():
    acquire_case = case("acquire")
    _, _, _, _, results = gen_cases.simulate(acquire_case)
    acquisitions = [r for r in results if r.status & 0x3 == model.STATUS_ACQUIRE]
    assert len(acquisitions) == 1
    first = results.index(acquisitions[0])
    assert first == acquire_case.ma1_length + acquire_case.ma2_length - 2
    assert acquisitions[0].counts[1] in (5, 6)
    for r in results[first:]:
        assert abs(time_value(r.tau) - 0.3) < 1e-4


# Whole data path

def true_time(case_, epoch):
    delay = (case_.ma1_length - 1) / 2 + (case_.ma2_length - 1) / 2
    return case_.stimulus.arrival(64 * (epoch - delay) + 31.5)


@pytest.mark.parametrize("name, tolerance", [("workload", 5e-4), ("long32", 1e-3)])
def test_estimate_follows_true_time(name, tolerance, request):
    case_ = case(name)
    _, _, _, _, results = request.getfixturevalue(name)
    settled = case_.start_epoch + case_.ma1_length + case_.ma2_length + 10
    errors = [time_value(r.tau) - true_time(case_, r.epoch) for r in results if r.epoch >= settled]
    assert len(errors) > 50
    assert max(abs(e) for e in errors) < tolerance


def test_workload_status(workload):
    _, overrange, _, state, results = workload
    workload_case = case("workload")
    fill = workload_case.ma1_length + workload_case.ma2_length - 1
    statuses = [r.status for r in results]
    assert all(s & model.STATUS_FILLING for s in statuses[:fill - 1])
    assert statuses[fill - 1] == model.STATUS_ACQUIRE
    assert len(results) - fill > 100
    marked = [r.epoch for r in results if r.status & model.STATUS_OVERRANGE]
    assert marked == [workload_case.stimulus.overrange_epoch]
    assert sum(overrange) == 3
    assert all(r.estimate >> 46 == 0 and not r.status & model.STATUS_LOST for r in results)
    assert state.error_counts == (0, 0, 0, 0)


def run_case(name, injections=(), writeback_last=False):
    samples, overrange, settings, _, _ = gen_cases.simulate(case(name))
    return model.run(settings, samples, overrange, case(name).start_epoch, case(name).records,
                     injections, writeback_last)


ERROR_FLAG = 1


@pytest.mark.parametrize("section, lane, bits", [(1, 0, (5,)), (1, 3, (0,)), (2, 2, (46,)), (2, 1, (47,))])
def test_single_errors_change_nothing(long32, section, lane, bits):
    start = case("long32").start_epoch
    clean = long32[4]
    injection = model.Injection(section, lane, start + 40, bits)
    state, results = run_case("long32", [injection])
    length = case("long32").ma1_length if section == 1 else case("long32").ma2_length
    read_epoch = injection.epoch + length
    ignored = bits == (47,)
    for before, after in zip(clean, results):
        flagged = after.epoch == read_epoch and not ignored
        assert after.tau == before.tau
        assert after.status == before.status | (model.STATUS_CORRECTED if flagged else 0)
        for k in range(len(after.history)):
            expected = before.history[k] | (ERROR_FLAG if flagged and k == lane else 0)
            assert after.history[k] == expected
    singles = 0 if ignored else 1
    assert state.error_counts == ((singles, 0, 0, 0) if section == 1 else (0, 0, singles, 0))


def test_double_error_restarts_lane(workload):
    workload_case = case("workload")
    injection = model.Injection(1, 3, workload_case.start_epoch + 60, (7, 30))
    state, results = run_case("workload", [injection])
    read = injection.epoch + workload_case.ma1_length - workload_case.start_epoch
    clean = workload[4]
    assert results[:read] == clean[:read]
    hit = results[read]
    assert hit.status & model.STATUS_UNCORRECTABLE and hit.status & model.STATUS_FILLING
    assert hit.filling == [k == 3 for k in range(gen_cases.HARMONICS)]
    assert hit.history[3] & ERROR_FLAG
    refill = workload_case.ma1_length + workload_case.ma2_length - 1
    assert all(r.filling[3] for r in results[read:read + refill - 1])
    assert results[read + refill - 1].status == model.STATUS_ACQUIRE
    assert state.error_counts == (0, 1, 0, 0)
    # rho restarts at 0 after the acquisition, so the drift takes about 30 epochs to settle
    for r in results[read + refill + 30:]:
        assert abs(time_value(r.tau) - true_time(workload_case, r.epoch)) < 5e-4


def test_writeback_after_new_sample_corrupts_length_32(long32):
    # Design-review finding R3: with N = 32 the read and the write share a tap.
    start = case("long32").start_epoch
    injection = model.Injection(1, 2, start + 36, (11,))
    _, proper = run_case("long32", [injection])
    _, reversed_order = run_case("long32", [injection], writeback_last=True)
    clean = long32[4]
    assert [r.tau for r in proper] == [r.tau for r in clean]
    corrupted = [r.epoch for r, c in zip(reversed_order, clean) if r.tau != c.tau]
    assert corrupted and corrupted[0] == injection.epoch + 64


def test_injection_rejects_missing_bits():
    with pytest.raises(ValueError):
        model.Injection(1, 0, 0, (48,)).mask()


# Case files

CASE_NAMES = ["workload", "acquire", "long32"]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_model(name):
    assert gen_cases.check_case(CASES / name) == []


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_sizes(name):
    folder = CASES / name
    assert sum(p.stat().st_size for p in folder.iterdir()) < 300_000
    meta = gen_cases.read_words(folder / "meta.hex")
    assert meta[0] == 64 * (meta[2] + meta[3])
    assert meta[4] == gen_cases.HARMONICS


def test_bad_record_is_caught():
    problems = gen_cases.check_case(CASES / "bad_record")
    assert len(problems) == 1 and problems[0].startswith("record 20 ")


def test_broken_files_are_caught():
    folder = BUILD / "broken"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(CASES / "acquire", folder)
    lines = (folder / "expect_hist.hex").read_text().splitlines()
    (folder / "expect_hist.hex").write_text("\n".join(lines[:-1] + ["zz" + lines[-1][2:]]) + "\n")
    assert "not hex" in gen_cases.check_case(folder)[0]
    (folder / "expect_hist.hex").write_text("\n".join(lines[:-1]) + "\n")
    assert "words" in gen_cases.check_case(folder)[0]
    (folder / "regs.hex").unlink()
    assert gen_cases.check_case(folder) == ["regs.hex missing"]


def test_generator_is_reproducible():
    folder = BUILD / "regenerated"
    shutil.rmtree(folder, ignore_errors=True)
    for case_ in gen_cases.all_cases():
        gen_cases.write_case(case_, folder / case_.name)
        for name in gen_cases.WIDTHS:
            assert filecmp.cmp(folder / case_.name / name, CASES / case_.name / name, shallow=False), (
                case_.name, name)
