import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fpr_model as fm


def random_kernel(rng):
    while True:
        kernel = [rng.randint(-512, 511) for _ in range(fm.CHIPS)]
        if any(kernel[j] != kernel[-j % fm.CHIPS] for j in range(fm.CHIPS)):
            return kernel


def random_samples(rng, low=-2048, high=2047):
    return [[rng.randint(low, high) for _ in range(fm.COLUMNS)] for _ in range(fm.CHIPS)]


def test_scale_half_up_every_shift():
    for shift in range(1, 16):
        half = 1 << (shift - 1)
        assert fm.scale(5 << shift, shift) == 5
        assert fm.scale((5 << shift) + half - 1, shift) == 5
        assert fm.scale((5 << shift) + half, shift) == 6
        assert fm.scale(-(5 << shift) - half, shift) == -5
        assert fm.scale(-(5 << shift) - half - 1, shift) == -6
        assert fm.scale(-half, shift) == 0
        assert fm.scale(-half - 1, shift) == -1


def test_scale_hand_cases():
    assert fm.scale(0, 0) == 0
    assert fm.scale(-7, 0) == -7
    assert fm.scale(3, 1) == 2
    assert fm.scale(-3, 1) == -1
    assert fm.scale(-5, 2) == -1
    assert fm.scale(-6, 2) == -1
    assert fm.scale(-7, 2) == -2
    assert fm.scale(767, 9) == 1
    assert fm.scale(768, 9) == 2


def test_scale_saturation():
    assert fm.scale(32767, 0) == 32767
    assert fm.scale(32768, 0) == 32767
    assert fm.scale(-32768, 0) == -32768
    assert fm.scale(-32769, 0) == -32768
    assert fm.scale(2**27 - 1, 0) == 32767
    assert fm.scale(-2**27, 0) == -32768
    assert fm.scale(2**27 - 1, 15) == 4096
    assert fm.scale(-2**27, 15) == -4096
    assert fm.scale(32767 * 512 + 255, 9) == 32767
    assert fm.scale(32767 * 512 + 256, 9) == 32767
    assert fm.scale(-32768 * 512 - 256, 9) == -32768
    assert fm.scale(-32768 * 512 - 257, 9) == -32768
    assert fm.scale(40000 * 512, 9) == 32767
    assert fm.scale(-40000 * 512, 9) == -32768


def test_correct_hand_cases():
    assert fm.correct(1000, 0, 128) == 1000
    assert fm.correct(1000, 10, 128) == 360
    assert fm.correct(1000, -10, 64) == 820
    assert fm.correct(1, 0, 64) == 1
    assert fm.correct(3, 0, 64) == 2
    assert fm.correct(1, 0, 63) == 0
    assert fm.correct(100, 0, 255) == 199
    assert fm.correct(101, 0, 255) == 201


def test_correct_corners():
    assert fm.correct(32767, 0, 0) == 0
    assert fm.correct(-32768, -128, 255) == 0
    assert fm.correct(0, -128, 64) == 4095
    assert fm.correct(0, -128, 63) == 4032
    assert fm.correct(0, -64, 128) == 4095
    assert fm.correct(-1, -64, 128) == 4095
    assert fm.correct(-2, -64, 128) == 4094
    assert fm.correct(8128, 127, 200) == 0
    assert fm.correct(8129, 127, 128) == 1
    assert fm.correct(8127, 127, 255) == 0
    assert fm.correct(32767, 127, 255) == 4095
    assert fm.correct(32767, 0, 1) == 256
    assert fm.correct(-1, 0, 255) == 0
    assert fm.correct(4095, 0, 128) == 4095
    assert fm.correct(4096, 0, 128) == 4095


def test_cal_layout():
    assert fm.cal_word(0, 0, 0) == (0, 0)
    assert fm.cal_word(0, 0, 62) == (15, 2)
    assert fm.cal_word(1, 3, 5) == (256 + 48 + 1, 1)
    assert fm.cal_word(11, 15, 62) == (3071, 2)
    word = fm.pack_cal_word([(-128, 0), (127, 255), (-1, 128), (5, 7)])
    assert word == 0x0705_80FF_FF7F_0080
    assert fm.cal_entry(word, 0) == (-128, 0)
    assert fm.cal_entry(word, 1) == (127, 255)
    assert fm.cal_entry(word, 2) == (-1, 128)
    assert fm.cal_entry(word, 3) == (5, 7)


def test_beats():
    samples = [[0] * fm.COLUMNS for _ in range(fm.CHIPS)]
    samples[0][0:4] = [1, -1, 0x7FF, -2048]
    samples[2][12:16] = [0x123, 0, 0, -0x123]
    beats = fm.beats_of_band(samples)
    assert len(beats) == 4 * fm.CHIPS
    assert beats[0] == 0x800_7FF_FFF_001
    assert beats[8 + 3] == 0xEDD_000_000_123
    assert all(beat == 0 for index, beat in enumerate(beats) if index not in (0, 11))


