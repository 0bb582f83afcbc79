from collections import namedtuple

LEVEL_L16 = 0
LEVEL_L8 = 1
LEVEL_L4 = 2

DEFAULT_WEIGHTS = tuple(48 - 3 * k for k in range(16))
CANDIDATE_COUNTS = (7, 8, 9, 10, 11)
BUILT_CANDIDATES = 7
MEDIAN_SLOTS = 9
SUM_WIDTH = 21
MVX_LIMITS = (-512, 511)
MVY_LIMITS = (-256, 255)
COST_LIMIT = 1023

# Widest and tallest legal field of each level, in 4x4 blocks
MAX_BLOCKS = {"edelweiss": 512, "edelweiss_uhd": 1024}

StreamEntry = namedtuple("StreamEntry", "field_start level row_start data")
OutputEntry = namedtuple("OutputEntry", "row_start data")


# ENTRY FORMAT

def pack_entry(mvx, mvy, cost):
    if not (-1024 <= mvx <= 1023 and -512 <= mvy <= 511 and 0 <= cost <= 2047):
        raise ValueError(f"entry out of range: mvx {mvx}, mvy {mvy}, cost {cost}")
    return ((mvx & 0x7FF) << 21) | ((mvy & 0x3FF) << 11) | cost


def unpack_entry(entry):
    mvx = (entry >> 21) & 0x7FF
    mvy = (entry >> 11) & 0x3FF
    cost = entry & 0x7FF
    if mvx >= 0x400:
        mvx -= 0x800
    if mvy >= 0x200:
        mvy -= 0x400
    return mvx, mvy, cost


def limit_entry(entry):
    """The entry as it leaves the block: mvx and mvy each saturated to its own limits, and the cost to
    COST_LIMIT, so that its bit 10 is 0."""
    mvx, mvy, cost = unpack_entry(entry)
    return pack_entry(clamp(mvx, *MVX_LIMITS), clamp(mvy, *MVY_LIMITS), min(cost, COST_LIMIT))


# GEOMETRY

def level_sizes(width, height):
    """Blocks a row and rows of each level, indexed by level, for a field of width x height 4x4 blocks."""
    width8 = (width + 1) // 2
    height8 = (height + 1) // 2
    width16 = (width8 + 1) // 2
    height16 = (height8 + 1) // 2
    return ((width16, height16), (width8, height8), (width, height))


def check_geometry(width, height, top="edelweiss"):
    largest = MAX_BLOCKS[top]
    if not (16 <= width <= largest and 8 <= height <= largest):
        raise ValueError(f"geometry {width} x {height} outside 16..{largest} x 8..{largest} of {top}")


def clamp(value, low, high):
    return max(low, min(high, value))


class Field:
    """The estimator's three vector fields, each a list of rows of 32-bit entries."""

    def __init__(self, width, height, estimates, top="edelweiss"):
        check_geometry(width, height, top)
        self.width = width
        self.height = height
        self.estimates = estimates
        for level, (level_width, level_height) in enumerate(level_sizes(width, height)):
            rows = estimates[level]
            if len(rows) != level_height or any(len(row) != level_width for row in rows):
                raise ValueError(f"level {level} is not {level_width} x {level_height}")


# STREAM ORDER

def step_rows(width, height, steps=None):
    """Yield (step, sent, resolved) where sent and resolved are lists of (level, row) in order, for the first
    steps steps or for all of them."""
    heights = [size[1] for size in level_sizes(width, height)]
    step = 0
    while 4 * step - 10 <= height - 1 and (steps is None or step < steps):
        sent = [(LEVEL_L16, step), (LEVEL_L8, 2 * step - 4), (LEVEL_L8, 2 * step - 3)]
        sent += [(LEVEL_L4, 4 * step - 10 + k) for k in range(4)]
        resolved = [(LEVEL_L16, step - 1)] + sent[1:]
        yield (step,
               [(level, row) for level, row in sent if 0 <= row < heights[level]],
               [(level, row) for level, row in resolved if 0 <= row < heights[level]])
        step += 1


