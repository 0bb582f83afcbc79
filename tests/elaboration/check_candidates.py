#!/usr/bin/env python3
"""Elaborate both tops over their parameters and hold each parameter to its legal range."""
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

CANDIDATES_REFUSED = "CANDIDATES must be"
MAX_BLOCKS_REFUSED = "MAX_BLOCKS must be"
WIDTH_REFUSED = "RESET_WIDTH must be"
HEIGHT_REFUSED = "RESET_HEIGHT must be"
MESSAGES = [CANDIDATES_REFUSED, MAX_BLOCKS_REFUSED, WIDTH_REFUSED, HEIGHT_REFUSED]

# CASES
# Each case is a top, its parameter overrides, and the refusal it must give (None where it must elaborate).
CASES = []
for value in range(6, 13):
    expected = None if 7 <= value <= 11 else CANDIDATES_REFUSED
    CASES.append(("edelweiss", {"CANDIDATES": value}, expected))
    CASES.append(("edelweiss_uhd", {"CANDIDATES": value}, expected))
CASES += [
    ("edelweiss", {"MAX_BLOCKS": 512}, None),
    ("edelweiss", {"MAX_BLOCKS": 1024}, None),
    ("edelweiss", {"MAX_BLOCKS": 1024, "RESET_WIDTH": 960, "RESET_HEIGHT": 540}, None),
    ("edelweiss", {"MAX_BLOCKS": 1024, "RESET_WIDTH": 1024, "RESET_HEIGHT": 1024}, None),
    ("edelweiss", {"MAX_BLOCKS": 256, "RESET_WIDTH": 16, "RESET_HEIGHT": 8}, MAX_BLOCKS_REFUSED),
    ("edelweiss", {"MAX_BLOCKS": 768}, MAX_BLOCKS_REFUSED),
    ("edelweiss", {"MAX_BLOCKS": 2048}, MAX_BLOCKS_REFUSED),
    ("edelweiss", {"RESET_WIDTH": 16, "RESET_HEIGHT": 8}, None),
    ("edelweiss", {"RESET_WIDTH": 512, "RESET_HEIGHT": 512}, None),
    ("edelweiss", {"RESET_WIDTH": 15}, WIDTH_REFUSED),
    ("edelweiss", {"RESET_WIDTH": 513}, WIDTH_REFUSED),
    ("edelweiss", {"RESET_HEIGHT": 7}, HEIGHT_REFUSED),
    ("edelweiss", {"RESET_HEIGHT": 513}, HEIGHT_REFUSED),
    ("edelweiss", {"MAX_BLOCKS": 1024, "RESET_WIDTH": 1025}, WIDTH_REFUSED),
    ("edelweiss", {"MAX_BLOCKS": 1024, "RESET_HEIGHT": 1025}, HEIGHT_REFUSED),
]


def elaborate(top, parameters, sources, work):
    # Verilator reports an elaboration $fatal as a warning under -Wno-fatal, so the message decides.
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", top, "--Mdir", str(work)]
    command += [f"-G{name}={value}" for name, value in parameters.items()]
    command += [str(path) for path in sources]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"elaboration: FAIL verilator did not finish: {error}")
        sys.exit(1)
    return result.returncode, result.stdout + result.stderr


def main():
    if "PDK_ROOT" not in os.environ:
        print("elaboration: FAIL PDK_ROOT is not set")
        sys.exit(1)
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    kit_sources = [kit_sram / f"{macro}.v" for macro in MACROS]
    kit_sources += [ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"]
    sources = {}
    for name in ("design.json", "design_uhd.json"):
        design = json.loads((ROOT / name).read_text())
        sources[design["top"]] = kit_sources + [ROOT / file for file in design["files"]]
    missing = {"edelweiss", "edelweiss_uhd"} - set(sources)
    if missing:
        print(f"elaboration: FAIL no design file names the top {' '.join(sorted(missing))}")
        sys.exit(1)

    failed = False
    with tempfile.TemporaryDirectory() as work:
        for top, parameters, expected in CASES:
            code, output = elaborate(top, parameters, sources[top], work)
            refusals = [message for message in MESSAGES if message in output]
            setting = " ".join(f"{name}={value}" for name, value in parameters.items())
            if expected is None and (code != 0 or refusals):
                print(f"elaboration: FAIL {top} {setting} is legal but was refused")
                print(output[-2000:])
                failed = True
            elif expected is not None and refusals != [expected]:
                print(f"elaboration: FAIL {top} {setting} was not refused by its range check alone "
                      f"(expected '{expected}', saw {refusals or 'no refusal'})")
                failed = True
            else:
                print(f"elaboration: ok {top} {setting} {'refused' if expected else 'elaborates'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
