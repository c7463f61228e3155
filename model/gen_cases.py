import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import acq_model as model

CODE_SEED = 1024
ALL_CODES = model.make_codes(CODE_SEED, model.USERS + 1)
CODES = ALL_CODES[:model.USERS]
SPARE = model.USERS  # a code that is not in code memory until a case writes it
CODE_MEMORY = model.pack_codes(CODES)

# TIMING ESTIMATES, CORE CYCLES
CORE_PERIOD_NS = 8.333
SAMPLE_CYCLES = 4.8
PASS_CYCLES = 2070
LOAD_CYCLES = 520
BURST_GAP_NS = 500
BURST_SETTLE_CYCLES = 40
SHORT_SETTLE_CYCLES = 32

NO_CAPTURE_EFFECT = {model.OP_SWEEP, model.OP_REG_WRITE, model.OP_CODE_WRITE}
NEED_WAIT = {model.OP_SWEEP, model.OP_LOAD, model.OP_STATUS, model.OP_DROPS}


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def window(users, noise, seed, count=model.WINDOW_SAMPLES):
    return model.synthesize(ALL_CODES, users, noise, np.random.default_rng(seed), count)


def spare_code_words():
    return model.pack_codes(ALL_CODES[SPARE:SPARE + 1])


class Case:
    def __init__(self, name, lanes, code_memory=None):
        self.name = name
        self.model = model.AcqModel(lanes, code_memory)
        self.samples = []
        self.commands = []
        self.expected = []
        self.masks = []
        self.steps = []
        self.bursts = 0
        self.settled = 0

        self.time = 0.0
        self.engine_free = 0.0
        self.issue_time = {}
        self.start_time = {}
        self.packet_words = {}
        self.emit_time = []
        self.accounted = 0
        self.sweeps_accounted = 0

    # STEPS

    def note(self, text):
        self.steps.append(f"# {text}")

    def send(self, *packets):
        words = [word for packet in packets for word in packet]
        self.steps.append(f"cmd {len(self.commands)} {len(words)}")
        self.commands += words

        first_serial = self.model.packets_received
        for offset, packet in enumerate(packets):
            self.issue_time[first_serial + offset] = self.time
            self.packet_words[first_serial + offset] = len(packet)
        self.model.feed(words)
        self._record()

        self.time += 2 * len(words)
        if len(packets) > 1:
            # the decoder holds one packet, so the last one is taken when the one before it starts
            started = self.start_time.get(first_serial + len(packets) - 2)
            if started is not None:
                self.time = max(self.time, started)

    def burst(self, words, tail=2, load_ahead=False):
        self._check_burst(len(words) if tail > 0 else len(words) - 1)
        if self.bursts:
            self.steps.append(f"gap {BURST_GAP_NS}")
            self.time += BURST_GAP_NS / CORE_PERIOD_NS
        self.bursts += 1

        # A LOAD sent just ahead of the burst still runs its 512-cycle pass when the first
        # sample arrives, so the burst fills the other bank and the loaded one is free again
        # long before the burst ends. The model takes the samples first for that reason.
        load = model.cmd_load()
        if load_ahead:
            states = sorted(bank.state for bank in self.model.banks)
            require(states == [model.BANK_FREE, model.BANK_FULL] and tail > 0
                    and len(words) == model.WINDOW_SAMPLES and not self.model.blocked,
                    f"{self.name}: a LOAD ahead of a burst needs one full bank and a whole window")
            self.issue_time[self.model.packets_received] = self.time
            self.packet_words[self.model.packets_received] = len(load)
            self.steps.append(f"cmd {len(self.commands)} {len(load)}")
            self.commands += load

        self.steps.append(f"burst {len(self.samples)} {len(words)} {tail}")
        self.samples += [int(word) for word in words]
        self.time += len(words) * SAMPLE_CYCLES
        self.model.receive(words if tail > 0 else words[:-1])
        if load_ahead:
            self.model.feed(load)
        self.model.end_burst()
        self._record()
        self.idle(BURST_SETTLE_CYCLES)

    def wait(self, words=None):
        words = len(self.expected) if words is None else words
        require(0 < words <= len(self.expected), f"{self.name}: wait for {words} words")
        self.steps.append(f"wait {words}")
        self.time = max(self.time, self.emit_time[words - 1])
        for serial, _, first, end in self.model.executed:
            if first <= words - 1 < end:
                self.settled = max(self.settled, serial + (1 if end <= words else 0))

    def idle(self, cycles):
        self.steps.append(f"idle {cycles}")
        self.time += cycles
        executed = {entry[0]: entry[1] for entry in self.model.executed}
        for serial in range(self.settled, self.model.packets_received):
            opcode = executed.get(serial)
            short = opcode is not None and opcode not in NEED_WAIT
            if short and cycles >= SHORT_SETTLE_CYCLES:
                self.settled = serial + 1
            elif opcode == model.OP_LOAD and cycles >= LOAD_CYCLES + SHORT_SETTLE_CYCLES:
                self.settled = serial + 1
            else:
                break

    def measure(self, on):
        self.steps.append("measure on" if on else "measure off")

    # BOOKKEEPING

    def _record(self):
        words = self.model.results[len(self.expected):]
        self.expected += words
        self.masks += [model.WORD_MASK] * len(words)
        for serial, opcode, first, end in self.model.executed[self.accounted:]:
            start = max(self.engine_free, self.issue_time[serial], self.time)
            finish = start + 4
            if opcode == model.OP_SWEEP:
                report = self.model.sweeps[self.sweeps_accounted]
                self.sweeps_accounted += 1
                finish = start + 20 + PASS_CYCLES * (report.passes + int(report.detected))
            elif opcode == model.OP_LOAD:
                finish = start + LOAD_CYCLES
            elif opcode == model.OP_CODE_WRITE:
                finish = start + self.packet_words[serial]
            self.start_time[serial] = start
            self.engine_free = finish
            self.emit_time += [finish] * (end - first)
        self.accounted = len(self.model.executed)

    def _check_burst(self, arriving):
        # A burst must meet the same bank states whatever the command timing.
        executed = {entry[0]: entry[1] for entry in self.model.executed}
        for serial in range(self.settled, self.model.packets_received):
            opcode = executed.get(serial)
            if opcode is not None:
                require(opcode in NO_CAPTURE_EFFECT,
                        f"{self.name}: command {serial} (opcode {opcode}) may run during a burst")
        if self.model.blocked:
            pending = list(self.model.queue)
            require(len(pending) <= 2, f"{self.name}: more than one packet behind a waiting LOAD")
            if len(pending) == 2:
                require(pending[1][1][0] >> 28 != model.OP_CODE_WRITE,
                        f"{self.name}: CODE_WRITE behind a waiting LOAD")
            require(self.model.filling is None and arriving == model.WINDOW_SAMPLES,
                    f"{self.name}: a burst that wakes a LOAD must be exactly one window")
            require(any(bank.state == model.BANK_FREE for bank in self.model.banks),
                    f"{self.name}: no free bank for the burst that wakes a LOAD")

    # OUTPUT

    def cycles(self):
        return int(max(self.time, self.engine_free))

    def write(self, folder, header):
        folder.mkdir(parents=True, exist_ok=True)
        require(self.model.packets_received == len(self.model.executed) and not self.model.decoder,
                f"{self.name}: commands left unexecuted")
        require(self.steps and self.steps[-1].startswith("wait"),
                f"{self.name}: must end with a wait")

        def hex_file(name, values, digits):
            lines = [f"// {header}"] + [f"{value:0{digits}x}" for value in values]
            (folder / name).write_text("\n".join(lines) + "\n")

        hex_file("samples.hex", self.samples, 4)
        hex_file("commands.hex", self.commands, 8)
        hex_file("expected.hex", self.expected, 8)
        hex_file("mask.hex", self.masks, 8)
        (folder / "steps.txt").write_text("\n".join([f"# {header}"] + self.steps) + "\n")


