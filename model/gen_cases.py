#!/usr/bin/env python3
"""Writes and checks the test cases in tests/cases from the reference model."""

import argparse
import math
import re
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hpd_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# lane count: the package parameter of the RTL build
PACKAGE = ROOT / "rtl" / "hpd_pkg.sv"
HARMONICS = int(re.search(r"parameter int HARMONICS = (\d+);", PACKAGE.read_text()).group(1))
FUNDAMENTAL_STEPS = 5
START_EPOCH = 40
TIME_ONE = 1 << 24

MA1_LENGTH = 0x40
MA2_LENGTH = 0x41


def nco_inc(k):
    return 0x10 + 2 * k


def nco_ofs(k):
    return 0x11 + 2 * k


def harm_m(k):
    return 0x48 + k


def scale(k):
    return 0x50 + k


def gain_t(k):
    return 0x58 + k


def gain_r(k):
    return 0x60 + k


def q16(value):
    return round(value * (1 << 16))


# Stimulus

@dataclass
class Stimulus:
    harmonics: list
    amplitudes: list
    detector_phases: list
    arrival: object
    noise: float
    seed: int
    peak: int = 1800
    overrange_epoch: int = None


def pulse_train(stimulus, count):
    """Samples of the photodetector output, in ADC codes, with their over-range flags."""
    clean = []
    for s in range(count):
        tau = stimulus.arrival(s)
        value = 0.0
        for m, amplitude, psi in zip(stimulus.harmonics, stimulus.amplitudes, stimulus.detector_phases):
            cycles = (m * FUNDAMENTAL_STEPS * s % 64) / 64 + m * tau + psi
            value += amplitude * math.cos(2 * math.pi * cycles)
        clean.append(value)
    gain = stimulus.peak / max(abs(v) for v in clean)

    # A stronger pulse in one epoch drives its three highest samples past full scale.
    raised = set()
    if stimulus.overrange_epoch is not None:
        first = 64 * stimulus.overrange_epoch
        raised = set(sorted(range(first, first + 64), key=lambda s: clean[s])[-3:])

    rng = random.Random(stimulus.seed)
    samples = []
    overrange = []
    for s, value in enumerate(clean):
        code = round(gain * value + rng.gauss(0.0, stimulus.noise))
        if s in raised:
            code += 400
        flag = not -2048 <= code <= 2047
        samples.append(max(-2048, min(2047, code)))
        overrange.append(flag)
    return samples, overrange


def detector(harmonics, corner):
    """Amplitude and phase (cycles, on the NCO's 1/256 grid) of a first-order photodetector."""
    amplitudes = []
    phases = []
    for m in harmonics:
        ratio = m * FUNDAMENTAL_STEPS / 64 / corner
        amplitudes.append(1 / math.sqrt(1 + ratio * ratio))
        phases.append(-round(256 * math.atan(ratio) / (2 * math.pi)) / 256)
    return amplitudes, phases


def drifting(start, rate, wander, period):
    def arrival(s):
        epoch = s / 64
        return start + rate * epoch + wander * math.sin(2 * math.pi * epoch / period)
    return arrival


def constant(value):
    return lambda s: value


# Cases

@dataclass
class Case:
    name: str
    stimulus: Stimulus
    gains_time: list
    gains_rate: list
    ma1_length: int
    ma2_length: int
    records: int
    start_epoch: int = START_EPOCH
    corrupt: list = field(default_factory=list)

    @property
    def sample_count(self):
        return 64 * (self.start_epoch + self.records)

    def settings(self):
        harmonics = self.stimulus.harmonics
        return model.Settings(
            increments=[(m * FUNDAMENTAL_STEPS << 26) & model.MASK32 for m in harmonics],
            offsets=[round(psi * (1 << 32)) & model.MASK32 for psi in self.stimulus.detector_phases],
            harmonics=list(harmonics),
            scales=[round(TIME_ONE / m) for m in harmonics],
            gains_time=[q16(g) for g in self.gains_time],
            gains_rate=[q16(g) for g in self.gains_rate],
            ma1_length=self.ma1_length,
            ma2_length=self.ma2_length,
        )


