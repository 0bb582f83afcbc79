import sys

import edelweiss_model as model
from edelweiss_model import LEVEL_L16, LEVEL_L4, LEVEL_L8, pack_entry

failures = []


def expect(name, got, want):
    if got == want:
        print(f"ok    {name}")
    else:
        print(f"FAIL  {name}: got {got}, expected {want}")
        failures.append(name)


# ENTRY FORMAT

expect("pack extremes", pack_entry(-1024, 511, 2047), 0x800FFFFF)
expect("pack minus one", pack_entry(-1, -1, 0), 0xFFFFF800)
expect("unpack extremes", model.unpack_entry(0x800FFFFF), (-1024, 511, 2047))
expect("unpack positive", model.unpack_entry(0x7FE00000 | (0x1FF << 11) | 5), (1023, 511, 5))

# OUTPUT LIMITS
# Each component saturates on its own, and the cost is held to 1023.

LIMITED = [
    ((511, 0), (511, 0)), ((512, 0), (511, 0)), ((1023, 0), (511, 0)),
    ((-512, 0), (-512, 0)), ((-513, 0), (-512, 0)), ((-1024, 0), (-512, 0)),
    ((0, 255), (0, 255)), ((0, 256), (0, 255)), ((0, 511), (0, 255)),
    ((0, -256), (0, -256)), ((0, -257), (0, -256)), ((0, -512), (0, -256)),
    ((510, 254), (510, 254)), ((-511, -255), (-511, -255)),
    ((511, 255), (511, 255)), ((-512, -256), (-512, -256)),
    ((512, 256), (511, 255)), ((-513, -257), (-512, -256)), ((512, -257), (511, -256)), ((-513, 256), (-512, 255)),
    ((1023, 511), (511, 255)), ((1023, -512), (511, -256)), ((-1024, 511), (-512, 255)), ((-1024, -512), (-512, -256)),
    ((700, -100), (511, -100)), ((-100, 300), (-100, 255)),
]


def check_limits():
    """Return the names of the failed limit checks."""
    before = len(failures)
    for index, (vector, limited) in enumerate(LIMITED):
        cost = (0x7FF, 0x2A5, 0)[index % 3]
        expect(f"limit {vector}", model.unpack_entry(model.limit_entry(pack_entry(*vector, cost))),
               (*limited, min(cost, 1023)))
    return failures[before:]


check_limits()

saved_failures = list(failures)
for name, limits in (("MVX_LIMITS", (-512, 512)), ("MVX_LIMITS", (-511, 511)),
                     ("MVY_LIMITS", (-256, 256)), ("MVY_LIMITS", (-257, 255))):
    saved = getattr(model, name)
    setattr(model, name, limits)
    print(f"planted: {name} {limits}")
    planted = check_limits()
    setattr(model, name, saved)
    failures[:] = saved_failures
    expect(f"planted {name} {limits} is caught", bool(planted), True)

# COST LIMIT
# The sent cost saturates at 1023, whatever the vector, so bit 10 is never set.

COSTS = [(0, 0), (1, 1), (512, 512), (1022, 1022), (1023, 1023), (1024, 1023), (1025, 1023), (1152, 1023),
         (1536, 1023), (2046, 1023), (2047, 1023)]


def check_costs():
    """Return the names of the failed cost limit checks."""
    before = len(failures)
    for index, (cost, sent) in enumerate(COSTS):
        vector, limited = LIMITED[index % len(LIMITED)]
        entry = model.limit_entry(pack_entry(*vector, cost))
        expect(f"cost {cost}", model.unpack_entry(entry), (*limited, sent))
        expect(f"cost {cost} bit 10", (entry >> 10) & 1, 0)
    return failures[before:]


check_costs()

saved_failures = list(failures)
for limit in (1022, 1024, 2047, 0):
    saved = model.COST_LIMIT
    model.COST_LIMIT = limit
    print(f"planted: COST_LIMIT {limit}")
    planted = check_costs()
    model.COST_LIMIT = saved
    failures[:] = saved_failures
    expect(f"planted COST_LIMIT {limit} is caught", bool(planted), True)

