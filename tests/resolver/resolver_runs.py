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
sys.path.insert(0, str(ROOT / "scripts"))
import levels  # noqa: E402

BENCH = ROOT / "tests" / "resolver" / "resolver_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
LEGAL = (7, 8, 9, 10, 11)
ELABORATE_LIMIT_S = 120
BUILD_LIMIT_S = 300
RUN_LIMIT_S = 60

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# The bench sets exactly these parameters of the resolver.
BENCH_PARAMETERS = ("CANDIDATES", "TAG_WIDTH")

# A lane has an even count of products at 7 and an odd one at 8, so these two values
# cover both ways of splitting the products over the two cycles.
FAULT_VALUES = (7, 8)

# The simulation takes under a second, so the compiler's optimization would only add
# to the build time.
UNOPTIMIZED = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Each fault is a text edit of a copy of the resolver, which must match exactly as often
# as given, so that a change of the source cannot leave the copy unchanged.
# Each runs at the values named with it. The idle multiplier exists only where a lane's
# product count is odd, at 8 and 10.
FAULTS = {
    "slot_shift": ("the second cycle's products take the slot mapping shifted down by one",
                   "other_of(i, FIRST + s)", "other_of(i, FIRST + s - 1)", 2, FAULT_VALUES),
    "no_partial": ("the second cycle adds its products to zero instead of the partial sum",
                   "extra = partial;", "extra = '0;", 1, FAULT_VALUES),
    "idle_repeat": ("the idle multiplier repeats its first product in the second cycle",
                    "slot_distance[s] = '0;\n          slot_weight[s] = '0;",
                    "slot_distance[s] = distance[pair_of(i, other_of(i, s))];\n"
                    "          slot_weight[s] = weight[other_of(i, s)];", 1, (8,)),
}


