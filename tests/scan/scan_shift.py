#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from levels import LEVELS, LevelError, default_level, design  # noqa: E402

BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAINS = 8
TIME_LIMIT_S = 1200

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def scan_flop_count(netlist):
    pattern = re.compile(r"^\s*sg13g2_sdf\w+\s+\S+\s*\(", re.MULTILINE)
    return len(pattern.findall(netlist.read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="routed netlist, build/LEVEL/final.v by default")
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--work", help="work folder, build/LEVEL/scan by default")
    args = parser.parse_args()

    # INPUTS
    simulator = os.environ.get("SIMULATOR_SCAN", "")
    if not simulator:
        fail("SIMULATOR_SCAN names no simulator command")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    try:
        description = design(args.level)
    except (OSError, ValueError, KeyError, LevelError) as error:
        fail(f"no design description of {args.level}: {error}")
    netlist = Path(args.netlist or ROOT / "build" / args.level / "final.v").resolve()
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    if not re.search(rf"^module\s+{re.escape(args.level)}\b", netlist.read_text(), re.MULTILINE):
        fail(f"{netlist} has no module {args.level}")
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in description["macros"] + CORE_MODELS]
    for model in models:
        if not model.is_file():
            fail(f"no cell model at {model}")

    # SIMULATION
    work = Path(args.work or ROOT / "build" / args.level / "scan")
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "scan_shift.f"
    # The kit's SRAM models need FUNCTIONAL where their timing checks are off.
    # The level's bench defines pick its top in the scan bench.
    defines = ["FUNCTIONAL"] + description["bench"].get("defines", [])
    lines = [f"+define+{name}" for name in defines] + [f"-v {model}" for model in models] + [str(netlist), str(BENCH)]
    file_list.write_text("\n".join(lines) + "\n")
    log_path = work / "scan_shift.log"
    command = shlex.split(simulator) + ["-f", str(file_list)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT_S} s, see {log_path}")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    log_text = log_path.read_text(errors="replace")

    # VERDICT
    for line in log_text.splitlines():
        if line.startswith("SCAN FAIL"):
            fail(f"{line[len('SCAN FAIL '):]}, see {log_path}")
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode}, see {log_path}")
    if not re.search(r"^SCAN PASS", log_text, re.MULTILINE):
        fail(f"the bench did not finish, see {log_path}")

    lengths = {int(chain): int(length)
               for chain, length in re.findall(r"^chain (\d+): length (\d+)$", log_text, re.MULTILINE)}
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"the bench reported chains {sorted(lengths)}, not 0 to {CHAINS - 1}")

    # Every scan flop of the netlist must lie on one of the chains that were shifted.
    flops = scan_flop_count(netlist)
    if sum(lengths.values()) != flops:
        fail(f"the chains hold {sum(lengths.values())} flops, the netlist has {flops} scan flops")

    for chain in range(CHAINS):
        print(f"chain {chain}: {lengths[chain]} flops")
    print(f"scan shift: PASS at {args.level}, {flops} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
