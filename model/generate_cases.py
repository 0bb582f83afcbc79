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


def synthetic_field(width, height, seed, top="edelweiss"):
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
    return model.Field(width, height, estimates, top)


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
    """The median of the R1 window is (0, 0) at every legal CANDIDATES, since the median keeps its nine slots."""
    row, column = R1_BLOCK
    window = model.median_window(row, column, model.level_sizes(field.width, field.height)[0])
    entries = [field.estimates[model.LEVEL_L16][r][c] for r, c in window]
    sums = model.candidate_sums(entries, [True] * len(entries))
    vector = model.unpack_entry(entries[model.pick(entries, [True] * len(entries))])[:2]
    print(f"r1: L16 median at block {R1_BLOCK} is {vector} (sums {sums})")
    assert vector == (0, 0), "the nine-slot median must be (0, 0)"
    for candidates in model.CANDIDATE_COUNTS:
        resolved = model.resolve_levels(field, candidates=candidates)
        median = model.unpack_entry(resolved[model.LEVEL_L16][row][column])[:2]
        assert median == (0, 0), f"the median at CANDIDATES {candidates} must be (0, 0), not {median}"
    print(f"r1: (0, 0) at CANDIDATES {', '.join(str(value) for value in model.CANDIDATE_COUNTS)}")


# V3 QUADRANT CASE

V3_BLOCK = (2, 3)
V3_VECTOR = (40, 0)
V3_COST = 40
V3_WEIGHTS = model.DEFAULT_WEIGHTS[:15] + (0,)


def v3_conditions(field, resolved):
    """The review's case at L4 block (2, 3): own (40,0); L8 (1,1), (0,1), (1,0), (1,2) at (0,0); L8 (2,1) and
    the L4 blocks above at (40,0)."""
    l8 = resolved[model.LEVEL_L8]
    l4 = resolved[model.LEVEL_L4]
    vector = lambda entry: model.unpack_entry(entry)[:2]
    row, column = V3_BLOCK
    return (vector(field.estimates[model.LEVEL_L4][row][column]) == V3_VECTOR
            and all(vector(l8[r][c]) == (0, 0) for r, c in ((1, 1), (0, 1), (1, 0), (1, 2)))
            and vector(l8[2][1]) == V3_VECTOR
            and all(vector(l4[row - 1][c]) == V3_VECTOR for c in (column - 1, column, column + 1)))


def v3_field():
    """A 16 x 8 field of (0,0) and (40,0) at cost 40, laid out so that the resolved levels meet the review's case.

    Ties between equal weights decide most blocks, and they go to lane 0, the own estimate. L16 (0,0) alone has a
    cost of weight zero, so that as the near vertical neighbor of L8 (2,1) it does not outvote the parent below it.
    """
    zero = model.pack_entry(0, 0, V3_COST)
    forty = model.pack_entry(*V3_VECTOR, V3_COST)
    light_zero = model.pack_entry(0, 0, 2040)
    l16 = [[light_zero, zero, zero, zero],
           [forty, forty, forty, forty]]
    l8 = [[forty, zero, forty] + [zero] * 5,
          [zero] * 8,
          [forty] * 8,
          [forty] * 8]
    l4 = [[forty] * 16,
          [forty] * 16,
          [zero] * 3 + [forty] + [zero] * 12] + [[zero] * 16 for _ in range(5)]
    field = model.Field(16, 8, [l16, l8, l4])
    if not v3_conditions(field, model.resolve_levels(field, V3_WEIGHTS, candidates=7)):
        raise RuntimeError("the V3 field does not meet the review's case")
    return field