def run(command, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


# RESOLVER PARAMETERS OF THE LEVEL
class ParameterError(Exception):
    pass


def tree_nodes(root):
    pending = [root]
    while pending:
        node = pending.pop()
        if isinstance(node, dict):
            yield node
            pending.extend(node.values())
        elif isinstance(node, list):
            pending.extend(node)


def constant(text):
    match = re.fullmatch(r"(\d+)'(s?)([hd])([0-9a-fA-F]+)", text)
    if match is None:
        raise ParameterError(f"the value {text} is no constant")
    value = int(match.group(4), 16 if match.group(3) == "h" else 10)
    if match.group(2) and value >> (int(match.group(1)) - 1):
        value -= 1 << int(match.group(1))
    return value


def resolver_parameters(level, work):
    """The path and parameter values of the level's resolver instance, from Verilator's tree of its top."""
    description = levels.design(level)
    if "PDK_ROOT" not in os.environ:
        raise ParameterError("PDK_ROOT is not set")
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sources = [kit_sram / f"{macro}.v" for macro in description["macros"] + CORE_MODELS] + [CLOCK_GATE_MODEL]
    sources += [ROOT / name for name in description["files"]]
    missing = [path for path in sources if not path.is_file()]
    if missing:
        raise ParameterError(f"no file at {missing[0]}")

    folder = work / "elaboration"
    folder.mkdir(parents=True, exist_ok=True)
    tree_path = folder / f"{level}.tree.json"
    tree_path.unlink(missing_ok=True)
    command = ["verilator", "--json-only", "--json-only-output", str(tree_path), "--json-only-meta-output",
               str(folder / f"{level}.meta.json"), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--Mdir", str(folder / "obj"), "--top-module", description["top"]] + [str(path) for path in sources]
    status = run(command, folder / "elaborate.log", ELABORATE_LIMIT_S)
    if status != 0 or not tree_path.is_file():
        raise ParameterError(f"{description['top']} did not elaborate ({status}), see {folder / 'elaborate.log'}")

    # Walk from the top down the instance path, each cell naming its module by address.
    modules = json.loads(tree_path.read_text())["modulesp"]
    by_address = {module["addr"]: module for module in modules if module.get("type") == "MODULE"}
    tops = [module for module in by_address.values() if module.get("name") == description["top"]]
    if len(tops) != 1:
        raise ParameterError(f"no single module {description['top']} in {tree_path}")
    module = tops[0]
    path = levels.prefix(level) + "u_resolver"
    for name in path.split("."):
        cells = [node for node in tree_nodes(module.get("stmtsp", []))
                 if node.get("type") == "CELL" and node.get("name") == name]
        if len(cells) != 1 or cells[0].get("modp") not in by_address:
            raise ParameterError(f"no single instance {name} in {module.get('origName')} of {tree_path}")
        module = by_address[cells[0]["modp"]]
    if module.get("origName") != "resolver":
        raise ParameterError(f"{path} is an instance of {module.get('origName')}, not of resolver")

    parameters = {}
    for node in module.get("stmtsp", []):
        if node.get("type") == "VAR" and node.get("isGParam"):
            values = node.get("valuep") or []
            if len(values) != 1 or values[0].get("type") != "CONST":
                raise ParameterError(f"{path}.{node['name']} has no constant value in {tree_path}")
            parameters[node["name"]] = constant(values[0]["name"])
    if sorted(parameters) != sorted(BENCH_PARAMETERS):
        raise ParameterError(f"{path} has the parameters {', '.join(sorted(parameters)) or 'none'}, "
                             f"the bench sets {', '.join(BENCH_PARAMETERS)}")
    if parameters["CANDIDATES"] not in LEGAL or parameters["TAG_WIDTH"] < 1:
        raise ParameterError(f"{path} has CANDIDATES={parameters['CANDIDATES']} and "
                             f"TAG_WIDTH={parameters['TAG_WIDTH']}, outside the bench's range")
    return path, parameters


# The verdict is the bench's own last line, with its first failure when there is one.
def bench_run(value, tag_width, period, resolver, folder, seed, threads):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [CLOCK_GATE_MODEL, ROOT / "rtl" / "clock_gate.sv", resolver, BENCH]
    build = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-j", str(threads), "-MAKEFLAGS", UNOPTIMIZED, "--Mdir", str(folder / "obj"),
             "--top-module", "resolver_tb", f"-GCANDIDATES={value}", f"-GTAG_WIDTH={tag_width}",
             f"-GPERIOD_NS={period}", "-o", "bench"] + [str(path) for path in sources]
    status = run(build, folder / "build.log", BUILD_LIMIT_S)
    if status != 0:
        return "broken", f"the bench did not build ({status}), see {folder / 'build.log'}"
    log_path = folder / "run.log"
    status = run([str(folder / "obj" / "bench"), f"+seed={seed}"], log_path, RUN_LIMIT_S)
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("BENCH")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    header = f"BENCH CANDIDATES={value} TAG_WIDTH={tag_width} "
    summary = next((line[len(header):] for line in lines if line.startswith(header)), None)
    if failures:
        return "failed", f"{failures[0][len('BENCH FAIL '):]}, see {log_path}"
    if status != 0 or not lines or lines[-1] != "BENCH PASS":
        return "broken", f"the bench ended without a verdict ({status}), see {log_path}"
    if summary is None:
        return "broken", f"the bench did not report CANDIDATES={value} TAG_WIDTH={tag_width}, see {log_path}"
    return "passed", summary


def plant(name, work):
    _, old, new, count, _ = FAULTS[name]
    text = (ROOT / "rtl" / "resolver.sv").read_text()
    if text.count(old) != count:
        return None
    faulty = work / name / "resolver.sv"
    faulty.parent.mkdir(parents=True, exist_ok=True)
    faulty.write_text(text.replace(old, new))
    return faulty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(levels.LEVELS), default=levels.default_level())
    parser.add_argument("--work", help="folder of the builds, build/LEVEL/resolver unless given")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--faults", action="store_true", help="run the bench on each planted fault, which it must fail")
    args = parser.parse_args()

    work = Path(args.work or ROOT / "build" / args.level / "resolver").resolve()
    start = time.monotonic()

    # The bench takes the level's tag width and clock at every legal CANDIDATES.
    try:
        period = levels.clock_period(levels.design(args.level))
        path, parameters = resolver_parameters(args.level, work)
    except (OSError, ValueError, KeyError, levels.LevelError, ParameterError) as error:
        print(f"resolver: FAIL at {args.level}, the resolver's parameters could not be read: {error}")
        return 1
    tag_width = parameters["TAG_WIDTH"]
    print(f"resolver: {args.level} {path} CANDIDATES={parameters['CANDIDATES']} TAG_WIDTH={tag_width}, "
          f"clk {period} ns")

    jobs = []
    if args.faults:
        for name in FAULTS:
            faulty = plant(name, work)
            if faulty is None:
                print(f"resolver: FAIL fault {name} could not be planted, its text is not in the resolver")
                return 1
            jobs += [(name, value, faulty, work / name / str(value)) for value in FAULTS[name][4]]
    else:
        jobs = [(None, value, ROOT / "rtl" / "resolver.sv", work / str(value)) for value in LEGAL]

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(lambda job: bench_run(job[1], tag_width, period, job[2], job[3], args.seed,
                                                      args.threads), jobs))

    # A faulty copy counts as caught only where the bench ran and reported a mismatch.
    failed = False
    for (name, value, _, _), (outcome, detail) in zip(jobs, results):
        if name is None:
            failed |= outcome != "passed"
            print(f"resolver: CANDIDATES={value} {'pass' if outcome == 'passed' else 'FAIL'} {detail}")
        elif outcome == "failed":
            print(f"resolver: fault {name} CANDIDATES={value} caught: {detail}")
        elif outcome == "passed":
            failed = True
            print(f"resolver: fault {name} CANDIDATES={value} FAIL the bench passed on the faulty copy")
        else:
            failed = True
            print(f"resolver: fault {name} CANDIDATES={value} FAIL {detail}")

    elapsed = time.monotonic() - start
    if args.faults:
        planted = ", ".join(f"{name} ({FAULTS[name][0]})" for name in FAULTS)
        print(f"resolver: planted {planted}")
        verdict = "FAIL" if failed else "PASS, the bench fails on every planted fault"
    else:
        verdict = "FAIL" if failed else "PASS at every legal value"
    print(f"resolver: {verdict} at {args.level}, TAG_WIDTH={tag_width}, in {elapsed:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
