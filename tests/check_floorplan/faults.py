import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.tcl"

# FAULTS

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.index(f"END {name}", start.end())
    return start.end(), end


def statements(text, name):
    start, end = section(text, name)
    for match in re.finditer(r"- .*?;", text[start:end], re.S):
        yield start + match.start(), start + match.end(), match.group(0)


def replace_statement(text, name, wanted, change):
    for start, end, statement in statements(text, name):
        if wanted(statement):
            return text[:start] + change(statement) + text[end:]
    raise SystemExit(f"no {name} statement to change")


def dbu(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


# The derivative's macros stand under its instance prefix (u_edelweiss).
def macro_statement(store):
    return lambda statement: re.match(rf"- (\S*[./])?{store}\\?[./]u_macro\s", statement)


def flipped_macro(text):
    return replace_statement(text, "COMPONENTS", macro_statement("est4_0"),
                             lambda statement: re.sub(r"(\) )N( |;)", r"\1FS\2", statement))


def moved_pin(text):
    die_x1 = max(int(x) for x in re.findall(r"\( (-?\d+) -?\d+ \)", re.search(r"DIEAREA(.*?);", text).group(1)))

    # Pins placed from the pin table are FIXED, others PLACED.
    def to_east(statement):
        status, x, y = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement).groups()
        return statement.replace(f"{status} ( {x} {y} )", f"{status} ( {die_x1 - int(x)} {y} )")

    return replace_statement(text, "PINS", lambda statement: statement.startswith("- in_valid "), to_east)


def crowded_keepout(text):
    macro = next(statement for _, _, statement in statements(text, "COMPONENTS") if macro_statement("est4_0")(statement))
    x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", macro).groups())
    spot = f"PLACED ( {x + 50 * dbu(text)} {y - 10 * dbu(text)} ) N"
    cell = re.compile(r"- \S+ sg13g2_(?!fill|decap)\w+ .*\+ PLACED \(", re.S)
    return replace_statement(text, "COMPONENTS", cell.match,
                             lambda statement: re.sub(r"PLACED \( -?\d+ -?\d+ \) \w+", spot, statement))


# Only the connections are cut. The wiring of a routed layout stays, since its
# points have the same form as a connection.
def cut_chain(text):
    def cut(statement):
        connections, plus, rest = statement.partition(" + ")
        return re.sub(r"\( (?!PIN )\S+ \S+ \)\s*", "", connections) + plus + rest
    return replace_statement(text, "NETS", lambda statement: "( PIN scan_in[3] )" in statement, cut)


ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)