def v3_demonstration(field):
    """The plan's seven pick own (40,0). The first seven of the nine-candidate list would pick the parent."""
    row, column = V3_BLOCK
    sizes = model.level_sizes(field.width, field.height)
    resolved = model.resolve_levels(field, V3_WEIGHTS, candidates=7)
    window = model.fine_window(row, column, sizes[model.LEVEL_L4], sizes[model.LEVEL_L8], 7)
    expected = [("own", 2, 3), ("parent", 1, 1), ("parent", 0, 1), ("parent", 1, 2),
                ("above", 1, 3), ("above", 1, 2), ("above", 1, 4), None, None]
    assert window == expected, f"V3 window {window}"
    assert resolved[model.LEVEL_L4][row][column] == field.estimates[model.LEVEL_L4][row][column], \
        "own (40,0) must win at seven candidates"
    nine_list = model.fine_window(row, column, sizes[model.LEVEL_L4], sizes[model.LEVEL_L8], 9)[:7]
    entries = []
    for store, source_row, source_column in nine_list:
        if store == "own":
            entries.append(field.estimates[model.LEVEL_L4][source_row][source_column])
        elif store == "parent":
            entries.append(resolved[model.LEVEL_L8][source_row][source_column])
        else:
            entries.append(resolved[model.LEVEL_L4][source_row][source_column])
    rejected = model.pick(entries, [True] * 7, V3_WEIGHTS)
    assert rejected == 1, "the first seven of the nine-candidate list must pick the parent"
    print(f"v3: L4 block {V3_BLOCK} takes own {V3_VECTOR} at seven candidates, the parent with the first seven "
          f"of the nine-candidate list")


# V4 EDGE CASE

def edge_field():
    """Gradients with outliers in the smallest field, where most blocks lie at an edge of their level."""
    return synthetic_field(16, 8, 40)


def changed_blocks(field, keep_vertical, keep_horizontal, candidates=7):
    """L8 and L4 blocks that resolve differently when a clamped near neighbor is kept on the named axes."""
    substituted = model.resolve_levels(field, candidates=candidates)
    near_vertical = model.near_vertical
    near_horizontal = model.near_horizontal
    try:
        if keep_vertical:
            model.near_vertical = lambda row, parent_row, height: \
                model.clamp(parent_row - 1 if row % 2 == 0 else parent_row + 1, 0, height - 1)
        if keep_horizontal:
            model.near_horizontal = lambda column, parent_column, width: \
                model.clamp(parent_column - 1 if column % 2 == 0 else parent_column + 1, 0, width - 1)
        clamped = model.resolve_levels(field, candidates=candidates)
    finally:
        model.near_vertical = near_vertical
        model.near_horizontal = near_horizontal
    return sum(a != b for level in (model.LEVEL_L8, model.LEVEL_L4)
               for row_a, row_b in zip(substituted[level], clamped[level]) for a, b in zip(row_a, row_b))


def edge_demonstration(field):
    """Each axis's far-neighbor rule must change some blocks on its own."""
    vertical = changed_blocks(field, True, False)
    horizontal = changed_blocks(field, False, True)
    print(f"edge: {vertical} blocks change if the clamped vertical neighbor is kept, {horizontal} if the clamped "
          f"horizontal one is")
    assert vertical and horizontal, "the edge case must show the far-neighbor rule on both axes"

    # Eight candidates keep only the near horizontal neighbor, so the case must show that rule at 8 too.
    if BUILT == 8:
        built_horizontal = changed_blocks(field, False, True, BUILT)
        print(f"edge: {built_horizontal} blocks change at CANDIDATES {BUILT} if the clamped horizontal neighbor is "
              f"kept")
        assert built_horizontal, f"the edge case must show the horizontal rule at CANDIDATES {BUILT}"


# RESOLVER WINDOWS

def resolved_windows(field, weights, candidates):
    """Every window that the model resolves for the field, as (entries, present, weights), weights None in the
    median."""
    windows = []
    pick = model.pick

    def recording_pick(entries, present, window_weights=None):
        windows.append((entries, present, window_weights))
        return pick(entries, present, window_weights)

    model.pick = recording_pick
    try:
        model.resolve_levels(field, weights, candidates)
    finally:
        model.pick = pick
    return windows


def present_sums(window):
    return [total for total in model.candidate_sums(*window) if total is not None]


# WIDEST SUMS CASE

WIDEST_BINS = (0, 8, 15)
WIDEST_WEIGHTS = tuple(63 if k in WIDEST_BINS else weight for k, weight in enumerate(model.DEFAULT_WEIGHTS))
MAX_DISTANCE = 2047 + 1023
MAX_WEIGHT = 63


