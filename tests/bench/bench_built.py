#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from bench_copy import BenchCopyError, bench_files, built_value, top_file  # noqa: E402
from levels import LEVELS, LevelError, clock_period, default_level, design  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
BUILD_LIMIT_S = 600
RUN_LIMIT_S = 120
PARALLEL_RUNS = 4

# Runs of the min test on cases that the bench's own list does not name.
EXTRA_RUNS = [
    "+test=min +case=widest +seed=10",
    "+test=min +case=equal +seed=11",
]

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


def fail(message):
    print(f"bench at the built value: FAIL {message}")
    sys.exit(1)


def run(command, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


def log_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


# A run passes only with a log whose last BENCH line is BENCH PASS and a
# clean exit. Returns the run's problem, or None, and its FIGURE lines.
def bench_run(binary, plusargs, period, folder):
    log_path = folder / f"{log_name(plusargs)}.log"
    status = run([str(binary)] + plusargs.split() + [f"+period_ns={period}"], log_path, RUN_LIMIT_S)
    if not log_path.is_file():
        return f"left no log at {log_path}", []
    lines = log_path.read_text(errors="replace").splitlines()
    figures = [line for line in lines if line.startswith("FIGURE ")]
    verdicts = [line for line in lines if line.startswith("BENCH")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if failures:
        return f"{failures[0]}, see {log_path}", figures
    if isinstance(status, str):
        return f"{status}, see {log_path}", figures
    if status != 0:
        return f"the simulation exited with {status}, see {log_path}", figures
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return f"no BENCH PASS at the end, see {log_path}", figures
    return None, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--work", help="work folder, build/LEVEL/bench_built by default")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # INPUTS
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    try:
        description = design(args.level)
        period = clock_period(description)
    except (OSError, ValueError, KeyError, LevelError) as error:
        fail(f"no design description of {args.level}: {error}")
    rtl = [ROOT / name for name in description["files"]]
    if args.rtl:
        rtl = [Path(args.rtl).resolve() / path.name for path in rtl]
    models = [kit_sram / f"{macro}.v" for macro in description["macros"] + CORE_MODELS] + [CLOCK_GATE_MODEL]
    for path in models + rtl:
        if not path.is_file():
            fail(f"no file at {path}")
    defines = [f"-D{name}" for name in description["bench"].get("defines", [])]

    # BENCH COPY
    work = Path(args.work or ROOT / "build" / args.level / "bench_built").resolve()
    try:
        top = top_file(description, rtl)
        value = built_value(top)
        bench = bench_files(ROOT, description, work / "bench", value)
    except (OSError, BenchCopyError) as error:
        fail(f"no bench copy: {error}")
    sources = models + rtl + bench
    print(f"bench at the built value: {args.level} at {period} ns, CANDIDATES {value}, the default in {top}")

    # BUILD
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL"] + defines + ["-j", str(args.threads), "--Mdir", str(work / "obj"),
             "--top-module", description["bench"]["top"], "-o", "bench"] + [str(path) for path in sources]
    status = run(build, work / "build.log", BUILD_LIMIT_S)
    if status != 0:
        fail(f"the bench did not build ({status}), see {work / 'build.log'}")

    # RUNS
    runs = list(description["bench"]["plusargs"]) + EXTRA_RUNS
    logs = work / "runs"
    logs.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=PARALLEL_RUNS) as pool:
        results = list(pool.map(lambda plusargs: bench_run(work / "obj" / "bench", plusargs, period, logs), runs))

    # VERDICT
    failed = 0
    for plusargs, (problem, figures) in zip(runs, results):
        for figure in figures:
            print(figure)
        if problem:
            failed += 1
            print(f"bench at the built value: {plusargs} FAIL {problem}")
        else:
            print(f"bench at the built value: {plusargs} pass")
    if failed:
        print(f"bench at the built value: FAIL, {failed} of {len(runs)} runs of {args.level} at CANDIDATES {value}")
        return 1
    print(f"bench at the built value: PASS, {len(runs)} runs of {args.level} at CANDIDATES {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