def test_decode_hand_cases():
    rng = random.Random(3)
    samples = random_samples(rng)
    delta = [0] * fm.CHIPS
    delta[0] = 1
    out = fm.decode_band(samples, delta)
    assert out[fm.ROWS * 4 + 7] == samples[7][4]
    delta = [0] * fm.CHIPS
    delta[1] = -1
    out = fm.decode_band(samples, delta)
    assert out[fm.ROWS * 9 + 62] == -samples[0][9]
    assert out[fm.ROWS * 9 + 10] == -samples[11][9]


def test_decode_passes_equal_direct():
    rng = random.Random(7)
    for lanes in (9, 11, 13, 16, 21):
        for _ in range(2):
            samples = random_samples(rng)
            kernel = random_kernel(rng)
            direct = fm.decode_band_direct(samples, kernel)
            passes = fm.decode_band(samples, kernel, lanes)
            assert len(passes) == fm.COLUMNS * fm.ROWS
            assert passes == direct, lanes


def test_decode_extremes_fit():
    kernel = [-512] * fm.CHIPS
    samples = [[-2048] * fm.COLUMNS for _ in range(fm.CHIPS)]
    out = fm.decode_band(samples, kernel)
    assert out[0] == 63 * 2048 * 512 < 2**27
    assert fm.decode_band_direct(samples, kernel) == out


def test_drive_word():
    single = [0] * fm.CHIPS
    single[0] = 1
    assert fm.drive_word(single, 0) == 1
    assert fm.drive_word(single, 5) == 1 << 5
    assert fm.drive_word(single, 62) == 1 << 62
    single = [0] * fm.CHIPS
    single[1] = 1
    assert fm.drive_word(single, 0) == 1 << 62
    assert fm.drive_word(single, 1) == 1
    assert fm.drive_word([1] * fm.CHIPS, 17) == 2**63 - 1
    pattern = [1, 1, 0] + [0] * 60
    assert fm.drive_word(pattern, 0) == 1 | 1 << 62
    assert fm.drive_word(pattern, 2) == 0b110


def test_monitor_matching_set_scores_highest():
    rng = random.Random(11)
    sequences = [[rng.randint(0, 1) for _ in range(fm.CHIPS)] for _ in range(fm.SETS)]
    noise = sequences[5]
    listen = [
        [(300 if noise[k] else -300) + rng.randint(-40, 40) for _ in range(fm.COLUMNS)]
        for k in range(fm.CHIPS)
    ]
    scores = fm.monitor_scores(listen, sequences)
    assert scores[5] == 16 * 63
    assert max(scores) < 1024
    assert all(scores[s] < scores[5] for s in range(fm.SETS) if s != 5)
    assert fm.hop_decision(scores, 5, 0, 0xFF, False) != 5


def test_monitor_zero_counts_positive():
    sequences = [[1] * fm.CHIPS, [0] * fm.CHIPS, [1] * 32 + [0] * 31]
    listen = [[0] * fm.COLUMNS for _ in range(fm.CHIPS)]
    assert fm.monitor_scores(listen, sequences) == [1008, 1008, 16]
    listen[0][0] = -1
    assert fm.monitor_scores(listen, sequences) == [1006, 1006, 16]


def test_hop_tie_and_hysteresis():
    scores = [50, 20, 20, 90, 20, 60, 70, 80]
    assert fm.hop_decision(scores, 3, 0, 0xFF, False) == 1
    assert fm.hop_decision(scores, 3, 69, 0xFF, False) == 1
    assert fm.hop_decision(scores, 3, 70, 0xFF, False) == 3
    assert fm.hop_decision(scores, 3, 0, 0xFF, True) == 3
    assert fm.hop_decision(scores, 2, 0, 0xFF, False) == 2
    assert fm.hop_decision(scores, 3, 0, 0b1111_1101, False) == 2
    assert fm.hop_decision(scores, 3, 0, 0b1110_1001, False) == 0
    assert fm.hop_decision(scores, 0, 0, 0b0010_0001, False) == 0
    assert fm.hop_decision(scores, 6, 0, 0b0010_0001, False) == 0
    assert fm.hop_decision(scores, 6, 0, 0b0010_0000, False) == 5
    assert fm.hop_decision(scores, 6, 10, 0b0010_0000, False) == 6
    assert fm.hop_decision(scores, 6, 0, 0, False) == 6


def release_1_0_boundary(active, scores, hysteresis, set_valid, fetched, freeze, force):
    if force is not None and set_valid >> force & 1:
        return force
    if scores is None:
        return active
    return fm.hop_decision(scores, active, hysteresis, set_valid & fetched, freeze)


def hop_run(boundaries, holdoff, active=0, since=None, hysteresis=0):
    trace = []
    for scores, force in boundaries:
        active, since, held = fm.hop_boundary(active, since, scores, hysteresis, 0xFF, force=force,
                                              holdoff=holdoff)
        trace.append((active, held))
    return trace


def quiet(set_index):
    scores = [500] * fm.SETS
    scores[set_index] = 100
    return scores