def widest_field():
    """Vectors at (-1024,-512) or (1023,511), some at the other two corners and some a few quarter-pels inward, and
    costs only in the bins of weight 63. Opposite corners are 3,070 apart."""
    source = Source(18)
    estimates = []
    for level_width, level_height in model.level_sizes(16, 8):
        rows = []
        for _ in range(level_height):
            row = []
            for _ in range(level_width):
                mvx, mvy = EXTREME_VECTORS[3] if source.fraction() < 0.5 else EXTREME_VECTORS[0]
                if source.fraction() < 0.15:
                    mvx, mvy = EXTREME_VECTORS[source.integer(0, 3)]
                if source.fraction() < 0.1:
                    mvx = mvx + source.integer(1, 6) if mvx < 0 else mvx - source.integer(1, 6)
                cost = 128 * WIDEST_BINS[source.integer(0, 2)] + source.integer(0, 127)
                row.append(model.pack_entry(mvx, mvy, cost))
            rows.append(row)
        estimates.append(rows)
    return model.Field(16, 8, estimates)


def widest_demonstration(field):
    """Some L8 or L4 sum must reach the largest value at the built CANDIDATES, and some winners must have large
    sums, so that the widest sums and their compares are checked at the output."""
    costs = {model.unpack_entry(entry)[2] for level in field.estimates for row in level for entry in row}
    assert all(WIDEST_WEIGHTS[cost >> 7] == MAX_WEIGHT for cost in costs), "every cost must index a weight of 63"
    largest = (BUILT - 1) * MAX_WEIGHT * MAX_DISTANCE
    windows = [window for window in resolved_windows(field, WIDEST_WEIGHTS, BUILT) if window[2] is not None]
    reaching = sum(max(present_sums(window)) == largest for window in windows)
    large_winners = sum(min(present_sums(window)) >= 1 << 19 for window in windows)
    widest_winner = max(min(present_sums(window)) for window in windows)
    print(f"widest: {reaching} of {len(windows)} L8 and L4 windows reach the largest sum {largest:,} "
          f"({BUILT - 1} x {MAX_WEIGHT} x {MAX_DISTANCE}), {large_winners} are won with a sum of 2^19 or more, "
          f"at most {widest_winner:,}")
    assert reaching and large_winners, "the widest case must reach the largest sums"


# EQUAL SUMS CASE

EQUAL_VECTORS = ((8, 0), (-8, 0), (0, 8), (0, -8))
EQUAL_WEIGHTS = (40,) * 16


def equal_field():
    """Vectors on a small cross, so that many windows hold equal vectors or balance around their center. Costs are
    random, so the entry that leaves shows which lane won. Equal weights let distinct vectors tie too."""
    source = Source(3)
    estimates = []
    for level_width, level_height in model.level_sizes(16, 8):
        estimates.append([[model.pack_entry(*EQUAL_VECTORS[source.integer(0, 3)], source.integer(0, 2047))
                           for _ in range(level_width)] for _ in range(level_height)])
    return model.Field(16, 8, estimates)


def equal_demonstration(field):
    """Many windows must tie between lanes that hold different entries, some without lane 0 among them and some
    between different vectors."""
    visible = 0
    without_own = 0
    between_vectors = 0
    windows = resolved_windows(field, EQUAL_WEIGHTS, BUILT)
    for window in windows:
        sums = model.candidate_sums(*window)
        smallest = min(total for total in sums if total is not None)
        tied = [lane for lane, total in enumerate(sums) if total == smallest]
        if len({window[0][lane] for lane in tied}) < 2:
            continue
        visible += 1
        without_own += 0 not in tied
        between_vectors += len({model.unpack_entry(window[0][lane])[:2] for lane in tied}) > 1
    print(f"equal: {visible} of {len(windows)} windows tie between different entries, {without_own} of them "
          f"without lane 0 and {between_vectors} between different vectors")
    assert visible and without_own and between_vectors, "the equal case must show ties going to the lower lane"


# OUTPUT LIMITS CASE

# Bins 0 to 13 weigh nothing, so every L8 and L4 block whose candidates all have such costs has only zero sums
# and takes its own estimate (lane 0). Bins 14 and 15 are used only by the three blocks around LIMITS_BLOCK.
LIMITS_WEIGHTS = (0,) * 14 + (30, 40)
LIMITS_FREE_COST = 14 * 128 - 1
LIMITS_AT = ((511, 0), (-512, 0), (0, 255), (0, -256), (511, 255), (-512, -256), (511, -256), (-512, 255),
             (510, 254), (-511, -255), (0, 0), (-1, -1), (511, -100), (-512, 100), (300, 255), (-300, -256))