def register_writes(settings):
    lanes = range(settings.lanes)
    writes = []
    for k in lanes:
        writes.append((nco_inc(k), settings.increments[k]))
        writes.append((nco_ofs(k), settings.offsets[k]))
    writes += [(harm_m(k), settings.harmonics[k]) for k in lanes]
    writes += [(scale(k), settings.scales[k]) for k in lanes]
    writes += [(gain_t(k), settings.gains_time[k]) for k in lanes]
    writes += [(gain_r(k), settings.gains_rate[k]) for k in lanes]
    writes.append((MA1_LENGTH, settings.ma1_length - 1))
    writes.append((MA2_LENGTH, settings.ma2_length - 1))
    return writes


def settings_from_writes(writes, lanes):
    values = dict(writes)
    if len(values) != len(writes):
        raise ValueError("an address is written twice")

    def lane_values(address, mask):
        try:
            return [values.pop(address(k)) & mask for k in range(lanes)]
        except KeyError as missing:
            raise ValueError(f"no write to address 0x{missing.args[0]:02x}") from None

    settings = model.Settings(
        increments=lane_values(nco_inc, model.MASK32),
        offsets=lane_values(nco_ofs, model.MASK32),
        harmonics=lane_values(harm_m, 0x3F),
        scales=lane_values(scale, 0x1FFFFFF),
        gains_time=lane_values(gain_t, 0xFFFF),
        gains_rate=lane_values(gain_r, 0xFFFF),
        ma1_length=(values.pop(MA1_LENGTH, 31) & 0x1F) + 1,
        ma2_length=(values.pop(MA2_LENGTH, 31) & 0x1F) + 1,
    )
    if values:
        raise ValueError("unexpected writes to " + ", ".join(f"0x{a:02x}" for a in sorted(values)))
    return settings


WORKLOAD_HARMONICS = list(range(1, HARMONICS + 1))
WORKLOAD_AMPLITUDES, WORKLOAD_PHASES = detector(WORKLOAD_HARMONICS, corner=0.25)
TRACKING_GAINS = [0.06, 0.08, 0.10, 0.14, 0.18, 0.24]
RATE_GAINS = [g * g / 4 for g in TRACKING_GAINS]
ACQUIRE_HARMONICS = [1, 20, 21, 23, 25, 27, 29, 31][:HARMONICS]


def all_cases():
    workload = Case(
        name="workload",
        stimulus=Stimulus(
            harmonics=WORKLOAD_HARMONICS,
            amplitudes=WORKLOAD_AMPLITUDES,
            detector_phases=WORKLOAD_PHASES,
            arrival=drifting(0.2, 2.5e-4, 0.004, 120),
            noise=16.0,
            seed=1,
            overrange_epoch=START_EPOCH + 100,
        ),
        gains_time=TRACKING_GAINS,
        gains_rate=RATE_GAINS,
        ma1_length=8,
        ma2_length=8,
        records=136,
    )
    acquire = Case(
        name="acquire",
        stimulus=Stimulus(
            harmonics=ACQUIRE_HARMONICS,
            amplitudes=[1.0] * HARMONICS,
            detector_phases=[0.0] * HARMONICS,
            arrival=constant(0.3),
            noise=16.0,
            seed=2,
        ),
        gains_time=[0.02, 0.25, 0.25, 0.25, 0.25, 0.25],
        gains_rate=[0.0] * HARMONICS,
        ma1_length=1,
        ma2_length=17,
        records=40,
    )
    long32 = Case(
        name="long32",
        stimulus=Stimulus(
            harmonics=WORKLOAD_HARMONICS,
            amplitudes=WORKLOAD_AMPLITUDES,
            detector_phases=WORKLOAD_PHASES,
            arrival=drifting(-0.1, 1.5e-4, 0.002, 80),
            noise=16.0,
            seed=3,
        ),
        gains_time=TRACKING_GAINS,
        gains_rate=RATE_GAINS,
        ma1_length=32,
        ma2_length=4,
        records=112,
    )
    bad_record = Case(
        name="bad_record",
        stimulus=acquire.stimulus,
        gains_time=acquire.gains_time,
        gains_rate=acquire.gains_rate,
        ma1_length=acquire.ma1_length,
        ma2_length=acquire.ma2_length,
        records=acquire.records,
        corrupt=[(20, 1)],
    )
    return [workload, acquire, long32, bad_record]


# Files

WIDTHS = {
    "meta.hex": 8,
    "samples.hex": 4,
    "regs.hex": 10,
    "expect_est.hex": 12,
    "expect_hist.hex": 16,
}


