#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "views"
sys.path.insert(0, str(ROOT / "scripts"))

from levels import LEVELS, default_level  # noqa: E402

CORNERS = ["slow", "typical", "fast"]
TIMER = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"]
GDS_READER = ["klayout", "-zz", "-r"]
TIME_LIMIT_S = 1800

# The model stands for each port's worst paths by tables over slew and load,
# and the top derates its delay arcs as one cell. A top that reads more slack
# than the block may hide a miss, so that side is held to 20 ps, a quarter of
# a percent of the core period and less than the hold uncertainty. Less slack
# at the top is safe, and the model reads at most 16 ps less than the block at
# the slow corner once its session times each gate input on its own, so that
# side is held to 30 ps.
OPTIMISM_LIMIT_NS = 0.020
PESSIMISM_LIMIT_NS = 0.030
# Every budget port of one clock counts from the same reference register.
REFERENCE_SPREAD_NS = 0.001
# The chip takes the model's area for the block's footprint, so it must be
# the die area of the routed layout.
AREA_TOLERANCE_UM2 = 1.0


class CannotRun(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.failures = []

    def judge(self, passed, item, text):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
        if not passed:
            self.failures.append(item)


# TOOL SESSIONS

def run_session(command, script, environment, log, extra=()):
    try:
        result = subprocess.run(command + [str(script), *extra], cwd=ROOT, env=environment, capture_output=True,
                                text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{script.name} ran past {TIME_LIMIT_S} s")
    except FileNotFoundError as error:
        raise CannotRun(f"no program {error.filename} for {script.name}")
    log.write_text(result.stdout + result.stderr)
    records = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("VIEWS ")]
    if result.returncode != 0 or not records or records[-1] != ["END"]:
        raise CannotRun(f"{script.name} stopped (exit {result.returncode}) before its end, see {log}")
    return records[:-1]


def number(text, record):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"unparsed report line: VIEWS {' '.join(record)}")


def fields(record, count):
    if len(record) != count:
        raise CannotRun(f"unparsed report line: VIEWS {' '.join(record)}")
    return record


def nanometers(value, units, record):
    scaled = int(value) * 1000
    if scaled % int(units):
        raise CannotRun(f"coordinate off the nanometer grid: VIEWS {' '.join(record)}")
    return scaled // int(units)


def digest(paths, words=()):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    for word in words:
        hasher.update(word.encode())
    return hasher.hexdigest()


# ABSTRACT, LAYOUT AND GDS

def read_shapes(records):
    pins, shapes, obstructions, layers, header = {}, {}, [], [], {}
    units = None
    for record in records:
        kind = record[0]
        if kind == "LAYER":
            name, level = fields(record, 3)[1:]
            layers.append((int(level), name))
        elif kind in ("MACRO", "DIE"):
            header[kind] = record[1:]
            units = int(record[-1])
        elif kind == "PIN":
            name, direction, use = fields(record, 4)[1:]
            pins[name] = (direction, use)
            shapes.setdefault(name, set())
        elif kind in ("SHAPE", "OBS"):
            owner, layer, *corners = fields(record, 7)[1:]
            if units is None:
                raise CannotRun("shapes reported before the units")
            box = (layer, *(nanometers(value, units, record) for value in corners))
            if kind == "SHAPE":
                shapes.setdefault(owner, set()).add(box)
            else:
                obstructions.append(box)
        else:
            raise CannotRun(f"unparsed report line: VIEWS {' '.join(record)}")
    return header, pins, shapes, obstructions, [name for _, name in sorted(layers)]


def gds_layer_map(path):
    pins, labels, die = {}, {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name, purposes, key = words[0], words[1], f"{words[2]}/{words[3]}"
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = key
        elif name == "DIEAREA":
            die = key
        elif "PIN" in purposes.split(",") and "NET" not in purposes.split(","):
            pins[name] = key
    if not pins or not labels or die is None:
        raise CannotRun(f"no pin, label or die area layers in {path}")
    return pins, labels, die


def read_gds(records, layer_map):
    pins, labels, die = layer_map
    by_key = {key: name for name, key in pins.items()}
    label_layers = {key: name for name, key in labels.items()}
    cell, boxes, texts, boundaries = None, set(), [], []
    units = None
    for record in records:
        kind = record[0]
        if kind == "CELLS":
            tops = int(fields(record, 2)[1])
            if tops != 1:
                cell = f"{tops} top cells"
        elif kind == "CELL":
            name, units = fields(record, 3)[1:]
            cell = cell or name
        elif kind in ("BOX", "POLYGON"):
            key, *corners = fields(record, 6)[1:]
            box = tuple(nanometers(value, units, record) for value in corners)
            if key == die:
                boundaries.append(box)
            elif kind == "BOX" and key in by_key:
                boxes.add((by_key[key], *box))
            else:
                raise CannotRun(f"unexpected pin shape: VIEWS {' '.join(record)}")
        elif kind == "LABEL":
            text, key, x, y = fields(record, 5)[1:]
            if key not in label_layers:
                raise CannotRun(f"label on an unknown layer: VIEWS {' '.join(record)}")
            texts.append((text, label_layers[key], nanometers(x, units, record), nanometers(y, units, record)))
        else:
            raise CannotRun(f"unparsed report line: VIEWS {' '.join(record)}")
    return cell, boxes, texts, boundaries


WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|\+ SHIELD \S+|\bNEW)\s+(\S+)")


