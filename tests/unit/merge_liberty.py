#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_liberty.py
# Joins the cells of several Liberty files into one library
# -----------------------------------------------------------------------------
import re
import sys


def split(text):
    """Header up to the first cell, and the cell groups in order."""
    start = re.search(r"^\s*cell\s*\(", text, re.M)
    if start is None:
        sys.exit("FAIL no cell group found")
    header = text[:start.start()]
    cells = []
    position = start.start()
    while True:
        match = re.compile(r"^\s*cell\s*\(", re.M).search(text, position)
        if match is None:
            break
        depth = 0
        index = text.index("{", match.end())
        for cursor in range(index, len(text)):
            if text[cursor] == "{":
                depth += 1
            elif text[cursor] == "}":
                depth -= 1
                if depth == 0:
                    break
        if depth != 0:
            sys.exit("FAIL unbalanced cell group")
        cells.append(text[match.start():cursor + 1])
        position = cursor + 1
    return header, cells


def main():
    output, inputs = sys.argv[1], sys.argv[2:]
    if not inputs:
        sys.exit("usage: merge_liberty.py OUTPUT INPUT...")
    header = None
    cells = []
    for path in inputs:
        with open(path) as handle:
            file_header, file_cells = split(handle.read())
        header = header or file_header
        cells.extend(file_cells)
    with open(output, "w") as handle:
        handle.write(header.replace(re.search(r"library\s*\(([^)]*)\)", header).group(1), "merged", 1))
        handle.write("\n".join(cells))
        handle.write("\n}\n")
    print(f"{output}: {len(cells)} cells from {len(inputs)} files")


if __name__ == "__main__":
    main()
