import argparse
import filecmp
import os
import random
import sys
import tempfile

import edelweiss_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

WORKLOAD_WEIGHTS = (63, 62, 58, 52, 45, 38, 31, 25, 20, 15, 11, 8, 5, 3, 1, 0)
EXTREME_VECTORS = ((-1024, -512), (-1024, 511), (1023, -512), (1023, 511))


# RANDOM SOURCE

class Source:
    """Draws only through random.random(), whose sequence Python keeps stable for a given seed."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def fraction(self):
        return self.generator.random()

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def noise(self, spread):
        return int(round((self.generator.random() + self.generator.random() - 1.0) * spread))


# SYNTHETIC MOTION

def true_motion(x, y, width, height):
    """Pan and zoom of the whole picture, plus two objects with their own motion. Pixel units in, quarter-pel out."""
    if 8 * x >= 5 * width and 8 * x < 7 * width and 4 * y >= height and 3 * y < 2 * height:
        return -180, 64
    if 10 * x >= width and 4 * x < width and 3 * y >= 2 * height and 10 * y < 9 * height:
        return 900, -400
    mvx = 40 + (2 * x - width) * 24 // width
    mvy = -12 + (2 * y - height) * 16 // height
    return mvx, mvy


def synthetic_field(width, height, seed):
    source = Source(seed)
    pixel_width = 4 * width
    pixel_height = 4 * height
    spreads = (4, 8, 12)
    outlier_rates = (0.02, 0.03, 0.04)
    estimates = []
    for level, (level_width, level_height) in enumerate(model.level_sizes(width, height)):
        block = 16 >> level
        rows = []
        for row in range(level_height):
            entries = []
            for column in range(level_width):
                if source.fraction() < outlier_rates[level]:
                    if source.fraction() < 0.125:
                        mvx, mvy = EXTREME_VECTORS[source.integer(0, 3)]
                    else:
                        mvx = source.integer(-1024, 1023)
                        mvy = source.integer(-512, 511)
                    cost = source.integer(0, 2047)
                else:
                    mvx, mvy = true_motion(column * block + block // 2, row * block + block // 2,
                                           pixel_width, pixel_height)
                    noise_x = source.noise(spreads[level])
                    noise_y = source.noise(spreads[level])
                    mvx = model.clamp(mvx + noise_x, -1024, 1023)
                    mvy = model.clamp(mvy + noise_y, -512, 511)
                    spread = source.fraction()
                    cost = min(2047, int(spread * spread * 1600) + 24 * (abs(noise_x) + abs(noise_y)))
                entries.append(model.pack_entry(mvx, mvy, cost))
            rows.append(entries)
        estimates.append(rows)
    return model.Field(width, height, estimates)


def random_weights(seed):
    source = Source(seed)
    return tuple(source.integer(0, 63) for _ in range(16))


# R1 MEDIAN CASE

R1_BLOCK = (1, 1)
R1_VECTORS = (
    ((100, 0), (0, 0), (0, 0), (0, 0)),
    ((100, 0), (100, 0), (100, 0), (0, 0)),
    ((0, 0), (0, 0), (0, 0), (0, 0)),
)


def r1_field():
    """L16 block (1, 1) sees C=W=E=NW=(100,0) and N=S=NE=SW=SE=(0,0). Finer estimates carry a high cost and sit
    between the two, so the resolved coarse blocks decide the finer ones."""
    width, height = 16, 12
    estimates = [[[model.pack_entry(mvx, mvy, 40) for mvx, mvy in row] for row in R1_VECTORS]]
    for level_width, level_height in model.level_sizes(width, height)[1:]:
        estimates.append([[model.pack_entry(50, 0, 2000)] * level_width for _ in range(level_height)])
    return model.Field(width, height, estimates)


def r1_demonstration(field):
    row, column = R1_BLOCK
    window = model.median_window(row, column, model.level_sizes(field.width, field.height)[0])
    entries = [field.estimates[model.LEVEL_L16][r][c] for r, c in window]
    results = {}
    for candidates in (9, 7):
        present = [True] * candidates
        sums = model.candidate_sums(entries[:candidates], present)
        winner = model.pick(entries[:candidates], present)
        vector = model.unpack_entry(entries[winner])[:2]
        results[candidates] = vector
        print(f"r1: L16 median at block {R1_BLOCK} with {candidates} candidates is {vector} "
              f"(sums {sums}, winner slot {winner})")
    assert results[9] == (0, 0), "nine-candidate median must be (0, 0)"
    assert results[7] == (100, 0), "seven-candidate median must be (100, 0)"

    nine = model.resolve_levels(field, candidates=9)
    seven = model.resolve_levels(field, candidates=7)
    assert nine[model.LEVEL_L16][row][column] != seven[model.LEVEL_L16][row][column]
    under = [(r, c) for r in range(4 * row, 4 * row + 4) for c in range(4 * column, 4 * column + 4)]
    changed = [(r, c) for r, c in under if nine[model.LEVEL_L4][r][c] != seven[model.LEVEL_L4][r][c]]
    print(f"r1: {len(changed)} of the {len(under)} L4 blocks under it differ between 9 and 7 candidates")
    assert changed, "the L4 output must show the median difference"


# CASES

def workload_case():
    return synthetic_field(160, 90, 360), WORKLOAD_WEIGHTS


def min_case():
    return synthetic_field(16, 8, 16), model.DEFAULT_WEIGHTS


def odd_case():
    return synthetic_field(37, 13, 37), random_weights(13)


def r1_case():
    field = r1_field()
    r1_demonstration(field)
    return field, model.DEFAULT_WEIGHTS


def geo_a_case():
    return synthetic_field(24, 10, 24), model.DEFAULT_WEIGHTS


def geo_b_case():
    return synthetic_field(20, 9, 20), model.DEFAULT_WEIGHTS


def hd_case():
    return synthetic_field(480, 270, 1080), WORKLOAD_WEIGHTS


CASES = {
    "workload": workload_case,
    "min": min_case,
    "odd": odd_case,
    "r1": r1_case,
    "geo_a": geo_a_case,
    "geo_b": geo_b_case,
    "hd": hd_case,
}


def write_case(folder, name):
    field, weights = CASES[name]()
    inputs = model.stream_entries(field)
    outputs = model.output_entries(field, weights)
    config = [field.width, field.height, *weights, len(inputs), len(outputs)]
    with open(os.path.join(folder, name + ".cfg"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in config)
    with open(os.path.join(folder, name + ".in.hex"), "w") as handle:
        handle.writelines(f"{model.input_word(entry):09x}\n" for entry in inputs)
    with open(os.path.join(folder, name + ".out.hex"), "w") as handle:
        handle.writelines(f"{model.output_word(entry):09x}\n" for entry in outputs)
    print(f"{name}: {field.width} x {field.height}, {len(inputs)} input and {len(outputs)} output entries")


def case_files(folder):
    return sorted(name for name in os.listdir(folder) if name.endswith((".cfg", ".hex")))


def check(names):
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            write_case(scratch, name)
        expected = case_files(scratch)
        committed = case_files(CASE_FOLDER)
        failures = [f"missing from {CASE_FOLDER}: {name}" for name in expected if name not in committed]
        failures += [f"not made by the generator: {name}" for name in committed if name not in expected]
        failures += [f"differs: {name}" for name in expected
                     if name in committed
                     and not filecmp.cmp(os.path.join(scratch, name), os.path.join(CASE_FOLDER, name), shallow=False)]
    for failure in failures:
        print(failure)
    print("CHECK FAIL" if failures else "CHECK PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--out", default=CASE_FOLDER, help="folder to write into")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to write (repeatable)")
    parser.add_argument("--check", action="store_true", help="regenerate every case and compare with tests/cases")
    arguments = parser.parse_args()

    if arguments.check:
        return 0 if check(sorted(CASES)) else 1

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.case or sorted(CASES):
        write_case(arguments.out, name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
