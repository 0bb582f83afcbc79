#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "bench"))

from bench_copy import BenchCopyError, bench_files, built_value, top_file  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
GENERATOR = ROOT / "model" / "generate_cases.py"
BUILD_LIMIT_S = 600
GENERATE_LIMIT_S = 600
RUN_LIMIT_S = 300

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# Each run is (name, bench test, case, figure). The derivative's cases are written at run time into the work
# folder. The 1080p case of edelweiss is the committed one.
LEVELS = {
    "edelweiss": {
        "design": "design.json",
        "generated": False,
        "runs": [("1080p", "hd", "hd", "hd_field_cycles")],
    },
    "edelweiss_uhd": {
        "design": "design_uhd.json",
        "generated": True,
        "runs": [("2160p", "uhd", "uhd_2160p", "uhd_field_cycles"), ("1080p", "hd", "hd", "hd_field_cycles")],
    },
}


def fail(message):
    print(f"full-size fields: FAIL {message}")
    sys.exit(1)


def run(command, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


def generate(case, folder):
    status = run([sys.executable, str(GENERATOR), "--out", str(folder), "--case", case], folder / f"{case}.log",
                 GENERATE_LIMIT_S)
    return None if status == 0 else f"the model did not write {case} ({status}), see {folder / f'{case}.log'}"


def field_run(binary, name, test, case, figure_name, period, cases, work):
    log_path = work / f"{name}.log"
    command = [str(binary), f"+test={test}", f"+case={case}", f"+period_ns={period}"]
    if cases:
        command.append(f"+cases={cases}")
    started = time.monotonic()
    status = run(command, log_path, RUN_LIMIT_S)
    seconds = time.monotonic() - started
    if not log_path.is_file():
        return f"{name} run left no log", None, seconds
    log_text = log_path.read_text(errors="replace")
    verdicts = [line for line in log_text.splitlines() if line.startswith("BENCH")]
    for line in verdicts:
        if line.startswith("BENCH FAIL"):
            return f"{name} run: {line}, see {log_path}", None, seconds
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        return f"{name} run did not pass ({status}), see {log_path}", None, seconds
    figure = re.search(rf"^FIGURE {figure_name} (\d+)$", log_text, re.MULTILINE)
    if not figure:
        return f"{name} run printed no {figure_name} figure, see {log_path}", None, seconds
    return None, int(figure.group(1)), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="edelweiss")
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--work", help="build folder, build/LEVEL/hd by default")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    level = LEVELS[args.level]
    started = time.monotonic()

    # INPUTS
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    design = json.loads((ROOT / level["design"]).read_text())
    if design["top"] != args.level:
        fail(f"{level['design']} is the design of {design['top']}, not of {args.level}")
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        rtl = [Path(args.rtl).resolve() / path.name for path in rtl]
    models = [kit_sram / f"{macro}.v" for macro in design["macros"] + CORE_MODELS] + [CLOCK_GATE_MODEL]
    sources = models + rtl
    for path in sources:
        if not path.is_file():
            fail(f"no file at {path}")
    period = design["clocks"][0]["period_ns"]
    defines = [f"-D{name}" for name in design["bench"].get("defines", [])]

    # BENCH COPY
    # The cases are made for the built value, which the released bench need not have.
    work = Path(args.work or ROOT / "build" / args.level / "hd").resolve()
    try:
        sources += bench_files(ROOT, design, work / "bench", built_value(top_file(design, rtl)))
    except (OSError, BenchCopyError) as error:
        fail(f"no bench copy: {error}")

    # CASES AND BUILD
    # The model writes the fields while the simulator builds the bench.
    cases = None
    jobs = []
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL"] + defines + ["-j", str(args.threads), "--Mdir", str(work / "obj"),
             "--top-module", design["bench"]["top"], "-o", "bench"] + [str(path) for path in sources]
    with ThreadPoolExecutor(max_workers=3) as pool:
        if level["generated"]:
            cases = work / "cases"
            cases.mkdir(parents=True, exist_ok=True)
            jobs = [pool.submit(generate, case, cases) for _, _, case, _ in level["runs"]]
        built = pool.submit(run, build, work / "build.log", BUILD_LIMIT_S)
        for job in jobs:
            if job.result():
                fail(job.result())
        if built.result() != 0:
            fail(f"the bench did not build ({built.result()}), see {work / 'build.log'}")
    prepared = time.monotonic() - started
    print(f"full-size fields: {args.level}, cases and build took {prepared:.0f} s")

    # RUNS
    failed = False
    for name, test, case, figure_name in level["runs"]:
        problem, cycles, seconds = field_run(work / "obj" / "bench", name, test, case, figure_name, period, cases,
                                             work)
        if problem:
            failed = True
            print(f"full-size fields: FAIL {problem}")
            continue
        print(f"FIGURE {figure_name} {cycles}")
        print(f"{name} run at {args.level}: PASS, {cycles:,} cycles from fld_start to fld_done, {seconds:.1f} s")
    if failed:
        return 1
    print(f"full-size fields: PASS at {args.level} in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
