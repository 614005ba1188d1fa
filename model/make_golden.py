import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fpr_model as fm

SEED = 1
BANDS = 2
SHIFT = 9
ACTIVE_SET = 3
CHIP_PERIOD = 64
GOLDEN = Path(__file__).resolve().parent.parent / "tests" / "cases" / "golden"


def random_kernel(rng):
    while True:
        kernel = [rng.randint(-512, 511) for _ in range(fm.CHIPS)]
        if any(kernel[j] != kernel[-j % fm.CHIPS] for j in range(fm.CHIPS)):
            return kernel


def make_table(rng):
    table = []
    for _ in range(fm.SETS):
        kernel = random_kernel(rng)
        seq_bits = [rng.randint(0, 1) for _ in range(fm.CHIPS)]
        table += fm.set_words(kernel, seq_bits)
    return table


def random_entry(rng):
    offset = rng.randint(-40, -24)
    gain = rng.randint(96, 160)
    pick = rng.random()
    if pick < 0.02:
        offset = -128
    elif pick < 0.04:
        offset = 127
    elif pick < 0.05:
        gain = 0
    elif pick < 0.06:
        gain = 255
    elif pick < 0.10:
        offset = rng.randint(-128, 127)
        gain = rng.randint(0, 255)
    return offset, gain


def make_cal(rng):
    return [fm.pack_cal_word([random_entry(rng) for _ in range(4)]) for _ in range(fm.CAL_WORDS)]


def make_samples(rng, kernel):
    samples = [[rng.randint(-150, 150) for _ in range(fm.COLUMNS)] for _ in range(fm.CHIPS)]
    for _ in range(3):
        samples[rng.randrange(fm.CHIPS)][rng.randrange(fm.COLUMNS)] = rng.choice((-2048, 2047))

    # one column matched to the kernel at one row drives that row past full scale, either sign
    high, low = rng.sample(range(fm.COLUMNS), 2)
    for column, polarity in ((high, 1), (low, -1)):
        row = rng.randrange(fm.ROWS)
        for k in range(fm.CHIPS):
            positive = (kernel[(k - row) % fm.CHIPS] >= 0) == (polarity > 0)
            samples[k][column] = 2047 if positive else -2048
    return samples


def check_coverage(ties, scaled, pixels):
    problems = []
    if ties["scale_half"] == 0:
        problems.append("no scaler rounding tie")
    if ties["correct_half"] == 0:
        problems.append("no correction rounding tie")
    if scaled.count(32767) == 0 or scaled.count(-32768) == 0:
        problems.append("decoded values do not saturate at both ends")
    if sum(1 for d in scaled if -32768 < d < 32767) < 0.9 * len(scaled):
        problems.append("too many decoded values saturate")
    if pixels.count(0) == 0 or pixels.count(fm.PIXEL_MAX) == 0:
        problems.append("pixels do not saturate at both ends")
    if sum(1 for p in pixels if 0 < p < fm.PIXEL_MAX) < 0.75 * len(pixels):
        problems.append("too few pixels inside the range")
    return problems


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description="python3 model/make_golden.py\n\n"
        "Writes the golden case of the engine testbench (code table, calibration memory,\n"
        "sample beats, expected pixels and configuration) from a fixed seed.",
    )
    parser.add_argument("--out", type=Path, default=GOLDEN, help="output folder (default: %(default)s)")
    args = parser.parse_args()

    rng = random.Random(SEED)
    table = make_table(rng)
    cal = make_cal(rng)
    kernel = fm.table_kernel(table, ACTIVE_SET)

    beats = []
    pixels = []
    scaled = []
    ties = {"scale_half": 0, "correct_half": 0}
    for band in range(BANDS):
        samples = make_samples(rng, kernel)
        decoded = fm.decode_band(samples, kernel)
        if decoded != fm.decode_band_direct(samples, kernel):
            sys.exit("pass decode and direct decode differ")
        beats += fm.beats_of_band(samples)
        band_pixels = fm.pixels_of_band(samples, kernel, SHIFT, cal, band)
        pixels += band_pixels

        # rounding ties, counted for the coverage check
        for column in range(fm.COLUMNS):
            for row in range(fm.ROWS):
                acc = decoded[fm.ROWS * column + row]
                d = fm.scale(acc, SHIFT)
                address, field = fm.cal_word(band, column, row)
                offset, gain = fm.cal_entry(cal[address], field)
                product = (d - 64 * offset) * gain
                ties["scale_half"] += acc % (1 << SHIFT) == 1 << (SHIFT - 1)
                ties["correct_half"] += product % 128 == 64 and 0 < (product + 64) >> 7 <= fm.PIXEL_MAX
                scaled.append(d)

    problems = check_coverage(ties, scaled, pixels)
    if problems:
        sys.exit("golden case too weak: " + ", ".join(problems))

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "table.hex", table, 4)
    write_hex(args.out / "cal.hex", cal, 16)
    write_hex(args.out / "samples.hex", beats, 12)
    write_hex(args.out / "pixels.hex", pixels, 3)
    write_hex(args.out / "config.hex", [BANDS, SHIFT, ACTIVE_SET, CHIP_PERIOD], 4)

    saturated = scaled.count(32767) + scaled.count(-32768)
    print(f"{BANDS} bands, {len(pixels)} pixels, {saturated} decoded values saturated, "
          f"{pixels.count(0)} pixels at 0, {pixels.count(fm.PIXEL_MAX)} at {fm.PIXEL_MAX}, "
          f"{ties['scale_half']} scaler ties, {ties['correct_half']} correction ties")


if __name__ == "__main__":
    main()