LIMITS_PAST = ((512, 0), (-513, 0), (0, 256), (0, -257), (512, 256), (-513, -257), (512, -257), (-513, 256),
               (1023, 0), (-1024, 0), (0, 511), (0, -512), (1023, 511), (-1024, -512), (1023, -512), (-1024, 511))
LIMITS_MVX = (-1024, -513, -512, 511, 512, 1023)
LIMITS_MVY = (-512, -257, -256, 255, 256, 511)

# The block takes the block above, (800,0), which lies between its own (1000,200) and the heavier (400,100) above
# left. Stored at (511,0), the block above would be nearer (400,100), and that one would win instead.
LIMITS_BLOCK = (7, 12)
LIMITS_OWN = (1000, 200, 14 * 128 + 5)
LIMITS_ABOVE = (800, 0, 14 * 128 + 9)
LIMITS_ABOVE_LEFT = (400, 100, 15 * 128 + 3)


def outside_limits(mvx, mvy):
    return (not model.MVX_LIMITS[0] <= mvx <= model.MVX_LIMITS[1],
            not model.MVY_LIMITS[0] <= mvy <= model.MVY_LIMITS[1])


def on_limits(entry):
    mvx, mvy, _ = model.unpack_entry(entry)
    return mvx in model.MVX_LIMITS or mvy in model.MVY_LIMITS


def limit_vector(entry):
    """The entry with its vector limited and its full cost, as the vector limits alone would store it."""
    mvx, mvy, cost = model.unpack_entry(entry)
    return model.pack_entry(*model.unpack_entry(model.limit_entry(entry))[:2], cost)


def past_vector(source):
    """A vector past a limit in mvx, in mvy or in both, with any sign."""
    kind = source.integer(0, 2)
    mvx = source.integer(-511, 510)
    mvy = source.integer(-255, 254)
    if kind != 1:
        mvx = source.integer(512, 1023) if source.fraction() < 0.5 else source.integer(-1024, -513)
    if kind != 0:
        mvy = source.integer(256, 511) if source.fraction() < 0.5 else source.integer(-512, -257)
    return mvx, mvy


def limits_field():
    """L4 row 0 holds vectors at the limits and just inside, row 1 one past each limit and the ends of the range,
    row 2 vectors past a limit, and the other rows vectors anywhere in the range. Every cost outside the three
    blocks at LIMITS_BLOCK weighs nothing."""
    source = Source(12)
    free = lambda mvx, mvy: model.pack_entry(mvx, mvy, source.integer(0, LIMITS_FREE_COST))
    anywhere = lambda: free(source.integer(-1024, 1023), source.integer(-512, 511))
    estimates = [[[anywhere() for _ in range(width)] for _ in range(height)]
                 for width, height in model.level_sizes(16, 8)]
    l4 = estimates[model.LEVEL_L4]
    l4[0] = [free(*vector) for vector in LIMITS_AT]
    l4[1] = [free(*vector) for vector in LIMITS_PAST]
    l4[2] = [free(*past_vector(source)) for _ in range(16)]
    row, column = LIMITS_BLOCK
    l4[row][column] = model.pack_entry(*LIMITS_OWN)
    l4[row - 1][column] = model.pack_entry(*LIMITS_ABOVE)
    l4[row - 1][column - 1] = model.pack_entry(*LIMITS_ABOVE_LEFT)
    return model.Field(16, 8, estimates)