def start_case(name, lanes, shift=None):
    case = Case(name, lanes)
    case.note("codes and capture")
    packets = [model.cmd_code_write(0, CODE_MEMORY)]
    if shift is not None:
        packets.append(model.cmd_reg_write(model.REG_ENERGY_SHIFT, shift))
    packets.append(model.cmd_capture(True))
    case.send(*packets)
    case.idle(SHORT_SETTLE_CYCLES)
    return case


def finish_case(case):
    case.note("counters")
    case.send(model.cmd_drops())
    case.wait()
    return case


def last_sweeps(case, count):
    return case.model.sweeps[-count:]


# WORKLOAD

WORKLOAD_SHIFT = 16
WORKLOAD_FREQ_FIRST = 0
WORKLOAD_FREQ_STEP = 32
WORKLOAD_NOISE = 5.0
WORKLOAD_STRONG = [
    model.UserSignal(2, 400, 32, 72.0, 0.4),
    model.UserSignal(5, 1100, 96, 22.0, 2.1),
    model.UserSignal(9, 1700, 0, 16.0, 4.0),
]
WORKLOAD_WEAK_USER = 13
WORKLOAD_WEAK_FIRST = 850
WORKLOAD_RANGE = 100
WORKLOAD_THRESHOLD = 2000


def workload_strong_sweeps():
    return [model.cmd_sweep(entry.user, entry.phase - 50, WORKLOAD_RANGE, WORKLOAD_FREQ_FIRST,
                            WORKLOAD_FREQ_STEP, WORKLOAD_THRESHOLD) for entry in WORKLOAD_STRONG]


