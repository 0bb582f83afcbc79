import argparse
import re
import sys
from pathlib import Path

LEGAL = (7, 8, 9, 10, 11)
DEFAULT = re.compile(r"(parameter int CANDIDATES = )(\d+)")


class BenchCopyError(Exception):
    pass


def top_file(design, rtl):
    """The file among rtl that holds the design's top module."""
    tops = [Path(path) for path in rtl if Path(path).name == f"{design['top']}.sv"]
    if len(tops) != 1:
        raise BenchCopyError(f"no single {design['top']}.sv among the design's files")
    return tops[0]


def built_value(path):
    """The CANDIDATES default of the design's top, which is the value the block is built with."""
    values = [int(match.group(2)) for match in DEFAULT.finditer(Path(path).read_text())]
    if len(values) != 1 or values[0] not in LEGAL:
        raise BenchCopyError(f"no single legal CANDIDATES default in {path}")
    return values[0]


def bench_files(root, design, folder, value):
    """The bench's files, with its top replaced by a copy in folder whose CANDIDATES default is value.

    The released bench stays as it is and fails on cases made for another value, so our own runs use the copy.
    """
    top_name = design["bench"]["top"] + ".sv"
    files = [Path(root) / name for name in design["bench"]["files"]]
    tops = [path for path in files if path.name == top_name]
    if len(tops) != 1:
        raise BenchCopyError(f"no single {top_name} among the bench files")
    text = tops[0].read_text()
    copy_text, count = DEFAULT.subn(lambda match: f"{match.group(1)}{value}", text, count=1)
    if count != 1 or len(DEFAULT.findall(text)) != 1:
        raise BenchCopyError(f"no single CANDIDATES default in {tops[0]}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / top_name
    copy.write_text(copy_text)
    return [copy if path == tops[0] else path for path in files]


def main():
    root = Path(__file__).resolve().parents[2]
    sys.path.insert(0, str(root / "scripts"))
    from levels import LEVELS, LevelError, default_level, design

    parser = argparse.ArgumentParser(description="Write the bench copy at the built value and list the bench's files.")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level())
    arguments = parser.parse_args()

    try:
        description = design(arguments.level)
        value = built_value(top_file(description, [root / name for name in description["files"]]))
        files = bench_files(root, description, arguments.out, value)
    except (OSError, ValueError, KeyError, LevelError, BenchCopyError) as error:
        sys.exit(f"bench copy: FAIL {error}")
    for path in files:
        print(path)


if __name__ == "__main__":
    main()