def limits_demonstration(field):
    """The output holds every limit, one past it and the ends of the range, in each component and in both at once,
    and one block shows that the resolved rows keep the full range."""
    resolved = model.resolve_levels(field, LIMITS_WEIGHTS, BUILT)
    l4 = resolved[model.LEVEL_L4]
    vectors = [model.unpack_entry(entry)[:2] for row in l4 for entry in row]
    outputs = [entry.data for entry in model.output_entries(field, LIMITS_WEIGHTS, BUILT)]
    missing = [f"mvx {value}" for value in LIMITS_MVX if value not in {mvx for mvx, _ in vectors}]
    missing += [f"mvy {value}" for value in LIMITS_MVY if value not in {mvy for _, mvy in vectors}]
    for mvx_sign, mvy_sign in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
        if not any(outside_limits(mvx, mvy) == (True, True) and mvx * mvx_sign > 0 and mvy * mvy_sign > 0
                   for mvx, mvy in vectors):
            missing.append(f"both past with signs {mvx_sign}, {mvy_sign}")
    assert not missing, f"the limits case lacks {', '.join(missing)}"
    limited = [outside_limits(mvx, mvy) for mvx, mvy in vectors]
    print(f"limits: {len(vectors)} blocks, {sum(x for x, _ in limited)} limited in mvx, "
          f"{sum(y for _, y in limited)} in mvy, {sum(x and y for x, y in limited)} in both")

    # The bench stalls at the first output row whose blocks all lie on a limit, and holds the next one in reset.
    width = field.width
    rows = [outputs[row * width:(row + 1) * width] for row in range(field.height)]
    first = next(row for row, entries in enumerate(rows) if all(on_limits(entry) for entry in entries))
    assert first == 1 and all(any(outside_limits(*vector)) for vector in vectors[width:3 * width]), \
        "L4 rows 1 and 2 must be the first rows on a limit and hold only blocks past one"

    # The block above wins at full range. Stored limited, it would lose to the block above left.
    row, column = LIMITS_BLOCK
    sizes = model.level_sizes(field.width, field.height)
    window = model.fine_window(row, column, sizes[model.LEVEL_L4], sizes[model.LEVEL_L8], BUILT)
    present = [slot is not None for slot in window]

    def entries(limited_stores):
        chosen = []
        for slot in window:
            if slot is None:
                chosen.append(0)
            elif slot[0] == "own":
                chosen.append(field.estimates[model.LEVEL_L4][slot[1]][slot[2]])
            else:
                entry = resolved[model.LEVEL_L8 if slot[0] == "parent" else model.LEVEL_L4][slot[1]][slot[2]]
                chosen.append(limit_vector(entry) if slot[0] in limited_stores else entry)
        return chosen

    full = entries(())
    lane = model.pick(full, present, LIMITS_WEIGHTS)
    assert window[lane][0] == "above" and any(outside_limits(*model.unpack_entry(full[lane])[:2])), \
        "a block above past a limit must win"
    assert l4[row][column] == full[lane]
    for limited_stores in (("above",), ("above", "parent")):
        stored_limited = entries(limited_stores)
        other = stored_limited[model.pick(stored_limited, present, LIMITS_WEIGHTS)]
        assert model.limit_entry(other) != outputs[row * width + column], \
            f"limited {' and '.join(limited_stores)} rows must change the block's output"
    print(f"limits: L4 block {LIMITS_BLOCK} takes lane {lane}, {model.unpack_entry(full[lane])[:2]} from the row "
          f"above, and would take {model.unpack_entry(other)[:2]} if the resolved rows were stored limited")


# COST LIMIT CASE

# Only bin 8 (costs 1024 to 1151) weighs anything. Every other cost, and a cost of 1024 to 1151 held to 1023
# (bin 7), weighs nothing, so a block takes its own estimate unless a candidate has a cost in bin 8. Such a
# candidate then has the only zero sum besides its equals and wins.
COST_WEIGHTS = (0,) * 8 + (63,) + (0,) * 7
COST_BIN = 128
COST_FREE_BINS = (1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15)
COST_HIGH_BINS = (9, 10, 11, 12, 13, 14, 15)

# L4 estimates in row 0, whose blocks take their own estimates, with costs that are sent as given or held to
# 1023. 1024 weighs 63, so the blocks below it take it too.
COST_EXACT = {(0, 0): 1024, (0, 1): 1022, (0, 2): 1023, (0, 3): 2047, (0, 4): 1152, (0, 5): 1536, (0, 6): 0}

# Bin 8 costs in the rows that later blocks read. The L4 block below each one, and the L4 children of the L8
# block, take its entry from the resolved rows. Held to 1023 in the stores, they would take their own estimates.
COST_ABOVE = (3, 6)
COST_ABOVE_COST = 1100
COST_PARENT = (1, 6)
COST_PARENT_COST = 1060