# GEOMETRY

expect("sizes 640x360", model.level_sizes(160, 90), ((40, 23), (80, 45), (160, 90)))
expect("sizes 1080p", model.level_sizes(480, 270), ((120, 68), (240, 135), (480, 270)))
expect("sizes odd", model.level_sizes(37, 13), ((10, 4), (19, 7), (37, 13)))

# STREAM ORDER, 16 x 8

sent = [rows for _, rows, _ in model.step_rows(16, 8)]
expect("sent rows by step", sent, [
    [(LEVEL_L16, 0)],
    [(LEVEL_L16, 1)],
    [(LEVEL_L8, 0), (LEVEL_L8, 1), (LEVEL_L4, 0), (LEVEL_L4, 1)],
    [(LEVEL_L8, 2), (LEVEL_L8, 3), (LEVEL_L4, 2), (LEVEL_L4, 3), (LEVEL_L4, 4), (LEVEL_L4, 5)],
    [(LEVEL_L4, 6), (LEVEL_L4, 7)],
])
resolved = [rows for _, _, rows in model.step_rows(16, 8)]
expect("resolved rows of step 2", resolved[2],
       [(LEVEL_L16, 1), (LEVEL_L8, 0), (LEVEL_L8, 1), (LEVEL_L4, 0), (LEVEL_L4, 1)])

uniform = pack_entry(3, -2, 100)
field = model.Field(16, 8, [[[uniform] * w for _ in range(h)] for w, h in model.level_sizes(16, 8)])
entries = model.stream_entries(field)
expect("entries of 16x8", len(entries), 2 * 4 + 4 * 8 + 8 * 16)
expect("field start only first", [i for i, entry in enumerate(entries) if entry.field_start], [0])
expect("row starts", sum(entry.row_start for entry in entries), 2 + 4 + 8)
expect("entry 8 is L8 row 0 column 0", entries[8][1:3], (LEVEL_L8, True))
outputs = model.output_entries(field)
expect("uniform field passes through", {entry.data for entry in outputs}, {uniform})
expect("output length and row starts", (len(outputs), sum(entry.row_start for entry in outputs)), (128, 8))

# GEOMETRY OF EACH LEVEL


def legal(width, height, top):
    try:
        model.check_geometry(width, height, top)
    except ValueError:
        return False
    return True


expect("edelweiss accepts 16..512 x 8..512",
       [legal(w, h, "edelweiss") for w, h in ((16, 8), (512, 512), (15, 8), (16, 7), (513, 8), (16, 513))],
       [True, True, False, False, False, False])
expect("edelweiss_uhd accepts 16..1024 x 8..1024",
       [legal(w, h, "edelweiss_uhd") for w, h in ((16, 8), (1024, 1024), (15, 8), (16, 7), (1025, 8), (16, 1025))],
       [True, True, False, False, False, False])
expect("sizes 2160p", model.level_sizes(960, 540), ((240, 135), (480, 270), (960, 540)))

# PREFIX OF A FIELD
# The first steps of the stream give the first L4 rows, as the whole field does.

prefix_field = model.Field(16, 8, [[[pack_entry(c - 8 * r, r, 64 * c) for c in range(w)] for r in range(h)]
                                   for w, h in model.level_sizes(16, 8)])
expect("entries of the first three steps", len(model.stream_entries(prefix_field, 3)), 2 * 4 + 2 * 8 + 2 * 16)
expect("rows of the first three steps", len(model.output_entries(prefix_field, steps=3)), 2 * 16)
expect("prefix equals the whole field's first rows", model.output_entries(prefix_field, steps=4),
       model.output_entries(prefix_field)[:6 * 16])

# TIE TO THE LOWER INDEX