def stream_entries(field, steps=None):
    """Input entries of one field in the order the estimator sends them, or of its first steps."""
    entries = []
    for _, sent, _ in step_rows(field.width, field.height, steps):
        for level, row in sent:
            for column, data in enumerate(field.estimates[level][row]):
                entries.append(StreamEntry(not entries, level, column == 0, data))
    return entries


# RESOLVER ARITHMETIC

def candidate_sums(entries, present, weights=None):
    """Weighted distance sum of every candidate, None where masked. weights=None gives the median (all ones)."""
    vectors = [unpack_entry(entry) for entry in entries]
    if weights is None:
        candidate_weights = [1] * len(entries)
    else:
        candidate_weights = [weights[cost >> 7] for _, _, cost in vectors]

    sums = []
    for i, (mvx_i, mvy_i, _) in enumerate(vectors):
        if not present[i]:
            sums.append(None)
            continue
        total = 0
        for j, (mvx_j, mvy_j, _) in enumerate(vectors):
            if j != i and present[j]:
                total += candidate_weights[j] * (abs(mvx_i - mvx_j) + abs(mvy_i - mvy_j))
        assert total < 1 << SUM_WIDTH
        sums.append(total)
    return sums


def pick(entries, present, weights=None):
    """Index of the winning candidate, the lowest index among equal sums."""
    sums = candidate_sums(entries, present, weights)
    unmasked = [i for i, total in enumerate(sums) if total is not None]
    if not unmasked:
        raise ValueError("every candidate is masked")
    return min(unmasked, key=lambda i: (sums[i], i))


# CANDIDATE WINDOWS

def lane_count(candidates):
    """The resolver's lanes: nine for the median at any value, more where more candidates are weighed."""
    return max(MEDIAN_SLOTS, candidates)


def median_window(row, column, size):
    """est16 positions of the nine L16 window slots, clamped at the field edges."""
    width, height = size
    offsets = ((0, 0), (-1, 0), (1, 0), (0, -1), (0, 1), (-1, -1), (-1, 1), (1, -1), (1, 1))
    return [(clamp(row + row_offset, 0, height - 1), clamp(column + column_offset, 0, width - 1))
            for row_offset, column_offset in offsets]


def near_vertical(row, parent_row, parent_height):
    """Parent row of the near vertical neighbor: above for an upper-half block, below for a lower-half one, and
    the far one where the near one would clamp onto the parent."""
    if row % 2 == 0:
        return parent_row - 1 if parent_row > 0 else parent_row + 1
    return parent_row + 1 if parent_row < parent_height - 1 else parent_row - 1


def near_horizontal(column, parent_column, parent_width):
    """Parent column of the near horizontal neighbor, chosen as near_vertical chooses rows."""
    if column % 2 == 0:
        return parent_column - 1 if parent_column > 0 else parent_column + 1
    return parent_column + 1 if parent_column < parent_width - 1 else parent_column - 1


def fine_window(row, column, size, parent_size, candidates=BUILT_CANDIDATES):
    """Sources of the L8 or L4 lanes as (store, row, column), None where masked.

    store is "own" (this level's estimate), "parent" (the coarser level's resolved field) or "above"
    (this level's resolved field). The list has one entry for each lane of the resolver.
    """
    if candidates not in CANDIDATE_COUNTS:
        raise ValueError(f"candidates {candidates} not supported")
    width, _ = size
    parent_width, parent_height = parent_size
    if parent_width < 2 or parent_height < 2:
        raise ValueError("the coarser level needs two blocks each way")
    parent_row = row // 2
    parent_column = column // 2
    own = ("own", row, column)
    parent = ("parent", parent_row, parent_column)
    parent_above = ("parent", clamp(parent_row - 1, 0, parent_height - 1), parent_column)
    parent_below = ("parent", clamp(parent_row + 1, 0, parent_height - 1), parent_column)
    parent_left = ("parent", parent_row, clamp(parent_column - 1, 0, parent_width - 1))
    parent_right = ("parent", parent_row, clamp(parent_column + 1, 0, parent_width - 1))
    vertical = ("parent", near_vertical(row, parent_row, parent_height), parent_column)
    horizontal = ("parent", parent_row, near_horizontal(column, parent_column, parent_width))
    above = [None if row == 0 else ("above", row - 1, clamp(column + offset, 0, width - 1))
             for offset in (0, -1, 1, -2, 2)]

    if candidates == 7:
        window = [own, parent, vertical, horizontal] + above[:3]
    elif candidates == 8:
        window = [own, parent, parent_above, parent_below, horizontal] + above[:3]
    else:
        window = [own, parent, parent_above, parent_below, parent_left, parent_right] + above[:candidates - 6]
    return window + [None] * (lane_count(candidates) - len(window))


