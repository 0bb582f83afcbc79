#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "bench"))

from bench_copy import BenchCopyError, bench_files, built_value, top_file  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
BOUND_MONITOR = ROOT / "tests" / "hd" / "bound_monitor.sv"
GENERATOR = ROOT / "model" / "generate_cases.py"
BUILD_LIMIT_S = 600
GENERATE_LIMIT_S = 600
RUN_LIMIT_S = 300
OUTPUT_COUNT_LINE = 19

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# Each run is (name, bench test, case, figure, judged share). The share is the part of the field's blocks that the
# bound assertion must judge. With out_ready always high it judges every block. The stalled field has random
# stalls in a quarter of its output rows, and its blocks are judged in the other rows, except in the 24 cycles
# after each stall ends, so about three quarters are judged and half is the floor.
HD = ("1080p", "hd", "hd", "hd_field_cycles", 1.0)
UHD = ("2160p", "uhd", "uhd_2160p", "uhd_field_cycles", 1.0)
STALLED = ("stalled 2160p", "stalled", "uhd_reset_field", "stalled_field_cycles", 0.5)
STALLED_BASE = ("stalled 1080p", "stalled", "reset_field", "stalled_field_cycles", 0.5)

# The fields at each level's reset geometry and the derivative's 2160p case are written at run time into the work
# folder, and the 1080p case is the committed one.
LEVELS = {
    "edelweiss": {
        "design": "design.json",
        "generated": ["reset_field"],
        "runs": [HD, STALLED_BASE],
    },
    "edelweiss_uhd": {
        "design": "design_uhd.json",
        "generated": ["uhd_2160p", "uhd_reset_field"],
        "runs": [UHD, STALLED, HD],
    },
}


class SetupError(Exception):
    pass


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


def sources(level, rtl_folder, work):
    """The level's design description and the files of its bench build, with the RTL from rtl_folder if given."""
    if "PDK_ROOT" not in os.environ:
        raise SetupError("PDK_ROOT is not set")
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    design = json.loads((ROOT / LEVELS[level]["design"]).read_text())
    if design["top"] != level:
        raise SetupError(f"{LEVELS[level]['design']} is the design of {design['top']}, not of {level}")
    rtl = [ROOT / name for name in design["files"]]
    if rtl_folder:
        rtl = [Path(rtl_folder).resolve() / path.name for path in rtl]
    models = [kit_sram / f"{macro}.v" for macro in design["macros"] + CORE_MODELS] + [CLOCK_GATE_MODEL]
    files = models + rtl + [BOUND_MONITOR]
    for path in files:
        if not path.is_file():
            raise SetupError(f"no file at {path}")

    # The cases are made for the built value, which the released bench need not have.
    try:
        files += bench_files(ROOT, design, work / "bench", built_value(top_file(design, rtl)))
    except (OSError, BenchCopyError) as error:
        raise SetupError(f"no bench copy: {error}")
    return design, files


