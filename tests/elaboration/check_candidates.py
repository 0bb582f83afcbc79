#!/usr/bin/env python3
"""Elaborate the top at every CANDIDATES value and hold each to the legal range of 7 to 11."""
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEGAL = range(7, 12)
TRIED = [6, 7, 8, 9, 10, 11, 12]
MESSAGE = "CANDIDATES must be"

MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


def elaborate(candidates, sources, work):
    # Verilator reports an elaboration $fatal as a warning under -Wno-fatal, so the message decides.
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "edelweiss", f"-GCANDIDATES={candidates}", "--Mdir", str(work)]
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
    design = json.loads((ROOT / "design.json").read_text())
    sources = [kit_sram / f"{macro}.v" for macro in MACROS]
    sources += [ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"]
    sources += [ROOT / name for name in design["files"]]

    failed = False
    with tempfile.TemporaryDirectory() as work:
        for candidates in TRIED:
            code, output = elaborate(candidates, sources, work)
            refused = MESSAGE in output
            if candidates in LEGAL and (code != 0 or refused):
                print(f"elaboration: FAIL CANDIDATES={candidates} is legal but was refused")
                print(output[-2000:])
                failed = True
            elif candidates not in LEGAL and not refused:
                print(f"elaboration: FAIL CANDIDATES={candidates} was not refused by the range check")
                failed = True
            else:
                print(f"elaboration: ok CANDIDATES={candidates} {'refused' if refused else 'elaborates'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
