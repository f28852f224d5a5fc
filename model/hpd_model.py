"""Bit-exact reference model of the Estevan-HPD data path, from an NCO start to the records."""

import math
from dataclasses import dataclass, field

EPOCH_SAMPLES = 64
DELAY_WORDS = 32
WORD_BITS = 48
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap40(value):
    return wrap(value, 40)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# NCO and mixer

QUARTER_WAVE = tuple(math.floor(2047 * math.sin(math.pi * i / 128) + 0.5) for i in range(65))


def nco_sin_cos(theta):
    p = (theta >> 24) & 0xFF
    quadrant = p >> 6
    i = p & 0x3F
    low = QUARTER_WAVE[i]
    high = QUARTER_WAVE[64 - i]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def mix_epoch(samples, increment, offset, accumulator):
    """Returns the epoch's I and Q sums and the accumulator after the last sample."""
    i_sum = 0
    q_sum = 0
    for x in samples:
        sin, cos = nco_sin_cos((accumulator + offset) & MASK32)
        i_sum += x * cos
        q_sum += x * sin
        accumulator = (accumulator + increment) & MASK32
    return i_sum, q_sum, accumulator


def dump_words(i_sum, q_sum, restart, lost, overrange):
    i_word = int(restart) << 31 | int(lost) << 30 | (i_sum & 0x3FFFFFFF)
    q_word = int(overrange) << 31 | ((q_sum >> 29) & 1) << 30 | (q_sum & 0x3FFFFFFF)
    return i_word, q_word


def section_input(i_word, q_word):
    return wrap(i_word, 30) >> 10, wrap(q_word, 30) >> 10


# SECDED (47,40)

CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = tuple(p for p in range(3, 47) if p & (p - 1))
CODE_MASK = (1 << 47) - 1

NO_ERROR = "none"
SINGLE_ERROR = "single"
DOUBLE_ERROR = "double"


def pack_pair(pair):
    return (pair[0] & 0xFFFFF) << 20 | (pair[1] & 0xFFFFF)


def unpack_pair(data):
    return wrap(data >> 20, 20), wrap(data, 20)


def _syndrome(word):
    syndrome = 0
    for position in range(1, 47):
        if word >> position & 1:
            syndrome ^= position
    return syndrome


def secded_encode(data):
    word = 0
    for i, position in enumerate(DATA_POSITIONS):
        if data >> i & 1:
            word |= 1 << position
    syndrome = _syndrome(word)
    for position in CHECK_POSITIONS:
        if syndrome & position:
            word |= 1 << position
    if bin(word).count("1") & 1:
        word |= 1
    return word


def secded_extract(word):
    data = 0
    for i, position in enumerate(DATA_POSITIONS):
        if word >> position & 1:
            data |= 1 << i
    return data


def secded_decode(word):
    """Returns (status, corrected word) for a stored 48-bit word; bit 47 is ignored."""
    word &= CODE_MASK
    syndrome = _syndrome(word)
    odd = bin(word).count("1") & 1
    if odd and syndrome <= 46:
        return SINGLE_ERROR, word ^ (1 << syndrome)
    if odd or syndrome:
        return DOUBLE_ERROR, word
    return NO_ERROR, word


# Moving-average section

@dataclass
class LaneOutput:
    y: tuple
    filling: bool
    restart: bool
    read: bool = False
    error: str = NO_ERROR


