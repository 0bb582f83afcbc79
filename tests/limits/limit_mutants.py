#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import levels  # noqa: E402

SOURCES = ROOT
CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
RUNS = ["+test=limits +seed=12", "+test=stalls +seed=1", "+test=cost +seed=13"]
BUILD_LIMIT_S = 900
RUN_LIMIT_S = 120

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


class PlantError(Exception):
    pass


def swap(text, old, new):
    if text.count(old) != 1:
        raise PlantError(f"no single '{old}'")
    return text.replace(old, new)


# MUTANTS
# Each mutant names the RTL file that it changes and its edits, either (old, new) pairs that must match exactly once
# or a function of the file's text. A mutant of several files names no file and maps each file to its edits.

LIMITS_BLOCK = "  // OUTPUT VECTOR LIMITS\n"
REGISTER_BLOCK = "  // OUTPUT REGISTER\n"
LIMITED_LOAD = "      out_data <= {limited_mvx, limited_mvy, limited_cost};"
COST_LIMIT = "  assign limited_cost = next_entry[10] ? COST_MAX : next_entry[10:0];"
COST_MAX = "localparam logic [10:0] COST_MAX = 11'd1023;"
COST_BLOCK = "  // OUTPUT COST LIMIT\n"
MVX_UPPER = ("    if (next_mvx > MVX_MAX) begin\n      limited_mvx = MVX_MAX;\n"
             "    end else if (next_mvx < MVX_MIN) begin")
MVX_LOWER = "    end else if (next_mvx < MVX_MIN) begin\n      limited_mvx = MVX_MIN;\n    end\n"
MVY_UPPER = ("    if (next_mvy > MVY_MAX) begin\n      limited_mvy = MVY_MAX;\n"
             "    end else if (next_mvy < MVY_MIN) begin")
MVY_LOWER = "    end else if (next_mvy < MVY_MIN) begin\n      limited_mvy = MVY_MIN;\n    end\n"


def constant(name, width, value):
    sign = "-" if value < 0 else ""
    return f"{name} = {sign}{width}'sd{abs(value)};"


def limit_expression(data):
    """A limited copy of an entry, written inline for the mutants outside output_stream."""
    mvx = f"$signed({data}[31:21])"
    mvy = f"$signed({data}[20:11])"
    return (f"{{({mvx} > 11'sd511) ? 11'h1FF : ({mvx} < -11'sd512) ? 11'h600 : {data}[31:21], "
            f"({mvy} > 10'sd255) ? 10'h0FF : ({mvy} < -10'sd256) ? 10'h300 : {data}[20:11], {data}[10:0]}}")


def cost_limit_expression(data):
    """A copy of an entry with its cost held to 1023, written inline for the mutants outside output_stream."""
    return f"{{{data}[31:11], {data}[10] ? 11'd1023 : {data}[10:0]}}"


def limit_at_fifo_input(text):
    """The vector limits sit on the FIFO's write, and the output register loads the FIFO or the bypass as before,
    with the cost limit in place."""
    start = text.index(LIMITS_BLOCK)
    end = text.index(COST_BLOCK)
    limits = text[start:end]
    text = text[:start] + text[end:]
    limits = swap(limits, "assign next_entry = fifo_empty ? {pick_row_start, pick_entry} : fifo_entry[fifo_read];",
                  "assign pick_next = {pick_row_start, pick_entry};")
    limits = swap(limits, "  logic [32:0]        next_entry;\n", "  logic [32:0]        pick_next;\n")
    limits = swap(limits, "  assign next_mvx = next_entry[31:21];\n  assign next_mvy = next_entry[20:11];\n",
                  "  assign next_mvx = pick_next[31:21];\n  assign next_mvy = pick_next[20:11];\n")
    text = swap(text, "  // FIFO\n", limits + "  // FIFO\n")
    text = swap(text, "      entry <= {pick_row_start, pick_entry};",
                "      entry <= {pick_row_start, limited_mvx, limited_mvy, pick_entry[10:0]};")
    text = swap(text, COST_BLOCK, "  logic [32:0] next_entry;\n\n"
                "  assign next_entry = fifo_empty ? {pick_row_start, pick_entry} : fifo_entry[fifo_read];\n\n"
                + COST_BLOCK)
    text = swap(text, LIMITED_LOAD, "      out_data <= {next_entry[31:11], limited_cost};")
    return text


