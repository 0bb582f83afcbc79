#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "bench"))
sys.path.insert(0, str(ROOT / "scripts"))

from bench_copy import BenchCopyError, bench_files, built_value, top_file  # noqa: E402
from levels import LEVELS, LevelError, clock_period, default_level, design  # noqa: E402

TIME_LIMIT_S = 600

# A short field with random gaps and stalls, then two fields back to back.
RUN = ["+test=min", "+seed=8", "+known_controls"]

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


def fail(message):
    print(f"four-state run: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--work", help="work folder, build/LEVEL/fourstate by default")
    args = parser.parse_args()

    # INPUTS
    simulator = os.environ.get("SIMULATOR_4STATE", "")
    if not simulator:
        fail("SIMULATOR_4STATE names no simulator command")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    try:
        description = design(args.level)
        period = clock_period(description)
    except (OSError, ValueError, KeyError, LevelError) as error:
        fail(f"no design description of {args.level}: {error}")
    sources = [ROOT / name for name in description["files"]]
    if args.rtl:
        sources = [Path(args.rtl).resolve() / source.name for source in sources]
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in description["macros"] + CORE_MODELS]
    for path in models + sources:
        if not path.is_file():
            fail(f"no file at {path}")

    # BENCH COPY
    # The min case is made for the built value, which the released bench need not have.
    work = Path(args.work or ROOT / "build" / args.level / "fourstate").resolve()
    try:
        bench = bench_files(ROOT, description, work / "bench", built_value(top_file(description, sources)))
    except (OSError, BenchCopyError) as error:
        fail(f"no bench copy: {error}")

    # SIMULATION
    # The kit's SRAM models need FUNCTIONAL where their timing checks are off.
    file_list = work / "fourstate.f"
    defines = ["FUNCTIONAL"] + description["bench"].get("defines", [])
    lines = [f"+define+{name}" for name in defines] + [f"-v {model}" for model in models]
    lines += [str(path) for path in sources + bench]
    file_list.write_text("\n".join(lines) + "\n")
    log_path = work / "fourstate.log"
    command = shlex.split(simulator) + ["-f", str(file_list)] + RUN + [f"+period_ns={period}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT_S} s, see {log_path}")
    except OSError as error:
        fail(f"the simulator did not start: {error}")

    # VERDICT
    verdicts = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("BENCH")]
    for line in verdicts:
        if line.startswith("BENCH FAIL"):
            fail(f"{line}, see {log_path}")
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode}, see {log_path}")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the bench did not finish, see {log_path}")
    print(f"four-state run: PASS at {args.level}, every control output known in every cycle after reset")


if __name__ == "__main__":
    main()
