#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from levels import LEVELS, LevelError, default_level, design  # noqa: E402

TIME_LIMIT_S = 900

# Slot 0 of every weighed lane takes its weight from the other cycle's
# product, so each lane adds w_a d_b + w_b d_a where it should add
# w_a d_a + w_b d_b. Sums change only where the two weights differ.
SWAPS = [
    ("slot_weight[s] = weight[other_of(i, s)];",
     "slot_weight[s] = weight[other_of(i, s == 0 ? FIRST : s)];"),
    ("slot_weight[s] = weight[other_of(i, FIRST + s)];",
     "slot_weight[s] = weight[other_of(i, s == 0 ? 0 : FIRST + s)];"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--work", help="work folder, build/LEVEL/bench_faults by default")
    arguments = parser.parse_args()

    # FAULT
    try:
        description = design(arguments.level)
    except (OSError, ValueError, KeyError, LevelError) as error:
        sys.exit(f"FAIL: no design description of {arguments.level}: {error}")
    work = Path(arguments.work or ROOT / "build" / arguments.level / "bench_faults").resolve()
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / "rtl"
    rtl.mkdir(parents=True)
    for name in description["files"]:
        shutil.copy(ROOT / name, rtl)
    resolver = rtl / "resolver.sv"
    text = resolver.read_text()
    for old, new in SWAPS:
        if text.count(old) != 1:
            sys.exit(f"FAIL: no single line '{old}' in the resolver to plant the fault in")
        text = text.replace(old, new)
    resolver.write_text(text)
    print(f"fault: slot 0 of each weighed lane takes its weight from the other cycle, at {arguments.level}")

    # RUN
    command = [sys.executable, str(ROOT / "tests" / "bench" / "bench_built.py"), "--level", arguments.level,
               "--rtl", str(rtl), "--work", str(work / "bench_built")]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: the bench on the faulty RTL ran past {TIME_LIMIT_S} s")
    (work / "bench_built.log").write_text(result.stdout)
    print(result.stdout, end="")

    # VERDICT
    # The fault must show as a failed run of the bench, not as a build or set-up problem.
    failed_runs = [line for line in result.stdout.splitlines() if " FAIL BENCH FAIL " in line]
    if result.returncode == 0:
        sys.exit("FAIL: the faulty RTL passed the bench")
    if not failed_runs:
        sys.exit("FAIL: the bench on the faulty RTL failed without a BENCH FAIL")
    print(f"PASS: the faulty RTL fails {len(failed_runs)} runs of the bench at {arguments.level}")


if __name__ == "__main__":
    main()
