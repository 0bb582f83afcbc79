#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "bench"))
sys.path.insert(0, str(ROOT / "scripts"))
from bench_copy import BenchCopyError, bench_files, built_value, top_file  # noqa: E402
from levels import LEVELS, LevelError, clock_period, default_level, design  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "hd" / "sg13g2_slgcp_1.sv"
MONITOR = ROOT / "tests" / "power" / "power_monitor.sv"
CASE = ROOT / "tests" / "cases" / "workload.cfg"
RUN = "+test=workload"
BUILD_LIMIT_S = 900
RUN_LIMIT_S = 120

# The kit's SRAM views call these behavioral cores.
CORE_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# Macro ports as (instance, port). Port A of res4_above only writes.
PORTS = [("est16_even", "A"), ("est16_odd", "A"), ("res16_even", "A"), ("res16_odd", "A"), ("est8", "A"),
         ("res8_even", "A"), ("res8_odd", "A"), ("est4_0", "A"), ("est4_1", "A"), ("res4_above", "A"),
         ("res4_above", "B")]
READ_PORTS = [(name, port) for name, port in PORTS if (name, port) != ("res4_above", "A")]

# CLOCK GATES
PIN_GATES = [("g_short_pin\\[0\\]", "est16_even"), ("g_short_pin\\[1\\]", "est16_odd"),
             ("g_short_pin\\[2\\]", "res16_even"), ("g_short_pin\\[3\\]", "res16_odd"),
             ("g_long_pin\\[0\\]", "est8"), ("g_long_pin\\[1\\]", "res8_even"), ("g_long_pin\\[2\\]", "res8_odd"),
             ("g_long_pin\\[3\\]", "est4_0"), ("g_long_pin\\[4\\]", "est4_1")]

