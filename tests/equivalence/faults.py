import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from levels import LEVELS, default_level, prefix  # noqa: E402

CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")

# Each gate and its complement, with their output pins.
COMPLEMENTS = {
    "sg13g2_and2_1": ("sg13g2_nand2_1", "X", "Y"),
    "sg13g2_nand2_1": ("sg13g2_and2_1", "Y", "X"),
    "sg13g2_or2_1": ("sg13g2_nor2_1", "X", "Y"),
    "sg13g2_nor2_1": ("sg13g2_or2_1", "Y", "X"),
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X"),
    "sg13g2_a21o_1": ("sg13g2_a21oi_1", "X", "Y"),
    "sg13g2_a21oi_1": ("sg13g2_a21o_1", "Y", "X"),
    "sg13g2_and3_1": ("sg13g2_nand3_1", "X", "Y"),
    "sg13g2_nand3_1": ("sg13g2_and3_1", "Y", "X"),
    "sg13g2_or3_1": ("sg13g2_nor3_1", "X", "Y"),
    "sg13g2_nor3_1": ("sg13g2_or3_1", "Y", "X"),
}

# FAULT

def complement_gate(text, register):
    cells = [(match, match.group(1), match.group(2).lstrip("\\"), dict(PIN.findall(match.group(3))))
             for match in CELL.finditer(text)]
    drivers = {}
    for entry in cells:
        for pin in ("X", "Y"):
            if pin in entry[3]:
                drivers[entry[3][pin]] = entry
    flop = next((entry for entry in cells if entry[2].startswith(register) and "D" in entry[3]), None)
    if flop is None:
        sys.exit(f"no register {register}* in the netlist")

    queue = deque([flop[3]["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        match, cell_type, instance, pins = drivers[net]
        if cell_type in COMPLEMENTS:
            other, old_pin, new_pin = COMPLEMENTS[cell_type]
            body = match.group(0).replace(cell_type, other, 1).replace(f".{old_pin}(", f".{new_pin}(", 1)
            return text[:match.start()] + body + text[match.end():], instance, cell_type, other, flop[2]
        queue.extend(value for pin, value in pins.items() if pin not in ("X", "Y"))
    sys.exit(f"no gate with a complement drives {flop[2]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--register", default="u_resolver.sum[", help="register below the level's edelweiss instance")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    register = prefix(arguments.level) + arguments.register
    text, instance, old, new, flop = complement_gate(Path(arguments.netlist).read_text(), register)
    faulty = work / "faulty.v"
    faulty.write_text(text)
    print(f"fault: {instance} changed from {old} to {new}, in the fan-in of {flop}")

    run = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "equivalence-routed",
                          f"DESIGN={arguments.level}", f"POINTS_NETLIST={faulty}", f"POINTS_DIR={work / 'proof'}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=os.environ)
    (work / "proof.log").write_text(run.stdout)
    try:
        result = json.loads((work / "proof" / "result.json").read_text())
    except (OSError, ValueError):
        sys.exit("FAIL: the proof of the faulty netlist left no result, so it did not run to the end")
    named = any(instance in line for line in result["diagnosis"])
    print(f"proof of the faulty netlist: exit {run.returncode}, verdict {result['verdict']}, "
          f"{result['undecided']} points undecided, changed gate {'named' if named else 'not named'} as a suspect")
    if run.returncode == 0 or result["proven"] or result["verdict"] == "EQUIVALENT":
        sys.exit("FAIL: the faulty netlist passed")
    print("PASS: the faulty netlist fails the proof")


if __name__ == "__main__":
    main()