# FIELD RESOLUTION

class OrderError(Exception):
    pass


def resolve_levels(field, weights=DEFAULT_WEIGHTS, candidates=BUILT_CANDIDATES, stored=None, steps=None):
    """Resolved fields of all three levels, computed row by row in the resolver's step order. With steps, only the
    rows of the first steps steps are resolved, and the others are None.

    Reading an estimate row that the stream has not yet sent, or a resolved row that the schedule has not yet
    resolved, raises OrderError. stored(level, entry), where given, is what a resolved row returns to later blocks
    in place of the entry; the design returns it unchanged, and the case generator uses other copies to show what
    its cases catch.
    """
    if candidates not in CANDIDATE_COUNTS:
        raise ValueError(f"candidates {candidates} not supported")
    if len(weights) != 16 or any(not 0 <= weight <= 63 for weight in weights):
        raise ValueError("weights must be 16 values of 0..63")
    sizes = level_sizes(field.width, field.height)
    resolved = [[None] * size[1] for size in sizes]
    sent_rows = set()

    def estimate(level, row, column):
        if (level, row) not in sent_rows:
            raise OrderError(f"level {level} estimate row {row} used before it was sent")
        return field.estimates[level][row][column]

    def result(level, row, column):
        if resolved[level][row] is None:
            raise OrderError(f"level {level} row {row} used before it was resolved")
        entry = resolved[level][row][column]
        return entry if stored is None else stored(level, entry)

    for _, sent, resolving in step_rows(field.width, field.height, steps):
        sent_rows.update(sent)
        for level, row in resolving:
            width = sizes[level][0]
            out_row = []
            for column in range(width):
                if level == LEVEL_L16:
                    window = median_window(row, column, sizes[level])
                    entries = [estimate(LEVEL_L16, *slot) for slot in window]
                    winner = pick(entries, [True] * len(window))
                else:
                    window = fine_window(row, column, sizes[level], sizes[level - 1], candidates)
                    entries = []
                    for slot in window:
                        if slot is None:
                            entries.append(0)
                        elif slot[0] == "own":
                            entries.append(estimate(level, slot[1], slot[2]))
                        elif slot[0] == "parent":
                            entries.append(result(level - 1, slot[1], slot[2]))
                        else:
                            entries.append(result(level, slot[1], slot[2]))
                    winner = pick(entries, [slot is not None for slot in window], weights)
                out_row.append(entries[winner])
            resolved[level][row] = out_row
    return resolved


def resolve_field(field, weights=DEFAULT_WEIGHTS, candidates=BUILT_CANDIDATES, steps=None):
    """The resolved L4 field as a list of rows of 32-bit entries, at the full range of the entry format. With
    steps, only the rows that the first steps steps resolve."""
    rows = resolve_levels(field, weights, candidates, steps=steps)[LEVEL_L4]
    return [row for row in rows if row is not None]


def output_entries(field, weights=DEFAULT_WEIGHTS, candidates=BUILT_CANDIDATES, steps=None):
    """Output blocks of one field in transfer order, with their vectors and costs limited. With steps, the blocks
    that the first steps steps of the stream give, which are the first rows of the field's output."""
    return [OutputEntry(column == 0, limit_entry(data))
            for row in resolve_field(field, weights, candidates, steps)
            for column, data in enumerate(row)]


# CASE FILE WORDS

def input_word(entry):
    return (int(entry.field_start) << 35) | (entry.level << 33) | (int(entry.row_start) << 32) | entry.data


def output_word(entry):
    return (int(entry.row_start) << 32) | entry.data