def weak_candidates():
    """Cells where the strong users leak most into the weak user's code, largest first."""
    samples_i, samples_q = model.unpack_samples(window(WORKLOAD_STRONG, WORKLOAD_NOISE, 11))
    phases = (WORKLOAD_WEAK_FIRST + np.arange(3, WORKLOAD_RANGE - 3)) % model.PHASES
    freqs = [(WORKLOAD_FREQ_FIRST + k * WORKLOAD_FREQ_STEP) & 0xFFFF
             for k in range(model.PARTITIONS)]
    chips = model.user_chips(CODE_MEMORY, WORKLOAD_WEAK_USER)
    sums_i, sums_q = model.correlate(samples_i, samples_q, chips, freqs, phases)
    leak = sums_i + 1j * sums_q
    order = np.argsort(-np.abs(leak), axis=None, kind="stable")
    candidates = []
    for flat in order[:24]:
        k, index = divmod(int(flat), len(phases))
        candidates.append((k, int(phases[index]), leak[k, index]))
    return candidates, float(np.max(np.abs(leak)))


def build_workload(lanes, weak, weak_threshold):
    case = start_case("workload", lanes, WORKLOAD_SHIFT)
    weak_sweep = model.cmd_sweep(WORKLOAD_WEAK_USER, WORKLOAD_WEAK_FIRST, WORKLOAD_RANGE,
                                 WORKLOAD_FREQ_FIRST, WORKLOAD_FREQ_STEP, weak_threshold)

    case.note("first window: three strong users hide a weak one")
    case.burst(window(WORKLOAD_STRONG + [weak], WORKLOAD_NOISE, 11))
    case.measure(True)
    words_before = len(case.expected)
    case.send(model.cmd_load(), weak_sweep, *workload_strong_sweeps(), weak_sweep)
    case.wait(words_before + 1)

    case.note("two more windows captured while the first is searched")
    wrap_users = [model.UserSignal(7, 1990, 65516, 20.0, 1.0),
                  model.UserSignal(14, 30, 20, 14.0, 5.5)]
    case.burst(window(wrap_users, WORKLOAD_NOISE, 12))
    case.burst(window([model.UserSignal(0, 640, 64, 18.0, 3.0)], WORKLOAD_NOISE, 13))
    case.wait()
    case.measure(False)

    case.note("second and third windows")
    case.send(model.cmd_load(),
              model.cmd_sweep(7, 1950, WORKLOAD_RANGE, 65496, 20, WORKLOAD_THRESHOLD),
              model.cmd_sweep(14, 0, WORKLOAD_RANGE, 65496, 20, WORKLOAD_THRESHOLD))
    case.send(model.cmd_load(),
              model.cmd_sweep(0, 600, WORKLOAD_RANGE, 0, 32, WORKLOAD_THRESHOLD),
              model.cmd_status())
    case.wait()
    return finish_case(case)


def check_workload(case, weak):
    sweeps = case.model.sweeps
    require(len(sweeps) == 8, "workload: sweep count")
    missed, strong, middle, low, found = sweeps[:5]
    require(not missed.detected, "workload: weak user seen before cancellation")
    require(strong.detected and strong.peak.energy >> WORKLOAD_SHIFT > model.STORED_ENERGY_MAX,
            "workload: strong user not above the stored-energy ceiling")
    require(strong.peak.neighbour_low == model.STORED_ENERGY_MAX
            and strong.peak.neighbour_high == model.STORED_ENERGY_MAX,
            "workload: strong user neighbours not saturated")
    for report, entry in zip([strong, middle, low], WORKLOAD_STRONG):
        require(report.detected and report.peak.phase == entry.phase
                and report.peak.freq == entry.doppler, f"workload: user {entry.user} not found")
    require(middle.peak.energy >> WORKLOAD_SHIFT < model.STORED_ENERGY_MAX,
            "workload: middle user saturates")
    require(found.detected and found.peak.phase == weak.phase and found.peak.freq == weak.doppler,
            "workload: weak user not found after cancellation")
    for report, phase in zip(sweeps[5:], [1990, 30, 640]):
        require(report.detected and report.peak.phase == phase, f"workload: phase {phase} missed")


