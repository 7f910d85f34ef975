#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_liberty.py
# Copy of a Liberty view under a library name of its own
# -----------------------------------------------------------------------------
"""usage: handoff_liberty.py SOURCE TARGET LIBRARY

Copies the Liberty file SOURCE to TARGET with its library statement renamed
to LIBRARY. write_timing_model names the library after the design, so the
partition's three corner views would otherwise hold one library name, and a
timing session that loads the three corners would see one library three
times. Only the library statement changes; the cells, pins and tables are
copied as they are. Fails when SOURCE holds no library statement or more
than one.
"""

import re
import sys

LIBRARY = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\)\s*\{.*)$")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, name = sys.argv[1:]
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        sys.exit(f"handoff_liberty: FAIL, {name!r} is not a library name")

    with open(source) as handle:
        lines = handle.readlines()
    found = [number for number, line in enumerate(lines) if LIBRARY.match(line)]
    if len(found) != 1:
        sys.exit(f"handoff_liberty: FAIL, {source} holds {len(found)} library statements, not one")

    number = found[0]
    match = LIBRARY.match(lines[number])
    old = match.group(2)
    lines[number] = match.group(1) + name + match.group(3) + "\n"
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"handoff_liberty: {target} library {old} renamed {name}")


if __name__ == "__main__":
    main()
