import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# LEVELS
# Each level's design description, and the instance of edelweiss below its top.
LEVELS = {
    "edelweiss": {"design": "design.json", "prefix": ""},
    "edelweiss_uhd": {"design": "design_uhd.json", "prefix": "u_edelweiss."},
}


class LevelError(Exception):
    pass


def default_level():
    """The level named by DESIGN, as the Makefile exports it, or the base level."""
    return os.environ.get("DESIGN") or "edelweiss"


def design(level):
    """The design description of a level, checked against its top."""
    if level not in LEVELS:
        raise LevelError(f"no level {level}, the levels are {', '.join(LEVELS)}")
    path = ROOT / LEVELS[level]["design"]
    description = json.loads(path.read_text())
    if description["top"] != level:
        raise LevelError(f"{path.name} is the design of {description['top']}, not of {level}")
    return description


def prefix(level):
    if level not in LEVELS:
        raise LevelError(f"no level {level}, the levels are {', '.join(LEVELS)}")
    return LEVELS[level]["prefix"]


def clock_period(description, port="clk"):
    periods = [clock["period_ns"] for clock in description["clocks"] if clock["port"] == port]
    if len(periods) != 1:
        raise LevelError(f"the design of {description['top']} gives no single period of {port}")
    return periods[0]


# Facts for make, one a line.
def main():
    parser = argparse.ArgumentParser(description="Print one fact of a level's design description.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("fact", choices=["design", "period", "defines", "macros", "prefix"])
    arguments = parser.parse_args()
    try:
        description = design(arguments.level)
    except (OSError, ValueError, KeyError, LevelError) as error:
        sys.exit(f"levels: {error}")
    if arguments.fact == "design":
        print(LEVELS[arguments.level]["design"])
    elif arguments.fact == "period":
        print(clock_period(description))
    elif arguments.fact == "defines":
        print(" ".join(description["bench"].get("defines", [])))
    elif arguments.fact == "macros":
        print(" ".join(description["macros"]))
    else:
        print(LEVELS[arguments.level]["prefix"])


if __name__ == "__main__":
    main()