def case_workload(lanes):
    candidates, leak_max = weak_candidates()
    # Set the weak user's carrier against the strongest leak at its own cell, so that only
    # cancelling the strong users can reveal it; the threshold sits above every leak.
    weak_threshold = int((1.15 * leak_max) ** 2) >> WORKLOAD_SHIFT
    gain = model.WINDOW_SAMPLES * 127 / 128
    for k, phase, leak in candidates:
        weak = model.UserSignal(WORKLOAD_WEAK_USER, phase,
                                (WORKLOAD_FREQ_FIRST + k * WORKLOAD_FREQ_STEP) & 0xFFFF,
                                1.7 * leak_max / gain, float(np.angle(leak)) + np.pi)
        case = build_workload(lanes, weak, weak_threshold)
        try:
            check_workload(case, weak)
            return case
        except CaseError:
            continue
    raise CaseError("workload: no weak-user placement meets the case")


# EDGES

EDGE_FREQ_FIRST = 0
EDGE_FREQ_STEP = 48
EDGE_USERS = [
    model.UserSignal(1, 500, 48, 10.0, 0.3),
    model.UserSignal(2, 700, 96, 10.0, 1.3),
    model.UserSignal(7, 730, 0, 10.0, 2.3),
    model.UserSignal(4, 1, 0, 8.0, 3.3),
    model.UserSignal(11, 2, 96, 8.0, 4.3),
    model.UserSignal(5, 66, 144, 8.0, 5.3),
    model.UserSignal(6, 127, 48, 8.0, 0.8),
    model.UserSignal(8, 1300, 0, 8.0, 1.8),
]
CLIP_USER = model.UserSignal(12, 1800, 24, 115.0, 0.6)
WRAP_USER = model.UserSignal(13, 400, 65530, 6.0, 2.6)


def edge_sweep(user, first, count, threshold):
    return model.cmd_sweep(user, first, count, EDGE_FREQ_FIRST, EDGE_FREQ_STEP, threshold)


def peak_energy(case, user, phase, freq):
    chips = model.user_chips(case.model.code_memory, user)
    sums_i, sums_q = model.correlate(case.model.residual_i, case.model.residual_q, chips,
                                     [freq], [phase])
    return int(sums_i[0, 0]) ** 2 + int(sums_q[0, 0]) ** 2