# An L16 estimate in bin 8 that is its own median, because the four L16 blocks around it share its vector. The L8
# blocks below it take it as their parent.
COST_MEDIAN = (1, 0)
COST_MEDIAN_COST = 1090
COST_MEDIAN_AREA = ((0, 0), (0, 1), (1, 0), (1, 1))


def cost_field():
    """L4 row 1 has costs above 1023 only, so that the bench stalls on a run of them, and the other rows costs in
    every free bin. COST_EXACT, COST_ABOVE, COST_PARENT and COST_MEDIAN are set on top."""
    source = Source(23)
    anywhere = lambda bins: model.pack_entry(source.integer(-1024, 1023), source.integer(-512, 511),
                                             bins[source.integer(0, len(bins) - 1)] * COST_BIN
                                             + source.integer(0, COST_BIN - 1))
    estimates = [[[anywhere(COST_FREE_BINS) for _ in range(width)] for _ in range(height)]
                 for width, height in model.level_sizes(16, 8)]
    l4 = estimates[model.LEVEL_L4]
    l4[1] = [anywhere(COST_HIGH_BINS) for _ in range(16)]
    for (row, column), cost in COST_EXACT.items():
        mvx, mvy, _ = model.unpack_entry(l4[row][column])
        l4[row][column] = model.pack_entry(mvx, mvy, cost)
    l16 = estimates[model.LEVEL_L16]
    mvx, mvy, _ = model.unpack_entry(l16[COST_MEDIAN[0]][COST_MEDIAN[1]])
    for row, column in COST_MEDIAN_AREA:
        l16[row][column] = model.pack_entry(mvx, mvy, model.unpack_entry(l16[row][column])[2])
    for level, (row, column), cost in ((model.LEVEL_L4, COST_ABOVE, COST_ABOVE_COST),
                                       (model.LEVEL_L8, COST_PARENT, COST_PARENT_COST),
                                       (model.LEVEL_L16, COST_MEDIAN, COST_MEDIAN_COST)):
        mvx, mvy, _ = model.unpack_entry(estimates[level][row][column])
        estimates[level][row][column] = model.pack_entry(mvx, mvy, cost)
    return model.Field(16, 8, estimates)


def store_cost_limited(entry):
    mvx, mvy, cost = model.unpack_entry(entry)
    return model.pack_entry(mvx, mvy, min(cost, model.COST_LIMIT))