def wire_layers(path):
    layers, inside = set(), False
    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                inside = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                inside = False
            elif inside:
                layers.update(WIRE.findall(line))
    return layers


def inside(point, box):
    return box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4]


def check_geometry(verdicts, abstract, layout, gds, def_wires, routing, design):
    header, lef_pins, lef_shapes, obstructions, layers = abstract
    die_header, def_pins, def_shapes, _, _ = layout
    cell, gds_boxes, labels, boundaries = gds
    level = {name: index for index, name in enumerate(layers)}
    for name in (routing["top_layer"], routing["top_supply_layer"]):
        if name not in level:
            raise CannotRun(f"the limits name {name}, which is no routing layer of the kit")

    # OUTLINE
    macro, kind, width, height, units = header["MACRO"]
    width, height = (nanometers(value, units, ["MACRO"]) for value in (width, height))
    _, *die, die_units = die_header["DIE"]
    x0, y0, x1, y1 = (nanometers(value, die_units, ["DIE"]) for value in die)
    verdicts.judge(macro == design and kind == "BLOCK", "lef/macro", f"{macro}, class {kind}")
    verdicts.judge((width, height) == (x1 - x0, y1 - y0), "lef/size",
                   f"SIZE {width / 1000} x {height / 1000} um, routed die {(x1 - x0) / 1000} x {(y1 - y0) / 1000} um")
    verdicts.judge(cell == design, "gds/cell", f"top cell {cell}")
    verdicts.judge(boundaries == [(0, 0, width, height)], "gds/boundary",
                   f"die area shapes {[tuple(value / 1000 for value in box) for box in boundaries]}")

    # PIN NAMES AND DIRECTIONS
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    verdicts.judge(not missing and not extra, "lef/pins",
                   f"{len(lef_pins)} in the abstract, {len(def_pins)} in the routed layout"
                   + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    differing = [name for name in sorted(set(lef_pins) & set(def_pins)) if lef_pins[name] != def_pins[name]]
    verdicts.judge(not differing, "lef/directions",
                   "direction and use agree" if not differing else
                   ", ".join(f"{name} {lef_pins[name]} against {def_pins[name]}" for name in differing[:5]))

    # PIN SHAPES AGAINST THE ROUTED LAYOUT
    shifted = {name: {(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in boxes}
               for name, boxes in def_shapes.items()}
    moved = [name for name in sorted(set(lef_pins) & set(def_pins)) if lef_shapes[name] != shifted.get(name, set())]
    count = sum(len(boxes) for boxes in lef_shapes.values())
    verdicts.judge(not moved, "lef/shapes", f"{count} pin shapes against the routed layout"
                   + (f", differing on {', '.join(moved[:8])}" if moved else ""))

    # PIN SHAPES AND LABELS IN THE GDS
    lef_boxes = {box for boxes in lef_shapes.values() for box in boxes}
    unmatched = sorted(box[0] for box in lef_boxes - gds_boxes)
    strays = sorted(box[0] for box in gds_boxes - lef_boxes)
    owners = {box: name for name, boxes in lef_shapes.items() for box in boxes}
    verdicts.judge(not unmatched and not strays, "gds/shapes",
                   f"{len(gds_boxes)} pin boxes in the GDS against {len(lef_boxes)} in the abstract"
                   + (f", {len(unmatched)} missing ({', '.join(sorted({owners[box] for box in lef_boxes - gds_boxes})[:8])})"
                      if unmatched else "") + (f", {len(strays)} stray on {sorted(set(strays))}" if strays else ""))
    unlabeled = []
    for name, boxes in sorted(lef_shapes.items()):
        if not any(text == name and any(box[0] == layer and inside((x, y), box) for box in boxes)
                   for text, layer, x, y in labels):
            unlabeled.append(name)
    foreign = sorted({text for text, *_ in labels} - set(lef_pins))
    verdicts.judge(not unlabeled and not foreign, "gds/labels",
                   f"{len(labels)} labels, each on a shape of its pin" if not unlabeled and not foreign else
                   f"unlabeled {unlabeled[:8]}, labels of no pin {foreign[:8]}")

    # LAYERS
    top_signal = level[routing["top_layer"]]
    supply = routing["top_supply_layer"]
    high = sorted({name for name, (_, use) in lef_pins.items() if use not in ("POWER", "GROUND")
                   and any(level[box[0]] > top_signal for box in lef_shapes[name])})
    verdicts.judge(not high, "lef/signal_layers",
                   f"signal pins on {sorted({box[0] for name, (_, use) in lef_pins.items() if use == 'SIGNAL' for box in lef_shapes[name]})}"
                   + (f", above {routing['top_layer']}: {high[:8]}" if high else ""))
    supplies = {name: {box[0] for box in lef_shapes[name]} for name, (_, use) in lef_pins.items() if use in ("POWER", "GROUND")}
    verdicts.judge(bool(supplies) and all(found == {supply} for found in supplies.values()), "lef/supply_layers",
                   ", ".join(f"{name} on {sorted(found)}" for name, found in sorted(supplies.items())) or "no supply pins")
    edge = [name for name, (_, use) in sorted(lef_pins.items()) if use == "SIGNAL"
            and not any(box[1] == 0 or box[2] == 0 or box[3] == width or box[4] == height for box in lef_shapes[name])]
    verdicts.judge(not edge, "lef/pin_edges", "every signal pin reaches the outline" if not edge else f"off the edge: {edge[:8]}")
    obstruction_layers = {box[0] for box in obstructions}
    verdicts.judge(obstruction_layers == def_wires, "lef/obstructions",
                   f"OBS on {sorted(obstruction_layers, key=level.get)}, routed wires on {sorted(def_wires, key=level.get)}")
    outside = [box for box in obstructions if box[1] < 0 or box[2] < 0 or box[3] > width or box[4] > height]
    verdicts.judge(not outside, "lef/obstruction_extent",
                   f"{len(obstructions)} OBS shapes inside the outline" if not outside else f"{len(outside)} OBS shapes outside it")
    above = sorted({name for name in obstruction_layers | def_wires if level[name] > level[supply]})
    verdicts.judge(not above, "layout/free_layers", f"nothing above {supply}" if not above else f"shapes on {above}")
    return {"pins": len(lef_pins), "shapes": count, "labels": len(labels)}


# CONSTRAINTS FOR THE TEST TOP

def read_sdc_view(path):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    clocks, bounds, hold_free, crossings, derates = {}, {}, set(), [], {}
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"set_(input|output)_delay\s+\S+\s+-clock\s+\[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", line)
        if match:
            direction, clock, port = match.groups()
            if clocks.setdefault(port, clock) != clock:
                raise CannotRun(f"{port} has delays on {clocks[port]} and {clock} in {path}")
            continue
        match = re.match(r"set_(max_delay|false_path)\s+(.*?)(?:\s+(-?[\d.]+))?$", line)
        if match:
            command, options, value = match.groups()
            ports = re.findall(r"get_ports \{([^}]+)\}", options)
            if not ports:
                crossings.append(line)
            elif ports == ["scan_en"] and re.search(r"-to \[get_clocks \{pclk\}\]", options):
                # The model script takes these loads out of the model's checks, so the top has none to bound.
                crossings.append(line)
            elif re.search(r"-to\b|-through\b|get_clocks|get_pins", options):
                raise CannotRun(f"an exception that the test top can't carry: {line}")
            elif command == "max_delay" and "-ignore_clock_latency" in options and value is not None:
                for port in ports:
                    bounds[port] = float(value)
            elif command == "false_path" and "-hold" in options:
                hold_free.update(ports)
            else:
                raise CannotRun(f"an exception that the test top can't carry: {line}")
            continue
        match = re.match(r"set_timing_derate\s+(.*?)\s+(\S+)$", line)
        if match:
            options, value = match.groups()
            if "-cell_delay" not in options and re.search(r"-cell_check|-net_delay", options):
                continue
            for side in ("early", "late"):
                if f"-{side}" in options:
                    derates[side] = float(value)
    if set(derates) != {"early", "late"}:
        raise CannotRun(f"no early and late derate in {path}")
    return clocks, bounds, hold_free, crossings, derates


# CORNER VIEWS

def sdc_libraries(path):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    named, drivers = set(), {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        libraries = re.findall(r"-library\s+\{?([^\s{}]+)\}?", line)
        named.update(libraries)
        named.update(re.findall(r"(?:-lib_cell\s+|get_lib_cells\s+)\{?([^\s{}/]+)/", line))
        if not line.startswith("set_driving_cell"):
            continue
        cell = re.search(r"-lib_cell\s+\{?([^\s{}]+)\}?", line)
        ports = re.findall(r"get_ports \{([^}]+)\}", line)
        if not cell or not ports:
            raise CannotRun(f"unparsed driving cell in {path}: {line}")
        library, _, name = cell.group(1).rpartition("/")
        library = library or (libraries[0] if libraries else None)
        for port in " ".join(ports).split():
            drivers[port] = (library, name)
    return named, drivers


def model_areas(liberty):
    return [float(value) for value in re.findall(r"^\s*area\s*:\s*([-+\d.eE]+)\s*;", liberty.read_text(), re.M)]


def check_corner_views(verdicts, corner, constraints, model, records, die_area, driver, signal_pins):
    libraries = {record[1] for record in records if record[0] == "LIBRARY"}
    found = {(record[1], record[2]) for record in records if record[0] == "DRIVER"}
    if not libraries or not found:
        raise CannotRun(f"the block's {corner} session reports no libraries or no cell {driver}")

    # LIBRARIES NAMED BY THE CONSTRAINTS
    named, drivers = sdc_libraries(constraints)
    foreign = sorted(named - libraries)
    verdicts.judge(not foreign, f"{corner}/constraints/libraries",
                   f"{constraints.name} names " + (", ".join(sorted(named)) if named else "no library")
                   + (f", not of the {corner} corner: {', '.join(foreign)}" if foreign else
                      f", of the {len(libraries)} libraries that the {corner} corner links" if named else ""))

    # DRIVING CELLS
    # A cell without a library binds to the one that the reader links at the corner.
    inputs = sorted(name for name, direction in signal_pins.items() if direction == "input")
    undriven = [name for name in inputs if name not in drivers]
    cells = {cell for _, cell in found}
    wrong = sorted({f"{library or '*'}/{cell}" for library, cell in drivers.values()
                    if cell != driver or (library is None and cell not in cells)
                    or (library is not None and (library, cell) not in found)})
    verdicts.judge(not undriven and not wrong, f"{corner}/constraints/drivers",
                   f"{len(inputs) - len(undriven)} of {len(inputs)} inputs driven by {driver}, "
                   f"which the corner holds in {', '.join(sorted(library for library, _ in found))}"
                   + (f", undriven {undriven[:5]}" if undriven else "") + (f", other cells {wrong[:5]}" if wrong else ""))

    # FOOTPRINT OF THE MODEL
    areas = model_areas(model)
    verdicts.judge(len(areas) == 1 and abs(areas[0] - die_area) <= AREA_TOLERANCE_UM2, f"{corner}/model_area",
                   f"area {', '.join(f'{value:.4f}' for value in areas) or 'missing'} in {model.name}, "
                   f"die area {die_area:.4f} um2 in the routed layout, allowed {AREA_TOLERANCE_UM2:g} um2 apart")


def port_budget(entries, port, direction, period):
    for entry in entries:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        if f"{direction}_ns" in entry:
            return tuple(entry[f"{direction}_ns"])
        if f"{direction}_pct" in entry:
            return tuple(value / 100 * period for value in entry[f"{direction}_pct"])
    return None


def port_setting(entries, key):
    for entry in entries:
        if entry["name"] == ["*"] and key in entry:
            return entry[key]
    raise CannotRun(f"the limits give no {key} for every port")


def model_latency(liberty, clock):
    text = liberty.read_text()
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(clock)}"?\s*\)', text)
    if not start:
        raise CannotRun(f"{liberty} has no pin {clock}")
    end = re.compile(r"\bpin\s*\(").search(text, start.end())
    group = text[start.end():end.start() if end else len(text)]
    match = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(([^;]*)\)", group, re.S)
    if not match:
        raise CannotRun(f"{liberty} gives {clock} no clock tree latency")
    return max(float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(1)))


