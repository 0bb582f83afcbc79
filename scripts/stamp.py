import hashlib
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^# ([A-Z][A-Z0-9 ]+)$")


def section_text(path, wanted):
    lines = []
    inside = False
    for line in Path(path).read_text().splitlines():
        heading = SECTION.match(line)
        if heading:
            inside = heading.group(1) == wanted
        if inside:
            lines.append(line)
    if not lines:
        sys.exit(f"stamp: no section {wanted} in {path}")
    return "\n".join(lines).encode()


# An input is a file, FILE@SECTION for one capitalized section of a Tcl file,
# or NAME=VALUE for a setting.
def digest(item):
    if "=" in item and not Path(item).exists():
        return hashlib.sha256(item.encode()).hexdigest()
    if "@" in item:
        path, wanted = item.split("@", 1)
        wanted = wanted.replace("_", " ")
        return hashlib.sha256(section_text(path, wanted)).hexdigest()
    path = Path(item)
    if not path.is_file():
        sys.exit(f"stamp: missing input {item}")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    stamp = Path(sys.argv[1])
    text = "".join(f"{digest(item)}  {item}\n" for item in sys.argv[2:])
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