def case_edges(lanes):
    case = Case("edges", lanes)

    case.note("codes written from address 384, wrapping at 512")
    rotated = CODE_MEMORY[384:] + CODE_MEMORY[:384]
    case.send(model.cmd_code_write(384, rotated), model.cmd_capture(True))
    case.idle(SHORT_SETTLE_CYCLES)

    case.note("sweep before any window")
    case.send(edge_sweep(0, 100, 10, 0))
    case.wait()
    require(case.model.sweeps[-1].no_window, "edges: window present")

    case.note("two windows, the second waits in the other bank")
    case.burst(window(EDGE_USERS, 4.0, 21))
    case.burst(window([CLIP_USER, WRAP_USER], 4.0, 22))
    case.send(model.cmd_load(), edge_sweep(1, 500, 1, 65535), edge_sweep(1, 500, 1, 0))
    case.wait()
    single, residual = last_sweeps(case, 2)
    require(single.detected and single.peak.phase == 500 and single.passes == 1,
            "edges: one-phase sweep")
    require(single.peak.neighbour_low == single.peak.neighbour_high == model.STORED_ENERGY_MAX,
            "edges: one-phase sweep neighbours not saturated")
    require(residual.peaks[single.chosen].energy * 10 < single.peak.energy,
            "edges: user 1 not cancelled")

    case.note("range edges; another user's sweep first fills the energy memory")
    case.send(edge_sweep(3, 690, 46, 65535))
    case.send(edge_sweep(2, 701, 10, 2000), edge_sweep(7, 720, 10, 2000))
    case.wait()
    fill, low_edge, high_edge = last_sweeps(case, 3)
    require(not fill.detected, "edges: fill sweep detected")
    require(low_edge.detected and low_edge.peak.phase == 701
            and low_edge.peak.neighbour_low == model.STORED_ENERGY_MAX
            and low_edge.peak.neighbour_high < model.STORED_ENERGY_MAX,
            "edges: low range edge")
    require(high_edge.detected and high_edge.peak.phase == 729
            and high_edge.peak.neighbour_high == model.STORED_ENERGY_MAX
            and high_edge.peak.neighbour_low < model.STORED_ENERGY_MAX,
            "edges: high range edge")

    case.note("code word boundaries, each followed by a look at the residual")
    for user, first, count in [(4, 0, 3), (11, 2044, 8), (5, 65, 3), (6, 126, 3)]:
        case.send(edge_sweep(user, first, count, 2000), edge_sweep(user, first, count, 0))
        case.wait()
        found, residual = last_sweeps(case, 2)
        planted = next(entry for entry in EDGE_USERS if entry.user == user)
        require(found.detected and found.peak.phase == planted.phase
                and found.peak.freq == planted.doppler, f"edges: user {user} not found")
        require(residual.peaks[found.chosen].energy * 10 < found.peak.energy,
                f"edges: user {user} not cancelled")

    case.note("threshold at full width")
    case.send(model.cmd_reg_write(model.REG_ENERGY_SHIFT, 0x00EE),
              model.cmd_reg_write(0x01, 3), [0x00000000], [0xF1234567], model.cmd_status())
    case.wait()
    require(case.model.energy_shift == 14, "edges: shift")
    energy = peak_energy(case, 8, 1300, 0)
    exact = energy >> 14
    case.send(edge_sweep(8, 1300, 1, exact + 1), edge_sweep(8, 1300, 1, exact))
    case.wait()
    above, equal = last_sweeps(case, 2)
    require(not above.detected and equal.detected and equal.peak.energy == energy,
            "edges: threshold boundary")

    case.note("extreme shifts")
    case.send(model.cmd_reg_write(model.REG_ENERGY_SHIFT, 0), edge_sweep(1, 495, 10, 65535),
              model.cmd_reg_write(model.REG_ENERGY_SHIFT, 31), edge_sweep(2, 698, 5, 0),
              model.cmd_status())
    case.wait()
    unshifted, shifted = last_sweeps(case, 2)
    require(unshifted.detected and unshifted.peak.neighbour_low == model.STORED_ENERGY_MAX,
            "edges: shift 0")
    require(shifted.detected and shifted.peak.neighbour_low == 0, "edges: shift 31")

    case.note("second window: residual clipping and Doppler wrap")
    case.send(model.cmd_reg_write(model.REG_ENERGY_SHIFT, 10), model.cmd_load(),
              edge_sweep(12, 1799, 3, 2000), edge_sweep(12, 1800, 1, 0),
              model.cmd_sweep(13, 398, 5, 65500, 30, 1000))
    case.wait()
    clipped, after, wrapped = last_sweeps(case, 3)
    require(clipped.detected and clipped.clipped > 0, "edges: no residual clipping")
    require(after.detected and after.peak.phase == 1800, "edges: clipped residual")
    require(wrapped.detected and wrapped.chosen == 1 and wrapped.peak.freq == 65530
            and wrapped.peaks[2].freq == 24, "edges: Doppler wrap")
    return finish_case(case)


# DROPS AND COLLISIONS

def case_drops(lanes):
    case = start_case("drops", lanes)
    case.send(model.cmd_status())
    case.wait()

    case.note("LOAD waits for the first window")
    case.send(model.cmd_load(), model.cmd_sweep(1, 190, 20, 0, 64, 2000))
    case.burst(window([model.UserSignal(1, 200, 64, 12.0, 0.5)], 4.0, 31))
    case.wait()

    case.note("both banks full, the fourth window is dropped")
    case.burst(window([model.UserSignal(3, 850, 0, 15.0, 1.0),
                       model.UserSignal(SPARE, 860, 0, 12.0, 2.0)], 4.0, 32))
    case.burst(window([model.UserSignal(5, 1200, 128, 6.0, 3.0),
                       model.UserSignal(7, 1210, 64, 12.0, 4.0)], 4.0, 33))
    case.burst(window([model.UserSignal(9, 300, 0, 20.0, 5.0)], 4.0, 34))
    case.send(model.cmd_status(), model.cmd_drops(), model.cmd_drops())
    case.wait()
    require(case.model.samples_dropped == 0 and case.expected[-3] == model.WINDOW_SAMPLES,
            "drops: dropped window not counted")

    case.note("CODE_WRITE queued behind a sweep, SWEEP queued behind a cancellation")
    case.send(model.cmd_load(), model.cmd_sweep(3, 842, 20, 0, 64, 2000),
              model.cmd_code_write(96, spare_code_words()),
              model.cmd_sweep(3, 842, 20, 0, 64, 2000),
              model.cmd_sweep(3, 842, 20, 0, 64, 0))
    case.wait()
    old_code, new_code, residual = last_sweeps(case, 3)
    require(old_code.detected and old_code.peak.phase == 850, "drops: old code")
    require(new_code.detected and new_code.peak.phase == 860, "drops: new code")
    require(residual.peaks[new_code.chosen].energy * 10 < new_code.peak.energy,
            "drops: residual")

    case.note("REG_WRITE queued behind a sweep")
    case.send(model.cmd_load(), model.cmd_sweep(5, 1195, 10, 0, 64, 65535),
              model.cmd_reg_write(model.REG_ENERGY_SHIFT, 12),
              model.cmd_sweep(7, 1205, 10, 0, 64, 3000), model.cmd_status())
    case.wait()
    early, late = last_sweeps(case, 2)
    require(early.detected and early.peak.energy < 65535 << 12, "drops: early shift")
    require(late.detected and late.peak.phase == 1210, "drops: late shift")

    case.note("results backed up behind STATUS")
    case.send(model.cmd_sweep(7, 1210, 1, 0, 64, 0), [0x9ABCDEF0],
              model.cmd_sweep(5, 1200, 1, 0, 64, 0), [0x00000000],
              model.cmd_sweep(7, 1210, 1, 0, 64, 0), model.cmd_status(), model.cmd_drops())
    case.wait()

    case.note("window after the dropped one keeps its sample count")
    case.burst(window([model.UserSignal(8, 77, 192, 12.0, 0.1)], 4.0, 35))
    case.send(model.cmd_load(), model.cmd_sweep(8, 77, 1, 0, 64, 2000))
    case.wait()
    last = case.model.sweeps[-1]
    require(last.detected and last.start_count == 4 * model.WINDOW_SAMPLES, "drops: start count")
    return finish_case(case)