# The core and die grown or shrunk by a share of their area at the same aspect
# ratio, as an outline sized from a wrong cell area would be. Cells and macros
# stay where they are, and the pins on the east and north edges move with them.
def scaled_outline(text, factor):
    rows = [(match, int(match.group(3)), int(match.group(4)), int(match.group(6)), int(match.group(7)))
            for match in ROW.finditer(text)]
    x0 = min(x for _, x, _, _, _ in rows)
    x1 = max(x + count * step for _, x, _, count, step in rows)
    heights = sorted({y for _, _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    y0, y1 = heights[0], heights[-1] + row_height
    step = rows[0][4]
    scale = factor ** 0.5
    width = round((x1 - x0) * scale / step) * step
    height = round((y1 - y0) * scale / row_height) * row_height
    grow_x, grow_y = width - (x1 - x0), height - (y1 - y0)

    if factor > 1:
        first = rows[0][0]
        corner = (f"ROW ROW_GROWN {first.group(2)} {x0 + width - step} {y0 + height - row_height} N "
                  f"DO 1 BY 1 STEP {step} 0 ;\n")
        text = text[:first.start()] + corner + text[first.start():]
    else:
        def clip(match):
            x, y, count = int(match.group(3)), int(match.group(4)), int(match.group(6))
            count = min(count, (x0 + width - x) // step)
            if y + row_height > y0 + height or count <= 0:
                return ""
            return match.group(0).replace(f" DO {match.group(6)} ", f" DO {count} ")
        text = ROW.sub(clip, text)
        text = re.sub(r"^\n", "", text, flags=re.M)

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())
    text = text.replace(die.group(0), f"DIEAREA ( {die_x0} {die_y0} ) ( {die_x1 + grow_x} {die_y1 + grow_y} ) ;", 1)

    def follow_edge(match):
        x, y = int(match.group(2)), int(match.group(3))
        x += grow_x if x >= x1 else 0
        y += grow_y if y >= y1 else 0
        return f"{match.group(1)} ( {x} {y} )"

    start, end = section(text, "PINS")
    return text[:start] + re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", follow_edge, text[start:end]) + text[end:]


def large_outline(text):
    return scaled_outline(text, 1.03)


def small_outline(text):
    return scaled_outline(text, 0.97)


# SPARE FAULTS

SPARE_GROUP = "spare_grid_2_1"
UHD = os.environ.get("DESIGN") == "edelweiss_uhd"
# The grid group of the north-west window, which the derivative's grid of
# three rows names differently.
NORTH_WEST_GROUP = "spare_grid_0_2" if UHD else "spare_grid_0_3"


def drop_statements(text, name, wanted):
    doomed = [(start, end) for start, end, statement in statements(text, name) if wanted(statement)]
    if not doomed:
        raise SystemExit(f"no {name} statement to drop")
    for start, end in reversed(doomed):
        text = text[:start] + text[end:]
    header = re.search(rf"^{name} (\d+) ;", text, re.M)
    return text[:header.start(1)] + str(int(header.group(1)) - len(doomed)) + text[header.end(1):]


def pin_pattern(inst, pin):
    return re.compile(rf"\s*\( {re.escape(inst)} {re.escape(pin)} \)")


def detach(text, inst, pin):
    pattern = pin_pattern(inst, pin)
    return replace_statement(text, "NETS", pattern.search, lambda statement: pattern.sub("", statement, 1))


def attach(text, wanted, inst, pin):
    return replace_statement(text, "NETS", wanted,
                             lambda statement: re.sub(r"^(- \S+)", rf"\1 ( {inst} {pin} )", statement, 1))


def on_port(port):
    return lambda statement: f"( PIN {port} )" in statement


def missing_group(text):
    text = drop_statements(text, "COMPONENTS", lambda statement: statement.startswith(f"- {SPARE_GROUP}_"))
    return drop_statements(text, "NETS", lambda statement: statement.startswith(f"- {SPARE_GROUP}_tie_"))


def short_group(text):
    text = drop_statements(text, "COMPONENTS", lambda statement: statement.startswith("- spare_output_0_or2_1_6 "))
    return detach(detach(text, "spare_output_0_or2_1_6", "A"), "spare_output_0_or2_1_6", "B")


def chained_input(text):
    flop = f"{SPARE_GROUP}_dfrbp_1_1"
    return attach(detach(text, flop, "D"), on_port("scan_in[3]"), flop, "D")


def chained_output(text):
    return attach(text, on_port("scan_in[3]"), f"{SPARE_GROUP}_or2_1_1", "X")


def untied_input(text):
    return detach(text, f"{SPARE_GROUP}_nand2_1_1", "B")


def clocked_spare_flop(text):
    flop = f"{SPARE_GROUP}_dfrbp_1_1"
    return attach(detach(text, flop, "CLK"), on_port("clk"), flop, "CLK")


# A flop that is neither a scan flop nor a tied spare, in the place of a spare.
def plain_flop(text):
    return re.sub(rf"\b{SPARE_GROUP}_dfrbp_1_1\b", "planted_flop", text)


# One more load on a full tie net, from the group's emptiest one.
def crowded_tie(text):
    ties = {}
    for _, _, statement in statements(text, "NETS"):
        name = re.match(rf"- ({SPARE_GROUP}_tie_\d+) ", statement)
        if name:
            connections = statement.split(" + ")[0]
            ties[name.group(1)] = [load for load in re.findall(r"\( (\S+) (\S+) \)", connections) if load[1] != "L_LO"]
    full = max(ties, key=lambda net: len(ties[net]))
    inst, pin = ties[min(ties, key=lambda net: len(ties[net]))][0]
    return attach(detach(text, inst, pin), lambda statement: statement.startswith(f"- {full} "), inst, pin)


# The layout stays as it is. The synthesis summary that the check reads is
# replaced by one whose cell count puts the spares at 2.5% of it.
def spare_share(text):
    return text


def share_summary(text, folder):
    spares = len(re.findall(r"^\s*- spare_\S+ sg13g2_", text, re.M))
    summary = Path(folder) / "synth.summary"
    summary.write_text(f"cells {int(spares / 0.025)} buffers 0\n")
    return {"SYNTH_SUMMARY": str(summary)}


def spare_under_macro(text):
    macro = next(statement for _, _, statement in statements(text, "COMPONENTS") if macro_statement("est4_0")(statement))
    x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", macro).groups())
    spot = f"PLACED ( {x + 100 * dbu(text)} {y + 50 * dbu(text)} )"
    return replace_statement(text, "COMPONENTS", lambda statement: statement.startswith(f"- {NORTH_WEST_GROUP}_inv_1_1 "),
                             lambda statement: re.sub(r"PLACED \( -?\d+ -?\d+ \)", spot, statement))


# Each fault is caught when the check fails with every line named.
# On a routed layout an outline 3% too small reads at the top of the routed
# band, inside it on release 1.3 (51.1%), so there only the frozen outline is
# sure to catch it.
ROUTED = os.environ.get("FLOORPLAN_STAGE") == "routed"
# Both levels' outlines are frozen, and the check holds each to its size.
OUTLINE = "FAIL outline/frozen:"

FAULTS = {
    "flipped_macro": (flipped_macro, ["FAIL macro/est4_0/pins"]),
    "moved_pin": (moved_pin, ["in_valid east"]),
    "crowded_keepout": (crowded_keepout, ["FAIL macro/est4_0/keepout"]),
    "cut_chain": (cut_chain, ["FAIL scan/chain3:"]),
    "large_outline": (large_outline, [OUTLINE, "FAIL utilization:"]),
    "small_outline": (small_outline, [OUTLINE] + ([] if ROUTED else ["FAIL utilization:"])),
    "missing_group": (missing_group, ["FAIL spares/grid_2_1:", "FAIL spares/count:"]),
    "short_group": (short_group, ["FAIL spares/output_0:", "FAIL spares/count:"]),
    "chained_input": (chained_input, ["FAIL spares/isolation:", "FAIL spares/ties:"]),
    "chained_output": (chained_output, ["FAIL spares/isolation:"]),
    "untied_input": (untied_input, ["FAIL spares/ties:"]),
    "clocked_spare_flop": (clocked_spare_flop, ["FAIL scan/flops:", "FAIL spares/isolation:"]),
    "plain_flop": (plain_flop, ["FAIL scan/flops:"]),
    "crowded_tie": (crowded_tie, ["FAIL spares/fanout:"]),
    "spare_under_macro": (spare_under_macro, ["FAIL spares/keepout:"]),
    "spare_share": (spare_share, ["FAIL spares/share:"], share_summary),
}

# CHECK RUNS

def run_check(layout, extra=None):
    environment = dict(os.environ, PLACED_DEF=str(layout), **(extra or {}))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(CHECK)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=600)
    if "FLOORPLAN CHECK" not in result.stdout:
        sys.exit(f"the floorplan check gave no verdict on {layout}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default=str(ROOT / "build" / "edelweiss" / "place.def"))
    parser.add_argument("--plant", choices=sorted(FAULTS), help="damage the layout in place and stop")
    arguments = parser.parse_args()
    layout = Path(arguments.layout)
    if not layout.exists():
        sys.exit(f"no placed layout at {layout}")
    text = layout.read_text()

    if arguments.plant:
        layout.write_text(FAULTS[arguments.plant][0](text))
        return 0

    # The damaged copies lie in a folder of their own, so the check is pointed
    # at the synthesis summary beside the real layout.
    os.environ.setdefault("SYNTH_SUMMARY", str(layout.parent / "reports" / "synth.summary"))
    _, clean = run_check(layout)
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (plant, symptoms, *setting) in FAULTS.items():
            damaged = Path(folder) / f"{name}.def"
            damaged.write_text(plant(text))
            extra = setting[0](text, folder) if setting else None
            code, output = run_check(damaged, extra)
            caught = code != 0 and all(symptom in output and symptom not in clean for symptom in symptoms)
            missed += not caught
            for symptom in symptoms:
                lines = [line for line in output.splitlines() if symptom in line]
                print(f"{'caught' if caught else 'MISSED'} {name}: {lines[0] if lines else 'no line with ' + repr(symptom)}")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
