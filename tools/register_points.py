#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REGISTER_CELLS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
PORT_PREFIX = "point."

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|[\[\]{}:,]")
CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\((.*?)\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                  re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;",
                         re.M)
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);", re.S | re.M)


# NETLIST TEXT

def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def declarations(text):
    ranges = {}
    for _, msb, lsb, name in DECLARATION.findall(text):
        ranges[plain(name)] = (int(msb), int(lsb)) if msb else None
    return ranges


def bit_name(wire, index):
    return wire if index is None else f"{wire}[{index}]"


def reference_to(wire, index):
    return escaped(wire) + ("" if index is None else f"[{index}]")


# A connection as a list of bits, most significant first. A bit is a
# (wire, index) pair, or None for a constant.
def bits_of(expression, ranges):
    tokens = TOKEN.findall(expression)
    position = 0

    def select(wire):
        nonlocal position
        if wire not in ranges:
            raise ValueError(f"undeclared wire {wire}")
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
            else:
                last = first
                position += 3
            step = -1 if first >= last else 1
            return [(wire, index) for index in range(first, last + step, step)]
        if ranges[wire] is None:
            return [(wire, None)]
        msb, lsb = ranges[wire]
        step = -1 if msb >= lsb else 1
        return [(wire, index) for index in range(msb, lsb + step, step)]

    def item():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            result = []
            while tokens[position] != "}":
                result += item()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        if "'" in token:
            return [None] * int(token.split("'")[0])
        return select(plain(token))

    result = item()
    if position != len(tokens):
        raise ValueError(f"cannot read the connection {expression.strip()}")
    return result


def cells(text):
    for cell_type, _, instance, pins in CELL.findall(text):
        yield plain(cell_type), plain(instance), {pin: expression.strip() for pin, expression in PIN.findall(pins)}


def reference_registers(text, ranges):
    registers = []
    for cell_type, instance, pins in cells(text):
        if cell_type not in REGISTER_CELLS:
            continue
        if "Q" not in pins:
            raise ValueError(f"register {instance} has no Q connection")
        for bit in bits_of(pins["Q"], ranges):
            if bit is None:
                raise ValueError(f"register {instance} drives a constant")
            registers.append(bit)
    return registers


def read_ladder(path):
    fates = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 6 or fields[0] == "stage":
            continue
        source, fate, instance, pin, polarity, detail = fields[:6]
        fates[source] = (fate, instance, pin, polarity, detail)
    return fates


def with_ports(text, names, removed):
    header = MODULE.search(text)
    ports = [port.strip() for port in header.group(2).split(",")]
    kept = [port for port in ports if plain(port) not in removed]
    if len(kept) != len(ports) - len(removed):
        raise ValueError(f"the module does not have every port of {', '.join(removed)}")
    new_header = f"module {header.group(1)}({', '.join(kept + [escaped(name) for name in names])});"
    text = text[:header.start()] + new_header + text[header.end():]
    for port in removed:
        pattern = r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(escaped(port).strip()) + r"(\s*;)"
        text, count = re.subn(pattern, r"\1wire\2" + escaped(port).strip().replace("\\", r"\\") + r"\3", text,
                              flags=re.M)
        if count != 1:
            raise ValueError(f"the output {port} is not declared once")
    return text