class Section:
    """One moving-average section; holds=True gives section 2's hold on a filling input."""

    def __init__(self, lanes, length, holds, writeback_last=False):
        self.lanes = lanes
        self.holds = holds
        self.writeback_last = writeback_last
        self.length = length
        self.tap = 0
        self.sums = [(0, 0)] * lanes
        self.fill = [0] * lanes
        self.restart_pending = [True] * lanes
        self.memory = [[None] * DELAY_WORDS for _ in range(lanes)]
        self.single_count = 0
        self.double_count = 0

    def write_length(self, length):
        if not 1 <= length <= DELAY_WORDS:
            raise ValueError(f"length {length} out of range")
        self.length = length
        self.restart_pending = [True] * self.lanes

    def step(self, lane, x, restart=False, input_filling=False, flip_mask=0):
        length = self.length
        restart_now = self.restart_pending[lane] or restart
        self.restart_pending[lane] = False
        total = self.sums[lane]
        fill = self.fill[lane]
        held = self.holds and input_filling
        read = False
        error = NO_ERROR
        write_back = None

        if held:
            total = (0, 0)
            fill = 0
        elif restart_now or fill == 0:
            total = x
            fill = 1
        elif fill < length:
            total = (total[0] + x[0], total[1] + x[1])
            fill += 1
        else:
            address = (self.tap - length) % DELAY_WORDS
            stored = self.memory[lane][address]
            if stored is None:
                raise RuntimeError(f"lane {lane} read tap {address} before it was written")
            read = True
            error, corrected = secded_decode(stored)
            if error == DOUBLE_ERROR:
                self.double_count = min(self.double_count + 1, 0xFFFF)
                total = x
                fill = 1
            else:
                if error == SINGLE_ERROR:
                    self.single_count = min(self.single_count + 1, 0xFFFF)
                    write_back = (address, corrected)
                old = unpack_pair(secded_extract(corrected))
                total = (total[0] + x[0] - old[0], total[1] + x[1] - old[1])

        # The corrected word goes back before the new sample because with N = 32 both use one address.
        if write_back and not self.writeback_last:
            self.memory[lane][write_back[0]] = write_back[1]
        self.memory[lane][self.tap] = secded_encode(pack_pair(x)) ^ flip_mask
        if write_back and self.writeback_last:
            self.memory[lane][write_back[0]] = write_back[1]

        total = (wrap(total[0], 25), wrap(total[1], 25))
        self.sums[lane] = total
        self.fill[lane] = fill
        y = (total[0] >> 5, total[1] >> 5)
        return LaneOutput(y, held or fill < length, restart, read, error)

    def advance(self):
        self.tap = (self.tap + 1) % DELAY_WORDS


# CORDIC

CORDIC_ANGLES = tuple(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20 + 0.5) for i in range(18))


def cordic_phase(y_i, y_q):
    """Angle of (y_i, -y_q) in cycles, 20 bits unsigned."""
    x = 8 * y_i
    y = -8 * y_q
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 19
    for i in range(18):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = wrap(x, 26)
        y = wrap(y, 26)
        z = wrap(z, 21)
    return z % (1 << 20)


# Combiner

@dataclass
class LaneStep:
    count: int
    lane_time: int
    innovation: int


class Combiner:
    def __init__(self):
        self.tau = 0
        self.rho = 0
        self.locked = False

    def step(self, phases, filling, settings, restart=False):
        acquire = not self.locked or filling[0] or restart
        tau_p = 0 if acquire else wrap40(self.tau + self.rho)
        rho = self.rho
        lanes = []
        for k, phi in enumerate(phases):
            harmonic = settings.harmonics[k]
            predicted = (harmonic * tau_p) >> 4
            count = (predicted - phi + (1 << 19)) >> 20
            cycles = count * (1 << 20) + phi
            lane_time = wrap40((cycles * settings.scales[k]) >> 20)
            innovation = wrap40(lane_time - tau_p)
            if acquire:
                tau_p = lane_time
            else:
                tau_p = wrap40(tau_p + ((innovation * settings.gains_time[k]) >> 16))
                rho = wrap40(rho + ((innovation * settings.gains_rate[k]) >> 16))
            lanes.append(LaneStep(count, lane_time, innovation))
        self.tau = tau_p
        self.rho = 0 if acquire else rho
        self.locked = not any(filling)
        return acquire, lanes


# Records

STATUS_FILLING = 1 << 0
STATUS_ACQUIRE = 1 << 1
STATUS_LOST = 1 << 2
STATUS_CORRECTED = 1 << 3
STATUS_UNCORRECTABLE = 1 << 4
STATUS_OVERRANGE = 1 << 5


def estimate_word(status, tau):
    return (status & 0xFF) << 40 | (tau & MASK40)


def history_word(phase, count, innovation, lane, filling, acquire, error):
    return (
        (phase & 0xFFFFF) << 44
        | (count & 0x3FFFFF) << 22
        | (saturate(innovation >> 8, 16) & 0xFFFF) << 6
        | (lane & 7) << 3
        | int(filling) << 2
        | int(acquire) << 1
        | int(error)
    )


# Whole data path

@dataclass
class Settings:
    increments: list
    offsets: list
    harmonics: list
    scales: list
    gains_time: list
    gains_rate: list
    ma1_length: int = 32
    ma2_length: int = 32

    @property
    def lanes(self):
        return len(self.harmonics)


