import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

# SIZES
WINDOW_SAMPLES = 2048
PHASES = 2048
CODE_CHIPS = 1024
USERS = 16
CODE_WORDS_PER_USER = 32
CODE_MEMORY_WORDS = 512
PARTITIONS = 4
DEFAULT_LANES = 9
DEFAULT_ENERGY_SHIFT = 10
STORED_ENERGY_MAX = 0xFFFF
WORD_MASK = 0xFFFFFFFF

# COMMAND OPCODES
OP_REG_WRITE = 0x1
OP_CODE_WRITE = 0x2
OP_CAPTURE = 0x3
OP_LOAD = 0x4
OP_SWEEP = 0x5
OP_STATUS = 0x6
OP_DROPS = 0x7

# RECORD TYPES
REC_SWEEP_START = 0x1
REC_DETECTION = 0x2
REC_SWEEP_END = 0x3
REC_CANCEL_END = 0x4
REC_STATUS = 0x5
REC_DROP_COUNT = 0x6

# REGISTERS
REG_ENERGY_SHIFT = 0x00

# BANK STATES
BANK_FREE = 0
BANK_FILLING = 1
BANK_FULL = 2


# OSCILLATOR TABLE

def _sine_table():
    half = [math.floor(127 * math.sin(2 * math.pi * k / 64) + 0.5) for k in range(32)]
    return np.array(half + [-value for value in half], dtype=np.int64)


SINE_TABLE = _sine_table()
SAMPLE_INDEX = np.arange(WINDOW_SAMPLES, dtype=np.int64)


def oscillator(freq):
    """Cosine and sine table values for samples 0 to 2,047 at Doppler word freq."""
    index = ((freq * SAMPLE_INDEX) & 0xFFFF) >> 10
    return SINE_TABLE[(index + 16) & 63], SINE_TABLE[index]


def wipe(samples_i, samples_q, freq):
    cosine, sine = oscillator(freq)
    wiped_i = (samples_i * cosine + samples_q * sine) >> 7
    wiped_q = (samples_q * cosine - samples_i * sine) >> 7
    return wiped_i, wiped_q


# CODES

def user_chips(code_memory, user):
    """Chips of one user as +1/-1, index 0 to 1,023."""
    base = CODE_WORDS_PER_USER * user
    words = np.asarray(code_memory[base:base + CODE_WORDS_PER_USER], dtype=np.int64)
    bits = (words[:, None] >> np.arange(32, dtype=np.int64)) & 1
    return 1 - 2 * bits.reshape(-1)


def sample_chips(chips, phase):
    """chip(n, phase) for n = 0 to 2,047."""
    return np.repeat(chips, 2)[(SAMPLE_INDEX - phase) % PHASES]


def chip_matrix(chips, phases):
    """One row of chip(n, p) per phase p."""
    doubled = np.repeat(chips, 2)
    phases = np.asarray(phases, dtype=np.int64)
    return doubled[(SAMPLE_INDEX[None, :] - phases[:, None]) % PHASES]


def correlate(samples_i, samples_q, chips, freqs, phases):
    """I and Q sums, shape (len(freqs), len(phases)), in exact integers."""
    wiped = []
    for freq in freqs:
        wiped_i, wiped_q = wipe(samples_i, samples_q, freq)
        wiped.extend([wiped_i, wiped_q])
    sums = chip_matrix(chips, phases) @ np.stack(wiped, axis=1)
    return sums[:, 0::2].T.copy(), sums[:, 1::2].T.copy()


def cancel_window(samples_i, samples_q, chips, phase, sum_i, sum_q, freq):
    """Residual after removing one detection, and the number of clipped values."""
    cosine, sine = oscillator(freq)
    rebuilt_i = sum_i * cosine - sum_q * sine
    rebuilt_q = sum_i * sine + sum_q * cosine
    signs = sample_chips(chips, phase)
    value_i = ((rebuilt_i + (1 << 17)) >> 18) * signs
    value_q = ((rebuilt_q + (1 << 17)) >> 18) * signs
    raw_i = samples_i - value_i
    raw_q = samples_q - value_q
    residual_i = np.clip(raw_i, -128, 127)
    residual_q = np.clip(raw_q, -128, 127)
    clipped = int(np.count_nonzero(raw_i != residual_i) + np.count_nonzero(raw_q != residual_q))
    return residual_i, residual_q, clipped