near = [pack_entry(0, 0, 1), pack_entry(20, 0, 2), pack_entry(10, 0, 3), pack_entry(10, 0, 4)]
expect("median tie sums", model.candidate_sums(near, [True] * 4), [40, 40, 20, 20])
expect("median tie goes to slot 2", model.pick(near, [True] * 4), 2)
pair = [pack_entry(0, 0, 0), pack_entry(0, 0, 0), pack_entry(0, 0, 0), pack_entry(8, 0, 0)]
expect("equal weights tie to slot 0", model.pick(pair, [True, False, False, True], model.DEFAULT_WEIGHTS), 0)

# WEIGHTS BY COST[10:7]

weights = [0] * 16
weights[1] = 10
costs = [pack_entry(0, 0, 0x07F), pack_entry(5, 0, 0x080)]
expect("cost 0x7F is bin 0, 0x80 bin 1", model.candidate_sums(costs, [True, True], weights), [50, 0])
expect("heavier neighbor wins", model.pick(costs, [True, True], weights), 1)
expect("cost 0x7FF weight 3", model.candidate_sums([pack_entry(0, 0, 0), pack_entry(1, 0, 0x7FF)], [True, True],
                                                   model.DEFAULT_WEIGHTS), [3, 48])

# MASKED CANDIDATES

three = [pack_entry(0, 0, 0), pack_entry(30, 0, 0), pack_entry(30, 0, 0)]
expect("masked adds nothing", model.candidate_sums(three, [True, True, False], model.DEFAULT_WEIGHTS),
       [1440, 1440, None])
expect("masked changes the pick", model.pick(three, [True, True, False], model.DEFAULT_WEIGHTS), 0)
expect("unmasked pick", model.pick(three, [True, True, True], model.DEFAULT_WEIGHTS), 1)
expect("masked best never chosen", model.pick([pack_entry(9, 9, 0), pack_entry(0, 0, 0)] + [pack_entry(0, 0, 0)] * 3,
                                              [True, False, False, False, False]), 0)

# WIDEST SUM

far = [pack_entry(-1024, -512, 0)] + [pack_entry(1023, 511, 0)] * 8
sums = model.candidate_sums(far, [True] * 9, [63] * 16)
expect("widest distance and sum", (sums[0], sums[1]), (8 * 63 * 3070, 63 * 3070))
expect("widest pick", model.pick(far, [True] * 9, [63] * 16), 1)

# MEDIAN WINDOW, 16 x 8

l8 = (8, 4)
l16 = (4, 2)
expect("L16 corner window", model.median_window(0, 0, l16), [
    (0, 0), (0, 0), (1, 0), (0, 0), (0, 1), (0, 0), (0, 1), (1, 0), (1, 1)])
expect("L16 window has nine slots", len(model.median_window(1, 3, l16)), 9)


# CANDIDATE SETS
# The expected windows are written out from the plan's table, so a wrong set in the model fails here.