def top_constraints(limits, sdc_view, references, latencies, signal_pins, rows):
    port_clocks, bounds, hold_free, _, derates = sdc_view
    clocks = {}
    for entry in limits["timing"]["clock"]:
        if "func" in entry["modes"]:
            for name in entry["name"]:
                clocks[name] = entry
    entries = [entry for entry in limits["timing"]["port"] if "func" in entry["modes"]]
    lines = []
    for name, entry in clocks.items():
        hold, setup = entry["uncertainty_ns"]
        lines += [f"create_clock -name {name} -period {entry['period_ns']} [get_ports {{{name}}}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {{{name}}}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {{{name}}}]"]
    lines += ["set_propagated_clock [all_clocks]",
              f"set_timing_derate -early -cell_delay {derates['early']}",
              f"set_timing_derate -late -cell_delay {derates['late']}",
              f"set_driving_cell -lib_cell {port_setting(entries, 'driver')} [all_inputs]",
              f"set_load {port_setting(entries, 'load_ff') / 1000} [all_outputs]"]

    for port, direction in sorted(signal_pins.items()):
        if port in clocks:
            continue
        clock = port_clocks.get(port)
        if clock is None:
            raise CannotRun(f"the constraints view gives {port} no clock")
        late, early = references[clock]
        budget = port_budget(entries, port, direction, clocks[clock]["period_ns"])
        if budget is not None and direction == "input":
            delays = (budget[0] + early, budget[1] + late)
        elif budget is not None:
            delays = (budget[0] - early, budget[1] - late)
        elif port in bounds and direction == "input":
            arrivals = [figures[1] for (name, _, check), kinds in rows.items() if name == port and check == "setup"
                        for figures in kinds.values()]
            if not arrivals:
                raise CannotRun(f"the block's timing has no path from {port}")
            delays = (arrivals[0], arrivals[0])
        else:
            raise CannotRun(f"neither the limits nor the constraints give {port} a budget")
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines += [f"{command} -clock {{{clock}}} -min {delays[0]:.6f} [get_ports {{{port}}}]",
                  f"{command} -clock {{{clock}}} -max {delays[1]:.6f} [get_ports {{{port}}}]"]

    # A bound that ignores clock latency reads the model's check arc, which
    # already subtracts the block's own clock latency. The top's bound is
    # therefore shortened by the model's largest latency of the capturing clock.
    for port, value in sorted(bounds.items()):
        for clock in clocks:
            shortened = value - latencies[clock] * derates["late"]
            lines.append(f"set_max_delay -ignore_clock_latency -from [get_ports {{{port}}}] "
                         f"-to [get_clocks {{{clock}}}] {shortened:.6f}")
    for port in sorted(hold_free):
        lines.append(f"set_false_path -hold -from [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def top_netlist(top, design, signal_pins):
    buses, singles = {}, []
    for name in signal_pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            singles.append(name)
    names = sorted(singles) + sorted(buses)
    lines = [f"module {top} ({', '.join(names)});"]
    for name in sorted(singles):
        lines.append(f"  {signal_pins[name]} {name};")
    for name, indexes in sorted(buses.items()):
        if indexes != set(range(len(indexes))):
            raise CannotRun(f"bus {name} has bits {sorted(indexes)}")
        lines.append(f"  {signal_pins[f'{name}[0]']} [{len(indexes) - 1}:0] {name};")
    lines.append(f"  {design} u_{design} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# PORT TIMING

def read_port_checks(records, extra_kinds=()):
    rows, extra = {}, []
    for record in records:
        if record[0] == "PORT":
            port, clock, check, kind, slack, arrival = fields(record, 7)[1:]
            if check not in ("setup", "hold") or kind not in ("budget", "bound"):
                raise CannotRun(f"unparsed report line: VIEWS {' '.join(record)}")
            rows.setdefault((port, clock, check), {})[kind] = (number(slack, record), number(arrival, record))
        elif record[0] in extra_kinds:
            extra.append(record)
        else:
            raise CannotRun(f"unparsed report line: VIEWS {' '.join(record)}")
    if not rows:
        raise CannotRun("no port checks in the report")
    return rows, extra


def reference_arrivals(rows, limits, port_clocks, signal_pins):
    entries = [entry for entry in limits["timing"]["port"] if "func" in entry["modes"]]
    periods = {name: entry["period_ns"] for entry in limits["timing"]["clock"] if "func" in entry["modes"]
               for name in entry["name"]}
    offsets = {}
    for (port, clock, check), kinds in rows.items():
        if signal_pins.get(port) != "input" or port_clocks.get(port) != clock or "budget" not in kinds:
            continue
        budget = port_budget(entries, port, "input", periods[clock])
        if budget is None:
            continue
        offset = kinds["budget"][1] - (budget[1] if check == "setup" else budget[0])
        offsets.setdefault((clock, check), []).append((offset, port))
    references, spread = {}, []
    for clock in periods:
        pair = []
        for check in ("setup", "hold"):
            found = sorted(offsets.get((clock, check), []))
            if not found:
                raise CannotRun(f"no budget input of {clock} to find its reference arrival")
            middle = found[len(found) // 2][0]
            spread += [(abs(offset - middle), port, clock, check) for offset, port in found]
            pair.append(middle)
        references[clock] = tuple(pair)
    return references, spread


def compare_ports(verdicts, label, flat, top):
    compared, optimistic, pessimistic, bounds, inside = 0, (0.0, "-"), (0.0, "-"), [], []
    for key in sorted(set(flat) | set(top)):
        port, clock, check = key
        block, model = flat.get(key, {}), top.get(key, {})
        item = f"{label}/{port}/{clock}/{check}"
        if "budget" in block and "budget" in model:
            compared += 1
            deviation = model["budget"][0] - block["budget"][0]
            if deviation > optimistic[0]:
                optimistic = (deviation, f"{port} {clock} {check}")
            if deviation < pessimistic[0]:
                pessimistic = (deviation, f"{port} {clock} {check}")
            if deviation > OPTIMISM_LIMIT_NS or deviation < -PESSIMISM_LIMIT_NS:
                verdicts.judge(False, item, f"slack {model['budget'][0]:.3f} at the top, {block['budget'][0]:.3f} in the block")
        elif "budget" in block:
            verdicts.judge(False, item, f"the block checks it (slack {block['budget'][0]:.3f}), the top has no check")
        elif "budget" in model:
            verdicts.judge(False, item, f"the top checks it (slack {model['budget'][0]:.3f}), the block has "
                           + (f"a bound (slack {block['bound'][0]:.3f})" if "bound" in block else "no check"))
        if "bound" in block and "bound" in model:
            compared += 1
            optimism = model["bound"][0] - block["bound"][0]
            bounds.append(optimism)
            if optimism > OPTIMISM_LIMIT_NS:
                verdicts.judge(False, item, f"the top's bound reads {optimism:.3f} ns more slack than the block's")
        elif "bound" in block and not model:
            inside.append(f"{port} {clock} {check}")
        elif "bound" in model:
            verdicts.judge(False, item, "the top bounds it, the block does not")
    return compared, optimistic, pessimistic, bounds, inside


def check_link(verdicts, label, extra, design, signal_pins, abstract_size, corner):
    instances = [record for record in extra if record[0] == "INSTANCE"]
    verdicts.judge(len(instances) == 1 and instances[0][2] == design and instances[0][3] == f"{design}_{corner}",
                   f"{label}/link", f"instance of {[record[2:] for record in instances]}")
    model_pins = {record[1]: record[2] for record in extra if record[0] == "MODEL_PIN"}
    wrong = sorted(name for name in set(model_pins) | set(signal_pins) if model_pins.get(name) != signal_pins.get(name))
    verdicts.judge(not wrong, f"{label}/model_pins", f"{len(model_pins)} model pins against {len(signal_pins)} abstract pins"
                   + (f", differing: {wrong[:8]}" if wrong else ""))
    masters = [record for record in extra if record[0] == "MASTER"]
    if masters:
        master = masters[0]
        verdicts.judge(master[1] == design and master[2] == "BLOCK" and (master[3], master[4]) == abstract_size,
                       f"{label}/master", f"{' '.join(master[1:])}")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    parser.add_argument("--build", help="build folder, BUILD or build/LEVEL by default")
    parser.add_argument("--work")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--lef", help="abstract to check in place of the views' own")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="timing model to check in place of the views' own")
    parser.add_argument("--sdc", action="append", default=[], metavar="CORNER=FILE",
                        help="constraints to check in place of the views' own")
    parser.add_argument("--block-cache", help="folder of the block's port timing from an earlier run")
    parser.add_argument("--faults", action="store_true", help="plant faults in copies of the views and expect failures")
    arguments = parser.parse_args()
    # BUILD names the build of the level in DESIGN alone.
    if not arguments.build:
        same_level = os.environ.get("DESIGN") == arguments.level
        arguments.build = os.environ.get("BUILD") if same_level else None
        arguments.build = arguments.build or f"build/{arguments.level}"
    if arguments.faults:
        from faults import run_faults
        return run_faults(arguments)
    started = time.monotonic()
    try:
        failures = check(arguments)
    except CannotRun as error:
        print(f"VIEWS CHECK ERROR: {error}")
        return 2
    print(f"views check: {time.monotonic() - started:.0f} s")
    print("VIEWS CHECK PASS" if not failures else f"VIEWS CHECK FAIL ({len(failures)} items)")
    return 1 if failures else 0


def check(arguments):
    verdicts = Verdicts()
    design = arguments.level
    build = Path(arguments.build)
    views = build / "views"
    work = Path(arguments.work or build / "views_check")
    work.mkdir(parents=True, exist_ok=True)
    cache = Path(arguments.block_cache or work)
    cache.mkdir(parents=True, exist_ok=True)
    top = f"{design}_top"

    # INPUTS
    # The layout sessions take the level from DESIGN, and its constraints
    # from FUNC_SDC unless make names them for the same level.
    environment = dict(os.environ)
    if environment.get("DESIGN") != design:
        environment.pop("FUNC_SDC", None)
    environment["DESIGN"] = design
    environment["BUILD"] = str(build)
    environment.setdefault("THREADS", "4")
    environment.setdefault("FUNC_SDC", f"constraints/{design}_func.sdc")
    for name in ("PDK_ROOT", "FLOW_HOME", "LAYOUT_SESSION"):
        if not environment.get(name):
            raise CannotRun(f"{name} is not set")
    layout_session = shlex.split(environment["LAYOUT_SESSION"])
    jobs = max(1, int(environment["THREADS"]))
    models = {corner: views / f"{design}_{corner}.lib" for corner in arguments.corners}
    for override in arguments.liberty:
        corner, _, path = override.partition("=")
        if corner not in models:
            raise CannotRun(f"--liberty names corner {corner}, which is not checked")
        models[corner] = Path(path)
    constraints = {corner: views / f"{design}_{corner}.sdc" for corner in arguments.corners}
    for override in arguments.sdc:
        corner, _, path = override.partition("=")
        if corner not in constraints:
            raise CannotRun(f"--sdc names corner {corner}, which is not checked")
        constraints[corner] = Path(path)
    lef = Path(arguments.lef) if arguments.lef else views / f"{design}.lef"
    files = {"abstract": lef, "netlist": views / f"{design}.v",
             "gds": views / f"{design}.gds", "routed layout": build / "final.def",
             "limits": ROOT / "signoff" / f"{design}.limits.toml", "functional constraints": ROOT / environment["FUNC_SDC"],
             "layer map": Path(environment["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map",
             "macro list": build / "kit" / "macros.txt"}
    files.update({f"{corner} model": path for corner, path in models.items()})
    files.update({f"{corner} constraints": path for corner, path in constraints.items()})
    files.update({f"{corner} parasitics": views / f"{design}_{corner}.spef" for corner in arguments.corners})
    for name, path in files.items():
        if not path.is_file():
            raise CannotRun(f"no {name} at {path}")
    limits = tomllib.loads(files["limits"].read_text())
    sdc_views = {corner: read_sdc_view(files[f"{corner} constraints"]) for corner in arguments.corners}
    driver = port_setting([entry for entry in limits["timing"]["port"] if "func" in entry["modes"]], "driver")

    def layout_run(script, name, variables):
        return run_session(layout_session, HERE / script, dict(environment, **variables), work / f"{name}.log")

    def block_run(corner):
        spef = files[f"{corner} parasitics"]
        macros = files["macro list"].read_text().split()
        inputs = [files["netlist"], spef, files["functional constraints"], files["macro list"], HERE / "block_timing.tcl",
                  HERE / "port_checks.tcl", ROOT / "flow" / "settings.tcl"]
        inputs += sorted(path for macro in macros for path in (build / "kit" / "lib").glob(f"{macro}_*.lib"))
        key = digest(inputs, [corner, driver, " ".join(TIMER)])
        saved = cache / f"block_{corner}.rows"
        if saved.is_file() and saved.read_text().startswith(f"# {key}\n"):
            lines = saved.read_text().splitlines()[1:]
            return [line.split()[1:] for line in lines]
        records = run_session(TIMER, HERE / "block_timing.tcl",
                              dict(environment, CORNER=corner, VIEWS_NETLIST=str(files["netlist"]), VIEWS_SPEF=str(spef),
                                   VIEWS_DRIVER=driver),
                              work / f"block_{corner}.log")
        saved.write_text(f"# {key}\n" + "".join(f"VIEWS {' '.join(record)}\n" for record in records))
        return records

    # SESSIONS
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        blocks = {corner: pool.submit(block_run, corner) for corner in arguments.corners}
        abstract_job = pool.submit(layout_run, "abstract.tcl", "abstract", {"VIEWS_LEF": str(lef)})
        layout_job = pool.submit(layout_run, "layout.tcl", "layout", {"ROUTED_DEF": str(files["routed layout"])})
        layer_map = gds_layer_map(files["layer map"])
        wanted = sorted(set(layer_map[0].values()) | set(layer_map[1].values()) | {layer_map[2]})
        gds_job = pool.submit(run_session, GDS_READER, HERE / "gds_pins.py", environment, work / "gds.log",
                              ["-rd", f"gds={files['gds']}", "-rd", f"layers={' '.join(wanted)}"])
        wires_job = pool.submit(wire_layers, files["routed layout"])

        # GEOMETRY
        print("# Abstract against the routed layout and the GDS")
        abstract = read_shapes(abstract_job.result())
        layout = read_shapes(layout_job.result())
        figures = check_geometry(verdicts, abstract, layout,
                                 read_gds(gds_job.result(), layer_map), wires_job.result(), limits["routing"], design)
        header, lef_pins, _, _, _ = abstract
        signal_pins = {name: direction.lower() for name, (direction, use) in lef_pins.items() if use == "SIGNAL"}
        abstract_size = tuple(header["MACRO"][2:4])
        *_, die_x0, die_y0, die_x1, die_y1, die_units = layout[0]["DIE"]
        die_area = (int(die_x1) - int(die_x0)) * (int(die_y1) - int(die_y0)) / int(die_units) ** 2

        # TEST TOP
        netlist = work / f"{top}.v"
        netlist.write_text(top_netlist(top, design, signal_pins))
        tops = {}
        for corner in arguments.corners:
            flat, block_records = read_port_checks(blocks[corner].result(), ("LIBRARY", "DRIVER"))
            print(f"# Constraints and model of the {corner} corner")
            check_corner_views(verdicts, corner, files[f"{corner} constraints"], models[corner], block_records, die_area,
                               driver, signal_pins)
            sdc_view = sdc_views[corner]
            references, spread = reference_arrivals(flat, limits, sdc_view[0], signal_pins)
            far = [entry for entry in spread if entry[0] > REFERENCE_SPREAD_NS]
            verdicts.judge(not far, f"{corner}/budgets",
                           f"{len(spread)} input budgets of the block's constraints against the limits"
                           + (f", off by {', '.join(f'{value:.3f} ns on {port} {check}' for value, port, _, check in far[:5])}"
                              if far else ""))
            latencies = {clock: model_latency(models[corner], clock) for clock in references}
            constraints = work / f"{top}_{corner}.sdc"
            constraints.write_text(top_constraints(limits, sdc_view, references, latencies, signal_pins, flat))
            variables = {"CORNER": corner, "TOP_NAME": top, "TOP_NETLIST": str(netlist), "TOP_SDC": str(constraints),
                         "VIEWS_LEF": str(lef), "VIEWS_LIBERTY": str(models[corner])}
            tops[corner] = (flat, references, latencies,
                            pool.submit(run_session, TIMER, HERE / "top_timing.tcl", dict(environment, **variables),
                                        work / f"top_{corner}_timer.log"),
                            pool.submit(layout_run, "top_timing.tcl", f"top_{corner}_layout", variables))

        # PORT TIMING
        results = {}
        for corner, (flat, references, latencies, timer_job, layout_job) in tops.items():
            print(f"# Test top against the routed block at the {corner} corner")
            print(f"reference arrivals (late, early): "
                  + ", ".join(f"{clock} {late:.3f} {early:.3f} ns" for clock, (late, early) in references.items())
                  + "; model clock latencies: " + ", ".join(f"{clock} {value:.3f} ns" for clock, value in latencies.items()))
            for tool, job in (("timer", timer_job), ("layout", layout_job)):
                label = f"{corner}/{tool}"
                rows, extra = read_port_checks(job.result(), ("INSTANCE", "MODEL_PIN", "MASTER"))
                check_link(verdicts, label, extra, design, signal_pins, abstract_size, corner)
                compared, optimistic, pessimistic, bounds, inside = compare_ports(verdicts, label, flat, rows)
                results[label] = (compared, optimistic, pessimistic)
                verdicts.judge(optimistic[0] <= OPTIMISM_LIMIT_NS and -pessimistic[0] <= PESSIMISM_LIMIT_NS,
                               f"{label}/ports",
                               f"{compared} port checks, budgets from {pessimistic[0] * 1000:+.1f} ps ({pessimistic[1]}) "
                               f"to {optimistic[0] * 1000:+.1f} ps ({optimistic[1]})"
                               + (f", {len(bounds)} bounds from {min(bounds) * 1000:+.1f} to {max(bounds) * 1000:+.1f} ps"
                                  if bounds else ""))
                if inside:
                    print(f"note {label}: bounds kept inside the block, with no check at the top: {', '.join(inside)}")

    print(f"# Figures: {figures['pins']} pins, {figures['shapes']} pin shapes and {figures['labels']} labels compared; "
          f"the top may read {OPTIMISM_LIMIT_NS * 1000:.0f} ps more or {PESSIMISM_LIMIT_NS * 1000:.0f} ps less slack")
    for label, (compared, optimistic, pessimistic) in results.items():
        print(f"{label}: {compared} port checks, deviation {pessimistic[0] * 1000:+.1f} to {optimistic[0] * 1000:+.1f} ps")
    return verdicts.failures


if __name__ == "__main__":
    sys.exit(main())
