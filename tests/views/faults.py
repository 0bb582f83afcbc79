import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
PIN = "in_valid"
SHIFT_UM = 2.0


# FAULTS

def moved_pin(text):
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


def dropped_arc(text):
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


FAULTS = {
    "moved_pin": ("lef", moved_pin, "FAIL lef/shapes:"),
    "dropped_arc": ("liberty", dropped_arc, f"FAIL slow/timer/{PIN}/clk/setup:"),
}


# CHECK RUNS

def run_check(arguments, work, extra):
    command = [sys.executable, str(HERE / "check_views.py"), "--build", arguments.build, "--work", str(work),
               "--corners", "slow", "--block-cache", str(Path(arguments.work or Path(arguments.build) / "views_check")),
               *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    if "VIEWS CHECK PASS" not in result.stdout and "VIEWS CHECK FAIL" not in result.stdout:
        sys.exit(f"the views check gave no verdict:\n{result.stdout[-3000:]}{result.stderr[-2000:]}")
    return result.returncode, result.stdout


def run_faults(arguments):
    views = Path(arguments.build) / "views"
    design = views.parent.name
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        code, clean = run_check(arguments, folder / "clean", [])
        print(f"clean views: exit {code}")
        missed = 0
        for name, (kind, plant, symptom) in FAULTS.items():
            if kind == "lef":
                damaged = folder / f"{design}.lef"
                damaged.write_text(plant((views / f"{design}.lef").read_text()))
                extra = ["--lef", str(damaged)]
            else:
                damaged = folder / f"{design}_slow.lib"
                damaged.write_text(plant((views / f"{design}_slow.lib").read_text()))
                extra = ["--liberty", f"slow={damaged}"]
            code, output = run_check(arguments, folder / name, extra)
            lines = [line for line in output.splitlines() if line.startswith(symptom) and PIN in line]
            caught = code == 1 and bool(lines) and not any(line.startswith(symptom) for line in clean.splitlines())
            missed += not caught
            print(f"{'caught' if caught else 'MISSED'} {name}: {lines[0] if lines else 'no line with ' + repr(symptom)}")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} planted faults caught")
    return 1 if missed else 0