def cost_limit_at_fifo_input(text):
    """The cost limit sits on the FIFO's write, so a block that takes the bypass leaves with its full cost."""
    text = swap(text, "      entry <= {pick_row_start, pick_entry};",
                "      entry <= {pick_row_start, pick_entry[31:11], pick_entry[10] ? 11'd1023 : pick_entry[10:0]};")
    text = swap(text, LIMITED_LOAD, "      out_data <= {limited_mvx, limited_mvy, next_entry[10:0]};")
    return text


def or_without(bit):
    """The limit as the ten OR gates of the metal fix, with the gate of one bit missing."""
    mask = 0x3FF & ~(1 << bit)
    return [(COST_LIMIT, f"  assign limited_cost = {{1'b0, next_entry[9:0] | ({{10{{next_entry[10]}}}} & 10'h{mask:03X})}};")]


MUTANTS = []
for name, width, value in (("MVX_MAX", 11, 511), ("MVX_MIN", 11, -512), ("MVY_MAX", 10, 255), ("MVY_MIN", 10, -256)):
    for step in (-1, 1):
        MUTANTS.append((f"{name} {value + step}", "output_stream.sv",
                        [(constant(name, width, value), constant(name, width, value + step))]))
MUTANTS += [
    ("mvx upper compare flipped", "output_stream.sv", [("if (next_mvx > MVX_MAX)", "if (next_mvx < MVX_MAX)")]),
    ("mvx lower compare flipped", "output_stream.sv", [("if (next_mvx < MVX_MIN)", "if (next_mvx > MVX_MIN)")]),
    ("mvy upper compare flipped", "output_stream.sv", [("if (next_mvy > MVY_MAX)", "if (next_mvy < MVY_MAX)")]),
    ("mvy lower compare flipped", "output_stream.sv", [("if (next_mvy < MVY_MIN)", "if (next_mvy > MVY_MIN)")]),
    ("mvx compared unsigned", "output_stream.sv", [("logic signed [10:0] next_mvx;", "logic [10:0]        next_mvx;")]),
    ("mvy compared unsigned", "output_stream.sv", [("logic signed [9:0]  next_mvy;", "logic [9:0]         next_mvy;")]),
    ("mvx upper limit dropped", "output_stream.sv", [(MVX_UPPER, "    if (next_mvx < MVX_MIN) begin")]),
    ("mvx lower limit dropped", "output_stream.sv", [(MVX_LOWER, "    end\n")]),
    ("mvy upper limit dropped", "output_stream.sv", [(MVY_UPPER, "    if (next_mvy < MVY_MIN) begin")]),
    ("mvy lower limit dropped", "output_stream.sv", [(MVY_LOWER, "    end\n")]),
    ("mvx not limited", "output_stream.sv",
     [(LIMITED_LOAD, "      out_data <= {next_mvx, limited_mvy, limited_cost};")]),
    ("mvy not limited", "output_stream.sv",
     [(LIMITED_LOAD, "      out_data <= {limited_mvx, next_mvy, limited_cost};")]),
    ("mvx and mvy limits swapped", "output_stream.sv",
     [("limited_mvx = MVX_MAX;", "limited_mvx = MVY_MAX;"), ("limited_mvx = MVX_MIN;", "limited_mvx = MVY_MIN;"),
      ("if (next_mvx > MVX_MAX)", "if (next_mvx > MVY_MAX)"), ("if (next_mvx < MVX_MIN)", "if (next_mvx < MVY_MIN)"),
      ("limited_mvy = MVY_MAX;", "limited_mvy = MVX_MAX;"), ("limited_mvy = MVY_MIN;", "limited_mvy = MVX_MIN;"),
      ("if (next_mvy > MVY_MAX)", "if (next_mvy > MVX_MAX)"), ("if (next_mvy < MVY_MIN)", "if (next_mvy < MVX_MIN)")]),
    ("mvx and mvy fields swapped", "output_stream.sv",
     [(LIMITED_LOAD, "      out_data <= {limited_mvy, limited_mvx, limited_cost};")]),
    ("limits on the FIFO input instead of the output register", "output_stream.sv", limit_at_fifo_input),
    ("bypass left unlimited", "output_stream.sv",
     [(LIMITED_LOAD,
       "      out_data <= fifo_empty ? {pick_entry[31:11], limited_cost} : {limited_mvx, limited_mvy, limited_cost};")]),
    ("FIFO output left unlimited", "output_stream.sv",
     [(LIMITED_LOAD,
       "      out_data <= fifo_empty ? {limited_mvx, limited_mvy, limited_cost} : {next_entry[31:11], limited_cost};")]),
    ("cost limit 1022", "output_stream.sv", [(COST_MAX, "localparam logic [10:0] COST_MAX = 11'd1022;")]),
    ("cost limit 1024", "output_stream.sv", [(COST_MAX, "localparam logic [10:0] COST_MAX = 11'd1024;")]),
    ("cost compared above 1022, held to 1022", "output_stream.sv",
     [(COST_LIMIT, "  assign limited_cost = (next_entry[10:0] > 11'd1022) ? 11'd1022 : next_entry[10:0];")]),
    ("cost compared above 1024, held to 1023", "output_stream.sv",
     [(COST_LIMIT, "  assign limited_cost = (next_entry[10:0] > 11'd1024) ? 11'd1023 : next_entry[10:0];")]),
    ("cost bit 10 passed through", "output_stream.sv",
     [(COST_LIMIT, "  assign limited_cost = {next_entry[10], next_entry[10] ? 10'h3FF : next_entry[9:0]};")]),
    ("cost bit 10 dropped, bits 9:0 not saturated", "output_stream.sv",
     [(COST_LIMIT, "  assign limited_cost = {1'b0, next_entry[9:0]};")]),
    ("cost not limited", "output_stream.sv",
     [(LIMITED_LOAD, "      out_data <= {limited_mvx, limited_mvy, next_entry[10:0]};")]),
    ("cost saturates to 0", "output_stream.sv",
     [(COST_LIMIT, "  assign limited_cost = next_entry[10] ? 11'd0 : next_entry[10:0];")]),
    ("cost overflow taken from bit 9", "output_stream.sv",
     [(COST_LIMIT, "  assign limited_cost = next_entry[9] ? COST_MAX : next_entry[10:0];")]),
    ("cost overflow taken from mvy bit 0", "output_stream.sv",
     [(COST_LIMIT, "  assign limited_cost = next_entry[11] ? COST_MAX : next_entry[10:0];")]),
    ("cost limit on the mvy bits, bit 10 tied low", "output_stream.sv",
     [(LIMITED_LOAD,
       "      out_data <= {limited_mvx, limited_mvy | {10{next_entry[10]}}, 1'b0, next_entry[9:0]};")]),
]
MUTANTS += [(f"cost OR of bit {bit} missing", "output_stream.sv", or_without(bit)) for bit in range(10)]
MUTANTS += [
    ("cost limit on the FIFO input instead of the output register", "output_stream.sv", cost_limit_at_fifo_input),
    ("cost bypass left unlimited", "output_stream.sv",
     [(LIMITED_LOAD, "      out_data <= {limited_mvx, limited_mvy, fifo_empty ? pick_entry[10:0] : limited_cost};")]),
    ("cost FIFO output left unlimited", "output_stream.sv",
     [(LIMITED_LOAD, "      out_data <= {limited_mvx, limited_mvy, fifo_empty ? limited_cost : next_entry[10:0]};")]),
    ("resolved rows stored cost limited instead of the sent copy", None,
     {"row_fetch.sv": [("      result_data <= pick_entry;", f"      result_data <= {cost_limit_expression('pick_entry')};")],
      "output_stream.sv": [(LIMITED_LOAD, "      out_data <= {limited_mvx, limited_mvy, next_entry[10:0]};")]}),
    ("every resolved row stored cost limited", "row_fetch.sv",
     [("      result_data <= pick_entry;", f"      result_data <= {cost_limit_expression('pick_entry')};")]),
    ("res4_above row stored cost limited", "row_fetch.sv",
     [("assign above_write_data = result_data;", f"assign above_write_data = {cost_limit_expression('result_data')};")]),
    ("res8 rows stored cost limited", "row_fetch.sv",
     [("RES8_ODD)) ? result_data : store_data;", f"RES8_ODD)) ? {cost_limit_expression('result_data')} : store_data;")]),
    ("res16 rows stored cost limited", "row_fetch.sv",
     [("(i < 2) ? store_data : result_data;", f"(i < 2) ? store_data : {cost_limit_expression('result_data')};")]),
    ("res4_above row stored limited", "row_fetch.sv",
     [("assign above_write_data = result_data;", f"assign above_write_data = {limit_expression('result_data')};")]),
    ("every resolved row stored limited", "row_fetch.sv",
     [("      result_data <= pick_entry;", f"      result_data <= {limit_expression('pick_entry')};")]),
]