def build(design, files, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    defines = [f"-D{name}" for name in design["bench"].get("defines", [])]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL"] + defines + ["-j", str(threads), "--Mdir", str(work / "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench"] + [str(path) for path in files]
    status = run(command, work / "build.log", BUILD_LIMIT_S)
    if status != 0 or not (work / "obj" / "bench").is_file():
        return f"the bench did not build ({status}), see {work / 'build.log'}"
    return None


def output_count(folder, case):
    lines = (Path(folder) / f"{case}.cfg").read_text().split()
    return int(lines[OUTPUT_COUNT_LINE], 16)


def field_run(binary, spec, period, cases, log_path):
    """Runs one field and returns (problem, log text, cycles, judged blocks, seconds)."""
    name, test, case, figure_name, share = spec
    command = [str(binary), f"+test={test}", f"+case={case}", f"+period_ns={period}", f"+cases={cases}"]
    started = time.monotonic()
    status = run(command, log_path, RUN_LIMIT_S)
    seconds = time.monotonic() - started
    if not log_path.is_file():
        return f"{name} run left no log", "", None, None, seconds
    log_text = log_path.read_text(errors="replace")
    verdicts = [line for line in log_text.splitlines() if line.startswith("BENCH")]
    for line in verdicts:
        if line.startswith("BENCH FAIL"):
            return f"{name} run: {line}, see {log_path}", log_text, None, None, seconds
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        return f"{name} run did not pass ({status}), see {log_path}", log_text, None, None, seconds
    figure = re.findall(rf"^FIGURE {figure_name} (\d+)$", log_text, re.MULTILINE)
    judged = re.findall(r"^FIGURE bound_judged_blocks (\d+)$", log_text, re.MULTILINE)
    if len(figure) != 1:
        return f"{name} run printed {len(figure)} {figure_name} figures, see {log_path}", log_text, None, None, seconds
    if len(judged) != 1:
        return f"{name} run printed {len(judged)} judged-block counts, see {log_path}", log_text, None, None, seconds
    cycles, judged = int(figure[0]), int(judged[0])
    try:
        blocks = output_count(cases, case)
    except (OSError, IndexError, ValueError) as error:
        return f"{name} run: no block count of {case}: {error}", log_text, cycles, judged, seconds
    floor = int(share * blocks)
    if judged < max(floor, 1) or judged > blocks:
        return (f"{name} run: the bound assertion judged {judged} of {blocks} blocks, expected {floor} to {blocks}",
                log_text, cycles, judged, seconds)
    return None, log_text, cycles, judged, seconds


def case_folder(level, work, case):
    """The run-time cases are written into the work folder, and the others are the committed ones."""
    return work / "cases" if case in LEVELS[level]["generated"] else ROOT / "tests" / "cases"


def prepare(level, work, threads, copies):
    """Writes the level's run-time cases while the bench builds for each RTL copy (label, folder), in parallel
    within threads."""
    generated = LEVELS[level]["generated"]
    cases = work / "cases"
    if generated:
        cases.mkdir(parents=True, exist_ok=True)
    builds = []
    for label, folder in copies:
        design, files = sources(level, folder, work / label)
        builds.append((design, files, work / label))
    # Each generator takes one thread, and the builds share the rest or wait for a free one.
    build_threads = max(1, (threads - len(generated)) // len(builds))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        jobs = [pool.submit(generate, case, cases) for case in generated]
        jobs += [pool.submit(build, *job, build_threads) for job in builds]
        problems = [job.result() for job in jobs]
    problems = [problem for problem in problems if problem]
    if problems:
        raise SetupError("; ".join(problems))


def period_of(level):
    return json.loads((ROOT / LEVELS[level]["design"]).read_text())["clocks"][0]["period_ns"]


# FAULTS
# Each fault goes into a copy of the derivative's RTL, and the stalled field must end with a BENCH FAIL or an
# assertion message of the design. The unchanged copy must pass, and the field with out_ready always high must
# pass on the fault that only back-pressure shows.
def late_output(text):
    edits = [
        ("assign push = arrive && !(out_load && fifo_empty);", "assign push = arrive;"),
        ("assign next_entry = fifo_empty ? {pick_row_start, pick_entry} : fifo_entry[fifo_read];",
         "assign next_entry = fifo_entry[fifo_read];"),
        (".enable     (out_load && (arrive || !fifo_empty)),", ".enable     (out_load && !fifo_empty),"),
        ("out_valid <= !fifo_empty || arrive;", "out_valid <= !fifo_empty;"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            raise SetupError(f"output_stream: no single '{old}'")
        text = text.replace(old, new)
    return text


def extra_outstanding(text):
    old = "localparam logic [3:0] OUTSTANDING_LIMIT = 4'(DEPTH + 1);"
    if text.count(old) != 1:
        raise SetupError("output_stream: no single OUTSTANDING_LIMIT of DEPTH + 1")
    return text.replace(old, "localparam logic [3:0] OUTSTANDING_LIMIT = 4'(DEPTH + 2);")


FAULTS = [
    ("late_output", "the output register loads only from the FIFO, every block one cycle later", late_output),
    ("extra_outstanding", "OUTSTANDING_LIMIT at DEPTH + 2, one block more than the FIFO and the output register hold",
     extra_outstanding),
]
BACK_PRESSURE_FAULT = "extra_outstanding"
DESIGN_MESSAGE = re.compile(r"^.*Assertion failed in .*$", re.MULTILINE)


def plant(level, work):
    design = json.loads((ROOT / LEVELS[level]["design"]).read_text())
    copies = []
    for label, _, edit in [("baseline", "the RTL as it is", None)] + FAULTS:
        folder = work / label / "rtl"
        shutil.rmtree(work / label, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in design["files"]:
            shutil.copy(ROOT / name, folder)
        if edit:
            path = folder / "output_stream.sv"
            path.write_text(edit(path.read_text()))
        copies.append((label, folder))
    return copies


def faults(level, work, threads):
    started = time.monotonic()
    try:
        copies = plant(level, work)
        prepare(level, work, threads, copies)
    except (SetupError, OSError) as error:
        print(f"full-size field faults: FAIL could not run: {error}")
        return 1
    print(f"full-size field faults: cases and {len(copies)} builds took {time.monotonic() - started:.0f} s")

    period = period_of(level)
    jobs = [(label, STALLED) for label, _ in copies] + [(BACK_PRESSURE_FAULT, UHD)]
    with ThreadPoolExecutor(max_workers=min(threads, len(jobs))) as pool:
        results = [pool.submit(field_run, work / label / "obj" / "bench", spec, period,
                               case_folder(level, work, spec[2]), work / label / f"{spec[1]}.log")
                   for label, spec in jobs]
        results = [result.result() for result in results]

    status = 0
    for (label, spec), (problem, log_text, cycles, judged, seconds) in zip(jobs, results):
        if label == "baseline" or spec is UHD:
            verdict = "passes" if problem is None else f"FAILS: {problem}"
            print(f"{label}, {spec[0]} run: {verdict} ({seconds:.1f} s)")
            if problem:
                status = 1
            continue
        description = next(text for name, text, _ in FAULTS if name == label)
        bench = [line for line in log_text.splitlines() if line.startswith("BENCH FAIL")]
        message = DESIGN_MESSAGE.search(log_text)
        if problem and (bench or message):
            evidence = bench[0] if bench else message.group(0).strip()
            print(f"caught {label} ({description}): {evidence} ({seconds:.1f} s)")
        elif problem:
            print(f"MISSED {label} ({description}): could not run, {problem}")
            status = 1
        else:
            print(f"MISSED {label} ({description}): the stalled run passed in {cycles} cycles, {judged} judged")
            status = 1
    print(f"full-size field faults: {'PASS' if status == 0 else 'FAIL'} in {time.monotonic() - started:.0f} s")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="edelweiss")
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--work", help="build folder, build/LEVEL/hd by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--faults", action="store_true", help="plant faults in RTL copies and expect the stalled "
                        "field to catch each")
    args = parser.parse_args()
    work = Path(args.work or ROOT / "build" / args.level / "hd").resolve()
    threads = max(1, args.threads)
    if args.faults:
        if args.level != "edelweiss_uhd" or args.rtl:
            fail("--faults plants its faults in copies of the derivative's RTL, so it takes --level edelweiss_uhd "
                 "and no --rtl")
        return faults(args.level, work, threads)
    started = time.monotonic()

    # CASES AND BUILD
    # The model writes the fields while the simulator builds the bench.
    try:
        prepare(args.level, work, threads, [("", args.rtl)])
    except (SetupError, OSError) as error:
        fail(str(error))
    print(f"full-size fields: {args.level}, cases and build took {time.monotonic() - started:.0f} s")

    # RUNS
    # Each run is one simulator process, so they go side by side within the threads.
    runs = LEVELS[args.level]["runs"]
    period = period_of(args.level)
    with ThreadPoolExecutor(max_workers=min(threads, len(runs))) as pool:
        results = [pool.submit(field_run, work / "obj" / "bench", spec, period, case_folder(args.level, work, spec[2]),
                               work / f"{spec[1]}.log") for spec in runs]
        results = [result.result() for result in results]
    failed = False
    for spec, (problem, _, cycles, judged, seconds) in zip(runs, results):
        if problem:
            failed = True
            print(f"full-size fields: FAIL {problem}")
            continue
        print(f"FIGURE {spec[3]} {cycles}")
        print(f"FIGURE {spec[1]}_judged_blocks {judged}")
        print(f"{spec[0]} run at {args.level}: PASS, {cycles:,} cycles from fld_start to fld_done, {judged:,} blocks "
              f"judged by the bound assertion, {seconds:.1f} s")
    if failed:
        return 1
    print(f"full-size fields: PASS at {args.level} in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
