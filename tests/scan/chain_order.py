#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
# Cells that pass the scan data on, and the pin they take it from. Repair may
# put inverter pairs on a scan path.
PASS_PINS = {"sg13g2_buf": "A", "sg13g2_dlygate": "A", "sg13g2_inv": "A", "sg13g2_dllrq": "D"}


class ChainError(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    """{instance: (cell, {pin: net})} and {net: (instance, pin)} for the drivers."""
    text = Path(path).read_text()
    instances, drivers = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (plain(name), pin)
    if not instances:
        raise ChainError(f"no kit cells in {path}")
    return instances, drivers


def scan_source(net, instances, drivers):
    """The scan flop or the scan_in port that feeds a scan data net, through buffers and lockup latches."""
    for _ in range(64):
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return "port", int(port.group(1))
        if net not in drivers:
            raise ChainError(f"net {net} has no driver")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("sg13g2_sdf"):
            if pin != "Q":
                raise ChainError(f"scan data comes from {name}/{pin}, not from Q")
            return "flop", name
        step = [pins[source] for prefix, source in PASS_PINS.items() if cell.startswith(prefix)]
        if not step:
            raise ChainError(f"scan data passes {cell} {name}, which is no buffer, inverter or lockup latch")
        net = step[0]
    raise ChainError(f"scan data path from {net} is longer than 64 cells")


def chains(path):
    """Each chain's scan flops in shift order, from scan_in[N]."""
    instances, drivers = read_netlist(path)
    starts, following = {}, {}
    for name, (cell, pins) in instances.items():
        if not cell.startswith("sg13g2_sdf"):
            continue
        if "SCD" not in pins:
            raise ChainError(f"scan flop {name} has no scan data input")
        kind, source = scan_source(pins["SCD"], instances, drivers)
        table = starts if kind == "port" else following
        if source in table:
            raise ChainError(f"{source} feeds both {table[source]} and {name}")
        table[source] = name
    if sorted(starts) != list(range(CHAINS)):
        raise ChainError(f"chains start at scan_in {sorted(starts)}, not 0 to {CHAINS - 1}")
    order, seen = {}, set()
    for chain in range(CHAINS):
        flop, order[chain] = starts[chain], []
        while flop is not None:
            if flop in seen:
                raise ChainError(f"chain {chain} meets {flop} twice")
            seen.add(flop)
            order[chain].append(flop)
            flop = following.get(flop)
    flops = sum(cell.startswith("sg13g2_sdf") for cell, _ in instances.values())
    if len(seen) != flops:
        raise ChainError(f"the chains hold {len(seen)} of {flops} scan flops")
    return order


def compare(frozen, changed):
    """The first difference of the chains, or None."""
    for chain in range(CHAINS):
        was, now = frozen[chain], changed[chain]
        for place, (before, after) in enumerate(zip(was, now)):
            if before != after:
                return f"chain {chain} place {place}: {before} became {after}"
        if len(was) != len(now):
            return f"chain {chain} held {len(was)} flops and holds {len(now)}"
    return None


def swapped(path, out, first, second):
    """A copy of the netlist with the scan data inputs of two flops exchanged."""
    text = Path(path).read_text()
    nets = {}
    for name in (first, second):
        match = re.search(rf"{re.escape(name)}\s*\((.*?)\);", text, re.DOTALL)
        nets[name] = (match.start(1), match.end(1), match.group(1))
    pieces = {name: re.sub(r"\.SCD\(([^()]*)\)", lambda m: f".SCD({{{name}}})", body) for name, (_, _, body) in nets.items()}
    scd = {name: re.search(r"\.SCD\(([^()]*)\)", body).group(1) for name, (_, _, body) in nets.items()}
    for name, other in ((first, second), (second, first)):
        pieces[name] = pieces[name].replace(f"{{{name}}}", scd[other])
    for name in sorted(nets, key=lambda name: nets[name][0], reverse=True):
        start, end, _ = nets[name]
        text = text[:start] + pieces[name] + text[end:]
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Compare the scan chains of two netlists, flop by flop.")
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--faults", action="store_true", help="swap scan inputs in copies and expect a difference")
    parser.add_argument("--work", default="build/chain_order_faults")
    arguments = parser.parse_args()

    try:
        frozen = chains(arguments.frozen)
        changed = chains(arguments.changed)
    except (OSError, ChainError) as error:
        print(f"chain order: FAIL {error}")
        sys.exit(1)
    difference = compare(frozen, changed)

    if arguments.faults:
        # FAULTS
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        faults = {"within chain 0": (frozen[0][10], frozen[0][20]),
                  "across chains 2 and 5": (frozen[2][7], frozen[5][7])}
        caught = 0
        for label, (first, second) in faults.items():
            copy = work / f"{label.replace(' ', '_')}.v"
            swapped(arguments.changed, copy, first, second)
            try:
                found = compare(frozen, chains(copy))
            except ChainError as error:
                found = str(error)
            print(f"fault {label}: {'caught, ' + found if found else 'MISSED'}")
            caught += found is not None
        print(f"chain order faults: {caught} of {len(faults)} caught")
        sys.exit(0 if caught == len(faults) and difference is None else 1)

    if difference:
        print(f"chain order: FAIL {difference}")
        sys.exit(1)
    lengths = ", ".join(str(len(frozen[chain])) for chain in range(CHAINS))
    print(f"chain order: PASS, {sum(len(flops) for flops in frozen.values())} scan flops in the same order "
          f"on {CHAINS} chains ({lengths})")


if __name__ == "__main__":
    main()
