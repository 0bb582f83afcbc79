#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "bench"))
sys.path.insert(0, str(ROOT / "scripts"))

from bench_copy import BenchCopyError, built_value, top_file  # noqa: E402
from levels import LEVELS, LevelError, clock_period, default_level, design  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
LEGAL = (7, 8, 9, 10, 11)
BUILD_LIMIT_S = 600
RUN_LIMIT_S = 120
DEFAULT = re.compile(r"parameter int CANDIDATES = \d+")

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# PLANTED FAULTS
# Each fault is a text edit of a copy of one RTL file, which must match exactly
# as often as given, and names the values at which the short runs must fail.
# Neither can show at the built value, because the changed text is never
# reached there. The idle multiplier exists only where a lane's product count
# is odd (8 and 10), and the pair of vertical lanes only from 8 up, since 7
# weighs the near vertical neighbor alone.
FAULTS = {
    "idle_repeat": ("the resolver's idle multiplier repeats its first product in the second cycle", "resolver.sv",
                    "slot_distance[s] = '0;\n          slot_weight[s] = '0;",
                    "slot_distance[s] = distance[pair_of(i, other_of(i, s))];\n"
                    "          slot_weight[s] = weight[other_of(i, s)];", 1, (8, 10)),
    "vertical_upper": ("the lower vertical lane of L8 and L4 loads the upper coarse row's read data", "row_fetch.sv",
                       "assign vertical_next = {incoming_lower, incoming_upper};",
                       "assign vertical_next = {incoming_upper, incoming_upper};", 1, (8, 9, 10, 11)),
}