def sweep_passes(count, lanes):
    span = min(count + 2, PHASES)
    return -(-span // lanes)


# SAMPLE WORDS

def pack_samples(samples_i, samples_q):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    return ((samples_i & 0xFF) << 8) | (samples_q & 0xFF)


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    samples_i = ((words >> 8) & 0xFF) ^ 0x80
    samples_q = (words & 0xFF) ^ 0x80
    return samples_i - 0x80, samples_q - 0x80


# COMMAND WORDS

def cmd_reg_write(address, value):
    return [(OP_REG_WRITE << 28) | ((address & 0xFF) << 16) | (value & 0xFFFF)]


def cmd_code_write(first, words):
    count = len(words)
    assert 1 <= count <= CODE_MEMORY_WORDS
    header = (OP_CODE_WRITE << 28) | ((count - 1) << 12) | (first & 0x1FF)
    return [header] + [word & WORD_MASK for word in words]


def cmd_capture(enable):
    return [(OP_CAPTURE << 28) | (1 if enable else 0)]


def cmd_load():
    return [OP_LOAD << 28]


def cmd_sweep(user, first, count, freq_first, freq_step, threshold):
    assert 1 <= count <= PHASES
    word0 = (OP_SWEEP << 28) | ((user & 0xF) << 24) | ((first & 0x7FF) << 13) | (count - 1)
    word1 = ((freq_first & 0xFFFF) << 16) | (freq_step & 0xFFFF)
    word2 = threshold & 0xFFFF
    return [word0, word1, word2]


def cmd_status():
    return [OP_STATUS << 28]


def cmd_drops():
    return [OP_DROPS << 28]


def packet_length(first_word):
    if first_word >> 28 == OP_CODE_WRITE:
        return 2 + ((first_word >> 12) & 0x1FF)
    if first_word >> 28 == OP_SWEEP:
        return 3
    return 1


# RECORD WORDS

def rec_sweep_start(user, first, count):
    return [(REC_SWEEP_START << 28) | (user << 24) | (first << 13) | (count - 1)]


def rec_detection(user, partition, phase, start_count, freq, energy, sum_i, sum_q,
                  neighbour_low, neighbour_high):
    word0 = ((REC_DETECTION << 28) | (user << 24) | (partition << 22)
             | (int(neighbour_low == STORED_ENERGY_MAX) << 21)
             | (int(neighbour_high == STORED_ENERGY_MAX) << 20) | phase)
    return [
        word0,
        start_count & WORD_MASK,
        (freq << 16) | ((energy >> 32) & 0x3FF),
        energy & WORD_MASK,
        sum_i & WORD_MASK,
        sum_q & WORD_MASK,
        (neighbour_high << 16) | neighbour_low,
    ]


def rec_sweep_end(user, passes, no_window, detected):
    return [(REC_SWEEP_END << 28) | (user << 24) | (passes << 12)
            | (int(no_window) << 1) | int(detected)]


def rec_cancel_end(user, phase):
    return [(REC_CANCEL_END << 28) | (user << 24) | phase]


def rec_status(bank_a, bank_b, window_loaded, capture_enabled, overflow, energy_shift,
               sample_count):
    word0 = ((REC_STATUS << 28) | bank_a | (bank_b << 2) | (int(window_loaded) << 4)
             | (int(capture_enabled) << 5) | (int(overflow) << 6) | (energy_shift << 8))
    return [word0, sample_count & WORD_MASK]


def rec_drop_count(partial_windows, samples_dropped):
    return [(REC_DROP_COUNT << 28) | partial_windows, samples_dropped]


# SWEEP REPORTS

@dataclass
class PartitionPeak:
    freq: int
    phase: int
    energy: int
    sum_i: int
    sum_q: int
    neighbour_low: int
    neighbour_high: int


@dataclass
class SweepReport:
    user: int
    first: int
    count: int
    passes: int
    no_window: bool
    start_count: int = 0
    peaks: list = field(default_factory=list)
    chosen: int = 0
    detected: bool = False
    clipped: int = 0

    @property
    def peak(self):
        return self.peaks[self.chosen]


# ENGINE

@dataclass
class Bank:
    state: int = BANK_FREE
    samples: list = field(default_factory=list)
    start_count: int = 0


class AcqModel:
    def __init__(self, lanes=DEFAULT_LANES, code_memory=None):
        self.lanes = lanes
        self.code_memory = [0] * CODE_MEMORY_WORDS
        if code_memory is not None:
            self.code_memory = [word & WORD_MASK for word in code_memory]
        self.energy_memory = np.zeros((PARTITIONS, PHASES), dtype=np.int64)
        self.banks = [Bank(), Bank()]
        self.residual_i = np.zeros(WINDOW_SAMPLES, dtype=np.int64)
        self.residual_q = np.zeros(WINDOW_SAMPLES, dtype=np.int64)
        self.residual_start = 0
        self.results = []
        self.sweeps = []
        self.executed = []
        self.packets_received = 0
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.energy_shift = DEFAULT_ENERGY_SHIFT
        self.capture_enabled = False
        self.window_loaded = False
        self.sample_count = 0
        self.partial_windows = 0
        self.samples_dropped = 0
        self.full_order = []
        self.filling = None
        for bank in self.banks:
            bank.state = BANK_FREE
        self.decoder = []
        self.queue = deque()

    def receiver_reset(self):
        self._discard_partial()

    # CAPTURE SIDE

    def receive(self, words):
        """Samples that the core side takes from the FIFO, in order."""
        if not self.capture_enabled:
            return
        for word in words:
            self._take_sample(int(word) & 0xFFFF)

    def end_burst(self):
        self._discard_partial()

    def _take_sample(self, word):
        count_before = self.sample_count
        self.sample_count = (self.sample_count + 1) & WORD_MASK

        if self.filling is None:
            free = [index for index, bank in enumerate(self.banks) if bank.state == BANK_FREE]
            if not free:
                self.samples_dropped = min(self.samples_dropped + 1, WORD_MASK)
                return
            self.filling = free[0]
            bank = self.banks[self.filling]
            bank.state = BANK_FILLING
            bank.samples = []
            bank.start_count = count_before

        bank = self.banks[self.filling]
        bank.samples.append(word)
        if len(bank.samples) == WINDOW_SAMPLES:
            bank.state = BANK_FULL
            self.full_order.append(self.filling)
            self.filling = None
            self._advance()

    def _discard_partial(self):
        if self.filling is None:
            return
        self.banks[self.filling].state = BANK_FREE
        self.filling = None
        self.partial_windows = min(self.partial_windows + 1, 0xFFFF)

    # COMMAND SIDE

    def feed(self, words):
        """Command words in arrival order; returns the result words they caused so far."""
        first_result = len(self.results)
        for word in words:
            self.decoder.append(int(word) & WORD_MASK)
            if len(self.decoder) == packet_length(self.decoder[0]):
                self.queue.append((self.packets_received, self.decoder))
                self.packets_received += 1
                self.decoder = []
        self._advance()
        return self.results[first_result:]

    @property
    def blocked(self):
        return bool(self.queue)

    def _advance(self):
        while self.queue:
            serial, packet = self.queue[0]
            if packet[0] >> 28 == OP_LOAD and not self.full_order and self.capture_enabled:
                return
            self.queue.popleft()
            first_result = len(self.results)
            self._execute(packet)
            self.executed.append((serial, packet[0] >> 28, first_result, len(self.results)))

    def _execute(self, packet):
        opcode = packet[0] >> 28
        if opcode == OP_REG_WRITE:
            if (packet[0] >> 16) & 0xFF == REG_ENERGY_SHIFT:
                self.energy_shift = packet[0] & 0x1F
        elif opcode == OP_CODE_WRITE:
            first = packet[0] & 0x1FF
            for offset, word in enumerate(packet[1:]):
                self.code_memory[(first + offset) % CODE_MEMORY_WORDS] = word
        elif opcode == OP_CAPTURE:
            self.capture_enabled = bool(packet[0] & 1)
        elif opcode == OP_LOAD:
            self._load()
        elif opcode == OP_SWEEP:
            self._sweep(packet)
        elif opcode == OP_STATUS:
            self.results += rec_status(self.banks[0].state, self.banks[1].state,
                                       self.window_loaded, self.capture_enabled, False,
                                       self.energy_shift, self.sample_count)
        elif opcode == OP_DROPS:
            self.results += rec_drop_count(self.partial_windows, self.samples_dropped)
            self.partial_windows = 0
            self.samples_dropped = 0

    def _load(self):
        if not self.full_order:
            return
        bank = self.banks[self.full_order.pop(0)]
        self.residual_i, self.residual_q = unpack_samples(bank.samples)
        self.residual_start = bank.start_count
        self.window_loaded = True
        bank.state = BANK_FREE

    # SEARCH AND CANCELLATION

    def _sweep(self, packet):
        user = (packet[0] >> 24) & 0xF
        first = (packet[0] >> 13) & 0x7FF
        count = (packet[0] & 0x7FF) + 1
        freq_first = packet[1] >> 16
        freq_step = packet[1] & 0xFFFF
        threshold = packet[2] & 0xFFFF
        self.results += rec_sweep_start(user, first, count)

        if not self.window_loaded:
            self.sweeps.append(SweepReport(user, first, count, 0, True))
            self.results += rec_sweep_end(user, 0, True, False)
            return

        report = self.search(user, first, count, freq_first, freq_step)
        peak = report.peak
        report.detected = peak.energy >= threshold << self.energy_shift
        self.sweeps.append(report)

        if report.detected:
            self.results += rec_detection(user, report.chosen, peak.phase, self.residual_start,
                                          peak.freq, peak.energy, peak.sum_i, peak.sum_q,
                                          peak.neighbour_low, peak.neighbour_high)
        self.results += rec_sweep_end(user, report.passes, False, report.detected)

        if report.detected:
            chips = user_chips(self.code_memory, user)
            self.residual_i, self.residual_q, report.clipped = cancel_window(
                self.residual_i, self.residual_q, chips, peak.phase, peak.sum_i, peak.sum_q,
                peak.freq)
            self.results += rec_cancel_end(user, peak.phase)

    def search(self, user, first, count, freq_first, freq_step):
        """Search passes of one sweep on the residual window; updates the energy memories."""
        span = min(count + 2, PHASES)
        phases = (first - 1 + np.arange(span, dtype=np.int64)) % PHASES
        commanded = ((phases - first) % PHASES) < count
        freqs = [(freq_first + k * freq_step) & 0xFFFF for k in range(PARTITIONS)]
        chips = user_chips(self.code_memory, user)

        sums_i, sums_q = correlate(self.residual_i, self.residual_q, chips, freqs, phases)
        energies = sums_i * sums_i + sums_q * sums_q
        stored = np.minimum(energies >> self.energy_shift, STORED_ENERGY_MAX)
        self.energy_memory[:, phases] = stored

        report = SweepReport(user, first, count, sweep_passes(count, self.lanes), False,
                             self.residual_start)
        for k, freq in enumerate(freqs):
            # argmax takes the first maximum, as a strict-greater scan in pass-then-lane order does
            best = int(np.argmax(np.where(commanded, energies[k], -1)))
            phase = int(phases[best])
            report.peaks.append(PartitionPeak(
                freq=freq,
                phase=phase,
                energy=int(energies[k, best]),
                sum_i=int(sums_i[k, best]),
                sum_q=int(sums_q[k, best]),
                neighbour_low=int(self.energy_memory[k, (phase - 1) % PHASES]),
                neighbour_high=int(self.energy_memory[k, (phase + 1) % PHASES]),
            ))

        for k in range(1, PARTITIONS):
            if report.peaks[k].energy > report.peaks[report.chosen].energy:
                report.chosen = k
        return report


# STIMULUS

@dataclass
class UserSignal:
    user: int
    phase: int
    doppler: int
    amplitude: float
    carrier: float = 0.0


def make_codes(seed, users=USERS):
    rng = np.random.default_rng(seed)
    return 1 - 2 * rng.integers(0, 2, size=(users, CODE_CHIPS), dtype=np.int64)


def pack_codes(codes):
    """Code memory words; a chip of -1 is a set bit."""
    bits = (np.asarray(codes) < 0).astype(np.int64).reshape(-1, 32)
    return [int(word) for word in (bits << np.arange(32, dtype=np.int64)).sum(axis=1)]


def synthesize(codes, users, noise=0.0, rng=None, count=WINDOW_SAMPLES):
    """Sample words for users at window phases, plus complex Gaussian noise, quantised to 8 bits."""
    index = np.arange(count, dtype=np.int64)
    signal = np.zeros(count, dtype=complex)
    for entry in users:
        chips = np.repeat(codes[entry.user], 2)[(index - entry.phase) % PHASES]
        angle = 2 * np.pi * entry.doppler * index / 65536 + entry.carrier
        signal += entry.amplitude * chips * np.exp(1j * angle)
    if noise > 0:
        signal += rng.normal(0.0, noise, count) + 1j * rng.normal(0.0, noise, count)
    samples_i = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    samples_q = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return pack_samples(samples_i, samples_q)
