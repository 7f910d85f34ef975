#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py
# Manifest of the hand-off folder
# -----------------------------------------------------------------------------
"""usage: handoff_manifest.py FOLDER RECORDS VARIANT

RECORDS holds a line for each view: its name, the make target that wrote
it, the command and the source, separated by tabs. The manifest is written
only when every file of FOLDER has exactly one record and every record its
file, no file is empty, and every Liberty file (.lib) holds one library
statement whose name no other Liberty file of FOLDER holds, so that a timing
session can load every corner of every level at once.
"""

import hashlib
import os
import re
import sys

MANIFEST = "manifest.txt"

INTRODUCTION = """\
Baalbek-WME hand-off, variant {variant}

Every file below was written from the final databases of the variant or
copied from them, except the PLL's views, which are sources of the
repository. The stage column names the make target that wrote the file and
the source column the database or file that it came from.
"""

LAYOUT = """\
In wme_top.gds the PLL cell wme_pll is an empty macro cell, to be filled
with the PLL layout, and the fakeram SRAM cells are empty because the kit
has no SRAM layout.
"""

TIMING = """\
The SPEF of each corner was extracted in a session of its own with the
kit's single set of extraction rules, so the three SPEFs of a level hold
the same parasitics. Each SDC was written by write_sdc after its mode's
constraints had been read at SS with the routed clock tree, so its port
delays name their reference registers.
"""

LIBRARIES = """\
Each Liberty file holds a library of its own name, so that the corners of
both levels can be loaded in one timing session:
"""

LIBRARY = re.compile(r"^\s*library\s*\(\s*([^)\s]+)\s*\)\s*\{")

COLUMNS = ["file", "bytes", "sha256", "stage", "command", "source"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_records(path):
    records = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if len(fields) != 4 or not all(fields):
                problems.append(f"record line {number} is not four fields: {line.rstrip()}")
            elif fields[0] in records:
                problems.append(f"{fields[0]} has two records")
            else:
                records[fields[0]] = fields[1:]
    return records, problems


def library_names(folder, files):
    """Library name of each Liberty file, and the problems found."""
    names = {}
    problems = []
    for name in files:
        if not name.endswith(".lib"):
            continue
        with open(os.path.join(folder, name)) as handle:
            found = [match.group(1) for match in map(LIBRARY.match, handle) if match]
        if len(found) != 1:
            problems.append(f"{name} holds {len(found)} library statements, not one")
        else:
            names[name] = found[0]
    owners = {}
    for name, library in names.items():
        owners.setdefault(library, []).append(name)
    problems += [f"library {library} is held by {', '.join(sorted(held))}"
                 for library, held in sorted(owners.items()) if len(held) > 1]
    return names, problems


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, records_path, variant = sys.argv[1:]

    records, problems = read_records(records_path)
    files = sorted(name for name in os.listdir(folder)
                   if os.path.isfile(os.path.join(folder, name)) and name != MANIFEST)
    problems += [f"{name} has no record" for name in files if name not in records]
    problems += [f"{name} is missing" for name in records if name not in files]
    problems += [f"{name} is empty" for name in files
                 if os.path.getsize(os.path.join(folder, name)) == 0]
    names, library_problems = library_names(folder, files)
    problems += library_problems
    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}")
        sys.exit(f"handoff_manifest: FAIL, {MANIFEST} not written")

    rows = [COLUMNS]
    for name in files:
        path = os.path.join(folder, name)
        stage, command, source = records[name]
        rows.append([name, str(os.path.getsize(path)), sha256(path), stage, command, source])

    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS) - 1)]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1]
             for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths) + "  " + "-" * len(COLUMNS[-1]))

    with open(os.path.join(folder, MANIFEST), "w") as handle:
        handle.write(INTRODUCTION.format(variant=variant) + "\n")
        if "wme_top.gds" in files:
            handle.write(LAYOUT + "\n")
        handle.write(TIMING + "\n")
        if names:
            handle.write(LIBRARIES + "\n")
            width = max(len(name) for name in names)
            handle.write("".join(f"  {name.ljust(width)}  library {library}\n"
                                 for name, library in sorted(names.items())) + "\n")
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: PASS {len(files)} files in {os.path.join(folder, MANIFEST)}")


if __name__ == "__main__":
    main()