def cost_demonstration(field):
    """Many blocks leave with a resolved cost above 1023, the costs of COST_EXACT leave as given or as 1023, and
    two blocks show that the resolved rows keep the full cost."""
    resolved = model.resolve_levels(field, COST_WEIGHTS, BUILT)
    l4 = resolved[model.LEVEL_L4]
    width = field.width
    costs = [model.unpack_entry(entry)[2] for row in l4 for entry in row]
    outputs = [entry.data for entry in model.output_entries(field, COST_WEIGHTS, BUILT)]
    sent = [model.unpack_entry(entry)[2] for entry in outputs]
    missing = [value for value in (1022, 1023, 1024, 2047) if value not in costs]
    assert not missing, f"the cost case lacks resolved costs {missing}"
    for (row, column), cost in COST_EXACT.items():
        assert costs[row * width + column] == cost and sent[row * width + column] == min(cost, 1023), \
            f"L4 block {(row, column)} must leave with its own cost {cost}"
    high = sum(cost > 1023 for cost in costs)
    assert high >= len(costs) // 2, "the cost case needs more resolved costs above 1023"
    assert all(cost > 1023 for cost in costs[width:2 * width]), "L4 row 1 must resolve to costs above 1023 only"
    assert max(sent) == 1023
    bits = [bit for bit in range(10) if any(cost > 1023 and not cost >> bit & 1 for cost in costs)]
    assert bits == list(range(10)), "every bit of 9:0 must be 0 in some cost above 1023"
    print(f"cost: {len(costs)} blocks, {high} with a resolved cost above 1023, {sent.count(1023)} leave at 1023, "
          f"resolved costs {sorted(set(costs) & {1022, 1023, 1024, 2047})} are present")

    # Each block takes a bin 8 entry from the resolved rows. Held to 1023 there, it would take another.
    sizes = model.level_sizes(field.width, field.height)
    for (row, column), store in (((COST_ABOVE[0] + 1, COST_ABOVE[1]), "above"),
                                 ((2 * COST_PARENT[0], 2 * COST_PARENT[1]), "parent")):
        window = model.fine_window(row, column, sizes[model.LEVEL_L4], sizes[model.LEVEL_L8], BUILT)
        present = [slot is not None for slot in window]

        def entries(limited):
            chosen = []
            for slot in window:
                if slot is None:
                    chosen.append(0)
                elif slot[0] == "own":
                    chosen.append(field.estimates[model.LEVEL_L4][slot[1]][slot[2]])
                else:
                    entry = resolved[model.LEVEL_L8 if slot[0] == "parent" else model.LEVEL_L4][slot[1]][slot[2]]
                    chosen.append(store_cost_limited(entry) if limited else entry)
            return chosen

        full = entries(False)
        lane = model.pick(full, present, COST_WEIGHTS)
        assert window[lane][0] == store and model.unpack_entry(full[lane])[2] >> 7 == 8, \
            f"L4 block {(row, column)} must take a bin 8 entry from the {store} row"
        assert l4[row][column] == full[lane]
        stored_limited = entries(True)
        other = stored_limited[model.pick(stored_limited, present, COST_WEIGHTS)]
        assert model.limit_entry(other) != outputs[row * width + column], \
            f"a cost held to 1023 in the {store} row must change the output of L4 block {(row, column)}"
        print(f"cost: L4 block {(row, column)} takes lane {lane} from the {store} row at cost "
              f"{model.unpack_entry(full[lane])[2]}, and would take {model.unpack_entry(other)} with the stored "
              f"cost held to 1023")

    # The whole field with the costs held to 1023 in the rows of one level, or of every level, as they are read
    assert model.unpack_entry(resolved[model.LEVEL_L16][COST_MEDIAN[0]][COST_MEDIAN[1]])[2] == COST_MEDIAN_COST
    names = {model.LEVEL_L16: "L16", model.LEVEL_L8: "L8", model.LEVEL_L4: "L4"}
    for levels in ((model.LEVEL_L16,), (model.LEVEL_L8,), (model.LEVEL_L4,), tuple(names)):
        stored = lambda level, entry: store_cost_limited(entry) if level in levels else entry
        changed = model.resolve_levels(field, COST_WEIGHTS, BUILT, stored)[model.LEVEL_L4]
        differ = sum(model.limit_entry(entry) != outputs[index]
                     for index, entry in enumerate(entry for row in changed for entry in row))
        label = names[levels[0]] if len(levels) == 1 else "every level"
        assert differ, f"a cost held to 1023 in the rows of {label} must change the output"
        print(f"cost: with the cost held to 1023 in the rows of {label}, {differ} blocks would leave differently")


# CASES

# Each case is built for one value of CANDIDATES, which its configuration file names.
BUILT = model.BUILT_CANDIDATES


def workload_case():
    return synthetic_field(160, 90, 360), WORKLOAD_WEIGHTS, BUILT


def min_case():
    return synthetic_field(16, 8, 16), model.DEFAULT_WEIGHTS, BUILT


def odd_case():
    return synthetic_field(37, 13, 37), random_weights(13), BUILT


def r1_case():
    field = r1_field()
    r1_demonstration(field)
    return field, model.DEFAULT_WEIGHTS, BUILT


def v3_case():
    field = v3_field()
    v3_demonstration(field)
    return field, V3_WEIGHTS, BUILT


def edge_case(candidates=BUILT):
    field = edge_field()
    if candidates == BUILT:
        edge_demonstration(field)
    return field, model.DEFAULT_WEIGHTS, candidates


def geo_a_case():
    return synthetic_field(24, 10, 24), model.DEFAULT_WEIGHTS, BUILT


def geo_b_case():
    return synthetic_field(20, 9, 20), model.DEFAULT_WEIGHTS, BUILT


def hd_case():
    return synthetic_field(480, 270, 1080), WORKLOAD_WEIGHTS, BUILT


# GEOMETRY OF EACH LEVEL

# Widest field of a level, a few rows high, so that every column counter and store address reaches its top column.
WIDE_HEIGHT = 12

