#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "bench"))

from bench_copy import BenchCopyError, built_value, top_file  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
LEGAL = (7, 8, 9, 10, 11)
BUILD_LIMIT_S = 600
RUN_LIMIT_S = 120
DEFAULT = re.compile(r"parameter int CANDIDATES = \d+")

MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


def run(command, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


# Each value gets its own copy of the top with that default, since the bench
# never overrides the design's parameters, and the bench is told which value
# its cases must match. The run is the min test on the edge case for that value.
def short_run(value, built, sources, top, work, threads):
    folder = work / str(value)
    folder.mkdir(parents=True, exist_ok=True)
    sources = list(sources)
    for index, path in enumerate(sources):
        if path.name == "edelweiss.sv":
            text, count = DEFAULT.subn(f"parameter int CANDIDATES = {value}", path.read_text())
            if count != 1:
                return f"no single CANDIDATES default in {path}"
            sources[index] = folder / "edelweiss.sv"
            sources[index].write_text(text)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "-j", str(threads), "--Mdir", str(folder / "obj"), "--top-module", top,
             f"-GCANDIDATES={value}", "-o", "bench"] + [str(path) for path in sources]
    status = run(build, folder / "build.log", BUILD_LIMIT_S)
    if status != 0:
        return f"the bench did not build ({status}), see {folder / 'build.log'}"
    case = "edge" if value == built else f"edge_{value}"
    log_path = folder / "run.log"
    status = run([str(folder / "obj" / "bench"), "+test=min", f"+case={case}", "+seed=8", "+period_ns=8.4175"],
                 log_path, RUN_LIMIT_S)
    verdicts = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("BENCH")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if failures:
        return f"{failures[0]}, see {log_path}"
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        return f"the bench did not pass ({status}), see {log_path}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--work", default=str(ROOT / "build" / "edelweiss" / "candidates"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("short runs: FAIL PDK_ROOT is not set")
        return 1
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        rtl = [Path(args.rtl).resolve() / path.name for path in rtl]
    sources = [kit_sram / f"{macro}.v" for macro in MACROS] + [CLOCK_GATE_MODEL] + rtl
    sources += [ROOT / name for name in design["bench"]["files"]]
    missing = [path for path in sources if not path.is_file()]
    if missing:
        print(f"short runs: FAIL no file at {missing[0]}")
        return 1

    # BUILT VALUE
    # The edge case is made for the value that the top's default builds, and
    # the edge_N cases for the others.
    try:
        built = built_value(top_file(design, rtl))
    except (OSError, BenchCopyError) as error:
        print(f"short runs: FAIL {error}")
        return 1

    work = Path(args.work).resolve()
    with ThreadPoolExecutor(max_workers=len(LEGAL)) as pool:
        results = list(pool.map(lambda value: short_run(value, built, sources, design["bench"]["top"], work,
                                                        args.threads), LEGAL))
    failed = False
    for value, problem in zip(LEGAL, results):
        if problem:
            failed = True
            print(f"short runs: CANDIDATES={value} FAIL {problem}")
        else:
            print(f"short runs: CANDIDATES={value} pass{' (built value)' if value == built else ''}")
    print("short runs: FAIL" if failed else "short runs: PASS at every legal value")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