# BURSTS

def case_bursts(lanes):
    case = start_case("bursts", lanes)

    case.note("burst stopped mid-window, then a whole window")
    case.burst(window([model.UserSignal(2, 1500, 0, 12.0, 0.2)], 4.0, 41, 1000))
    case.burst(window([model.UserSignal(2, 1500, 0, 12.0, 0.7)], 4.0, 42))
    case.send(model.cmd_status())
    case.wait()

    case.note("samples while capture is off are not counted")
    case.send(model.cmd_capture(False))
    case.idle(SHORT_SETTLE_CYCLES)
    case.burst(window([model.UserSignal(9, 17, 64, 12.0, 0.0)], 4.0, 43, 600))
    case.send(model.cmd_capture(True))
    case.idle(SHORT_SETTLE_CYCLES)

    case.note("cut tail: the held sample must not join the next window")
    case.burst(window([model.UserSignal(9, 18, 64, 12.0, 1.2)], 4.0, 44), tail=0)
    case.burst(window([model.UserSignal(9, 17, 64, 12.0, 2.2)], 4.0, 45))
    case.send(model.cmd_status())
    case.wait()

    case.send(model.cmd_load(), model.cmd_sweep(2, 1490, 20, 0, 32, 2000),
              model.cmd_load(), model.cmd_sweep(9, 2040, 30, 0, 32, 2000))
    case.wait()
    first, second = last_sweeps(case, 2)
    require(first.detected and first.peak.phase == 1500 and first.start_count == 1000,
            "bursts: first window")
    require(second.detected and second.peak.phase == 17 and second.start_count == 5095,
            "bursts: window after the cut tail")

    case.note("a window and a partial one in the same burst")
    case.burst(window([model.UserSignal(4, 1000, 96, 12.0, 0.9)], 4.0, 46, 2548))
    case.send(model.cmd_load(), model.cmd_sweep(4, 1000, 1, 0, 32, 2000), model.cmd_status())
    case.wait()
    last = case.model.sweeps[-1]
    require(last.detected and last.start_count == 7143, "bursts: window before the partial")
    require(case.model.partial_windows == 3, "bursts: partial windows")
    return finish_case(case)


# RESET CASES

RESET_USERS = [model.UserSignal(6, 301, 64, 20.0, 1.1), model.UserSignal(10, 1500, 0, 6.0, 0.0)]


def reset_sequence(case):
    case.burst(window(RESET_USERS, 4.0, 51))
    case.send(model.cmd_load(), model.cmd_sweep(6, 290, 22, 65472, 64, 20000))
    case.wait()
    report = case.model.sweeps[-1]
    require(report.detected and report.peak.phase == 301 and report.chosen == 2,
            f"{case.name}: user not found")
    return finish_case(case)


def case_reset_base(lanes):
    return reset_sequence(start_case("reset_base", lanes))


def case_reset_nocodes(lanes):
    case = Case("reset_nocodes", lanes, CODE_MEMORY)
    case.note("codes kept from before the reset")
    case.send(model.cmd_capture(True))
    case.idle(SHORT_SETTLE_CYCLES)
    return reset_sequence(case)


