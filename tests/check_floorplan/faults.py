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


def macro_statement(store):
    return lambda statement: re.match(rf"- {store}\\?[./]u_macro\s", statement)


def flipped_macro(text):
    return replace_statement(text, "COMPONENTS", macro_statement("est4_0"),
                             lambda statement: re.sub(r"(\) )N( |;)", r"\1FS\2", statement))


def moved_pin(text):
    die_x1 = max(int(x) for x in re.findall(r"\( (-?\d+) -?\d+ \)", re.search(r"DIEAREA(.*?);", text).group(1)))

    def to_east(statement):
        x, y = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", statement).groups()
        return statement.replace(f"PLACED ( {x} {y} )", f"PLACED ( {die_x1 - int(x)} {y} )")

    return replace_statement(text, "PINS", lambda statement: statement.startswith("- in_valid "), to_east)


def crowded_keepout(text):
    macro = next(statement for _, _, statement in statements(text, "COMPONENTS") if macro_statement("est4_0")(statement))
    x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", macro).groups())
    spot = f"PLACED ( {x + 50 * dbu(text)} {y - 10 * dbu(text)} ) N"
    cell = re.compile(r"- \S+ sg13g2_(?!fill|decap)\w+ .*\+ PLACED \(", re.S)
    return replace_statement(text, "COMPONENTS", cell.match,
                             lambda statement: re.sub(r"PLACED \( -?\d+ -?\d+ \) \w+", spot, statement))


def cut_chain(text):
    return replace_statement(text, "NETS", lambda statement: "( PIN scan_in[3] )" in statement,
                             lambda statement: re.sub(r"\( (?!PIN )\S+ \S+ \)\s*", "", statement))


FAULTS = {
    "flipped_macro": (flipped_macro, "FAIL macro/est4_0/pins"),
    "moved_pin": (moved_pin, "in_valid east"),
    "crowded_keepout": (crowded_keepout, "FAIL macro/est4_0/keepout"),
    "cut_chain": (cut_chain, "FAIL scan/chain3:"),
}

# CHECK RUNS

def run_check(layout):
    environment = dict(os.environ, PLACED_DEF=str(layout))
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

    _, clean = run_check(layout)
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (plant, symptom) in FAULTS.items():
            damaged = Path(folder) / f"{name}.def"
            damaged.write_text(plant(text))
            code, output = run_check(damaged)
            caught = code != 0 and symptom in output and symptom not in clean
            missed += not caught
            lines = [line for line in output.splitlines() if symptom in line]
            print(f"{'caught' if caught else 'MISSED'} {name}: {lines[0] if lines else 'no line with ' + repr(symptom)}")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
