#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "resolver" / "resolver_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
LEGAL = (7, 8, 9, 10, 11)
BUILD_LIMIT_S = 300
RUN_LIMIT_S = 60

# A lane has an even count of products at 7 and an odd one at 8, so these two values
# cover both ways of splitting the products over the two cycles.
FAULT_VALUES = (7, 8)

# The simulation takes under a second, so the compiler's optimization would only add
# to the build time.
UNOPTIMIZED = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Each fault is a text edit of a copy of the resolver, which must match exactly as often
# as given, so that a change of the source cannot leave the copy unchanged.
# Each runs at the values named with it. The idle multiplier exists only where a lane's
# product count is odd, at 8 and 10.
FAULTS = {
    "slot_shift": ("the second cycle's products take the slot mapping shifted down by one",
                   "other_of(i, FIRST + s)", "other_of(i, FIRST + s - 1)", 2, FAULT_VALUES),
    "no_partial": ("the second cycle adds its products to zero instead of the partial sum",
                   "extra = partial;", "extra = '0;", 1, FAULT_VALUES),
    "idle_repeat": ("the idle multiplier repeats its first product in the second cycle",
                    "slot_distance[s] = '0;\n          slot_weight[s] = '0;",
                    "slot_distance[s] = distance[pair_of(i, other_of(i, s))];\n"
                    "          slot_weight[s] = weight[other_of(i, s)];", 1, (8,)),
}


def run(command, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


# The verdict is the bench's own last line, with its first failure when there is one.
def bench_run(value, resolver, folder, seed, threads):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [CLOCK_GATE_MODEL, ROOT / "rtl" / "clock_gate.sv", resolver, BENCH]
    build = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-j", str(threads), "-MAKEFLAGS", UNOPTIMIZED, "--Mdir", str(folder / "obj"),
             "--top-module", "resolver_tb", f"-GCANDIDATES={value}", "-o", "bench"] + [str(path) for path in sources]
    status = run(build, folder / "build.log", BUILD_LIMIT_S)
    if status != 0:
        return "broken", f"the bench did not build ({status}), see {folder / 'build.log'}"
    log_path = folder / "run.log"
    status = run([str(folder / "obj" / "bench"), f"+seed={seed}"], log_path, RUN_LIMIT_S)
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("BENCH")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    summary = next((line.split(" ", 2)[2] for line in lines if line.startswith("BENCH CANDIDATES=")), "no summary")
    if failures:
        return "failed", f"{failures[0][len('BENCH FAIL '):]}, see {log_path}"
    if status != 0 or not lines or lines[-1] != "BENCH PASS":
        return "broken", f"the bench ended without a verdict ({status}), see {log_path}"
    return "passed", summary


def plant(name, work):
    _, old, new, count, _ = FAULTS[name]
    text = (ROOT / "rtl" / "resolver.sv").read_text()
    if text.count(old) != count:
        return None
    faulty = work / name / "resolver.sv"
    faulty.parent.mkdir(parents=True, exist_ok=True)
    faulty.write_text(text.replace(old, new))
    return faulty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "edelweiss" / "resolver"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--faults", action="store_true", help="run the bench on each planted fault, which it must fail")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    start = time.monotonic()
    jobs = []
    if args.faults:
        for name in FAULTS:
            faulty = plant(name, work)
            if faulty is None:
                print(f"resolver: FAIL fault {name} could not be planted, its text is not in the resolver")
                return 1
            jobs += [(name, value, faulty, work / name / str(value)) for value in FAULTS[name][4]]
    else:
        jobs = [(None, value, ROOT / "rtl" / "resolver.sv", work / str(value)) for value in LEGAL]

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(lambda job: bench_run(job[1], job[2], job[3], args.seed, args.threads), jobs))

    # A faulty copy counts as caught only where the bench ran and reported a mismatch.
    failed = False
    for (name, value, _, _), (outcome, detail) in zip(jobs, results):
        if name is None:
            failed |= outcome != "passed"
            print(f"resolver: CANDIDATES={value} {'pass' if outcome == 'passed' else 'FAIL'} {detail}")
        elif outcome == "failed":
            print(f"resolver: fault {name} CANDIDATES={value} caught: {detail}")
        elif outcome == "passed":
            failed = True
            print(f"resolver: fault {name} CANDIDATES={value} FAIL the bench passed on the faulty copy")
        else:
            failed = True
            print(f"resolver: fault {name} CANDIDATES={value} FAIL {detail}")

    elapsed = time.monotonic() - start
    if args.faults:
        planted = ", ".join(f"{name} ({FAULTS[name][0]})" for name in FAULTS)
        print(f"resolver: planted {planted}")
        verdict = "FAIL" if failed else "PASS, the bench fails on every planted fault"
    else:
        verdict = "FAIL" if failed else "PASS at every legal value"
    print(f"resolver: {verdict} in {elapsed:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
