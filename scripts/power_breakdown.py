#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

from levels import LEVELS, LevelError, clock_period, default_level, design, prefix

CLOCK_PORTS = ("clk", "pclk")
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "input", "output", "max_cap", "split", "wire")
FLOP_PREFIXES = ("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq", "sg13g2_dllr", "sg13g2_dlh")
CLOCK_GATE = "sg13g2_slgcp_1"
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
# The activity's clk rate may differ from the level's clock by this share.
RATE_TOLERANCE = 0.005
# A store's macro and its tie cells, under the level's instance and the
# generate block of the stores where they have them.
STORE = re.compile(r"^(?:\w+\.)*?(\w+)\.u_macro(_\d+)?$")


# INPUTS
def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            # The table ends in the Tcl that applies it.
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        sys.exit(f"{path}: no activity of clk")
    return activity


def read_directions(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin and words[1] == "OUTPUT":
                    outputs[cell].add(pin)
    return outputs


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part for part in (p.strip() for p in text[1:-1].split(",")) if part]
    return [text] if text else []


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), names without escapes."""
    with open(path) as source:
        body = source.read()
    instances = {}
    start = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for statement in body.split(";"):
        match = start.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", statement[match.end():]):
            pins[pin] = [net.lstrip("\\").strip() for net in split_connection(connection)]
        instances[name] = (cell, pins)
    return instances


# CLASSES OF CELLS
def below(name, within):
    return name[len(within):] if within and name.startswith(within) else name


def store_of(name):
    match = STORE.match(name)
    return match.group(1) if match else name.split(".")[0]


def unit_of(name, within=""):
    name = below(name, within)
    head = name.split(".")[0]
    if "." in name and re.fullmatch(r"u_\w+", head):
        return head
    store = STORE.match(name)
    if store and store.group(2):
        return "macro ties"
    return None


def kind_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith(PHYSICAL):
        return "fill, decap and antenna"
    if cell == CLOCK_GATE:
        return "clock gates (sg13g2_slgcp_1)"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree buffers (clkbuf, clkload)"
    if name.startswith("hold"):
        return "hold buffers (hold)"
    if re.match(r"(%s)\d" % "|".join(REPAIR_PREFIXES), name):
        return "other repair buffers"
    if name.startswith("remap"):
        return "logic rebuilt by repair (remap)"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if cell.startswith(FLOP_PREFIXES):
        return "flops"
    return "logic"


# ATTRIBUTION
def attribute(instances, outputs, seeds, skip):
    """Label each unlabeled cell with the unit of the cells its output drives,
    nearest first, and what stays unlabeled with the unit of its drivers."""
    driver = {}
    sinks = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    driver[net] = name
                elif pin not in ("CLK", "A_CLK", "B_CLK"):
                    sinks[net].append(name)
                    inputs[name].append(net)
    out_nets = collections.defaultdict(list)
    for net, name in driver.items():
        out_nets[name].append(net)

    labels = dict(seeds)

    def vote(names):
        count = collections.Counter(labels[n] for n in names if n in labels)
        return count.most_common(1)[0][0] if count else None

    frontier = set(labels)
    while frontier:
        candidates = {driver[net] for name in frontier for net in inputs[name] if net in driver}
        candidates = {c for c in candidates if c not in labels and c not in skip}
        chosen = {}
        for name in candidates:
            label = vote(sink for net in out_nets[name] for sink in sinks[net])
            if label:
                chosen[name] = label
        labels.update(chosen)
        frontier = set(chosen)

    frontier = set(labels)
    while frontier:
        candidates = {sink for name in frontier for net in out_nets[name] for sink in sinks[net]}
        candidates = {c for c in candidates if c not in labels and c not in skip}
        chosen = {}
        for name in candidates:
            label = vote(driver[net] for net in inputs[name] if net in driver)
            if label:
                chosen[name] = label
        labels.update(chosen)
        frontier = set(chosen)
    return labels


def clock_roots(instances, outputs):
    """For every cell with a clock pin: its root port and the clock gate it sits behind."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    driver[net] = (name, cell)

    def trace(net):
        gate = None
        while net in driver:
            name, cell = driver[net]
            if cell == CLOCK_GATE:
                gate = gate or name
                net = instances[name][1]["CLK"][0]
            elif "A" in instances[name][1]:
                net = instances[name][1]["A"][0]
            else:
                break
        return net, gate

    return {name: trace(pins["CLK"][0]) for name, (cell, pins) in instances.items()
            if "CLK" in pins and pins["CLK"] and (cell.startswith(FLOP_PREFIXES) or cell == CLOCK_GATE)}


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