def case_reset_recode(lanes):
    user = RESET_USERS[0].user
    slot = model.CODE_WORDS_PER_USER * user
    case = Case("reset_recode", lanes, CODE_MEMORY)
    case.note("user 6 takes the spare code as soon as the reset ends")
    case.send(model.cmd_code_write(slot, spare_code_words()), model.cmd_capture(True))
    case.idle(SHORT_SETTLE_CYCLES)
    planted = model.UserSignal(SPARE, RESET_USERS[0].phase, RESET_USERS[0].doppler,
                               RESET_USERS[0].amplitude, RESET_USERS[0].carrier)
    words = window([planted, RESET_USERS[1]], 4.0, 52)
    case.burst(words)
    case.send(model.cmd_load(), model.cmd_sweep(user, 290, 22, 65472, 64, 20000))
    case.wait()
    report = case.model.sweeps[-1]
    require(report.detected and report.peak.phase == planted.phase and report.chosen == 2,
            "reset_recode: user not found with the new code")

    # The old code must miss the user, so that a lost write cannot pass.
    samples_i, samples_q = model.unpack_samples(words)
    freqs = [(65472 + k * 64) & 0xFFFF for k in range(model.PARTITIONS)]
    phases = np.arange(289, 313)
    sums_i, sums_q = model.correlate(samples_i, samples_q, model.user_chips(CODE_MEMORY, user),
                                     freqs, phases)
    require(int(np.max(sums_i * sums_i + sums_q * sums_q)) < 20000 << model.DEFAULT_ENERGY_SHIFT,
            "reset_recode: the old code finds the user too")

    case.note("user 6 gets its own code back")
    case.send(model.cmd_code_write(slot, CODE_MEMORY[slot:slot + model.CODE_WORDS_PER_USER]))
    return finish_case(case)


# LANES AND PARTITIONS

LANE_SHIFT = 14
LANE_FREQ_STEP = 40
LANE_NOISE = 3.0
LANE_AMPLITUDE = 6.0
LANE_THRESHOLD = 2000
LANE_SIGNALS = 32   # per window, two of each user, 1,024 phases apart
LANE_DOPPLERS = [0, 24, 65512, 104, 65432, 48, 200, 65336, 8]
LANE_WINDOWS = 3
FULL_USER = 15
FILL_USER = 14


def lane_cell(index, lanes):
    """Signal, sweep, partition and lane of one planted detection.

    Three windows visit each partition and lane at least twice, and each visit turns
    the carrier by half a cycle, so that the sums change sign."""
    visit, cell = divmod(index, model.PARTITIONS * lanes)
    rng = np.random.default_rng(600 + cell)
    partition, lane = divmod(cell, lanes)
    slot = index % LANE_SIGNALS
    user = slot % model.USERS
    phase = (64 * slot + 20 + int(rng.integers(0, 24))) % model.PHASES
    doppler = LANE_DOPPLERS[index % len(LANE_DOPPLERS)]
    carrier = float(rng.uniform(0.0, 2.0 * np.pi)) + np.pi * visit

    # lane 0 of the second pass, the last lane of the first, else a one-pass sweep
    if lane == 0:
        first, count = phase - (lanes - 1), lanes + 8 * visit
    elif lane == lanes - 1:
        first, count = phase - (lanes - 2), lanes - 1 + visit
    else:
        first = phase + 1 - lane
        count = lane if visit == 0 else lanes - 2
    freq_first = (doppler - partition * LANE_FREQ_STEP) & 0xFFFF
    signal = model.UserSignal(user, phase, doppler, LANE_AMPLITUDE, carrier)
    sweep = model.cmd_sweep(user, first % model.PHASES, count, freq_first, LANE_FREQ_STEP,
                            LANE_THRESHOLD)
    return signal, sweep, partition, lane


def lane_window(cells, extra, seed):
    return window([signal for signal, _, _, _ in cells] + extra, LANE_NOISE, seed)


def check_lane_sweeps(case, cells):
    for report, (signal, _, partition, lane) in zip(last_sweeps(case, len(cells)), cells):
        position = (signal.phase - report.first + 1) % model.PHASES
        found = report.detected and report.peak.phase == signal.phase
        require(found and report.chosen == partition,
                f"lanes: user {signal.user} at {signal.phase} not found in partition {partition}")
        require(position % case.model.lanes == lane,
                f"lanes: phase {signal.phase} not in lane {lane}")
        neighbours = [report.peak.neighbour_low, report.peak.neighbour_high]
        require(max(neighbours) < model.STORED_ENERGY_MAX,
                f"lanes: neighbours of {signal.phase} saturate")


