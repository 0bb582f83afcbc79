#!/usr/bin/env python3
import argparse
import json
import os
from pathlib import Path


def moved(path, prefix):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser(description="Write the patched copy's design.json with paths from the project's root.")
    parser.add_argument("sources", help="the patched copy, as a path from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    prefix = os.path.normpath(arguments.sources)
    if os.path.isabs(prefix) or prefix.startswith(".."):
        raise SystemExit(f"design json: {prefix} is not a folder inside the project")
    design = json.loads((Path(prefix) / "design.json").read_text())

    # RTL, BENCH AND MODEL
    design["files"] = [moved(name, prefix) for name in design["files"]]
    design["inc"] = [moved(name, prefix) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name, prefix) for name in bench["files"]]
    bench["inc"] = [moved(name, prefix) for name in bench["inc"]]
    bench["data"] = [moved(name, prefix) for name in bench["data"]]
    design["model"] = moved(design["model"], prefix)

    # The bench runs from the project's root, so each run names the copy's cases.
    cases = [name for name in bench["data"] if name.endswith("tests/cases")]
    if len(cases) != 1:
        raise SystemExit("design json: the bench names no single case folder")
    bench["plusargs"] = [f"{words} +cases={cases[0]}/" for words in bench["plusargs"]]

    Path(arguments.out).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