# TABLES
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--run", required=True, help="run name for the titles")
    parser.add_argument("--tsv", help="write every cell's unit and kind here")
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    args = parser.parse_args()
    try:
        period_ns = clock_period(design(args.level))
        within = prefix(args.level)
    except (OSError, ValueError, KeyError, LevelError) as error:
        sys.exit(f"no design description of {args.level}: {error}")

    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    instances = read_netlist(args.netlist)
    outputs = read_directions(args.lef)
    figures = json.load(open(args.report))["figures"]

    missing = [name for name, (cell, *_) in power.items() if name not in instances and not cell.startswith(PHYSICAL)]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist, first {missing[:3]}")
    clock_rate = activity["clk"][0] / 2
    if abs(clock_rate * period_ns * 1e-9 - 1) > RATE_TOLERANCE:
        sys.exit(f"{args.activity}: clk toggles at {clock_rate / 1e6:.2f} MHz, the clock of {args.level} "
                 f"({period_ns} ns) at {1e3 / period_ns:.2f} MHz")
    cycles = None
    for key in ("fld_done",):
        if key in activity and activity[key][0] > 0:
            cycles = clock_rate / (activity[key][0] / 2)

    # Attribution
    kinds = {name: kind_of(name, power[name][0]) for name in power}
    seeds = {}
    for name, (cell, pins) in instances.items():
        unit = unit_of(name, within)
        if unit and cell != CLOCK_GATE:
            seeds[name] = unit
        elif cell.startswith("RM_IHPSG13"):
            seeds[name] = "macro " + store_of(name)
    skip = {name for name, kind in kinds.items() if kind.startswith(("clock", "fill"))}
    labels = attribute(instances, outputs, {n: u for n, u in seeds.items() if not u.startswith("macro")}, skip)
    for name, unit in seeds.items():
        labels.setdefault(name, unit)

    print(f"Power of run {args.run} at {args.level}, sign-off figures\n")
    classes = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
               ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
               ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
               ("macro", "macro_power_mw"), ("total", "power_mw")]
    print(table(["Class", "mW"], [[label, f"{figures[key]:.3f}"] for label, key in classes]))

    # By unit and kind
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit_of_kind = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = kinds[name]
        unit = labels.get(name, "unattributed")
        if kind == "macro":
            key = "macro " + store_of(name)
        elif kind in ("flops", "logic", "tie cells") or kind.startswith("logic rebuilt"):
            key = unit if unit and not unit.startswith("macro ") else "unattributed"
            if kind == "tie cells" and unit_of(name, within) == "macro ties":
                key = "macro ties"
        else:
            key = kind
            by_unit_of_kind[kind][unit] += total
        entry = sums[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    grand = sum(entry[4] for entry in sums.values())
    rows = []
    for key, (count, internal, switching, leakage, total) in sorted(sums.items(), key=lambda kv: -kv[1][4]):
        rows.append([key, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage + 0.0),
                     milliwatts(total), f"{100 * total / grand:.1f}"])
    rows.append(["total", sum(e[0] for e in sums.values()), milliwatts(sum(e[1] for e in sums.values())),
                 milliwatts(sum(e[2] for e in sums.values())), milliwatts(sum(e[3] for e in sums.values())),
                 milliwatts(grand), "100.0"])
    print(f"Power of run {args.run} by unit and cell kind (power table summed)\n")
    print(table(["Unit or kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                rows))

    print(f"Buffers of run {args.run} by the unit they serve (mW)\n")
    rows = []
    for kind in ("hold buffers (hold)", "other repair buffers"):
        parts = sorted(by_unit_of_kind[kind].items(), key=lambda kv: -kv[1])
        rows.append([kind, ", ".join(f"{unit} {value * 1e3:.3f}" for unit, value in parts[:6])])
    print(table(["Kind", "Largest shares"], rows))

    # Macros
    print(f"Macro ports of run {args.run} ({cycles:.0f} clk cycles of {period_ns} ns in the workload)\n")
    rows = []
    for name, (cell, *_rest) in sorted(power.items()):
        if kinds[name] != "macro":
            continue
        store = store_of(name)
        ports = ("A", "B") if "2P" in cell else ("A",)
        for port in ports:
            enable = activity.get(f"{name}.{port}_MEN", (0, 0))[1]
            write = activity.get(f"{name}.{port}_WEN", (0, 0))[1]
            read = activity.get(f"{name}.{port}_REN", (0, 0))[1]
            rows.append([f"{store} {port}", f"{enable:.4f}", f"{write:.4f}", f"{read:.4f}",
                         f"{enable * cycles:.0f}", milliwatts(power[name][4]) if port == "A" else ""])
    print(table(["Macro port", "MEN duty", "WEN duty", "REN duty", "Enabled cycles", "Macro power (mW)"], rows))

    # Clock gates and registers
    roots = clock_roots(instances, outputs)
    gates = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, ""])
    flop_count = collections.Counter()
    for name, (cell, pins) in instances.items():
        if not cell.startswith(FLOP_PREFIXES) or name not in power:
            continue
        root, gate = roots.get(name, (None, None))
        flop_count[(root, gate is not None)] += 1
        if gate:
            gates[gate][0] += 1
            gates[gate][1] += power[name][4]
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += power[name][4]
        group[2] += activity.get(name + ".CLK", (0, 0))[0] / 2 / clock_rate
        group[3] += activity.get(name + ".Q", activity.get(name + ".Q_N", (0, 0)))[0] / clock_rate
        group[4] += gate is not None
        group[5] = root
    print(f"Flops of run {args.run} by clock and gate\n")
    rows = [[root, "gated" if gated else "free-running", count] for (root, gated), count in sorted(flop_count.items())]
    print(table(["Clock", "Gate", "Flops"], rows))

    print(f"Clock gates of run {args.run}\n")
    rows = []
    for gate, (count, total) in sorted(gates.items()):
        gclk = activity.get(gate + ".GCLK", (0, 0))[0] / 2
        root = roots[gate][0] if gate in roots else ""
        base = clock_rate if root == "clk" else activity.get("pclk", (0, 0))[0] / 2
        duty = activity.get(gate + ".GATE", (0, 0))[1]
        rows.append([gate.replace(".u_cell", ""), root, count, f"{gclk / base:.3f}" if base else "", f"{duty:.3f}",
                     milliwatts(total), milliwatts(power[gate][4])])
    print(table(["Gate", "Clock", "Flops", "Clock pulses per cycle", "GATE duty", "Flops (mW)", "Gate (mW)"], rows))

    print(f"Register groups of run {args.run} (Q toggles per clk cycle, averaged over the bits)\n")
    rows = []
    for group, (count, total, clock, toggles, gate, root) in sorted(groups.items(), key=lambda kv: -kv[1][1]):
        rows.append([group, root, count, milliwatts(total), f"{clock / count:.3f}", f"{toggles / count:.4f}",
                     f"{gate} of {count}"])
    print(table(["Register", "Clock", "Bits", "Power (mW)", "Clock edges per cycle", "Q toggles per cycle", "Gated bits"],
                rows))

    print(f"Flops of run {args.run} clocked on every clk edge, by Q activity\n")
    bands = [("holds (under 0.001)", 0, 0.001), ("once a row or less (0.001 to 0.02)", 0.001, 0.02),
             ("0.02 to 0.25", 0.02, 0.25), ("over 0.25", 0.25, 9)]
    rows = []
    for label, low, high in bands:
        chosen = [g for g in groups.values() if g[5] == "clk" and g[2] / g[0] > 0.99 and g[4] == 0
                  and low <= g[3] / g[0] < high]
        rows.append([label, len(chosen), sum(g[0] for g in chosen), milliwatts(sum(g[1] for g in chosen))])
    print(table(["Q toggles per cycle", "Registers", "Bits", "Power (mW)"], rows))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("instance\tcell\tkind\tunit\ttotal_w\n")
            for name, (cell, internal, switching, leakage, total) in power.items():
                out.write(f"{name}\t{cell}\t{kinds[name]}\t{labels.get(name, '')}\t{total}\n")


if __name__ == "__main__":
    main()