def test_holdoff_zero_is_release_1_0():
    rng = random.Random(17)
    active = 0
    since = None
    for _ in range(5000):
        scores = [rng.randint(0, 1008) for _ in range(fm.SETS)] if rng.random() < 0.8 else None
        hysteresis = rng.choice((0, 0, rng.randint(0, 1023)))
        set_valid = rng.choice((0xFF, rng.getrandbits(8)))
        fetched = rng.choice((0xFF, set_valid, rng.getrandbits(8)))
        freeze = rng.random() < 0.1
        force = rng.randrange(fm.SETS) if rng.random() < 0.2 else None
        expected = release_1_0_boundary(active, scores, hysteresis, set_valid, fetched, freeze, force)
        active, since, held = fm.hop_boundary(active, since, scores, hysteresis, set_valid, fetched, freeze,
                                              force)
        assert active == expected
        assert not held


def test_holdoff_holds_frames_boundaries():
    for holdoff in range(16):
        boundaries = [(quiet(1), None)] + [(quiet(2), None)] * (holdoff + 1)
        trace = hop_run(boundaries, holdoff)
        assert trace[0] == (1, False)
        assert trace[1:-1] == [(1, True)] * holdoff
        assert trace[-1] == (2, False)


def test_holdoff_counts_every_boundary():
    boundaries = [(quiet(1), None), (None, None), (quiet(0), None), (None, None), (quiet(2), None)]
    assert hop_run(boundaries, 3) == [(1, False), (1, False), (1, True), (1, False), (2, False)]
    active, since, held = fm.hop_boundary(1, 0, quiet(2), 0, 0xFF, freeze=True, holdoff=1)
    assert (active, since, held) == (1, 1, False)
    active, since, held = fm.hop_boundary(1, 1, quiet(2), 0, 0xFF, holdoff=1)
    assert (active, since, held) == (2, 0, False)


def test_holdoff_after_reset_and_no_hop():
    assert hop_run([(quiet(4), None)], 15) == [(4, False)]
    trace = hop_run([(quiet(1), None), (quiet(1), None), (quiet(2), None)], 2)
    assert trace == [(1, False), (1, False), (1, True)]
    scores = [100, 90, 500, 500, 500, 500, 500, 500]
    active, since, held = fm.hop_boundary(0, 0, scores, 10, 0xFF, holdoff=5)
    assert (active, since, held) == (0, 1, False)


def test_holdoff_read_at_each_boundary():
    active, since, held = fm.hop_boundary(1, 2, quiet(2), 0, 0xFF, holdoff=3)
    assert (active, held) == (1, True)
    active, since, held = fm.hop_boundary(active, since, quiet(2), 0, 0xFF, holdoff=1)
    assert (active, since, held) == (2, 0, False)


def test_force_not_held():
    trace = hop_run([(quiet(1), None), (quiet(2), 5), (quiet(2), None), (quiet(2), None)], 2)
    assert trace == [(1, False), (5, False), (5, True), (5, True)]
    active, since, held = fm.hop_boundary(1, 0, quiet(2), 0, 0b1111_0111, force=3, holdoff=2)
    assert (active, since, held) == (1, 1, True)
    active, since, held = fm.hop_boundary(1, 1, quiet(2), 0, 0b1111_0111, force=3, holdoff=2)
    assert (active, since, held) == (1, 2, True)
    active, since, held = fm.hop_boundary(1, 2, quiet(2), 0, 0b1111_0111, force=3, holdoff=2)
    assert (active, since, held) == (2, 0, False)


def test_force_of_active_starts_no_hold():
    assert hop_run([(quiet(1), 0), (quiet(1), None)], 4) == [(0, False), (1, False)]
    trace = hop_run([(quiet(1), None), (quiet(2), 1), (quiet(2), None), (quiet(2), None)], 2)
    assert trace == [(1, False), (1, False), (1, True), (2, False)]


def test_table_layout():
    rng = random.Random(5)
    kernel = random_kernel(rng)
    kernel[0] = -512
    kernel[62] = 511
    seq_bits = [rng.randint(0, 1) for _ in range(fm.CHIPS)]
    seq_bits[62] = 1
    words = fm.set_words(kernel, seq_bits)
    assert words[0] == 0x200
    assert words[62] == 0x1FF
    assert words[67] >> 14 == 1
    assert all(word == 0 for index, word in enumerate(words) if index == 63 or index >= 68)
    table = [0] * fm.TABLE_WORDS
    table[3 * 128:4 * 128] = words
    assert fm.table_kernel(table, 3) == kernel
    assert fm.table_sequence(table, 3) == seq_bits


def test_pixels_of_band():
    rng = random.Random(13)
    samples = random_samples(rng, -200, 200)
    kernel = random_kernel(rng)
    cal = [rng.getrandbits(64) for _ in range(fm.CAL_WORDS)]
    pixels = fm.pixels_of_band(samples, kernel, 9, cal, 7)
    decoded = fm.decode_band_direct(samples, kernel)
    assert len(pixels) == 1008
    for column in (0, 15):
        for row in (0, 33, 62):
            address, field = fm.cal_word(7, column, row)
            offset, gain = fm.cal_entry(cal[address], field)
            expected = fm.correct(fm.scale(decoded[63 * column + row], 9), offset, gain)
            assert pixels[63 * column + row] == expected


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