# Every clock_gate instance must match exactly one row, and every row at least
# one instance. A row is (path below the top, as a regular expression; bound
# on the enabled cycles, as an expression of the names in expected_counts and
# the port counts; reason; measure that brings the gate in).
GATES = [
    (r"u_apb_registers\.u_staging_gate", "apb_writes + apb_reset_cycles + 3",
     "the staging registers load on a staging write and take their reset values while the APB reset is held, "
     "until its synchronizer releases two pclk edges later", None),
    (r"u_apb_registers\.u_held_gate", "commits + resets + 1",
     "the held set loads on a commit and on the core's request for a configuration after each core reset", None),
    (r"u_level_sequencer\.u_geometry_gate", "starts",
     "the field geometry loads when a field opens, and only a fld_start strobe opens one", None),
    (r"u_input_stream\.g_skid\[\d+\]\.u_gate", "entries",
     "each entry that reaches the pin register is copied once into one skid slot", None),
    (r"u_row_fetch\.g_window\[\d+\]\.u_gate", "blocks + rows",
     "a window register loads once for each read of its row, one a block and the fill at the row start", None),
    (r"u_resolver\.u_(distance|term|sum)_gate", "blocks",
     "each resolver stage takes one window, and a window is one block", None),
    (r"u_resolver\.g_median_clocks\.u_median_(distance|sum)_gate", "blocks16",
     "the lanes that only the median weighs load only for an L16 window", "M7"),
    (r"u_output_stream\.u_output_gate", "blocks4",
     "the output register loads once for each L4 block", None),
    (r"u_output_stream\.g_fifo\[\d+\]\.u_gate", "math.ceil(blocks4 / 8) + 1",
     "the eight FIFO entries are written in turn, at most once for each L4 block", None),

    # PIN REGISTERS
    *[(rf"u_row_fetch\.{gate}\.u_gate", f"reads['{name}']",
       f"the pin register of {name} loads in the cycle after that port was read", "M1")
      for gate, name in PIN_GATES],
    (r"u_row_fetch\.u_above_pin_gate", "reads['res4_above']",
     "the pin register of res4_above loads in the cycle after its read port was read", "M1"),

    # REGISTERS THAT LOAD ONCE A ROW, A FIELD OR A BLOCK
    # Each of these gates is also open while the synchronized core reset is low, so that its registers take their
    # reset values (reset_open: the reset cycles at the port and the synchronizer's two edges).
    (r"u_weight_table\.u_table_gate", "loads + reset_open", "the weight table loads with each configuration", "M2"),
    (r"u_apb_registers\.u_config_gate", "loads + reset_open",
     "the core copies of the geometry load with each configuration", "M2"),
    (r"u_apb_registers\.u_counter_gate", "fields + reset_open", "the field counter steps once a field", "M2"),
    (r"u_apb_registers\.u_count_hold_gate", "cycles // round_trip + reset_open",
     "the held field count loads once a round trip of its handshake, in which the request and its acknowledge take "
     "more than two pclk periods and then three clk edges, so round_trip is the whole clk cycles in two pclk "
     "periods plus three", "M2"),
    (r"u_level_sequencer\.u_row_gate", "rows + reset_open", "the sequencer's row registers load once a row", "M2"),
    (r"u_level_sequencer\.u_release_gate", "rows + fields + reset_open",
     "the released-row counts load when a field begins and once a row is released", "M2"),
    (r"u_level_sequencer\.u_block_gate", "blocks + 8 * rows + reset_open",
     "the block count steps once a block and waits, open, while a row fills or drains, at most eight cycles a row",
     "M2"),
    (r"u_level_sequencer\.u_bank_gate", "2 * (blocks - blocks4) + 8 * rows + reset_open",
     "the bank timers run only during L16 and L8 rows, two cycles a block, and for up to eight cycles after a "
     "row's last write", "M2"),
    (r"u_(input_stream|level_sequencer)\.u_order\.u_walk_gate", "12 * rows + reset_open",
     "a row walker moves through the three level phases of a step and its queue takes and gives each row's job "
     "once, so it is open for a few cycles a row", "M2"),
    (r"u_input_stream\.u_write_gate", "entries + rows + reset_open",
     "the input's write register loads once an entry and once when a row's job is taken", "M2"),
    (r"u_input_stream\.u_count_gate", "rows + fields + reset_open",
     "the written-row counts load when a field begins and once a row is written", "M2"),
    (r"u_row_fetch\.u_row_gate", "rows + reset_open", "the row parameters of the fetch load once a row", "M2"),
    (r"u_row_fetch\.u_column_gate", "blocks + rows + reset_open",
     "the column counters load at a row load and step at a block end", "M2"),
    (r"u_row_fetch\.u_status_gate", "blocks + reset_open", "the window status loads at a block end", "M2"),
    (r"u_row_fetch\.u_result_gate", "blocks + reset_open",
     "the resolved-store write register loads on pick_valid, once a block", "M2"),
]

LINE_GATE = re.compile(r"POWER GATE (\S+)\.u_power_activity enabled (\d+) cycles (\d+)$")
LINE_PORT = re.compile(r"POWER PORT (\S+)\.u_power_activity(?:_[ab])? ([AB]) enabled (\d+) reads (\d+) writes (\d+) "
                       r"other (\d+) idle_pins (\d+)$")
LINE_TOP = re.compile(r"POWER TOP (\S+)\.u_power_activity cycles (\d+) reset_cycles (\d+) resets (\d+) starts (\d+) "
                      r"fields (\d+) entries (\d+) blocks (\d+)$")
LINE_APB = re.compile(r"POWER APB (\S+)\.u_power_activity cycles (\d+) reset_cycles (\d+) writes (\d+) commits (\d+)$")


class CheckError(Exception):
    pass


# EXPECTED COUNTS
def clamp(value, last):
    return min(max(value, 0), last)


def near_vertical(row, parent, parent_last):
    """The parent row of the near vertical neighbour, or of the far one where the near one is clamped."""
    if row % 2 == 0:
        return parent - 1 if parent > 0 else parent + 1
    return parent + 1 if parent < parent_last else parent - 1