def check_sets():
    """Return the names of the failed window checks."""
    before = len(failures)
    l4 = (16, 8)
    expect("lanes at each value", [model.lane_count(n) for n in (7, 8, 9, 10, 11)], [9, 9, 9, 10, 11])
    expect("L4 (2,3) at 7, upper right quadrant", model.fine_window(2, 3, l4, l8, 7), [
        ("own", 2, 3), ("parent", 1, 1), ("parent", 0, 1), ("parent", 1, 2),
        ("above", 1, 3), ("above", 1, 2), ("above", 1, 4), None, None])
    expect("L4 (3,2) at 7, lower left quadrant", model.fine_window(3, 2, l4, l8, 7)[:4], [
        ("own", 3, 2), ("parent", 1, 1), ("parent", 2, 1), ("parent", 1, 0)])
    expect("L4 (0,0) at 7, both near neighbors clamped", model.fine_window(0, 0, l4, l8, 7), [
        ("own", 0, 0), ("parent", 0, 0), ("parent", 1, 0), ("parent", 0, 1), None, None, None, None, None])
    expect("L4 (7,15) at 7, far corner clamped", model.fine_window(7, 15, l4, l8, 7), [
        ("own", 7, 15), ("parent", 3, 7), ("parent", 2, 7), ("parent", 3, 6),
        ("above", 6, 15), ("above", 6, 14), ("above", 6, 15), None, None])
    expect("L4 (5,36) at 7, odd width keeps the left neighbor", model.fine_window(5, 36, (37, 13), (19, 7), 7)[:4], [
        ("own", 5, 36), ("parent", 2, 18), ("parent", 3, 18), ("parent", 2, 17)])
    expect("L4 (2,3) at 8", model.fine_window(2, 3, l4, l8, 8), [
        ("own", 2, 3), ("parent", 1, 1), ("parent", 0, 1), ("parent", 2, 1), ("parent", 1, 2),
        ("above", 1, 3), ("above", 1, 2), ("above", 1, 4), None])
    expect("L8 (0,0) at 8, vertical pair keeps its clamped copy", model.fine_window(0, 0, l8, l16, 8), [
        ("own", 0, 0), ("parent", 0, 0), ("parent", 0, 0), ("parent", 1, 0), ("parent", 0, 1),
        None, None, None, None])
    expect("L8 (0,0) at 9", model.fine_window(0, 0, l8, l16, 9), [
        ("own", 0, 0), ("parent", 0, 0), ("parent", 0, 0), ("parent", 1, 0), ("parent", 0, 0), ("parent", 0, 1),
        None, None, None])
    expect("L8 (3,7) at 11", model.fine_window(3, 7, l8, l16, 11), [
        ("own", 3, 7), ("parent", 1, 3), ("parent", 0, 3), ("parent", 1, 3), ("parent", 1, 2), ("parent", 1, 3),
        ("above", 2, 7), ("above", 2, 6), ("above", 2, 7), ("above", 2, 5), ("above", 2, 7)])
    expect("L8 (1,4) at 10", model.fine_window(1, 4, l8, l16, 10)[6:], [
        ("above", 0, 4), ("above", 0, 3), ("above", 0, 5), ("above", 0, 2)])
    return failures[before:]


set_failures = check_sets()


# PLANTED WRONG SET
# The window checks must fail when the model takes the near neighbors by position alone, as a set that ignores
# the block's quadrant would.

near_vertical = model.near_vertical
near_horizontal = model.near_horizontal
saved_failures = list(failures)
model.near_vertical = lambda row, parent_row, height: model.clamp(parent_row - 1, 0, height - 1)
model.near_horizontal = lambda column, parent_column, width: model.clamp(parent_column - 1, 0, width - 1)
print("planted: the near neighbors ignore the quadrant")
planted = check_sets()
model.near_vertical = near_vertical
model.near_horizontal = near_horizontal
failures[:] = saved_failures
expect("planted wrong set is caught", bool(planted), True)


# V3 CASE
# L4 block (2,3) at seven candidates with equal costs: own (40,0), the parent and its two near neighbors at (0,0),
# the three blocks above at (40,0).

forty = pack_entry(40, 0, 40)
zero = pack_entry(0, 0, 40)
v3 = [forty, zero, zero, zero, forty, forty, forty]
expect("V3 sums", model.candidate_sums(v3, [True] * 7, model.DEFAULT_WEIGHTS),
       [48 * 120, 48 * 160, 48 * 160, 48 * 160, 48 * 120, 48 * 120, 48 * 120])
expect("V3 own wins", model.pick(v3, [True] * 7, model.DEFAULT_WEIGHTS), 0)
nine_first_seven = [forty, zero, zero, forty, zero, zero, forty]
expect("V3 first seven of nine pick the parent", model.pick(nine_first_seven, [True] * 7, model.DEFAULT_WEIGHTS), 1)


# R1 WINDOW
# The median keeps all nine slots at every value.