@dataclass(frozen=True)
class Injection:
    """Inverts word bits of the new-sample write of one section (1 or 2) and lane in one epoch."""
    section: int
    lane: int
    epoch: int
    bits: tuple

    def mask(self):
        mask = 0
        for bit in self.bits:
            if not 0 <= bit < WORD_BITS:
                raise ValueError(f"word bit {bit} out of range")
            mask ^= 1 << bit
        return mask


@dataclass
class EpochResult:
    epoch: int
    estimate: int
    history: list
    status: int
    tau: int
    acquire: bool
    dumps: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    counts: list = field(default_factory=list)
    innovations: list = field(default_factory=list)
    filling: list = field(default_factory=list)
    errors: list = field(default_factory=list)


class Model:
    def __init__(self, settings, writeback_last=False):
        lanes = settings.lanes
        self.settings = settings
        self.sections = (
            Section(lanes, settings.ma1_length, holds=False, writeback_last=writeback_last),
            Section(lanes, settings.ma2_length, holds=True, writeback_last=writeback_last),
        )
        self.combiner = Combiner()
        self.increments = [0] * lanes
        self.offsets = [0] * lanes
        self.accumulators = [0] * lanes
        self.start_pending = False

    def start_nco(self):
        self.start_pending = True

    def write_length(self, section, length):
        self.sections[section - 1].write_length(length)

    def step(self, epoch, samples, overrange=False, injections=()):
        if len(samples) != EPOCH_SAMPLES:
            raise ValueError(f"epoch {epoch} has {len(samples)} samples")
        settings = self.settings
        restart = self.start_pending
        if restart:
            self.increments = list(settings.increments)
            self.offsets = list(settings.offsets)
            self.accumulators = [0] * settings.lanes
            self.start_pending = False

        flips = {}
        for injection in injections:
            if injection.epoch == epoch:
                key = (injection.section, injection.lane)
                flips[key] = flips.get(key, 0) ^ injection.mask()

        result = EpochResult(epoch, 0, [], 0, 0, False)
        corrected = False
        uncorrectable = False
        for k in range(settings.lanes):
            i_sum, q_sum, self.accumulators[k] = mix_epoch(
                samples, self.increments[k], self.offsets[k], self.accumulators[k])
            i_word, q_word = dump_words(i_sum, q_sum, restart, False, overrange)
            first = self.sections[0].step(
                k, section_input(i_word, q_word), restart=restart, flip_mask=flips.get((1, k), 0))
            second = self.sections[1].step(
                k, first.y, restart=first.restart, input_filling=first.filling,
                flip_mask=flips.get((2, k), 0))
            errors = (first.error, second.error)
            corrected |= SINGLE_ERROR in errors
            uncorrectable |= DOUBLE_ERROR in errors
            result.dumps.append((i_word, q_word))
            result.phases.append(cordic_phase(*second.y))
            result.filling.append(first.filling or second.filling)
            result.errors.append(errors[0] != NO_ERROR or errors[1] != NO_ERROR)
        for section in self.sections:
            section.advance()

        acquire, lanes = self.combiner.step(result.phases, result.filling, settings, restart)
        status = 0
        if any(result.filling):
            status |= STATUS_FILLING
        if acquire:
            status |= STATUS_ACQUIRE
        if corrected:
            status |= STATUS_CORRECTED
        if uncorrectable:
            status |= STATUS_UNCORRECTABLE
        if overrange:
            status |= STATUS_OVERRANGE

        result.status = status
        result.tau = self.combiner.tau
        result.acquire = acquire
        result.estimate = estimate_word(status, self.combiner.tau)
        for k, lane in enumerate(lanes):
            result.counts.append(lane.count)
            result.innovations.append(lane.innovation)
            result.history.append(history_word(
                result.phases[k], lane.count, lane.innovation, k,
                result.filling[k], acquire, result.errors[k]))
        return result

    @property
    def error_counts(self):
        first, second = self.sections
        return first.single_count, first.double_count, second.single_count, second.double_count


def run(settings, samples, overrange, start_epoch, records, injections=(), writeback_last=False):
    """Runs from an NCO start at start_epoch; samples and overrange are indexed by sample number."""
    model = Model(settings, writeback_last)
    model.start_nco()
    results = []
    for epoch in range(start_epoch, start_epoch + records):
        first = epoch * EPOCH_SAMPLES
        window = slice(first, first + EPOCH_SAMPLES)
        results.append(model.step(epoch, samples[window], any(overrange[window]), injections))
    return model, results
