import pathlib
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import acq_model as model

SPEC_TABLE = [0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126, 127, 126, 125,
              122, 117, 112, 106, 98, 90, 81, 71, 60, 49, 37, 25, 12]
CODES = model.make_codes(77)
CODE_MEMORY = model.pack_codes(CODES)


def loaded_engine(users, noise=3.0, seed=5, lanes=model.DEFAULT_LANES):
    engine = model.AcqModel(lanes, CODE_MEMORY)
    engine.feed(model.cmd_capture(True))
    engine.receive(model.synthesize(CODES, users, noise, np.random.default_rng(seed)))
    engine.feed(model.cmd_load())
    return engine


def random_window(seed):
    rng = np.random.default_rng(seed)
    samples = rng.integers(-128, 128, (2, model.WINDOW_SAMPLES))
    return samples[0], samples[1]


# DIRECT LOOPS

def table(index):
    return SPEC_TABLE[index] if index < 32 else -SPEC_TABLE[index - 32]


def direct_chip(code_memory, user, n, phase):
    chip = ((n - phase) % 2048) // 2
    bit = (code_memory[32 * user + chip // 32] >> (chip % 32)) & 1
    return -1 if bit else 1


def direct_sums(samples_i, samples_q, code_memory, user, freq, phase):
    sum_i = 0
    sum_q = 0
    for n in range(2048):
        index = ((freq * n) % 65536) >> 10
        sine = table(index)
        cosine = table((index + 16) % 64)
        i = int(samples_i[n])
        q = int(samples_q[n])
        chip = direct_chip(code_memory, user, n, phase)
        sum_i += ((i * cosine + q * sine) >> 7) * chip
        sum_q += ((q * cosine - i * sine) >> 7) * chip
    return sum_i, sum_q


def direct_cancel(samples_i, samples_q, code_memory, user, freq, phase, sum_i, sum_q):
    residual = []
    for n in range(2048):
        index = ((freq * n) % 65536) >> 10
        sine = table(index)
        cosine = table((index + 16) % 64)
        value_i = (sum_i * cosine - sum_q * sine + 2 ** 17) >> 18
        value_q = (sum_i * sine + sum_q * cosine + 2 ** 17) >> 18
        if direct_chip(code_memory, user, n, phase) < 0:
            value_i = -value_i
            value_q = -value_q
        new_i = min(127, max(-128, int(samples_i[n]) - value_i))
        new_q = min(127, max(-128, int(samples_q[n]) - value_q))
        residual.append((new_i, new_q))
    return residual


# TABLE AND ARITHMETIC

def test_table_matches_specification():
    assert list(model.SINE_TABLE[:32]) == SPEC_TABLE
    assert list(model.SINE_TABLE[32:]) == [-value for value in SPEC_TABLE]


def test_oscillator_index():
    cosine, sine = model.oscillator(1000)
    # theta = 77,000 mod 65,536 = 11,464, so k = 11
    assert sine[77] == 112
    assert cosine[77] == 60
    cosine, sine = model.oscillator(65535)
    assert sine[1] == -12
    assert cosine[1] == 126


def test_search_matches_direct_loop():
    samples_i, samples_q = random_window(1)
    freqs = [0, 12345, 40000, 65535]
    phases = [0, 1, 2, 1023, 2047]
    sums_i, sums_q = model.correlate(samples_i, samples_q, model.user_chips(CODE_MEMORY, 5),
                                     freqs, phases)
    for k, freq in enumerate(freqs):
        for index, phase in enumerate(phases):
            expected = direct_sums(samples_i, samples_q, CODE_MEMORY, 5, freq, phase)
            assert (sums_i[k, index], sums_q[k, index]) == expected


def test_sweep_records_match_direct_loop():
    engine = loaded_engine([model.UserSignal(9, 700, 300, 3.0, 0.5)], noise=4.0, seed=8)
    engine.feed(model.cmd_reg_write(0, 12))
    samples_i, samples_q = engine.residual_i.copy(), engine.residual_q.copy()
    words = engine.feed(model.cmd_sweep(9, 699, 3, 200, 100, 1000))

    cells = {}
    for k in range(4):
        freq = 200 + 100 * k
        for phase in range(698, 703):
            sum_i, sum_q = direct_sums(samples_i, samples_q, CODE_MEMORY, 9, freq, phase)
            cells[k, phase] = (sum_i * sum_i + sum_q * sum_q, sum_i, sum_q)
    best = None
    for k in range(4):
        peak = 699
        for phase in (700, 701):
            if cells[k, phase][0] > cells[k, peak][0]:
                peak = phase
        if best is None or cells[k, peak][0] > cells[best[0], best[1]][0]:
            best = (k, peak)

    k, peak = best
    energy, sum_i, sum_q = cells[k, peak]
    low = min(cells[k, peak - 1][0] >> 12, 65535)
    high = min(cells[k, peak + 1][0] >> 12, 65535)
    assert energy >= 1000 << 12
    assert words[1] == 0x20000000 | (9 << 24) | (k << 22) | (int(low == 65535) << 21) \
        | (int(high == 65535) << 20) | peak
    assert words[3] == ((200 + 100 * k) << 16) | (energy >> 32)
    assert words[4] == energy & 0xFFFFFFFF
    assert words[5] == sum_i & 0xFFFFFFFF
    assert words[6] == sum_q & 0xFFFFFFFF
    assert words[7] == (high << 16) | low
    assert words[8] == 0x39001001


def test_cancellation_matches_direct_loop():
    samples_i, samples_q = random_window(2)
    chips = model.user_chips(CODE_MEMORY, 3)
    for freq, phase, sum_i, sum_q in [(4321, 63, 300000, -250000), (65000, 2, -1048576, 1048575)]:
        residual_i, residual_q, _ = model.cancel_window(samples_i, samples_q, chips, phase, sum_i,
                                                        sum_q, freq)
        expected = direct_cancel(samples_i, samples_q, CODE_MEMORY, 3, freq, phase, sum_i, sum_q)
        assert list(zip(residual_i.tolist(), residual_q.tolist())) == expected


def test_cancellation_rounds_half_up_before_negating():
    samples = np.zeros(2048, dtype=np.int64)
    chips = -np.ones(1024, dtype=np.int64)
    # At sample 1 the table gives cosine 122 and sine 37, so ui is exactly 2^17 and vi rounds up
    # to 1 before the chip negates it.
    residual_i, residual_q, _ = model.cancel_window(samples, samples, chips, 0, 1078, 12, 3072)
    assert residual_i[1] == 1
    assert residual_q[1] == 0


# SEARCH BEHAVIOUR

def test_planted_user_found_at_phase_and_doppler_bin():
    engine = loaded_engine([model.UserSignal(4, 1234, 1064, 6.0, 1.0)])
    words = engine.feed(model.cmd_sweep(4, 1200, 100, 1000, 32, 1000))
    report = engine.sweeps[-1]
    assert report.detected
    assert report.chosen == 2
    assert report.peak.phase == 1234
    assert words[1] == 0x20000000 | (4 << 24) | (2 << 22) | 1234
    assert words[3] >> 16 == 1064


def test_cancellation_removes_most_energy():
    engine = loaded_engine([model.UserSignal(4, 1234, 1064, 20.0, 1.0),
                            model.UserSignal(8, 300, 0, 10.0, 2.0)])
    engine.feed(model.cmd_sweep(4, 1230, 10, 1000, 32, 1000))
    before = engine.sweeps[-1].peak.energy
    engine.feed(model.cmd_sweep(4, 1234, 1, 1064, 0, 0))
    after = engine.sweeps[-1].peaks[0]
    assert after.phase == 1234
    assert after.energy * 100 < before


def test_guard_phase_does_not_win():
    engine = loaded_engine([model.UserSignal(6, 500, 0, 10.0, 0.0)])
    engine.feed(model.cmd_sweep(6, 501, 10, 0, 0, 0))
    peak = engine.sweeps[-1].peak
    assert peak.phase == 501
    assert peak.neighbour_low == 65535
    assert peak.neighbour_high < 65535
    assert engine.energy_memory[0, 500] == 65535


def test_neighbours_come_from_this_sweep():
    engine = loaded_engine([model.UserSignal(6, 500, 0, 10.0, 0.0)])
    engine.energy_memory[:] = 12345
    engine.feed(model.cmd_sweep(6, 520, 1, 0, 0, 65535))
    peak = engine.sweeps[-1].peak
    assert peak.neighbour_low != 12345
    assert peak.neighbour_high != 12345
    assert engine.energy_memory[0, 522] == 12345


def test_ties_keep_first_phase_and_lowest_partition():
    engine = loaded_engine([], noise=0.0)
    words = engine.feed(model.cmd_sweep(1, 2040, 20, 5, 7, 0))
    report = engine.sweeps[-1]
    assert report.chosen == 0
    assert report.peak.phase == 2040
    assert report.peak.energy == 0
    assert words[1] == 0x21000000 | 2040


def test_threshold_compares_at_full_width():
    engine = loaded_engine([model.UserSignal(2, 50, 0, 7.0, 0.0)])
    engine.feed(model.cmd_reg_write(0, 13))
    energy = engine.search(2, 50, 1, 0, 0).peak.energy
    engine.feed(model.cmd_sweep(2, 50, 1, 0, 0, (energy >> 13) + 1))
    assert not engine.sweeps[-1].detected
    engine.feed(model.cmd_sweep(2, 50, 1, 0, 0, energy >> 13))
    assert engine.sweeps[-1].detected


def test_wide_span_covers_each_phase_once():
    engine = loaded_engine([model.UserSignal(3, 7, 0, 5.0, 0.0)], lanes=12)
    engine.energy_memory[:] = -1
    words = engine.feed(model.cmd_sweep(3, 8, 2048, 0, 0, 0))
    report = engine.sweeps[-1]
    assert report.passes == 171
    assert report.peak.phase == 7
    assert (engine.energy_memory >= 0).all()
    assert words[8] == 0x33000000 | (171 << 12) | 1


def test_passes_follow_lanes_only():
    assert model.sweep_passes(1, 12) == 1
    assert model.sweep_passes(22, 12) == 2
    assert model.sweep_passes(100, 12) == 9
    assert model.sweep_passes(2047, 12) == 171
    assert model.sweep_passes(100, 8) == 13
    users = [model.UserSignal(4, 1234, 1064, 6.0, 1.0)]
    narrow = loaded_engine(users, lanes=8).feed(model.cmd_sweep(4, 1200, 100, 1000, 32, 1000))
    wide = loaded_engine(users).feed(model.cmd_sweep(4, 1200, 100, 1000, 32, 1000))
    differ = [index for index in range(len(wide)) if wide[index] != narrow[index]]
    assert differ == [8]
    assert (narrow[8] >> 12) & 0xFFF == 13


def test_full_search_takes_seconds():
    engine = loaded_engine([model.UserSignal(4, 1234, 1064, 6.0, 1.0)])
    begin = time.perf_counter()
    engine.feed(model.cmd_sweep(4, 0, 2048, 1000, 32, 1000))
    assert time.perf_counter() - begin < 10.0
    assert engine.sweeps[-1].peak.phase == 1234


# RECORDS AND COMMANDS

def test_record_packing():
    assert model.rec_sweep_start(3, 0x155, 100) == [0x132AA063]
    assert model.rec_sweep_end(3, 9, False, True) == [0x33009001]
    assert model.rec_sweep_end(0, 0, True, False) == [0x30000002]
    assert model.rec_cancel_end(15, 2047) == [0x4F0007FF]
    assert model.rec_detection(2, 3, 0x123, 0x1000, 0xFFC0, (0x3AB << 32) | 0x12345678, -5, 7,
                               65535, 17) == [0x22E00123, 0x00001000, 0xFFC003AB, 0x12345678,
                                              0xFFFFFFFB, 0x00000007, 0x0011FFFF]
    assert model.rec_status(2, 1, True, True, False, 14, 7143) == [0x50000E36, 0x00001BE7]
    assert model.rec_drop_count(3, 2048) == [0x60000003, 0x00000800]


def test_command_packing():
    assert model.cmd_sweep(13, 850, 100, 0xFFB8, 20, 2000) == [0x5D6A4063, 0xFFB80014, 0x000007D0]
    assert model.cmd_code_write(384, [0] * 512)[0] == 0x201FF180
    assert model.cmd_reg_write(0, 0x00EE) == [0x100000EE]
    assert model.pack_samples([-1, 127], [-128, 5]).tolist() == [0xFF80, 0x7F05]
    samples_i, samples_q = model.unpack_samples([0xFF80, 0x7F05])
    assert samples_i.tolist() == [-1, 127]
    assert samples_q.tolist() == [-128, 5]


def test_code_packing_puts_minus_one_in_set_bits():
    codes = np.ones((1, 1024), dtype=np.int64)
    codes[0, 0] = -1
    codes[0, 33] = -1
    codes[0, 1023] = -1
    words = model.pack_codes(codes)
    assert words[0] == 1 and words[1] == 2 and words[31] == 0x80000000
    assert model.user_chips(words, 0).tolist() == codes[0].tolist()


def test_code_write_wraps_and_unknown_opcodes_drop():
    engine = model.AcqModel()
    engine.feed(model.cmd_code_write(510, [11, 22, 33, 44]))
    assert engine.code_memory[510:] == [11, 22]
    assert engine.code_memory[:2] == [33, 44]
    words = engine.feed([0x00000000, 0xF0000006] + model.cmd_reg_write(5, 3) + model.cmd_status())
    assert words == [0x50000A00, 0]


def test_sweep_without_window():
    engine = model.AcqModel()
    assert engine.feed(model.cmd_sweep(4, 10, 5, 0, 0, 0)) == [0x14014004, 0x34000002]


# CAPTURE

def test_windows_drops_and_start_counts():
    engine = model.AcqModel()
    words = np.arange(2048, dtype=np.int64)
    engine.receive(words)
    assert engine.sample_count == 0

    engine.feed(model.cmd_capture(True))
    assert engine.feed(model.cmd_load() + model.cmd_status()) == []
    engine.receive(words[:1000])
    engine.end_burst()
    engine.receive(words)
    assert engine.residual_start == 1000
    assert engine.results == [0x50000A30, 1000 + 2048]

    engine.receive(words)
    engine.end_burst()
    engine.receive(words)
    engine.end_burst()
    engine.receive(words)
    engine.end_burst()
    assert engine.feed(model.cmd_status() + model.cmd_drops() + model.cmd_drops()) == [
        0x50000A3A, 1000 + 4 * 2048, 0x60000001, 2048, 0x60000000, 0]

    engine.feed(model.cmd_load() + model.cmd_load())
    assert engine.residual_start == 1000 + 2 * 2048
    engine.receive(words)
    engine.feed(model.cmd_load())
    assert engine.residual_start == 1000 + 4 * 2048


def test_partial_window_is_discarded_by_burst_end_and_receiver_reset():
    engine = model.AcqModel()
    engine.feed(model.cmd_capture(True))
    engine.receive(np.zeros(2500, dtype=np.int64))
    engine.receiver_reset()
    engine.receive(np.zeros(10, dtype=np.int64))
    engine.end_burst()
    assert [bank.state for bank in engine.banks] == [model.BANK_FULL, model.BANK_FREE]
    assert engine.feed(model.cmd_drops()) == [0x60000002, 0]


def test_load_with_capture_disabled_and_no_full_bank_ends():
    engine = model.AcqModel()
    engine.feed(model.cmd_capture(False))
    assert engine.feed(model.cmd_load() + model.cmd_capture(True) + model.cmd_status()) == [0x50000A20, 0]
    assert not engine.blocked
    engine.receive(np.zeros(10, dtype=np.int64))
    assert engine.feed(model.cmd_load()) == []
    assert engine.blocked


def test_core_reset_keeps_memories():
    engine = loaded_engine([model.UserSignal(4, 1234, 1064, 20.0, 1.0)])
    engine.feed(model.cmd_reg_write(0, 4))
    engine.core_reset()
    assert engine.code_memory == CODE_MEMORY
    assert engine.feed(model.cmd_status()) == [0x50000A00, 0]
    assert engine.feed(model.cmd_sweep(4, 1234, 1, 1064, 0, 0))[1] == 0x34000002


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
