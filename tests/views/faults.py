import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
PIN = "in_valid"
SHIFT_UM = 2.0
AREA_ERROR_UM2 = 2.0


# FAULTS

def moved_pin(text, context):
    block = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.M | re.S)
    if not block:
        raise SystemExit(f"no pin {PIN} in the abstract")
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    # Along its own edge, so that it still reaches the outline
    if x1 - x0 > y1 - y0:
        moved = (x0, y0 + SHIFT_UM, x1, y1 + SHIFT_UM)
    else:
        moved = (x0 + SHIFT_UM, y0, x1 + SHIFT_UM, y1)
    changed = block.group(0).replace(rect.group(0), "RECT  " + " ".join(f"{value:g}" for value in moved) + " ;", 1)
    return text[:block.start()] + changed + text[block.end():]


def dropped_arc(text, context):
    start = re.search(rf'^\s*pin\("?{re.escape(PIN)}"?\)\s*{{', text, re.M)
    if not start:
        raise SystemExit(f"no pin {PIN} in the timing model")
    following = re.compile(r"^\s*pin\(", re.M).search(text, start.end())
    group = text[start.end():following.start() if following else len(text)]
    for arc in re.finditer(r"^([ \t]*)timing\(\)\s*\{\n.*?^\1\}\n", group, re.M | re.S):
        body = arc.group(0)
        if re.search(r'related_pin\s*:\s*"clk"', body) and re.search(r"timing_type\s*:\s*setup_rising", body):
            return text[:start.end() + arc.start()] + text[start.end() + arc.end():]
    raise SystemExit(f"no setup arc of {PIN} against clk in the timing model")


# A model whose area is off the die by a little more than the check allows
def footprint_area(text, context):
    area = re.search(r"^(\s*area\s*:\s*)([-+\d.eE]+)(\s*;)", text, re.M)
    if not area:
        raise SystemExit("no area in the timing model")
    wrong = float(area.group(2)) + AREA_ERROR_UM2
    return text[:area.start()] + f"{area.group(1)}{wrong:.4f}{area.group(3)}" + text[area.end():]


# The fast corner's constraints with the driving cell bound to the slow corner's library
def slow_library(text, context):
    changed, count = re.subn(r"^(set_driving_cell\b.*?)(-lib_cell\b)", rf"\1-library {context['slow library']} \2",
                             text, flags=re.M)
    if not count:
        raise SystemExit("no set_driving_cell in the fast corner's constraints")
    return changed


FAULTS = {
    "moved_pin": ("lef", "slow", moved_pin, rf"FAIL lef/shapes:.*\b{PIN}\b"),
    "dropped_arc": ("liberty", "slow", dropped_arc, rf"FAIL slow/timer/{PIN}/clk/setup:"),
    "footprint_area": ("liberty", "slow", footprint_area, r"FAIL slow/model_area:"),
    "slow_library": ("sdc", "fast", slow_library, r"FAIL fast/constraints/libraries:"),
}
VIEW_FILES = {"lef": "{design}.lef", "liberty": "{design}_{corner}.lib", "sdc": "{design}_{corner}.sdc"}
OPTIONS = {"lef": lambda corner, path: ["--lef", str(path)],
           "liberty": lambda corner, path: ["--liberty", f"{corner}={path}"],
           "sdc": lambda corner, path: ["--sdc", f"{corner}={path}"]}


# CHECK RUNS

def run_check(arguments, work, corners, extra):
    command = [sys.executable, str(HERE / "check_views.py"), "--level", arguments.level, "--build", arguments.build,
               "--work", str(work),
               "--corners", *corners, "--block-cache", str(block_cache(arguments)), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    if "VIEWS CHECK PASS" not in result.stdout and "VIEWS CHECK FAIL" not in result.stdout:
        sys.exit(f"the views check gave no verdict:\n{result.stdout[-3000:]}{result.stderr[-2000:]}")
    return result.returncode, result.stdout


def block_cache(arguments):
    return Path(arguments.work or Path(arguments.build) / "views_check")


# The clean run's block session reports each corner's libraries, so the slow
# corner's library of the driving cell is read back from its rows.
def driver_library(arguments, corner):
    rows = block_cache(arguments) / f"block_{corner}.rows"
    for line in rows.read_text().splitlines() if rows.is_file() else []:
        words = line.split()
        if words[:2] == ["VIEWS", "DRIVER"]:
            return words[2]
    sys.exit(f"no driving cell's library of the {corner} corner in {rows}")


def run_faults(arguments):
    views = Path(arguments.build) / "views"
    design = arguments.level
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        code, clean = run_check(arguments, folder / "clean", ["slow", "fast"], [])
        print(f"clean views: exit {code}")
        context = {"slow library": driver_library(arguments, "slow")}
        missed = 0
        for name, (kind, corner, plant, symptom) in FAULTS.items():
            original = views / VIEW_FILES[kind].format(design=design, corner=corner)
            damaged = folder / original.name
            damaged.write_text(plant(original.read_text(), context))
            code, output = run_check(arguments, folder / name, [corner], OPTIONS[kind](corner, damaged))
            lines = [line for line in output.splitlines() if re.match(symptom, line)]
            caught = code == 1 and bool(lines) and not any(re.match(symptom, line) for line in clean.splitlines())
            missed += not caught
            print(f"{'caught' if caught else 'MISSED'} {name}: {lines[0] if lines else 'no line like ' + repr(symptom)}")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} planted faults caught")
    return 1 if missed else 0