# An edit that changes no behaviour, since COST_MAX is 1023. No run can catch it, so it shows that the script
# fails when a mutant survives.
EQUIVALENT = ("cost limit written with 1023 in place of COST_MAX", "output_stream.sv",
              [(COST_LIMIT, "  assign limited_cost = next_entry[10] ? 11'd1023 : next_entry[10:0];")])


def plant(rtl, file_name, edits):
    if file_name is None:
        for name, file_edits in edits.items():
            plant(rtl, name, file_edits)
        return
    path = rtl / file_name
    text = path.read_text()
    if callable(edits):
        text = edits(text)
    else:
        for old, new in edits:
            text = swap(text, old, new)
    path.write_text(text)


# BUILD AND RUN

def run(command, cwd, log_path, limit):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


def log_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


def bench_run(folder, plusargs, period):
    """The run's problem, or None when its last BENCH line is BENCH PASS and it exits cleanly."""
    log_path = folder / f"{log_name(plusargs)}.log"
    status = run([str(folder / "obj" / "bench")] + plusargs.split() + [f"+cases={SOURCES / 'tests' / 'cases'}/",
                                                                     f"+period_ns={period}"],
                 folder, log_path, RUN_LIMIT_S)
    lines = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
    verdicts = [line for line in lines if line.startswith("BENCH")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if failures:
        return failures[0]
    if errors:
        return errors[0]
    if isinstance(status, str):
        return status
    if status != 0:
        return f"exit status {status}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def build_and_run(folder, design, sources, period):
    """Builds the bench on folder/rtl and runs every run. Returns (build problem, [(plusargs, problem)])."""
    rtl = [folder / "rtl" / Path(name).name for name in design["files"]]
    bench = [SOURCES / name for name in design["bench"]["files"]]
    defines = [f"-D{name}" for name in design["bench"].get("defines", [])]

    # The C++ is compiled without optimisation, because the builds take far longer than the runs.
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL"] + defines + ["-j", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", str(folder / "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench"]
    command += [str(path) for path in sources + rtl + bench]
    status = run(command, folder, folder / "build.log", BUILD_LIMIT_S)
    if status != 0 or not (folder / "obj" / "bench").is_file():
        return f"no build ({status}), see {folder / 'build.log'}", []
    return None, [(plusargs, bench_run(folder, plusargs, period)) for plusargs in RUNS]


def prepare(work, number, label):
    folder = work / f"{number:02d}_{log_name(label)}"
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    return folder


def level_design(level):
    """The level's design description and core clock period, as the sources' own level table gives them."""
    specification = importlib.util.spec_from_file_location("source_levels", SOURCES / "scripts" / "levels.py")
    source_levels = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(source_levels)
    try:
        design = source_levels.design(level)
        return design, source_levels.clock_period(design)
    except source_levels.LevelError as error:
        raise ValueError(str(error)) from error


def main():
    parser = argparse.ArgumentParser(description="Plant mutants of the output limits and run the bench on each.")
    parser.add_argument("--level", choices=sorted(levels.LEVELS), default=levels.default_level())
    parser.add_argument("--sources", default=str(ROOT), help="the project root or a copy of it")
    parser.add_argument("--work", help="folder of the copies, build/LEVEL/limit_mutants unless given")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--faults", action="store_true",
                        help="run the clean copy and one equivalent mutant, which must be reported as a survivor")
    arguments = parser.parse_args()
    level = arguments.level

    # INPUTS
    global SOURCES, CLOCK_GATE_MODEL
    SOURCES = Path(arguments.sources).resolve()
    CLOCK_GATE_MODEL = SOURCES / "tests" / "hd" / "sg13g2_slgcp_1.sv"
    if "PDK_ROOT" not in os.environ:
        print("limit mutants: FAIL PDK_ROOT is not set")
        return 1
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    try:
        design, period = level_design(level)
    except (OSError, ValueError, KeyError) as error:
        print(f"limit mutants: FAIL no design description of {level}: {error}")
        return 1
    sources = [kit_sram / f"{macro}.v" for macro in design["macros"] + CORE_MODELS] + [CLOCK_GATE_MODEL]
    missing = [path for path in sources + [SOURCES / name for name in design["files"] + design["bench"]["files"]]
               if not path.is_file()]
    if missing:
        print(f"limit mutants: FAIL no file at {missing[0]}")
        return 1
    if shutil.which("verilator") is None:
        print("limit mutants: FAIL no verilator on the path")
        return 1
    work = Path(arguments.work or ROOT / "build" / level / "limit_mutants").resolve()
    mutants = [EQUIVALENT] if arguments.faults else MUTANTS
    if arguments.faults:
        print(f"limit mutants: fault mode at {level}, the clean copy and one equivalent mutant, "
              f"which must be reported SURVIVED")

    def copy_rtl(folder):
        for name in design["files"]:
            shutil.copy(SOURCES / name, folder / "rtl")

    # CLEAN RUN
    folder = prepare(work, 0, "clean")
    copy_rtl(folder)
    problem, results = build_and_run(folder, design, sources, period)
    if problem:
        print(f"clean: FAIL at {level}, {problem}")
        return 1
    failed = [f"{plusargs}: {result}" for plusargs, result in results if result]
    if failed:
        print(f"clean: FAIL at {level}, {'; '.join(failed)}")
        return 1
    print(f"clean: pass at {level}, {', '.join(RUNS)}")

    # MUTANTS
    def mutant(number):
        label, file_name, edits = mutants[number - 1]
        folder = prepare(work, number, label)
        copy_rtl(folder)
        try:
            plant(folder / "rtl", file_name, edits)
        except PlantError as error:
            return label, f"not planted in {file_name or ', '.join(edits)}: {error}", []
        return (label,) + build_and_run(folder, design, sources, period)

    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        outcomes = list(pool.map(mutant, range(1, len(mutants) + 1)))

    # VERDICT
    survivors = 0
    broken = 0
    for label, problem, results in outcomes:
        if problem:
            broken += 1
            print(f"{label}: ERROR {problem}")
            continue
        caught = [(plusargs, result) for plusargs, result in results if result]
        if caught:
            plusargs, result = caught[0]
            print(f"{label}: caught by {len(caught)} of {len(results)} runs, {plusargs}: {result}")
        else:
            survivors += 1
            print(f"{label}: SURVIVED {', '.join(RUNS)}")
    if survivors or broken:
        print(f"limit mutants: FAIL at {level}, {survivors} survived and {broken} not planted or not built "
              f"of {len(mutants)}")
        return 1
    print(f"limit mutants: PASS at {level}, {len(mutants)} of {len(mutants)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