def expected_counts(width4, height4, candidates):
    """Reads and writes of every macro port for one field, from the stream order, the candidates and the banking.

    Every row of every level starts with a fill that reads column 0 of the rows its window slides over, and each
    block then reads the next column, clamped to the last one. The median reads its three rows, clamped ones too.
    An L8 or L4 block reads a parent column when it starts one (every even column): the column right of the parent
    from the parent row, and the parent column from the vertical rows, both of them from eight candidates up and
    the near one alone at seven. The blocks above are read one column ahead (two at eleven).
    """
    width8, height8 = math.ceil(width4 / 2), math.ceil(height4 / 2)
    width16, height16 = math.ceil(width8 / 2), math.ceil(height8 / 2)
    ahead = 2 if candidates == 11 else 1
    reads = {name: 0 for name, _ in PORTS}
    writes = {name: 0 for name, _ in PORTS}

    # L16 MEDIAN
    for row in range(height16):
        for window_row in (clamp(row - 1, height16 - 1), row, clamp(row + 1, height16 - 1)):
            reads[("est16_even", "est16_odd")[window_row % 2]] += width16 + 1
        writes[("est16_even", "est16_odd")[row % 2]] += width16
        writes[("res16_even", "res16_odd")[row % 2]] += width16

    # L8 AND L4
    turns_levels = ((width8, height8, height16, ("res16_even", "res16_odd"), ("res8_even", "res8_odd")),
                    (width4, height4, height8, ("res8_even", "res8_odd"), ("res4_above", "res4_above")))
    for width, height, parent_height, parent_banks, own_banks in turns_levels:
        turns = math.ceil(width / 2)
        for row in range(height):
            parent = row // 2
            reads[parent_banks[parent % 2]] += 1 + turns
            if candidates == 7:
                vertical = [near_vertical(row, parent, parent_height - 1)]
            else:
                vertical = [clamp(parent - 1, parent_height - 1), clamp(parent + 1, parent_height - 1)]
            for vertical_row in vertical:
                reads[parent_banks[vertical_row % 2]] += turns
            if row > 0:
                reads[own_banks[(row - 1) % 2]] += width + ahead
            writes[own_banks[row % 2]] += width
            if width == width8:
                reads["est8"] += width
                writes["est8"] += width
            else:
                reads[("est4_0", "est4_1")[row % 2]] += width
                writes[("est4_0", "est4_1")[row % 2]] += width

    return {
        "reads": reads,
        "writes": writes,
        "blocks": width16 * height16 + width8 * height8 + width4 * height4,
        "blocks4": width4 * height4,
        "blocks16": width16 * height16,
        "rows": height16 + height8 + height4,
        "entries_expected": width16 * height16 + width8 * height8 + width4 * height4,
    }


# BUILD AND RUN
def run(command, log_path, limit, cwd=ROOT):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {limit} s"
    except OSError as error:
        return f"did not start: {error}"


def level_design(level):
    try:
        return design(level)
    except (OSError, ValueError, KeyError, LevelError) as error:
        raise CheckError(f"no design description of {level}: {error}")


