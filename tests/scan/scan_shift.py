#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAINS = 8
TIME_LIMIT_S = 1200

MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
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
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build" / "edelweiss" / "final.v"))
    parser.add_argument("--work", default=str(ROOT / "build" / "edelweiss" / "scan"))
    args = parser.parse_args()

    # INPUTS
    simulator = os.environ.get("SIMULATOR_SCAN", "")
    if not simulator:
        fail("SIMULATOR_SCAN names no simulator command")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in MACROS]
    for model in models:
        if not model.is_file():
            fail(f"no cell model at {model}")

    # SIMULATION
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "scan_shift.f"
    # The kit's SRAM models need FUNCTIONAL where their timing checks are off.
    lines = ["+define+FUNCTIONAL"] + [f"-v {model}" for model in models] + [str(netlist), str(BENCH)]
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
    print(f"scan shift: PASS, {flops} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