def case_lanes(lanes):
    case = start_case("lanes", lanes, LANE_SHIFT)
    cells = [lane_cell(index, lanes) for index in range(LANE_WINDOWS * LANE_SIGNALS)]
    groups = [cells[w * LANE_SIGNALS:(w + 1) * LANE_SIGNALS] for w in range(LANE_WINDOWS)]

    # A user for the whole-range sweep, placed so that its peak is the first computed phase and
    # its low neighbour the last one, whose write is still held when the neighbours are reread.
    full_phase = 1500
    full_doppler = 136
    full_signal = model.UserSignal(FULL_USER, full_phase, full_doppler, 9.0, 0.7)
    full_first_freq = (full_doppler - 3 * LANE_FREQ_STEP) & 0xFFFF

    case.note("first window into bank A, second into B while A is loaded")
    case.burst(lane_window(groups[0], [], 61))
    case.burst(lane_window(groups[1], [], 62), load_ahead=True)
    case.send(*[sweep for _, sweep, _, _ in groups[0]])
    case.wait()
    check_lane_sweeps(case, groups[0])

    case.note("third window into bank A; bank B filled first, so the next LOAD takes it")
    case.burst(lane_window(groups[2], [full_signal], 63))
    case.send(model.cmd_status(), model.cmd_load(), *[sweep for _, sweep, _, _ in groups[1]])
    case.wait()
    check_lane_sweeps(case, groups[1])
    require(case.model.residual_start == model.WINDOW_SAMPLES,
            "lanes: second LOAD took the wrong bank")

    case.send(model.cmd_load(), *[sweep for _, sweep, _, _ in groups[2]])
    case.wait()
    check_lane_sweeps(case, groups[2])

    case.note("whole range in partition 3, first phase one above the peak")
    case.send(model.cmd_sweep(FILL_USER, full_phase - 1, 1, full_first_freq, LANE_FREQ_STEP,
                              65535))
    stale = int(case.model.energy_memory[3, full_phase - 1])
    case.send(model.cmd_sweep(FULL_USER, full_phase + 1, model.PHASES, full_first_freq,
                              LANE_FREQ_STEP, LANE_THRESHOLD))
    case.wait()
    fill, report = last_sweeps(case, 2)
    require(not fill.detected, "lanes: fill sweep detected")
    require(report.detected and report.chosen == 3 and report.peak.phase == full_phase
            and report.passes == -(-model.PHASES // lanes), "lanes: whole-range sweep")
    require(report.peak.neighbour_low < model.STORED_ENERGY_MAX, "lanes: low neighbour saturates")
    require(report.peak.neighbour_low != stale, "lanes: low neighbour equals the value it replaces")
    return finish_case(case)


# BANK ORDER

def case_bank_order(lanes):
    case = start_case("bank_order", lanes)
    users = [model.UserSignal(6, 301, 64, 20.0, 1.1), model.UserSignal(10, 1500, 0, 16.0, 0.4),
             model.UserSignal(3, 777, 128, 18.0, 2.9)]

    case.note("banks A and B full, A loaded first")
    case.burst(window([users[0]], 4.0, 71))
    case.burst(window([users[1]], 4.0, 72))
    case.send(model.cmd_load(), model.cmd_sweep(6, 296, 10, 0, 64, 2000))
    case.wait()

    case.note("A refilled while B waits, so B holds the older window")
    case.burst(window([users[2]], 4.0, 73))
    case.send(model.cmd_status(), model.cmd_load(), model.cmd_sweep(10, 1495, 10, 0, 64, 2000),
              model.cmd_load(), model.cmd_sweep(3, 772, 10, 0, 64, 2000))
    case.wait()
    first, older, newer = last_sweeps(case, 3)
    require(first.detected and first.start_count == 0, "bank_order: first window")
    require(older.detected and older.start_count == model.WINDOW_SAMPLES,
            "bank_order: older window")
    require(newer.detected and newer.start_count == 2 * model.WINDOW_SAMPLES,
            "bank_order: newer window")
    return finish_case(case)


CASES = {
    "workload": case_workload,
    "edges": case_edges,
    "drops": case_drops,
    "bursts": case_bursts,
    "reset_base": case_reset_base,
    "reset_nocodes": case_reset_nocodes,
    "reset_recode": case_reset_recode,
    "lanes": case_lanes,
    "bank_order": case_bank_order,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    parser.add_argument("--lanes", default=model.DEFAULT_LANES, type=int)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    header = "generated by model/gen_cases.py"
    if arguments.lanes != model.DEFAULT_LANES:
        header += f" --lanes {arguments.lanes}"

    for name in arguments.case or CASES:
        case = CASES[name](arguments.lanes)
        case.write(arguments.out / name, header)
        print(f"{name}: {len(case.samples)} samples, {len(case.commands)} command words, "
              f"{len(case.expected)} result words, about {case.cycles()} core cycles")


if __name__ == "__main__":
    main()