# A field at the reset geometry is far too long for the bench, so its case holds the first steps of the stream
# and the L4 rows that they resolve (rows 0 to 5). The bench closes the field short after them.
RESET_STEPS = 4
RESET_GEOMETRY = {"edelweiss": (480, 270), "edelweiss_uhd": (960, 540)}


def wide_case(top):
    width = model.MAX_BLOCKS[top]
    return synthetic_field(width, WIDE_HEIGHT, width, top), random_weights(width), BUILT


# Tallest field of a level at the smallest width, so that every row counter reaches its top row.
def tall_case(top):
    height = model.MAX_BLOCKS[top]
    return synthetic_field(16, height, height + 1, top), random_weights(height + 1), BUILT


def reset_case(top):
    width, height = RESET_GEOMETRY[top]
    return synthetic_field(width, height, width + height, top), model.DEFAULT_WEIGHTS, BUILT, RESET_STEPS


def uhd_2160p_case():
    return synthetic_field(960, 540, 2160, "edelweiss_uhd"), WORKLOAD_WEIGHTS, BUILT


# The whole field of the reset case, whose first steps are the committed case.
def reset_field_case(top):
    width, height = RESET_GEOMETRY[top]
    return synthetic_field(width, height, width + height, top), model.DEFAULT_WEIGHTS, BUILT


def widest_case():
    field = widest_field()
    widest_demonstration(field)
    return field, WIDEST_WEIGHTS, BUILT


def equal_case():
    field = equal_field()
    equal_demonstration(field)
    return field, EQUAL_WEIGHTS, BUILT


def limits_case():
    field = limits_field()
    limits_demonstration(field)
    return field, LIMITS_WEIGHTS, BUILT


def cost_case():
    field = cost_field()
    cost_demonstration(field)
    return field, COST_WEIGHTS, BUILT


CASES = {
    "workload": workload_case,
    "min": min_case,
    "odd": odd_case,
    "r1": r1_case,
    "v3": v3_case,
    "edge": edge_case,
    "geo_a": geo_a_case,
    "geo_b": geo_b_case,
    "hd": hd_case,
    "widest": widest_case,
    "equal": equal_case,
    "limits": limits_case,
    "cost": cost_case,
    "wide": lambda: wide_case("edelweiss"),
    "reset": lambda: reset_case("edelweiss"),
    "uhd_wide": lambda: wide_case("edelweiss_uhd"),
    "tall": lambda: tall_case("edelweiss"),
    "uhd_tall": lambda: tall_case("edelweiss_uhd"),
    "uhd_reset": lambda: reset_case("edelweiss_uhd"),
}

# The edge field at every other legal value, for the short runs of each build.
for other in model.CANDIDATE_COUNTS:
    if other != BUILT:
        CASES[f"edge_{other}"] = lambda candidates=other: edge_case(candidates)


# Written only on request, into a build folder, and never committed: the whole fields at each level's reset
# configuration and the derivative's 2160p field, for the field script.
RUN_TIME_CASES = {
    "uhd_2160p": uhd_2160p_case,
    "reset_field": lambda: reset_field_case("edelweiss"),
    "uhd_reset_field": lambda: reset_field_case("edelweiss_uhd"),
}


def write_case(folder, name):
    field, weights, candidates, *steps = {**CASES, **RUN_TIME_CASES}[name]()
    steps = steps[0] if steps else None
    inputs = model.stream_entries(field, steps)
    outputs = model.output_entries(field, weights, candidates, steps)
    config = [field.width, field.height, *weights, len(inputs), len(outputs), candidates]
    with open(os.path.join(folder, name + ".cfg"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in config)
    with open(os.path.join(folder, name + ".in.hex"), "w") as handle:
        handle.writelines(f"{model.input_word(entry):09x}\n" for entry in inputs)
    with open(os.path.join(folder, name + ".out.hex"), "w") as handle:
        handle.writelines(f"{model.output_word(entry):09x}\n" for entry in outputs)
    part = f", first {steps} steps" if steps else ""
    print(f"{name}: {field.width} x {field.height}{part}, CANDIDATES {candidates}, {len(inputs)} input and "
          f"{len(outputs)} output entries")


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
    parser.add_argument("--case", action="append", choices=sorted({**CASES, **RUN_TIME_CASES}),
                        help="case to write (repeatable)")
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