def with_lines(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def unit_of(name, within=""):
    name = name[len(within):] if within and name.startswith(within) else name
    return name.split(".", 1)[0] if "." in name else "top"


# A top that holds the whole block as one instance (the derivative's
# u_edelweiss) names its units one level below it.
def common_instance(names):
    heads = {name.split(".", 1)[0] if "." in name else None for name in names}
    if len(heads) != 1 or None in heads:
        return ""
    within = heads.pop() + "."
    return within if all("." in name[len(within):] for name in names) else ""


# REGISTER POINTS
# The checker takes registers as free state and compares ports and macro pins.
# Each register bit of the reference therefore gets an output port of its own,
# in the reference and in a copy of the netlist. Synthesis's record of register
# fates names the cell and polarity of each bit; nothing in it is believed,
# since a wrong entry makes the proof fail.

def expose(arguments):
    reference = Path(arguments.reference).read_text()
    netlist = Path(arguments.netlist).read_text()
    reference_ranges = declarations(reference)
    netlist_ranges = declarations(netlist)
    fates = read_ladder(arguments.ladder)

    registers = reference_registers(reference, reference_ranges)
    within = common_instance([bit_name(*bit) for bit in registers])
    registers = [bit for bit in registers if not arguments.unit or unit_of(bit_name(*bit), within) in arguments.unit]
    if not registers:
        sys.exit(f"register points: no register of the reference lies in {', '.join(arguments.unit or ['it'])}")

    wanted = {fates[name][1] for name in (bit_name(*bit) for bit in registers) if name in fates}
    netlist_pins = {instance: pins for _, instance, pins in cells(netlist) if instance in wanted}

    rows = []
    exposed = []
    reference_lines = []
    netlist_lines = []
    for wire, index in registers:
        name = bit_name(wire, index)
        unit = unit_of(name, within)
        fate = fates.get(name)
        if fate is None:
            rows.append((name, unit, "open", "synthesis recorded no fate for this bit"))
            continue
        state, instance, pin, polarity, detail = fate
        if state == "removed" and detail == "unused":
            rows.append((name, unit, "unread", "synthesis removed it because nothing reads it"))
            continue
        if instance == "-" or pin == "-":
            rows.append((name, unit, "open", f"synthesis recorded it as {state} ({detail}) with no cell"))
            continue
        connection = netlist_pins.get(instance, {}).get(pin)
        if not connection:
            rows.append((name, unit, "open", f"the netlist has no pin {instance}/{pin}"))
            continue
        target = bits_of(connection, netlist_ranges)
        invert = {"same": "", "inverted": "~"}.get(polarity)
        if len(target) != 1 or target[0] is None or invert is None:
            rows.append((name, unit, "open", f"{instance}/{pin} with polarity {polarity} is not one net"))
            continue
        port = escaped(PORT_PREFIX + name)
        exposed.append(PORT_PREFIX + name)
        reference_lines += [f"  output {port};", f"  assign {port} = {reference_to(wire, index)};"]
        netlist_lines += [f"  output {port};", f"  assign {port} = {invert}{reference_to(*target[0])};"]
        rows.append((name, unit, "compared", f"{state} as {instance}/{pin}, {polarity}"))

    removed = arguments.remove_port or []
    Path(arguments.reference_out).write_text(with_lines(with_ports(reference, exposed, []), reference_lines))
    Path(arguments.netlist_out).write_text(with_lines(with_ports(netlist, exposed, removed), netlist_lines))
    with open(arguments.points, "w") as table:
        table.write("register\tunit\tstate\tdetail\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    counts = Counter(row[2] for row in rows)
    print(f"register points: {len(rows)} register bits, {counts['compared']} given a port, "
          f"{counts['unread']} unread, {counts['open']} open")


# REPORT

def output_count(path):
    count = 0
    for kind, msb, lsb, _ in DECLARATION.findall(Path(path).read_text()):
        if kind == "output":
            count += abs(int(msb) - int(lsb)) + 1 if msb else 1
    return count


def diagnosis(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        return []
    return [line.split("] ", 3)[-1] for line in lines if "diagnosis:" in line]


def summarize(arguments):
    rows = [line.split("\t") for line in Path(arguments.points).read_text().splitlines()[1:]]
    ports = output_count(arguments.reference)
    failures = []
    if arguments.checker_exit != 0:
        failures.append(f"the checker exited with {arguments.checker_exit}")

    try:
        report = json.loads(Path(arguments.report).read_text())
        verdict = report["verdict"]
        comparison = report["comparison"]
        golden = next(design for design in report["designs"] if design["role"] == "golden")["compare_points"]
        candidate = next(design for design in report["designs"] if design["role"] == "candidate")["compare_points"]
        wall = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, StopIteration, TypeError) as error:
        print(f"FAIL: the checker's report cannot be read ({type(error).__name__}: {error})")
        for line in diagnosis(arguments.log):
            print(line)
        sys.exit(1)

    exposed = sum(1 for row in rows if row[2] == "compared")
    if verdict != "EQUIVALENT" or report.get("exit_code") != 0:
        failures.append(f"verdict {verdict}: {report.get('why', '')}")
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        failures.append(f"{comparison['compare_points_comparable'] - comparison['compare_points_compared']} "
                        "comparable points were not compared")
    if comparison["differences_found"]:
        failures.append(f"{comparison['differences_found']} points differ")
    for role, points in (("reference", golden), ("netlist", candidate)):
        for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch"):
            if points.get(key, 0):
                failures.append(f"{points[key]} points of the {role} are {key.replace('_', ' ')}")
        for key, value in points.get("skipped", {}).items():
            if value:
                failures.append(f"{value} points of the {role} were skipped as {key.replace('_', ' ')}")
    if golden.get("top_outputs") != ports + exposed:
        failures.append(f"the reference has {golden.get('top_outputs')} output points, where its ports and the "
                        f"register points make {ports + exposed}")
    proven = not failures
    opened = [row for row in rows if row[2] == "open"]
    if opened:
        failures.append(f"{len(opened)} register bits have no point in the netlist")

    table = []
    for label, count in (("ports", ports), ("macro pins", golden.get("other", 0)),
                         ("clock gate pins", golden.get("sequential_inputs", 0))):
        table.append((label, count, count if proven else 0, 0 if proven else count, 0, 0))
    units = defaultdict(Counter)
    for _, unit, state, _ in rows:
        units[unit][state] += 1
    for unit in sorted(units):
        count = units[unit]
        table.append((f"{unit} registers", count["compared"], count["compared"] if proven else 0,
                      0 if proven else count["compared"], count["unread"], count["open"]))
    table.append(("all", *[sum(row[column] for row in table) for column in range(1, 6)]))

    print(f"{'points':<28} {'compared':>8} {'proven':>8} {'undecided':>9} {'unread':>6} {'open':>5}")
    for row in table:
        print(f"{row[0]:<28} {row[1]:>8} {row[2]:>8} {row[3]:>9} {row[4]:>6} {row[5]:>5}")
    print(f"run time {wall:.0f} s")
    print(f"claim: {report.get('claim') or '-'}")
    for row in opened[:20]:
        print(f"open: {row[0]}: {row[3]}")
    for row in rows:
        if row[2] == "unread":
            print(f"unread: {row[0]}: {row[3]}")
    lines = diagnosis(arguments.log)
    for line in lines:
        print(line)

    Path(arguments.result).write_text(json.dumps({
        "verdict": verdict, "checker_exit": arguments.checker_exit, "proven": proven,
        "points": table[-1][1], "undecided": table[-1][3], "unread": table[-1][4], "open": table[-1][5],
        "wall_s": round(wall), "diagnosis": lines, "failures": failures}, indent=1) + "\n")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print(f"PASS: all {table[-1][1]} points proven, none undecided")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expose")
    command.add_argument("--reference", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--ladder", required=True)
    command.add_argument("--reference-out", required=True)
    command.add_argument("--netlist-out", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--remove-port", action="append")
    command.add_argument("--unit", action="append")

    command = commands.add_parser("summarize")
    command.add_argument("--report", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--reference", required=True)
    command.add_argument("--checker-exit", type=int, required=True)
    command.add_argument("--result", required=True)

    arguments = parser.parse_args()
    {"expose": expose, "summarize": summarize}[arguments.command](arguments)


if __name__ == "__main__":
    main()