def write_words(path, words):
    digits = WIDTHS[path.name]
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def read_words(path):
    digits = WIDTHS[path.name]
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if len(line) != digits:
            raise ValueError(f"{path.name} line {number}: expected {digits} hex digits, got {line!r}")
        try:
            words.append(int(line, 16))
        except ValueError:
            raise ValueError(f"{path.name} line {number}: not hex: {line!r}") from None
    return words


def simulate(case):
    samples, overrange = pulse_train(case.stimulus, case.sample_count)
    settings = case.settings()
    state, results = model.run(settings, samples, overrange, case.start_epoch, case.records)
    return samples, overrange, settings, state, results


def case_files(case):
    samples, overrange, settings, state, results = simulate(case)
    writes = register_writes(settings)
    estimates = [r.estimate for r in results]
    for index, bit in case.corrupt:
        estimates[index] ^= 1 << bit
    true_time = round(case.stimulus.arrival(64 * case.start_epoch) * TIME_ONE)
    meta = [
        case.sample_count,
        len(writes),
        case.start_epoch,
        case.records,
        settings.lanes,
        *state.error_counts,
        settings.ma1_length,
        settings.ma2_length,
        true_time & model.MASK32,
    ]
    return {
        "meta.hex": meta,
        "samples.hex": [int(f) << 12 | (x & 0xFFF) for x, f in zip(samples, overrange)],
        "regs.hex": [address << 32 | data for address, data in writes],
        "expect_est.hex": estimates,
        "expect_hist.hex": [word for r in results for word in r.history],
    }


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, words in case_files(case).items():
        write_words(folder / name, words)


def check_case(folder):
    """Reruns the model from a case's stimulus and settings; returns a list of mismatches."""
    words = {}
    for name in WIDTHS:
        path = folder / name
        if not path.is_file():
            return [f"{name} missing"]
        try:
            words[name] = read_words(path)
        except ValueError as problem:
            return [str(problem)]

    meta = words["meta.hex"]
    if len(meta) != 12:
        return [f"meta.hex has {len(meta)} words, expected 12"]
    count, writes, start, records, lanes = meta[:5]
    expected_lengths = {
        "samples.hex": count,
        "regs.hex": writes,
        "expect_est.hex": records,
        "expect_hist.hex": records * lanes,
    }
    problems = [
        f"{name} has {len(words[name])} words, meta gives {length}"
        for name, length in expected_lengths.items()
        if len(words[name]) != length
    ]
    if count < 64 * (start + records):
        problems.append(f"{count} samples do not reach the end of epoch {start + records - 1}")
    if problems:
        return problems

    try:
        settings = settings_from_writes([(w >> 32, w & model.MASK32) for w in words["regs.hex"]], lanes)
    except ValueError as problem:
        return [f"regs.hex: {problem}"]
    if (settings.ma1_length, settings.ma2_length) != tuple(meta[9:11]):
        problems.append("meta lengths differ from the MA1_LENGTH and MA2_LENGTH writes")
    samples = [model.wrap(w, 12) for w in words["samples.hex"]]
    overrange = [bool(w >> 12 & 1) for w in words["samples.hex"]]
    if any(w >> 13 for w in words["samples.hex"]):
        problems.append("samples.hex has bits set above bit 12")

    state, results = model.run(settings, samples, overrange, start, records)
    if list(state.error_counts) != meta[5:9]:
        problems.append(f"error counts {list(state.error_counts)}, meta gives {meta[5:9]}")
    for index, result in enumerate(results):
        found = words["expect_est.hex"][index]
        if found != result.estimate:
            problems.append(f"record {index} (epoch {result.epoch}): model {result.estimate:012x}, file {found:012x}")
        for k, word in enumerate(result.history):
            found = words["expect_hist.hex"][index * lanes + k]
            if found != word:
                problems.append(f"history {index} lane {k}: model {word:016x}, file {found:016x}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the case folders")
    parser.add_argument("--check", nargs="+", type=Path, metavar="CASE", help="check case folders instead")
    arguments = parser.parse_args()

    if arguments.check:
        failed = 0
        for folder in arguments.check:
            problems = check_case(folder)
            for problem in problems[:20]:
                print(f"{folder.name}: {problem}")
            if problems:
                failed += 1
                print(f"{folder.name}: FAIL ({len(problems)} mismatches)")
            else:
                print(f"{folder.name}: ok")
        return 1 if failed else 0

    for case in all_cases():
        write_case(case, arguments.out / case.name)
        print(f"{case.name}: {case.records} records from epoch {case.start_epoch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