def run(command, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


# Each value gets its own copy of the level's top with that default, since the
# bench never overrides the design's parameters, and the bench is told which
# value its cases must match. The run is the min test on the edge case for that
# value. Returns passed, failed (a BENCH FAIL) or broken, with the detail.
def short_run(value, built, inputs, folder, threads, keep_build=True):
    folder.mkdir(parents=True, exist_ok=True)
    top = inputs["top"]
    text, count = DEFAULT.subn(f"parameter int CANDIDATES = {value}", top.read_text())
    if count != 1:
        return "broken", f"no single CANDIDATES default in {top}"
    copy = folder / top.name
    copy.write_text(text)
    try:
        if built_value(copy) != value:
            return "broken", f"the copy {copy} does not default to {value}"
    except (OSError, BenchCopyError) as error:
        return "broken", str(error)
    sources = [copy if path == top else path for path in inputs["sources"]]

    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL"] + inputs["defines"] + ["-j", str(threads), "--Mdir", str(folder / "obj"),
             "--top-module", inputs["bench_top"], f"-GCANDIDATES={value}", "-o", "bench"]
    build += [str(path) for path in sources]
    status = run(build, folder / "build.log", BUILD_LIMIT_S)
    if status != 0:
        return "broken", f"the bench did not build ({status}), see {folder / 'build.log'}"

    case = "edge" if value == built else f"edge_{value}"
    log_path = folder / "run.log"
    status = run([str(folder / "obj" / "bench"), "+test=min", f"+case={case}", "+seed=8",
                  f"+period_ns={inputs['period']}"], log_path, RUN_LIMIT_S)
    verdicts = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("BENCH")]
    if not keep_build:
        shutil.rmtree(folder / "obj", ignore_errors=True)
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if failures:
        return "failed", f"{failures[0]}, see {log_path}"
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        return "broken", f"the bench did not pass ({status}), see {log_path}"
    return "passed", None


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def plant(name, rtl, work):
    _, file_name, old, new, count, _ = FAULTS[name]
    folder = work / name / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in rtl:
        shutil.copy(path, folder)
    faulty = folder / file_name
    text = faulty.read_text()
    if text.count(old) != count:
        return None
    faulty.write_text(text.replace(old, new))
    return [folder / path.name for path in rtl]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--work", help="work folder, build/LEVEL/candidates by default")
    parser.add_argument("--threads", type=int, default=2, help="threads of each of the five builds")
    parser.add_argument("--faults", action="store_true",
                        help="run on copies with each planted fault, which must fail exactly at its values")
    args = parser.parse_args()
    started = time.monotonic()

    # INPUTS
    if "PDK_ROOT" not in os.environ:
        print("short runs: FAIL PDK_ROOT is not set")
        return 1
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    try:
        description = design(args.level)
        period = clock_period(description)
    except (OSError, ValueError, KeyError, LevelError) as error:
        print(f"short runs: FAIL no design description of {args.level}: {error}")
        return 1
    rtl = [ROOT / name for name in description["files"]]
    if args.rtl:
        rtl = [Path(args.rtl).resolve() / path.name for path in rtl]
    models = [kit_sram / f"{macro}.v" for macro in description["macros"] + CORE_MODELS] + [CLOCK_GATE_MODEL]
    bench = [ROOT / name for name in description["bench"]["files"]]
    missing = [path for path in models + rtl + bench if not path.is_file()]
    if missing:
        print(f"short runs: FAIL no file at {missing[0]}")
        return 1

    # BUILT VALUE
    # The edge case is made for the value that the top's default builds, and
    # the edge_N cases for the others.
    try:
        top = top_file(description, rtl)
        built = built_value(top)
    except (OSError, BenchCopyError) as error:
        print(f"short runs: FAIL {error}")
        return 1
    work = Path(args.work or ROOT / "build" / args.level / "candidates").resolve()
    copies = work / "FAULT" / "N" if args.faults else work / "N"
    print(f"short runs: {args.level} at {period} ns, top {shown(top)} with its CANDIDATES default {built} "
          f"set to N in {shown(copies / top.name)}")

    # JOBS
    defines = [f"-D{name}" for name in description["bench"].get("defines", [])]
    jobs = []
    if args.faults:
        for name in FAULTS:
            if built in FAULTS[name][5]:
                print(f"short runs: FAIL fault {name} is listed at the built value {built}")
                return 1
            faulty = plant(name, rtl, work)
            if faulty is None:
                print(f"short runs: FAIL fault {name} could not be planted, its text is not in {FAULTS[name][1]}")
                return 1
            inputs = {"top": top_file(description, faulty), "sources": models + faulty + bench, "defines": defines,
                      "bench_top": description["bench"]["top"], "period": period}
            jobs += [(name, value, inputs, work / name / str(value)) for value in LEGAL]
    else:
        inputs = {"top": top, "sources": models + rtl + bench, "defines": defines,
                  "bench_top": description["bench"]["top"], "period": period}
        jobs = [(None, value, inputs, work / str(value)) for value in LEGAL]

    # Each build takes about 170 MB, so the ten builds of the faulty copies are
    # removed once they have run.
    with ThreadPoolExecutor(max_workers=len(LEGAL)) as pool:
        results = list(pool.map(lambda job: short_run(job[1], built, job[2], job[3], args.threads,
                                                      keep_build=not args.faults), jobs))

    # VERDICT
    failed = False
    if not args.faults:
        for (_, value, _, _), (outcome, detail) in zip(jobs, results):
            if outcome != "passed":
                failed = True
                print(f"short runs: CANDIDATES={value} FAIL {detail}")
            else:
                print(f"short runs: CANDIDATES={value} pass{' (built value)' if value == built else ''}")
        verdict = "FAIL at" if failed else "PASS at every legal value of"
        print(f"short runs: {verdict} {args.level}")
        return 1 if failed else 0

    # A fault counts as caught only by a BENCH FAIL at each of its values, and
    # must pass where its text is never reached, the built value included.
    for name, (summary, file_name, _, _, _, values) in FAULTS.items():
        print(f"short runs: fault {name} in {file_name}: {summary}")
        caught = []
        for (fault, value, _, _), (outcome, detail) in zip(jobs, results):
            if fault != name:
                continue
            label = f"short runs: fault {name} CANDIDATES={value}{' (built value)' if value == built else ''}"
            if outcome == "broken":
                failed = True
                print(f"{label} FAIL {detail}")
            elif value in values and outcome == "failed":
                caught.append(value)
                print(f"{label} caught: {detail}")
            elif value in values:
                failed = True
                print(f"{label} FAIL the short run passed on the faulty copy")
            elif outcome == "failed":
                failed = True
                print(f"{label} FAIL the short run failed where the fault should not show: {detail}")
            else:
                print(f"{label} passed, as expected")
        print(f"short runs: fault {name} caught at {', '.join(str(value) for value in caught) or 'no value'}"
              f" of {', '.join(str(value) for value in values)}")
    verdict = "FAIL" if failed else "PASS, every planted fault caught at its values and not at the built value"
    print(f"short runs: {verdict} at {args.level} in {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