hundred = pack_entry(100, 0, 0)
zero = pack_entry(0, 0, 0)
window = [hundred, zero, zero, hundred, hundred, hundred, zero, zero, zero]
expect("R1 nine sums", model.candidate_sums(window, [True] * 9), [500, 400, 400, 500, 500, 500, 400, 400, 400])
expect("R1 nine picks N", model.pick(window, [True] * 9), 1)
expect("R1 seven slots would pick C", model.pick(window[:7], [True] * 7), 0)
for value in model.CANDIDATE_COUNTS:
    field = model.Field(16, 12, [
        [[hundred, zero, zero, zero], [hundred, hundred, hundred, zero], [zero, zero, zero, zero]],
        [[zero] * 8 for _ in range(6)],
        [[zero] * 16 for _ in range(12)]])
    median = model.resolve_levels(field, candidates=value)[LEVEL_L16][1][1]
    expect(f"R1 median at {value} candidates", model.unpack_entry(median)[:2], (0, 0))


# FULL RANGE INSIDE
# Only the output is limited. The resolved levels keep the full range, and so do the candidates that later blocks
# take from them.

far = pack_entry(800, -400, 100)
field = model.Field(16, 8, [[[far] * w for _ in range(h)] for w, h in model.level_sizes(16, 8)])
resolved = model.resolve_levels(field)
expect("resolved levels keep (800,-400)", {entry for level in resolved for row in level for entry in row}, {far})
expect("L4 field keeps (800,-400)", {entry for row in model.resolve_field(field) for entry in row}, {far})
expect("output is (511,-256)", {entry.data for entry in model.output_entries(field)}, {pack_entry(511, -256, 100)})

# At full range the block above, (800,0), lies between own and the heavier block above left and wins. Limited to
# (511,0) it would bring the block above left nearer the others, and that one would win.
weights = (0,) * 14 + (30, 40)
light = pack_entry(-300, -200, 0)
above = pack_entry(800, 0, 14 * 128)
window = [pack_entry(1000, 200, 14 * 128), light, light, light, above, pack_entry(400, 100, 15 * 128), light]
expect("above sums", model.candidate_sums(window, [True] * 7, weights)[4:6], [32000, 36000])
expect("full-range block above wins", model.pick(window, [True] * 7, weights), 4)
mvx, mvy, cost = model.unpack_entry(model.limit_entry(above))
window[4] = pack_entry(mvx, mvy, model.unpack_entry(above)[2])
expect("limited block above loses", model.pick(window, [True] * 7, weights), 5)

# The resolved levels keep costs above 1023, and only the output is held to 1023.
costly = pack_entry(20, -8, 2000)
field = model.Field(16, 8, [[[costly] * w for _ in range(h)] for w, h in model.level_sizes(16, 8)])
resolved = model.resolve_levels(field)
expect("resolved levels keep cost 2000", {entry for level in resolved for row in level for entry in row}, {costly})
expect("L4 field keeps cost 2000", {entry for row in model.resolve_field(field) for entry in row}, {costly})
expect("output cost is 1023", {entry.data for entry in model.output_entries(field)}, {pack_entry(20, -8, 1023)})

# The block above at cost 1100 (bin 8, weight 63) pulls the pick to the horizontal neighbor. At 1023 (bin 7,
# weight 0) it would weigh nothing, the sums would tie and own would win.
weights = (10,) + (0,) * 7 + (63,) + (0,) * 7
near = pack_entry(0, 0, 0)
right = pack_entry(100, 0, 0)
above = pack_entry(100, 0, 1100)
window = [near, near, near, right, above, right, right]
expect("full cost sums", model.candidate_sums(window, [True] * 7, weights), [9300] * 3 + [3000] * 4)
expect("full cost of the block above decides", model.pick(window, [True] * 7, weights), 3)
window[4] = pack_entry(100, 0, 1023)
expect("cost 1023 sums", model.candidate_sums(window, [True] * 7, weights), [3000] * 7)
expect("cost 1023 above would let own win", model.pick(window, [True] * 7, weights), 0)

if failures:
    print(f"{len(failures)} check(s) failed")
    sys.exit(1)
print("all checks passed")