def build_and_run(level, rtl_folder, work, threads):
    """Builds the level's bench with the monitors on the RTL in rtl_folder (or rtl/) and runs the workload.

    Returns its log.
    """
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    kit_sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    description = level_design(level)
    rtl = [ROOT / name for name in description["files"]]
    if rtl_folder:
        rtl = [Path(rtl_folder).resolve() / path.name for path in rtl]
    # The monitors are bound into every wrapper of the file list, whether the
    # level uses it or not, so each wrapper's macro needs its model.
    wrapped = sorted({match for path in rtl if path.is_file()
                      for match in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+u_macro\b", path.read_text(), re.M)})
    macros = description["macros"] + [macro for macro in wrapped if macro not in description["macros"]]
    models = [kit_sram / f"{macro}.v" for macro in macros + CORE_MODELS] + [CLOCK_GATE_MODEL]
    for path in models + rtl + [MONITOR, CASE]:
        if not path.is_file():
            raise CheckError(f"no file at {path}")
    if shutil.which("verilator") is None:
        raise CheckError("no verilator on the path")
    try:
        value = built_value(top_file(description, rtl))
        bench = bench_files(ROOT, description, work / "bench", value)
    except (OSError, BenchCopyError) as error:
        raise CheckError(f"no bench copy: {error}")

    defines = [f"-D{name}" for name in description["bench"].get("defines", [])]
    command = ["verilator", "--binary", "--timing", "--timescale", description["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", *defines, "-j", str(threads),
               "--Mdir", str(work / "obj"), "--top-module", description["bench"]["top"], "-o", "bench"]
    command += [str(path) for path in models + rtl + [MONITOR] + bench]
    status = run(command, work / "build.log", BUILD_LIMIT_S)
    if status != 0 or not (work / "obj" / "bench").is_file():
        raise CheckError(f"the bench did not build ({status}), see {work / 'build.log'}")

    period = clock_period(description)
    log_path = work / "workload.log"
    status = run([str(work / "obj" / "bench"), *RUN.split(), f"+period_ns={period}"], log_path, RUN_LIMIT_S)
    lines = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
    verdicts = [line for line in lines if line.startswith("BENCH")]
    problem = None
    if isinstance(status, str):
        problem = f"{status}, see {log_path}"
    elif any(line.startswith("BENCH FAIL") for line in verdicts):
        problem = f"{next(line for line in verdicts if line.startswith('BENCH FAIL'))}, see {log_path}"
    elif status != 0:
        problem = f"the simulation exited with {status}, see {log_path}"
    elif not verdicts or verdicts[-1] != "BENCH PASS":
        problem = f"no BENCH PASS at the end, see {log_path}"
    periods = {port: clock_period(description, port) for port in ("clk", "pclk")}
    return value, lines, problem, periods


def read_case():
    words = [int(line, 16) for line in CASE.read_text().split()]
    if len(words) < 21:
        raise CheckError(f"{CASE} has fewer than 21 configuration lines")
    return words[0], words[1], words[20]


# CHECKS
class Report:
    def __init__(self):
        self.items = []

    def item(self, name, passed, detail):
        self.items.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [name for name, passed in self.items if not passed]


def parse(lines, report):
    gates, ports, top, apb = {}, {}, [], []
    for line in lines:
        if not line.startswith("POWER "):
            continue
        if match := LINE_GATE.match(line):
            gates[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := LINE_PORT.match(line):
            ports[(match.group(1), match.group(2))] = dict(zip(("enabled", "reads", "writes", "other", "idle_pins"),
                                                               map(int, match.groups()[2:])))
        elif match := LINE_TOP.match(line):
            top.append((match.group(1), dict(zip(("cycles", "reset_cycles", "resets", "starts", "fields", "entries",
                                                  "blocks_out"), map(int, match.groups()[1:])))))
        elif match := LINE_APB.match(line):
            apb.append(dict(zip(("apb_cycles", "apb_reset_cycles", "apb_writes", "commits"),
                                map(int, match.groups()[1:]))))
        else:
            report.item("monitor output", False, f"unparsed line '{line}'")
    if len(top) != 1 or len(apb) != 1:
        report.item("monitor output", False, f"{len(top)} top and {len(apb)} APB count lines, expected one each")
        return None
    dut, counts = top[0]
    counts.update(apb[0])
    relative_gates = {}
    for path, value in gates.items():
        if not path.startswith(dut + "."):
            report.item("monitor output", False, f"clock gate {path} outside the design {dut}")
            continue
        relative_gates[path[len(dut) + 1:]] = value
    # A store is named by its wrapper's instance, whatever generate block holds it.
    relative_ports = {}
    for (path, port), value in ports.items():
        relative_ports[(path.split(".")[-1] if path.startswith(dut + ".") else path, port)] = value
    return counts, relative_gates, relative_ports


def check(lines, problem, value, periods, report):
    report.item("workload run", problem is None, problem or "BENCH PASS")
    parsed = parse(lines, report)
    if parsed is None:
        return
    counts, gates, ports = parsed
    width4, height4, case_value = read_case()
    if case_value != value:
        report.item("geometry", False, f"the workload case is made for CANDIDATES {case_value}, the design has {value}")
        return
    expected = expected_counts(width4, height4, value)
    names = dict(counts, **expected, math=math, loads=counts["commits"] + counts["resets"] + 1,
                 round_trip=int(2 * periods["pclk"] / periods["clk"]) + 3,
                 reset_open=counts["reset_cycles"] + 2 * counts["resets"])

    # RUN SHAPE
    shape = (counts["fields"] == 1 and counts["starts"] == 1 and counts["entries"] == expected["entries_expected"]
             and counts["blocks_out"] == expected["blocks4"])
    report.item("run shape", shape,
                f"{counts['starts']} strobe, {counts['fields']} field, {counts['entries']} entries in and "
                f"{counts['blocks_out']} blocks out for {width4}x{height4} blocks, {counts['cycles']} clk cycles")

    # MACRO PORTS
    for name, port in PORTS:
        count = ports.get((name, port))
        label = f"{name} port {port}"
        if count is None:
            report.item(f"enables {label}", False, "no counts")
            continue
        # The read and write enable pins may stay high while the memory enable is low (see the plan's power
        # recovery), so idle cycles with them high are shown and not judged.
        clean = count["other"] == 0 and count["enabled"] == count["reads"] + count["writes"]
        report.item(f"enables {label}", clean,
                    f"{count['enabled']} enabled = {count['reads']} reads + {count['writes']} writes + "
                    f"{count['other']} other ({count['idle_pins']} idle cycles with a read or write enable high)")
        want_reads = expected["reads"][name] if port == "B" or name != "res4_above" else 0
        want_writes = expected["writes"][name] if port == "A" else 0
        difference = count["reads"] - want_reads
        percent = f", {100.0 * difference / want_reads:+.1f}%" if want_reads else ""
        report.item(f"reads {label}", difference == 0,
                    f"{count['reads']} read, {want_reads} expected ({difference:+d}{percent})")
        report.item(f"writes {label}", count["writes"] == want_writes,
                    f"{count['writes']} written, {want_writes} expected")
    for name, port in sorted(set(ports) - set(PORTS)):
        report.item(f"macro port {name} {port}", False, "not in the list of macro ports")

    # CLOCK GATES
    matched_rows = [0] * len(GATES)
    for path in sorted(gates):
        enabled, cycles = gates[path]
        rows = [index for index, row in enumerate(GATES) if re.fullmatch(row[0], path)]
        if len(rows) != 1:
            report.item(f"gate {path}", False, f"{enabled} of {cycles} cycles enabled, named by {len(rows)} rows "
                        "of the table instead of one")
            continue
        matched_rows[rows[0]] += 1
        pattern, formula, reason, measure = GATES[rows[0]]
        try:
            bound = eval(formula, {}, names)
        except Exception as error:  # a bad formula is a failed item, not a crash
            report.item(f"gate {path}", False, f"bound {formula} does not evaluate: {error}")
            continue
        report.item(f"gate {path}", enabled <= bound,
                    f"{enabled} of {cycles} cycles enabled ({100.0 * enabled / max(cycles, 1):.1f}%), "
                    f"bound {formula} = {bound}")
    for index, (pattern, formula, reason, measure) in enumerate(GATES):
        # From nine candidates up the resolver has no median-only lanes, and so no gates of M7.
        if measure == "M7" and value >= 9:
            continue
        if not matched_rows[index]:
            report.item(f"gate row {pattern}", False, "matches no clock gate")


def plant_faults(level, work):
    """RTL copies under work: an unchanged baseline and three faults."""
    description = level_design(level)

    def connection(text, pin):
        start = text.index(f".{pin}")
        open_at = text.index("(", start)
        depth = 0
        for index in range(open_at, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return start, index + 1, text[open_at + 1:index].strip()
        raise CheckError(f"unbalanced connection of {pin}")

    def reconnect(text, pin, expression):
        start, end, _ = connection(text, pin)
        return text[:start] + f".{pin} ({expression})" + text[end:]

    def copy(label, edits):
        folder = work / label / "rtl"
        shutil.rmtree(folder.parent, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in description["files"]:
            shutil.copy(ROOT / name, folder)
        for file_name, edit in edits:
            path = folder / file_name
            path.write_text(edit(path.read_text()))
        return folder

    def gate_always_on(text):
        return reconnect(text, "GATE", "1'b1")

    def enable_while_idle(text):
        return reconnect(text, "A_MEN", "1'b1")

    def three_rows(text):
        if text.count("(CANDIDATES != 7)") != 2:
            raise CheckError("row_fetch: no single near-row choice for each of the upper and lower rows")
        return text.replace("(CANDIDATES != 7)", "1'b1")

    return [
        ("baseline", "the RTL as it is", copy("baseline", [])),
        ("gate_on", "clock_gate always enabled", copy("gate_on", [("clock_gate.sv", gate_always_on)])),
        ("enable_idle", "sram_1p_512x32 memory enable held at 1",
         copy("enable_idle", [("sram_1p_512x32.sv", enable_while_idle)])),
        ("three_rows", "L8 and L4 read all three coarse rows at seven candidates",
         copy("three_rows", [("row_fetch.sv", three_rows)])),
    ]


def faults(level, work, threads):
    try:
        copies = plant_faults(level, work)
    except (CheckError, ValueError, OSError) as error:
        print(f"power check faults: FAIL not planted: {error}")
        return 1
    results = {}
    for label, description, folder in copies:
        log_path = work / label / "check.log"
        command = [sys.executable, str(Path(__file__).resolve()), "--level", level, "--rtl", str(folder), "--work",
                   str(work / label / "check"), "--threads", str(threads)]
        status = run(command, log_path, BUILD_LIMIT_S + RUN_LIMIT_S + 60)
        text = log_path.read_text(errors="replace") if log_path.is_file() else ""
        failed = {line.split(":")[0][5:] for line in text.splitlines() if line.startswith("FAIL ")}
        verdict = [line for line in text.splitlines() if line.startswith("power check:")]
        results[label] = (status, failed, verdict[-1] if verdict else "no verdict")
        print(f"{label} ({description}): {results[label][2]}, {len(failed)} items fail")

    baseline_status, baseline_failed, _ = results["baseline"]
    status = 0
    if baseline_status != 0 or baseline_failed:
        print("power check faults: FAIL the baseline copy does not pass")
        status = 1
    for label, description, _ in copies[1:]:
        fault_status, failed, verdict = results[label]
        new = sorted(failed - baseline_failed)
        if fault_status == 0 or not new:
            print(f"power check faults: FAIL {description} not caught ({verdict})")
            status = 1
        else:
            print(f"caught {description}: {len(new)} new failures, " + "; ".join(new[:4])
                  + (" ..." if len(new) > 4 else ""))
    print(f"power check faults: {'PASS' if status == 0 else 'FAIL'}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Gate duty and macro access counts on the workload run.")
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the design")
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--work", help="work folder, build/LEVEL/power_check by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--faults", action="store_true", help="plant faults in RTL copies and expect each to fail")
    arguments = parser.parse_args()
    work = Path(arguments.work or ROOT / "build" / arguments.level / "power_check").resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.faults:
        return faults(arguments.level, work, arguments.threads)

    report = Report()
    try:
        value, lines, problem, periods = build_and_run(arguments.level, arguments.rtl, work, arguments.threads)
        check(lines, problem, value, periods, report)
    except CheckError as error:
        report.item("power check", False, str(error))
    failed = report.failed()
    if failed:
        print(f"power check: FAIL at {arguments.level}, {len(failed)} of {len(report.items)} items")
        return 1
    print(f"power check: PASS at {arguments.level}, {len(report.items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
