#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "bench"))

from bench_copy import BenchCopyError, bench_files, built_value, top_file  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
BUILD_LIMIT_S = 600
RUN_LIMIT_S = 300

MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


def fail(message):
    print(f"1080p run: FAIL {message}")
    sys.exit(1)


def run(command, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s, see {log_path}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--work", default=str(ROOT / "build" / "edelweiss" / "hd"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # INPUTS
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        rtl = [Path(args.rtl).resolve() / path.name for path in rtl]
    sources = [kit_sram / f"{macro}.v" for macro in MACROS] + [CLOCK_GATE_MODEL] + rtl
    for path in sources:
        if not path.is_file():
            fail(f"no file at {path}")

    # BENCH COPY
    # The hd case is made for the built value, which the released bench need not have.
    work = Path(args.work).resolve()
    try:
        sources += bench_files(ROOT, design, work / "bench", built_value(top_file(design, rtl)))
    except (OSError, BenchCopyError) as error:
        fail(f"no bench copy: {error}")

    # BUILD
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "-j", str(args.threads), "--Mdir", str(work / "obj"),
             "--top-module", design["bench"]["top"], "-o", "bench"] + [str(path) for path in sources]
    if run(build, work / "build.log", BUILD_LIMIT_S) != 0:
        fail(f"the bench did not build, see {work / 'build.log'}")

    # RUN
    log_path = work / "hd.log"
    status = run([str(work / "obj" / "bench"), "+test=hd", "+period_ns=8.4175"], log_path, RUN_LIMIT_S)
    log_text = log_path.read_text(errors="replace")
    verdicts = [line for line in log_text.splitlines() if line.startswith("BENCH")]
    for line in verdicts:
        if line.startswith("BENCH FAIL"):
            fail(f"{line}, see {log_path}")
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the bench did not pass, see {log_path}")
    figure = re.search(r"^FIGURE hd_field_cycles (\d+)$", log_text, re.MULTILINE)
    if not figure:
        fail(f"no hd_field_cycles figure, see {log_path}")
    print(figure.group(0))
    print(f"1080p run: PASS, {int(figure.group(1)):,} cycles from fld_start to fld_done")


if __name__ == "__main__":
    main()
